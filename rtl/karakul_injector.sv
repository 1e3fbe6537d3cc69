// Statistical and replayed symbol errors XORed into the aligned stream.
module karakul_injector (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ALIGNED STREAM
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_marker,
  input  logic [31:0]  in_index,
  input  logic [159:0] in_data,

  // STATISTICAL CONTROL
  input  logic         stat_enable,
  input  logic [20:0]  stat_rate,
  input  logic [31:0]  seed,
  input  logic         seed_load,

  // REPLAY CONTROL
  input  logic         replay_arm,
  input  logic         replay_disarm,
  output logic         replay_armed,
  output logic         replay_running,

  // MASK ACCESS
  input  logic         mask_request,
  input  logic         mask_write,
  input  logic [2:0]   mask_macro,
  input  logic [7:0]   mask_entry,
  input  logic [63:0]  mask_wdata,
  output logic         mask_done,
  output logic [63:0]  mask_rdata,

  // INJECTED STREAM
  output logic         out_valid,
  output logic         out_start,
  output logic         out_marker,
  output logic [159:0] out_data,

  // ANALYZER TAP
  output logic         tap_valid,
  output logic         tap_start,
  output logic [31:0]  tap_index,
  output logic [159:0] tap_pre_data,
  output logic [159:0] tap_post_data
);

  import karakul_pkg::*;

  localparam int MACROS = 5;
  localparam int STRIPE_BITS = 32;
  localparam logic [31:0] SEED_STRIDE = 32'h9E37_79B9;
  localparam logic [8:0] LAST_REPLAY_BEAT = 9'd511;

  logic [BEAT_BITS-1:0] statistical_error;
  logic                 stat_step;
  logic                 stage_stat_enable;
  logic [20:0]          stage_stat_rate;
  logic                 stage_seed_load;

  logic                 replay_begin;
  logic                 replay_beat;
  logic                 replay_read;
  logic [8:0]           beat_count;

  logic                 access_pending;
  logic                 access_finish;
  logic                 access_write;
  logic [2:0]           access_macro;
  logic [7:0]           access_entry;
  logic [63:0]          access_data;
  logic                 access_capture;
  logic                 access_clock;
  logic [63:0]          selected_rdata;

  logic [MACROS-1:0]    ram_ce;
  logic                 ram_we;
  logic [7:0]           ram_addr;
  logic [63:0]          ram_rdata [MACROS];

  logic                 stage_valid;
  logic                 stage_start;
  logic                 stage_marker;
  logic [31:0]          stage_index;
  logic [BEAT_BITS-1:0] stage_data;
  logic                 use_ram;       // beat in stage is even, mask from the RAM output
  logic                 use_holding;   // beat in stage is odd, mask from the holding register

  logic [BEAT_BITS-1:0] mask_value;
  logic [BEAT_BITS-1:0] injected_data;

  // STATISTICAL ERRORS
  // The generators serve the beat in the arrival stage, so they step on stage_valid and take the
  // settings one cycle late. Every beat then meets the state and settings of its own input cycle.
  // The seed needs no delay, because register writes are never in consecutive cycles and the seed
  // still holds the loaded value in the cycle after seed_load.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_stat_enable <= 1'b0;
      stage_seed_load <= 1'b0;
    end else begin
      stage_stat_enable <= stat_enable;
      stage_seed_load <= seed_load;
    end
  end

  always_ff @(posedge clk) begin
    stage_stat_rate <= stat_rate;
  end

  assign stat_step = stage_valid & stage_stat_enable;

  for (genvar symbol = 0; symbol < BEAT_SYMBOLS; symbol++) begin : generators
    localparam logic [31:0] SEED_OFFSET = 32'(symbol) * SEED_STRIDE;

    logic [SYMBOL_BITS-1:0] error;

    karakul_error_generator #(
      .SEED_OFFSET (SEED_OFFSET)
    ) generator (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .step    (stat_step),
      .load    (stage_seed_load),
      .seed    (seed),
      .rate    (stage_stat_rate),
      .error   (error)
    );

    assign statistical_error[SYMBOL_BITS*symbol +: SYMBOL_BITS] = stage_stat_enable ? error : '0;
  end

  // REPLAY SEQUENCE
  assign replay_begin = replay_armed & ~replay_disarm & in_valid & in_start;
  assign replay_beat = replay_begin | (replay_running & in_valid);

  // The mask word is read on every valid even beat while armed or running, whether or not the beat
  // is used, so that the RAM enable does not wait for the start decode.
  assign replay_read = in_valid & (replay_armed | replay_running) & ~beat_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_armed <= 1'b0;
    end else if (replay_begin | replay_disarm) begin
      replay_armed <= 1'b0;
    end else if (replay_arm) begin
      replay_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_running <= 1'b0;
    end else if (replay_begin) begin
      replay_running <= 1'b1;
    end else if (replay_running & in_valid & (beat_count == LAST_REPLAY_BEAT)) begin
      replay_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (replay_beat) begin
      beat_count <= beat_count + 9'd1;
    end
  end

  // MASK ACCESS FROM CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      access_finish <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      access_pending <= mask_request;
      access_finish <= access_pending;
      mask_done <= access_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_request) begin
      access_write <= mask_write;
      access_macro <= mask_macro;
      access_entry <= mask_entry;
    end
  end

  always_comb begin
    case (access_macro)
      3'd0: selected_rdata = ram_rdata[0];
      3'd1: selected_rdata = ram_rdata[1];
      3'd2: selected_rdata = ram_rdata[2];
      3'd3: selected_rdata = ram_rdata[3];
      3'd4: selected_rdata = ram_rdata[4];
      default: selected_rdata = '0;
    endcase
  end

  // The access register carries the write data to the RAM and then the read data back.
  assign access_capture = access_finish & ~access_write;

  karakul_clock_gate access_gate (
    .clk     (clk),
    .enable  (mask_request | access_capture),
    .scan_en (scan_en),
    .gclk    (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (access_capture) begin
      access_data <= selected_rdata;
    end else begin
      access_data <= mask_wdata;
    end
  end

  assign mask_rdata = access_data;

  // MASK MEMORIES
  assign ram_we = access_pending & access_write;
  assign ram_addr = access_pending ? access_entry : beat_count[8:1];

  for (genvar macro = 0; macro < MACROS; macro++) begin : masks
    logic                   holding_clock;
    logic [STRIPE_BITS-1:0] holding;

    assign ram_ce[macro] = replay_read | (access_pending & (access_macro == 3'(macro)));

    karakul_mask_ram ram (
      .clk   (clk),
      .ce    (ram_ce[macro]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (access_data),
      .rdata (ram_rdata[macro])
    );

    // High half for the odd beat
    karakul_clock_gate holding_gate (
      .clk     (clk),
      .enable  (use_ram),
      .scan_en (scan_en),
      .gclk    (holding_clock)
    );

    always_ff @(posedge holding_clock) begin
      holding <= ram_rdata[macro][63:32];
    end

    // RAM output is unknown after a cycle without a read, so only use_ram lets it through.
    assign mask_value[STRIPE_BITS*macro +: STRIPE_BITS] = (ram_rdata[macro][31:0] & {STRIPE_BITS{use_ram}})
                                                        | (holding & {STRIPE_BITS{use_holding}});
  end

  // ARRIVAL STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
      stage_marker <= 1'b0;
      use_ram <= 1'b0;
      use_holding <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      stage_start <= in_start;
      stage_marker <= in_marker;
      use_ram <= replay_beat & ~beat_count[0];
      use_holding <= replay_beat & beat_count[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= in_index;
    stage_data <= in_data;
  end

  // OUTGOING REGISTER
  assign injected_data = stage_data ^ statistical_error ^ mask_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_marker <= 1'b0;
    end else begin
      out_valid <= stage_valid;
      out_start <= stage_start;
      out_marker <= stage_marker;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= injected_data;
  end

  // ANALYZER TAP
  // The post tap is the next value of out_data, so both taps have the latency of the arrival stage.
  assign tap_valid = stage_valid;
  assign tap_start = stage_start;
  assign tap_index = stage_index;
  assign tap_pre_data = stage_data;
  assign tap_post_data = injected_data;

endmodule
