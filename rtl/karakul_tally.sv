// Codeword, symbol, lane and transmit event counters with the corrected-symbol histogram.
module karakul_tally (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic        result_uncorrectable,
  input  logic [3:0]  result_count,
  input  logic [15:0] result_lane_counts,
  input  logic        skipped,
  input  logic        tx_underflow_event,
  input  logic        tx_overflow_event,

  input  logic        hold_next,   // HOLD as it stands in the next cycle
  input  logic        clear,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data
);

  // COUNTER LAYOUT
  localparam int TOTAL_CW = 0;
  localparam int CORRECTED_CW = 1;
  localparam int UNCORRECTED_CW = 2;
  localparam int CORRECTED_SYMBOLS = 3;
  localparam int LANE_ERRORS = 4;
  localparam int SKIPPED_CW = 8;
  localparam int TX_UNDERFLOW = 9;
  localparam int TX_OVERFLOW = 10;
  localparam int HISTOGRAM = 11;
  localparam int COUNTERS = 27;

  localparam logic [5:0] EVENT_BASE = 6'h10;
  localparam logic [5:0] HISTOGRAM_BASE = 6'h20;

  logic [COUNTERS-1:0][3:0]  increment;   // registered amount per counter
  logic [COUNTERS-1:0][31:0] counter;

  // INCREMENT STAGE
  // The stage takes the next cycle's HOLD, so that the increment registers already carry what the counters
  // take. HOLD then stays off the counters' carry chains and clock gate enables.
  logic correctable;

  assign correctable = result_valid & ~result_uncorrectable;

  always_ff @(posedge clk) begin
    if (rst | hold_next) begin
      for (int index = 0; index < COUNTERS; index++) begin
        increment[index] <= '0;
      end
    end else begin
      increment[TOTAL_CW] <= {3'b000, result_valid};
      increment[CORRECTED_CW] <= {3'b000, correctable & (result_count != 4'd0)};
      increment[UNCORRECTED_CW] <= {3'b000, result_valid & result_uncorrectable};
      increment[CORRECTED_SYMBOLS] <= result_valid ? result_count : 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        increment[LANE_ERRORS+lane] <= result_valid ? result_lane_counts[4*lane +: 4] : 4'd0;
      end
      increment[SKIPPED_CW] <= {3'b000, skipped};
      increment[TX_UNDERFLOW] <= {3'b000, tx_underflow_event};
      increment[TX_OVERFLOW] <= {3'b000, tx_overflow_event};
      for (int bin = 0; bin < 16; bin++) begin
        increment[HISTOGRAM+bin] <= {3'b000, correctable & (result_count == 4'(bin))};
      end
    end
  end

  // READ DECODE
  logic [COUNTERS-1:0] read_hit;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      read_hit[index] = 1'b0;
    end
    for (int index = 0; index < HISTOGRAM; index++) begin
      read_hit[index] = read_enable & (read_address == EVENT_BASE + 6'(index));
    end
    for (int bin = 0; bin < 16; bin++) begin
      read_hit[HISTOGRAM+bin] = read_enable & (read_address == HISTOGRAM_BASE + 6'(bin));
    end
  end

  // COUNTERS
  // A counter that is read or cleared keeps only the increment of that cycle. The read returns the old
  // value and no event is lost. While held, the increment is zero, but a read or clear still empties it.
  for (genvar index = 0; index < COUNTERS; index++) begin : counter_bank
    logic        bank_enable;
    logic        gated_clk;
    logic [31:0] value;
    logic [32:0] sum;

    assign bank_enable = (increment[index] != 4'd0) | read_hit[index] | clear | rst;

    karakul_clock_gate gate (
      .clk     (clk),
      .enable  (bank_enable),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    assign sum = {1'b0, value} + {29'd0, increment[index]};

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        value <= '0;
      end else if (read_hit[index] | clear) begin
        value <= {28'd0, increment[index]};
      end else if (sum[32]) begin
        value <= '1;
      end else begin
        value <= sum[31:0];
      end
    end

    assign counter[index] = value;
  end

  // READ DATA
  logic        read_gated_clk;
  logic [31:0] selected;

  // Hits are one-hot, and an AND-OR tree keeps the select shallower than a priority chain
  always_comb begin
    selected = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      selected = selected | ({32{read_hit[index]}} & counter[index]);
    end
  end

  karakul_clock_gate read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data <= selected;
  end

endmodule
