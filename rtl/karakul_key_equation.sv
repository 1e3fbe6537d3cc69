// Key-equation solver, reformulated inversionless Berlekamp-Massey with one iteration a cycle.
module karakul_key_equation
  import karakul_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   in_valid,
  input  logic [INDEX_BITS-1:0]                  in_index,
  input  logic [PARITY_SYMBOLS*SYMBOL_BITS-1:0]  in_syndromes,
  output logic                                   out_valid,
  output logic [INDEX_BITS-1:0]                  out_index,
  output logic [(CORRECTABLE+1)*SYMBOL_BITS-1:0] out_lambda,
  output logic [4:0]                             out_length,  // LFSR length L, bit 4 set above 15
  output logic                                   dropped
);

  localparam int PROCESSORS = 3 * CORRECTABLE + 1;
  localparam int ITERATIONS = PARITY_SYMBOLS;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (PROCESSORS + GROUP_SIZE - 1) / GROUP_SIZE;

  // INPUT BUFFER
  logic                                  buffer_full;
  logic [INDEX_BITS-1:0]                 buffer_index;
  logic [PARITY_SYMBOLS*SYMBOL_BITS-1:0] buffer_syndromes;
  logic                                  buffer_clk;
  logic                                  solving;
  logic                                  load;
  logic                                  accept;

  assign load = buffer_full & ~solving;
  assign accept = in_valid & (~buffer_full | load);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
      dropped <= 1'b0;
    end else begin
      buffer_full <= accept | (buffer_full & ~load);
      dropped <= in_valid & ~accept;
    end
  end

  karakul_clock_gate buffer_gate (
    .clk     (clk),
    .enable  (accept | rst),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      buffer_index <= '0;
      buffer_syndromes <= '0;
    end else begin
      buffer_index <= in_index;
      buffer_syndromes <= in_syndromes;
    end
  end

  // ITERATION CONTROL
  logic [4:0] iteration;
  logic       final_iteration;

  assign final_iteration = solving & (iteration == 5'(ITERATIONS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      solving <= 1'b0;
      iteration <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= final_iteration;
      if (load) begin
        solving <= 1'b1;
        iteration <= '0;
      end else if (final_iteration) begin
        solving <= 1'b0;
      end else if (solving) begin
        iteration <= iteration + 5'd1;
      end
    end
  end

  logic index_clk;

  karakul_clock_gate index_gate (
    .clk     (clk),
    .enable  (load | rst),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst) begin
      out_index <= '0;
    end else begin
      out_index <= buffer_index;
    end
  end

  // PROCESSING ELEMENTS
  logic [SYMBOL_BITS-1:0] delta [PROCESSORS+1];
  logic [SYMBOL_BITS-1:0] delta_next [PROCESSORS];
  logic [5:0]             group_balance [GROUPS];
  logic                   array_enable;

  assign delta[PROCESSORS] = '0;
  assign array_enable = buffer_full | solving | rst;

  // Each group of eight elements keeps its own copy of delta 0, gamma and k, so that the
  // discrepancy test and the update selects stay local. The copies sit behind separate
  // clock gates, which also keeps synthesis from merging them.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                   group_clk;
    logic [SYMBOL_BITS-1:0] discrepancy;
    logic [SYMBOL_BITS-1:0] gamma;
    logic [5:0]             balance;  // k of the recursion, r - 2L
    logic                   update;

    karakul_clock_gate group_gate (
      .clk     (clk),
      .enable  (array_enable),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    assign update = (discrepancy != '0) & ~balance[5];
    assign group_balance[g] = balance;

    always_ff @(posedge group_clk) begin
      if (rst) begin
        discrepancy <= '0;
        gamma <= '0;
        balance <= '0;
      end else if (load) begin
        discrepancy <= buffer_syndromes[SYMBOL_BITS-1:0];
        gamma <= 10'h001;
        balance <= '0;
      end else if (update) begin
        discrepancy <= delta_next[0];
        gamma <= discrepancy;
        balance <= ~balance;
      end else begin
        discrepancy <= delta_next[0];
        balance <= balance + 6'd1;
      end
    end

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_member
      localparam int ELEMENT = g * GROUP_SIZE + member;

      if (ELEMENT < PROCESSORS) begin : g_element
        logic [SYMBOL_BITS-1:0] initial_value;

        if (ELEMENT < PARITY_SYMBOLS) begin : g_syndrome
          assign initial_value = buffer_syndromes[ELEMENT*SYMBOL_BITS +: SYMBOL_BITS];
        end else if (ELEMENT == PROCESSORS - 1) begin : g_top
          assign initial_value = 10'h001;
        end else begin : g_zero
          assign initial_value = '0;
        end

        karakul_key_equation_pe element (
          .clk           (group_clk),
          .rst           (rst),
          .load          (load),
          .update        (update),
          .initial_value (initial_value),
          .upper_delta   (delta[ELEMENT+1]),
          .discrepancy   (discrepancy),
          .gamma         (gamma),
          .delta         (delta[ELEMENT]),
          .delta_next    (delta_next[ELEMENT])
        );
      end
    end
  end

  // ERROR LOCATOR
  for (genvar i = 0; i <= CORRECTABLE; i++) begin : g_lambda
    assign out_lambda[i*SYMBOL_BITS +: SYMBOL_BITS] = delta[CORRECTABLE+i];
  end

  // LOCATOR LENGTH
  // k ends at 30 - 2L, so L is 15 - k/2 while k is not negative
  logic [5:0] final_balance;

  assign final_balance = group_balance[CORRECTABLE/GROUP_SIZE];
  assign out_length = {final_balance[5], ~final_balance[4:1]};

endmodule
