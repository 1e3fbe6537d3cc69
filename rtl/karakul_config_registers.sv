// Setting and status registers of the configuration unit, with their pulses and read mux.
module karakul_config_registers
  import karakul_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // WRITE OF A CHECKED REQUEST
  input  logic         write_enable,
  input  logic [3:0]   write_address,
  input  logic [2:0]   write_last_word,
  input  logic [127:0] write_words,

  // WORD READ
  input  logic         read_enable,
  input  logic [3:0]   read_address,
  output logic [31:0]  read_data,       // valid the cycle after read_enable

  // STATUS
  input  logic         replay_armed,
  input  logic         replay_running,
  input  logic [3:0]   lock,
  input  logic         aligned,
  input  logic         tx_started,
  input  logic [7:0]   lane_map,
  input  logic [8:0]   log_count,

  // SETTINGS
  output logic         tap_post,
  output logic         stat_enable,
  output logic [20:0]  stat_rate,
  output logic [31:0]  stat_seed,
  output logic         seed_load,
  output logic         replay_arm,
  output logic         replay_disarm,
  output logic [12:0]  marker_period,
  output logic         log_uncorrectable,
  output logic [3:0]   log_threshold,
  output logic         log_clear,
  output logic         counter_hold_next,
  output logic         counter_clear
);

  // REGISTER ADDRESSES
  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_CONTROL = 4'h1;
  localparam logic [3:0] ADDRESS_REPLAY = 4'h2;
  localparam logic [3:0] ADDRESS_STATUS = 4'h3;
  localparam logic [3:0] ADDRESS_MARKER_PERIOD = 4'h4;
  localparam logic [3:0] ADDRESS_STAT_RATE = 4'h5;
  localparam logic [3:0] ADDRESS_STAT_SEED = 4'h6;
  localparam logic [3:0] ADDRESS_LOG_CONTROL = 4'h7;
  localparam logic [3:0] ADDRESS_LOG_COUNT = 4'h8;
  localparam logic [3:0] ADDRESS_COUNTER_CONTROL = 4'h9;

  // WORDS OF THE WRITE
  logic [31:0] word [4];
  logic [3:0]  write_first;
  logic [4:0]  write_end;

  for (genvar index = 0; index < 4; index++) begin : unpack
    assign word[index] = write_words[32*index +: 32];
  end

  assign write_first = write_address;
  assign write_end = {1'b0, write_first} + {2'd0, write_last_word};

  // REGISTER SELECTION
  // A checked write lies within CONTROL to REPLAY or MARKER_PERIOD to LOG_CONTROL, or is COUNTER_CONTROL
  // alone, so CONTROL, MARKER_PERIOD and COUNTER_CONTROL always take the first word and no register lies
  // more than three words in.
  logic        write_control;
  logic        write_replay;
  logic        write_period;
  logic        write_rate;
  logic        write_seed;
  logic        write_log_control;
  logic        write_counter_control;
  logic [1:0]  replay_offset;
  logic [1:0]  rate_offset;
  logic [1:0]  seed_offset;
  logic [1:0]  log_control_offset;
  logic        replay_value;
  logic [20:0] rate_value;
  logic [31:0] seed_value;
  logic [3:0]  threshold_value;
  logic        clear_value;

  assign write_control = write_enable & (write_first <= ADDRESS_CONTROL) & (write_end >= 5'(ADDRESS_CONTROL));
  assign write_replay = write_enable & (write_first <= ADDRESS_REPLAY) & (write_end >= 5'(ADDRESS_REPLAY));
  assign write_period = write_enable & (write_first <= ADDRESS_MARKER_PERIOD) & (write_end >= 5'(ADDRESS_MARKER_PERIOD));
  assign write_rate = write_enable & (write_first <= ADDRESS_STAT_RATE) & (write_end >= 5'(ADDRESS_STAT_RATE));
  assign write_seed = write_enable & (write_first <= ADDRESS_STAT_SEED) & (write_end >= 5'(ADDRESS_STAT_SEED));
  assign write_log_control = write_enable & (write_first <= ADDRESS_LOG_CONTROL) & (write_end >= 5'(ADDRESS_LOG_CONTROL));
  assign write_counter_control = write_enable & (write_first <= ADDRESS_COUNTER_CONTROL) & (write_end >= 5'(ADDRESS_COUNTER_CONTROL));

  assign replay_offset = 2'(ADDRESS_REPLAY - write_first);
  assign rate_offset = 2'(ADDRESS_STAT_RATE - write_first);
  assign seed_offset = 2'(ADDRESS_STAT_SEED - write_first);
  assign log_control_offset = 2'(ADDRESS_LOG_CONTROL - write_first);

  assign replay_value = word[replay_offset][0];
  assign rate_value = word[rate_offset][20:0];
  assign seed_value = word[seed_offset];
  assign threshold_value = word[log_control_offset][3:0];
  assign clear_value = word[log_control_offset][8];

  // REPLAY PULSES
  // These leave without a register, so that the injector applies a disarm at the same edge at which the
  // request engine last saw RUNNING low. A disarm then never arrives after the replay has started.
  assign replay_arm = write_replay & replay_value;
  assign replay_disarm = write_replay & ~replay_value;

  // CONTROL AND LOG CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_post <= 1'b0;
      stat_enable <= 1'b0;
      log_uncorrectable <= 1'b1;
      log_threshold <= 4'd0;
    end else begin
      if (write_control) begin
        tap_post <= word[0][0];
        stat_enable <= word[0][1];
        log_uncorrectable <= word[0][3];
      end
      if (write_log_control) begin
        log_threshold <= threshold_value;
      end
    end
  end

  // SETTING PULSES
  // Each pulse is seen in the same cycle as the new register value it belongs to.
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_load <= 1'b0;
      log_clear <= 1'b0;
    end else begin
      seed_load <= write_seed;
      log_clear <= write_log_control & clear_value;
    end
  end

  // COUNTER CONTROL
  // The tally's increment stage takes HOLD a cycle ahead, from the register's next state.
  logic counter_hold;

  assign counter_hold_next = write_counter_control ? word[0][0] : counter_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_hold <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      counter_hold <= counter_hold_next;
      counter_clear <= write_counter_control & word[0][8];
    end
  end

  // MARKER PERIOD
  logic period_clock;

  karakul_clock_gate period_gate (
    .clk     (clk),
    .enable  (write_period | rst),
    .scan_en (scan_en),
    .gclk    (period_clock)
  );

  always_ff @(posedge period_clock) begin
    if (rst) begin
      marker_period <= 13'd4096;
    end else begin
      marker_period <= word[0][12:0];
    end
  end

  // STATISTICAL RATE
  logic rate_clock;

  karakul_clock_gate rate_gate (
    .clk     (clk),
    .enable  (write_rate | rst),
    .scan_en (scan_en),
    .gclk    (rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    if (rst) begin
      stat_rate <= 21'd0;
    end else begin
      stat_rate <= rate_value;
    end
  end

  // STATISTICAL SEED
  logic seed_clock;

  karakul_clock_gate seed_gate (
    .clk     (clk),
    .enable  (write_seed | rst),
    .scan_en (scan_en),
    .gclk    (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    if (rst) begin
      stat_seed <= 32'd1;
    end else begin
      stat_seed <= seed_value;
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (read_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONTROL: read_value = {28'd0, log_uncorrectable, 1'b0, stat_enable, tap_post};
      ADDRESS_REPLAY: read_value = {30'd0, replay_running, replay_armed};
      ADDRESS_STATUS: read_value = {16'd0, lane_map, 2'd0, tx_started, aligned, lock};
      ADDRESS_MARKER_PERIOD: read_value = {19'd0, marker_period};
      ADDRESS_STAT_RATE: read_value = {11'd0, stat_rate};
      ADDRESS_STAT_SEED: read_value = stat_seed;
      ADDRESS_LOG_CONTROL: read_value = {28'd0, log_threshold};
      ADDRESS_LOG_COUNT: read_value = {23'd0, log_count};
      ADDRESS_COUNTER_CONTROL: read_value = {31'd0, counter_hold};
      default: read_value = 32'd0;
    endcase
  end

  logic read_clock;

  karakul_clock_gate read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

endmodule
