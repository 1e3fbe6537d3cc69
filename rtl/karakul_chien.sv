// Chien search over the 544 codeword positions, with root count, lanes and error locations.
module karakul_chien
  import karakul_pkg::*;
#(
  parameter int CHIEN_POSITIONS = 16
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   in_valid,
  input  logic [INDEX_BITS-1:0]                  in_index,
  input  logic [(CORRECTABLE+1)*SYMBOL_BITS-1:0] in_lambda,
  input  logic [4:0]                             in_length,  // LFSR length L, bit 4 set above 15
  output logic                                   out_valid,
  output logic [INDEX_BITS-1:0]                  out_index,
  output logic                                   out_uncorrectable,
  output logic [3:0]                             out_count,
  output logic [4*LANES-1:0]                     out_lane_counts,
  output logic [CORRECTABLE*SYMBOL_BITS-1:0]     out_positions,
  output logic                                   busy
);

  localparam int COEFFICIENTS = CORRECTABLE + 1;
  localparam int LAMBDA_BITS = COEFFICIENTS * SYMBOL_BITS;
  localparam int SEARCH_CYCLES = (CODEWORD_SYMBOLS + CHIEN_POSITIONS - 1) / CHIEN_POSITIONS;
  localparam int LAST_POSITIONS = CODEWORD_SYMBOLS - (SEARCH_CYCLES - 1) * CHIEN_POSITIONS;
  localparam int SLOTS = CORRECTABLE;

  // Evaluator p weights term i by alpha^(i (p - 543)), so the terms start from Lambda unscaled
  function automatic logic [LAMBDA_BITS-1:0] evaluator_weights(input int position);
    logic [LAMBDA_BITS-1:0] weights;
    for (int i = 0; i < COEFFICIENTS; i++) begin
      weights[i*SYMBOL_BITS +: SYMBOL_BITS] = gf_alpha_power(i * (position - (CODEWORD_SYMBOLS - 1)));
    end
    return weights;
  endfunction

  function automatic logic [LAMBDA_BITS-1:0] step_factors();
    logic [LAMBDA_BITS-1:0] factors;
    for (int i = 0; i < COEFFICIENTS; i++) begin
      factors[i*SYMBOL_BITS +: SYMBOL_BITS] = gf_alpha_power(i * CHIEN_POSITIONS);
    end
    return factors;
  endfunction

  function automatic logic [3:0] degree_of(input logic [LAMBDA_BITS-1:0] lambda);
    logic [3:0] degree;
    degree = '0;
    for (int i = 1; i < COEFFICIENTS; i++) begin
      if (lambda[i*SYMBOL_BITS +: SYMBOL_BITS] != '0) begin
        degree = 4'(i);
      end
    end
    return degree;
  endfunction

  localparam logic [LAMBDA_BITS-1:0] STEP_FACTORS = step_factors();

  // INPUT BUFFER
  logic                   buffer_full;
  logic [INDEX_BITS-1:0]  buffer_index;
  logic [LAMBDA_BITS-1:0] buffer_lambda;
  logic [4:0]             buffer_length;
  logic                   buffer_clk;
  logic                   searching;
  logic [5:0]             search_cycle;
  logic                   last_cycle;
  logic                   can_load;
  logic                   load;
  logic                   capture;

  assign last_cycle = searching & (search_cycle == 6'(SEARCH_CYCLES - 1));
  assign can_load = ~searching | last_cycle;
  assign load = can_load & (buffer_full | in_valid);
  assign capture = in_valid & ~buffer_full & ~can_load;

  // Drop a locator that arrives while the buffer is full, even in the cycle in which the
  // buffer empties, so that busy alone marks the skipped codewords.
  assign busy = buffer_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= capture | (buffer_full & ~load);
    end
  end

  karakul_clock_gate buffer_gate (
    .clk     (clk),
    .enable  (capture | rst),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      buffer_index <= '0;
      buffer_lambda <= '0;
      buffer_length <= '0;
    end else begin
      buffer_index <= in_index;
      buffer_lambda <= in_lambda;
      buffer_length <= in_length;
    end
  end

  // SEARCH CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
      search_cycle <= '0;
    end else if (load) begin
      searching <= 1'b1;
      search_cycle <= '0;
    end else if (last_cycle) begin
      searching <= 1'b0;
    end else if (searching) begin
      search_cycle <= search_cycle + 6'd1;
    end
  end

  // LOCATOR TERMS
  logic [LAMBDA_BITS-1:0] load_lambda;
  logic [INDEX_BITS-1:0]  load_index;
  logic [4:0]             load_length;
  logic [3:0]             load_degree;
  logic [LAMBDA_BITS-1:0] term;
  logic [INDEX_BITS-1:0]  search_index;
  logic [3:0]             search_degree;
  logic                   search_length_match;
  logic                   search_clk;

  assign load_lambda = buffer_full ? buffer_lambda : in_lambda;
  assign load_index = buffer_full ? buffer_index : in_index;
  assign load_length = buffer_full ? buffer_length : in_length;
  assign load_degree = degree_of(load_lambda);

  karakul_clock_gate search_gate (
    .clk     (clk),
    .enable  (load | searching | rst),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (rst) begin
      term <= '0;
      search_index <= '0;
      search_degree <= '0;
      search_length_match <= 1'b0;
    end else if (load) begin
      term <= load_lambda;
      search_index <= load_index;
      search_degree <= load_degree;
      search_length_match <= ~load_length[4] & (load_degree == load_length[3:0]);
    end else begin
      for (int i = 0; i < COEFFICIENTS; i++) begin
        term[i*SYMBOL_BITS +: SYMBOL_BITS] <= gf_mul(term[i*SYMBOL_BITS +: SYMBOL_BITS], STEP_FACTORS[i*SYMBOL_BITS +: SYMBOL_BITS]);
      end
    end
  end

  // EVALUATORS
  logic [CHIEN_POSITIONS-1:0] root;

  for (genvar p = 0; p < CHIEN_POSITIONS; p++) begin : g_evaluator
    localparam logic [LAMBDA_BITS-1:0] WEIGHTS = evaluator_weights(p);

    logic [SYMBOL_BITS-1:0] value;

    always_comb begin
      value = '0;
      for (int i = 0; i < COEFFICIENTS; i++) begin
        value = value ^ gf_mul(term[i*SYMBOL_BITS +: SYMBOL_BITS], WEIGHTS[i*SYMBOL_BITS +: SYMBOL_BITS]);
      end
    end

    // Mask positions past 543 in a short last cycle, because those field points can be roots
    if (p < LAST_POSITIONS) begin : g_inside
      assign root[p] = (value == '0);
    end else begin : g_beyond
      assign root[p] = (value == '0) & ~last_cycle;
    end
  end

  // ROOT FLAGS
  logic                       found_valid;
  logic                       found_first;
  logic                       found_last;
  logic [5:0]                 found_cycle;
  logic [CHIEN_POSITIONS-1:0] found_root;
  logic                       found_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= searching;
    end
  end

  karakul_clock_gate found_gate (
    .clk     (clk),
    .enable  (searching | rst),
    .scan_en (scan_en),
    .gclk    (found_clk)
  );

  always_ff @(posedge found_clk) begin
    if (rst) begin
      found_first <= 1'b0;
      found_last <= 1'b0;
      found_cycle <= '0;
      found_root <= '0;
    end else begin
      found_first <= (search_cycle == '0);
      found_last <= last_cycle;
      found_cycle <= search_cycle;
      found_root <= root;
    end
  end

  // ROOT COUNT AND PREFIXES
  // The prefixes are built from groups of four flags, because a running sum over the cycle
  // synthesizes to a chain of sixteen adders.
  logic [15:0] flags;
  logic [2:0]  quad_roots [4];
  logic [3:0]  quad_base [4];
  logic [1:0]  quad_prefix [16];
  logic [3:0]  prefix [CHIEN_POSITIONS];
  logic [4:0]  cycle_roots;
  logic [4:0]  root_count;  // saturates at 16, one past any correctable count
  logic [4:0]  count_before;
  logic [5:0]  root_total;
  logic [3:0]  lane_count [LANES];
  logic [2:0]  lane_found [LANES];
  logic [1:0]  found_lane;  // lane of the first position in the cycle

  assign flags = 16'(found_root);

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    assign quad_prefix[4*quad] = 2'd0;
    assign quad_prefix[4*quad+1] = 2'(flags[4*quad]);
    assign quad_prefix[4*quad+2] = 2'(flags[4*quad]) + 2'(flags[4*quad+1]);
    assign quad_prefix[4*quad+3] = quad_prefix[4*quad+2] + 2'(flags[4*quad+2]);
    assign quad_roots[quad] = 3'(quad_prefix[4*quad+2]) + 3'(flags[4*quad+2]) + 3'(flags[4*quad+3]);
  end

  assign quad_base[0] = 4'd0;
  assign quad_base[1] = 4'(quad_roots[0]);
  assign quad_base[2] = 4'(quad_roots[0]) + 4'(quad_roots[1]);
  assign quad_base[3] = quad_base[2] + 4'(quad_roots[2]);
  assign cycle_roots = 5'(quad_base[2]) + 5'(quad_roots[2]) + 5'(quad_roots[3]);

  for (genvar p = 0; p < CHIEN_POSITIONS; p++) begin : g_prefix
    assign prefix[p] = quad_base[p/4] + 4'(quad_prefix[p]);
  end

  assign count_before = found_first ? 5'd0 : root_count;
  assign root_total = {1'b0, count_before} + {1'b0, cycle_roots};
  assign found_lane = 2'(found_cycle * CHIEN_POSITIONS);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_found[lane] = '0;
      for (int p = 0; p < CHIEN_POSITIONS; p++) begin
        lane_found[lane] = lane_found[lane] + 3'(found_root[p] & (2'(found_lane + 2'(p)) == 2'(lane)));
      end
    end
  end

  logic                       place_valid;
  logic                       place_first;
  logic                       place_last;
  logic [5:0]                 place_cycle;
  logic [CHIEN_POSITIONS-1:0] place_root;
  logic [4:0]                 place_count;
  logic [3:0]                 place_prefix [CHIEN_POSITIONS];
  logic                       count_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= found_valid;
    end
  end

  karakul_clock_gate count_gate (
    .clk     (clk),
    .enable  (found_valid | rst),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      root_count <= '0;
      place_first <= 1'b0;
      place_last <= 1'b0;
      place_cycle <= '0;
      place_root <= '0;
      place_count <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_count[lane] <= '0;
      end
      for (int p = 0; p < CHIEN_POSITIONS; p++) begin
        place_prefix[p] <= '0;
      end
    end else begin
      root_count <= (root_total > 6'd16) ? 5'd16 : root_total[4:0];
      place_first <= found_first;
      place_last <= found_last;
      place_cycle <= found_cycle;
      place_root <= found_root;
      place_count <= count_before;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_count[lane] <= (found_first ? 4'd0 : lane_count[lane]) + 4'(lane_found[lane]);
      end
      for (int p = 0; p < CHIEN_POSITIONS; p++) begin
        place_prefix[p] <= prefix[p];
      end
    end
  end

  // LOCATION SLOTS
  logic [SYMBOL_BITS-1:0] place_position [CHIEN_POSITIONS];
  logic [4:0]             place_slot [CHIEN_POSITIONS];
  logic [SYMBOL_BITS-1:0] slot [SLOTS];
  logic [SYMBOL_BITS-1:0] slot_next [SLOTS];
  logic                   slot_clk;

  for (genvar p = 0; p < CHIEN_POSITIONS; p++) begin : g_position
    assign place_position[p] = SYMBOL_BITS'(place_cycle * CHIEN_POSITIONS + p);
    assign place_slot[p] = place_count + 5'(place_prefix[p]);
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic                   hit;
      logic [SYMBOL_BITS-1:0] position;
      hit = 1'b0;
      position = '0;
      for (int p = 0; p < CHIEN_POSITIONS; p++) begin
        if (place_root[p] && (place_slot[p] == 5'(s))) begin
          hit = 1'b1;
          position = position | place_position[p];
        end
      end
      if (hit) begin
        slot_next[s] = position;
      end else if (place_first) begin
        slot_next[s] = '0;
      end else begin
        slot_next[s] = slot[s];
      end
    end
  end

  karakul_clock_gate slot_gate (
    .clk     (clk),
    .enable  (place_valid | rst),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot[s] <= slot_next[s];
      end
    end
  end

  // RESULT
  // The index, degree and length check move to their own register in the last search cycle,
  // because the next locator is loaded in that same cycle while this one is still two stages
  // from done.
  logic [INDEX_BITS-1:0] finish_index;
  logic [3:0]            finish_degree;
  logic                  finish_length_match;
  logic                  finish_clk;
  logic                  finish;
  logic                  correctable;
  logic                  result_clk;

  karakul_clock_gate finish_gate (
    .clk     (clk),
    .enable  (last_cycle | rst),
    .scan_en (scan_en),
    .gclk    (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    if (rst) begin
      finish_index <= '0;
      finish_degree <= '0;
      finish_length_match <= 1'b0;
    end else begin
      finish_index <= search_index;
      finish_degree <= search_degree;
      finish_length_match <= search_length_match;
    end
  end

  assign finish = place_valid & place_last;
  // Only a locator of degree L, with L at most 15, belongs to a pattern of 15 or fewer errors
  assign correctable = finish_length_match & (root_count == {1'b0, finish_degree});

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
    end
  end

  karakul_clock_gate result_gate (
    .clk     (clk),
    .enable  (finish | rst),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      out_index <= '0;
      out_uncorrectable <= 1'b0;
      out_count <= '0;
      out_lane_counts <= '0;
      out_positions <= '0;
    end else begin
      out_index <= finish_index;
      out_uncorrectable <= ~correctable;
      out_count <= correctable ? finish_degree : 4'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        out_lane_counts[4*lane +: 4] <= correctable ? lane_count[lane] : 4'd0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        out_positions[s*SYMBOL_BITS +: SYMBOL_BITS] <= correctable ? slot_next[s] : '0;
      end
    end
  end

endmodule
