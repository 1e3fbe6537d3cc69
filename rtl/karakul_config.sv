// Configuration unit that decodes in-band requests, serves them one at a time and sends their responses.
module karakul_config
  import karakul_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,        // copy of rst for the port gates
  input  logic         scan_en,

  // REQUEST CHANNEL
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  input  logic         cfg_in_last,

  // RESPONSE CHANNEL
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,
  output logic         cfg_out_last,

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
  output logic         counter_clear,

  // STATUS
  input  logic         replay_armed,
  input  logic         replay_running,
  input  logic [3:0]   lock,
  input  logic         aligned,
  input  logic         tx_started,
  input  logic [7:0]   lane_map,
  input  logic [8:0]   log_count,

  // COUNTER READ PORT
  output logic         counter_read_enable,
  output logic [5:0]   counter_read_address,
  input  logic [31:0]  counter_read_data,

  // MASK PORT
  output logic         mask_request,
  output logic         mask_write,
  output logic [2:0]   mask_macro,
  output logic [7:0]   mask_entry,
  output logic [63:0]  mask_wdata,
  input  logic         mask_done,
  input  logic [63:0]  mask_rdata,

  // LOG READ PORT
  output logic         log_read_request,
  output logic [7:0]   log_read_entry,
  input  logic         log_read_done,
  input  logic [255:0] log_read_data
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_FORMAT = 3'd1;
  localparam logic [2:0] STATUS_ADDRESS = 3'd2;
  localparam logic [2:0] STATUS_BUSY = 3'd3;

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  typedef enum logic [3:0] {
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_DROP,
    STATE_CHECK,
    STATE_WRITE,
    STATE_READ_WORDS,
    STATE_MASK,
    STATE_LOG,
    STATE_RESPOND
  } state_t;

  state_t state;
  state_t state_next;
  logic [2:0] status;
  logic [2:0] status_next;
  logic response_done;

  // INPUT REGISTER
  logic        ready;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  always_ff @(posedge clk) begin
    beat_data <= cfg_in_data;
    beat_last <= cfg_in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cfg_in_valid & ready;
    end
  end

  // Ready falls with every accepted last beat and rises only when that packet's response has gone, so the
  // decoder never holds more than the one beat in the input register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else if (response_done) begin
      ready <= 1'b1;
    end else if (cfg_in_valid & cfg_in_last) begin
      ready <= 1'b0;
    end
  end

  assign cfg_in_ready = ready & ~port_rst;

  // HEADER DECODE
  logic header_signed;
  logic header_clean;
  logic header_read;
  logic header_write;

  assign header_signed = beat_data[63] & (beat_data[62:48] == REQUEST_SIGNATURE);
  assign header_clean = (beat_data[39:35] == 5'd0) & (beat_data[31:16] == 16'd0);
  assign header_read = header_signed & header_clean & (beat_data[47:44] == OPCODE_READ);
  assign header_write = header_signed & header_clean & (beat_data[47:44] == OPCODE_WRITE);

  // RANGE DECODE
  // The window of the request is decoded from the header beat itself and kept with the header, to keep the
  // range adder and its compares out of the request state machine.
  logic [15:0] first_word;
  logic [2:0]  last_word;
  logic [16:0] range_end;
  logic        range_registers;
  logic        range_low_settings;
  logic        range_high_settings;
  logic        range_counter_control;
  logic        range_event_counters;
  logic        range_histogram;
  logic        range_mask;
  logic        range_log;
  logic        range_replay;
  logic        range_period;
  logic        mask_window;
  logic        mask_pairs;
  logic        mask_one_macro;

  assign first_word = beat_data[15:0];
  assign last_word = beat_data[34:32];
  assign range_end = {1'b0, first_word} + {14'd0, last_word};

  assign range_registers = (range_end <= 17'h0_0009);
  assign range_low_settings = (first_word >= 16'h0001) & (range_end <= 17'h0_0002);
  assign range_high_settings = (first_word >= 16'h0004) & (range_end <= 17'h0_0007);
  assign range_counter_control = (first_word >= 16'h0009) & (range_end <= 17'h0_0009);
  assign range_event_counters = (first_word >= 16'h0010) & (range_end <= 17'h0_001A);
  assign range_histogram = (first_word >= 16'h0020) & (range_end <= 17'h0_002F);

  assign mask_window = (first_word >= 16'h1000) & (range_end <= 17'h0_19FF);
  assign mask_pairs = ~first_word[0] & last_word[0];
  assign mask_one_macro = (range_end[16:9] == {1'b0, first_word[15:9]});
  assign range_mask = mask_window & mask_pairs & mask_one_macro;
  assign range_log = (first_word[15:11] == 5'b00100) & (first_word[2:0] == 3'd0) & (last_word == 3'd7);

  assign range_replay = (first_word <= 16'h0002) & (range_end >= 17'h0_0002);
  assign range_period = (first_word <= 16'h0004) & (range_end >= 17'h0_0004);

  // REQUEST HEADER REGISTER
  logic        request_write;
  logic [3:0]  request_tag;
  logic [2:0]  request_last_word;   // word count minus one
  logic [15:0] request_address;
  logic        in_registers;
  logic        in_settings;
  logic        in_counters;
  logic        in_mask;
  logic        in_log;
  logic        covers_replay;
  logic        covers_period;
  logic        header_load;
  logic        header_clock;

  assign header_load = (state == STATE_HEADER) & beat_valid & (header_read | header_write);

  karakul_clock_gate header_gate (
    .clk     (clk),
    .enable  (header_load | rst),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  always_ff @(posedge header_clock) begin
    if (rst) begin
      request_write <= 1'b0;
      request_tag <= 4'd0;
      request_last_word <= 3'd0;
      request_address <= 16'd0;
      in_registers <= 1'b0;
      in_settings <= 1'b0;
      in_counters <= 1'b0;
      in_mask <= 1'b0;
      in_log <= 1'b0;
      covers_replay <= 1'b0;
      covers_period <= 1'b0;
    end else begin
      request_write <= header_write;
      request_tag <= beat_data[43:40];
      request_last_word <= last_word;
      request_address <= first_word;
      in_registers <= range_registers;
      in_settings <= range_low_settings | range_high_settings | range_counter_control;
      in_counters <= range_event_counters | range_histogram;
      in_mask <= range_mask;
      in_log <= range_log;
      covers_replay <= range_replay;
      covers_period <= range_period;
    end
  end

  // DATA WORDS
  logic [255:0] data;               // word w in bits 32w+31 to 32w
  logic [3:0]   word_index;
  logic         last_payload_word;
  logic         payload_store;

  assign last_payload_word = (word_index[2:0] == request_last_word);
  assign payload_store = (state == STATE_PAYLOAD) & beat_valid & ~beat_data[63];

  // ADDRESS CHECK
  logic period_invalid;
  logic address_valid;
  logic mask_busy;
  logic replay_busy;

  // A write that covers MARKER_PERIOD passes the range check only when it starts there, so its value is
  // always the first data word.
  assign period_invalid = covers_period & ((data[31:0] < 32'd2) | (data[31:0] > 32'd4096));

  always_comb begin
    if (request_write) begin
      address_valid = (in_settings & ~period_invalid) | in_mask;
    end else begin
      address_valid = in_registers | in_counters | in_mask | in_log;
    end
  end

  assign mask_busy = in_mask & (replay_armed | replay_running);
  assign replay_busy = covers_replay & replay_running;

  // WORD READS
  logic       read_issue;           // read enable seen by the tally and the register bank
  logic [2:0] read_issue_index;
  logic [5:0] read_address;
  logic       read_capture;         // read data valid
  logic [2:0] read_capture_index;
  logic       issue_next;
  logic       from_counters;
  logic       read_complete;

  assign issue_next = (state == STATE_READ_WORDS) & (word_index <= {1'b0, request_last_word});
  assign from_counters = |request_address[5:4];
  assign read_complete = read_capture & (read_capture_index == request_last_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issue <= 1'b0;
      read_issue_index <= 3'd0;
      read_address <= 6'd0;
      read_capture <= 1'b0;
      read_capture_index <= 3'd0;
      counter_read_enable <= 1'b0;
    end else begin
      read_issue <= issue_next;
      read_capture <= read_issue;
      read_capture_index <= read_issue_index;
      counter_read_enable <= issue_next & from_counters;
      if (issue_next) begin
        read_issue_index <= word_index[2:0];
        read_address <= request_address[5:0] + {3'd0, word_index[2:0]};
      end
    end
  end

  assign counter_read_address = read_address;

  // Word index counts payload words while a write arrives and issued reads while a read runs
  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= 4'd0;
    end else if ((state == STATE_HEADER) | (state == STATE_CHECK)) begin
      word_index <= 4'd0;
    end else if (payload_store | issue_next) begin
      word_index <= word_index + 4'd1;
    end
  end

  // MASK ACCESS
  logic [1:0] pair_index;
  logic       last_pair;
  logic       mask_start;

  assign last_pair = (pair_index == request_last_word[2:1]);
  assign mask_start = (state == STATE_CHECK) & (state_next == STATE_MASK);

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_request <= 1'b0;
      mask_entry <= 8'd0;
      pair_index <= 2'd0;
    end else if (mask_start) begin
      mask_request <= 1'b1;
      mask_entry <= request_address[8:1];
      pair_index <= 2'd0;
    end else if ((state == STATE_MASK) & mask_done & ~last_pair) begin
      mask_request <= 1'b1;
      mask_entry <= mask_entry + 8'd1;
      pair_index <= pair_index + 2'd1;
    end else begin
      mask_request <= 1'b0;
    end
  end

  assign mask_write = request_write;
  assign mask_macro = request_address[11:9];
  assign mask_wdata = data[{pair_index, 6'd0} +: 64];

  // LOG ACCESS
  logic log_start;

  assign log_start = (state == STATE_CHECK) & (state_next == STATE_LOG);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_read_request <= 1'b0;
    end else if (log_start) begin
      log_read_request <= 1'b1;
    end else if (log_read_done) begin
      log_read_request <= 1'b0;
    end
  end

  assign log_read_entry = request_address[10:3];

  // DATA WORD LOADS
  logic        mask_capture;
  logic        log_capture;
  logic [2:0]  word_position;
  logic [31:0] word_source;
  logic [31:0] register_read_data;

  assign mask_capture = (state == STATE_MASK) & mask_done & ~request_write;
  assign log_capture = (state == STATE_LOG) & log_read_done;
  assign word_position = payload_store ? word_index[2:0] : read_capture_index;

  always_comb begin
    if (payload_store) begin
      word_source = beat_data[31:0];
    end else if (from_counters) begin
      word_source = counter_read_data;
    end else begin
      word_source = register_read_data;
    end
  end

  for (genvar word = 0; word < 8; word++) begin : data_words
    logic        word_hit;
    logic        pair_hit;
    logic        word_load;
    logic        word_clock;
    logic [31:0] stored;

    assign word_hit = (payload_store | read_capture) & (word_position == 3'(word));
    assign pair_hit = mask_capture & (pair_index == 2'(word / 2));
    assign word_load = word_hit | pair_hit | log_capture;

    karakul_clock_gate word_gate (
      .clk     (clk),
      .enable  (word_load),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (log_capture) begin
        stored <= log_read_data[32*word +: 32];
      end else if (mask_capture) begin
        stored <= mask_rdata[32*(word % 2) +: 32];
      end else begin
        stored <= word_source;
      end
    end

    assign data[32*word +: 32] = stored;
  end

  // REQUEST SEQUENCE
  always_comb begin
    state_next = state;
    status_next = status;
    case (state)
      STATE_HEADER: begin
        if (beat_valid) begin
          if (header_read & beat_last) begin
            state_next = STATE_CHECK;
          end else if (header_write & ~beat_last) begin
            state_next = STATE_PAYLOAD;
          end else if (beat_last) begin
            state_next = STATE_RESPOND;
            status_next = STATUS_FORMAT;
          end else begin
            state_next = STATE_DROP;
          end
        end
      end

      // A flagged beat or a misplaced last ends the write, and a missing last drops on to the next one
      STATE_PAYLOAD: begin
        if (beat_valid) begin
          if (beat_last & (beat_data[63] | ~last_payload_word)) begin
            state_next = STATE_RESPOND;
            status_next = STATUS_FORMAT;
          end else if (beat_last) begin
            state_next = STATE_CHECK;
          end else if (beat_data[63] | last_payload_word) begin
            state_next = STATE_DROP;
          end
        end
      end

      STATE_DROP: begin
        if (beat_valid & beat_last) begin
          state_next = STATE_RESPOND;
          status_next = STATUS_FORMAT;
        end
      end

      STATE_CHECK: begin
        if (~address_valid) begin
          state_next = STATE_RESPOND;
          status_next = STATUS_ADDRESS;
        end else if (mask_busy) begin
          state_next = STATE_RESPOND;
          status_next = STATUS_BUSY;
        end else begin
          status_next = STATUS_OK;
          if (in_mask) begin
            state_next = STATE_MASK;
          end else if (request_write) begin
            state_next = STATE_WRITE;
          end else if (in_log) begin
            state_next = STATE_LOG;
          end else begin
            state_next = STATE_READ_WORDS;
          end
        end
      end

      // RUNNING is sampled in the cycle of the write itself, so the check and the replay pulses agree
      STATE_WRITE: begin
        state_next = STATE_RESPOND;
        if (replay_busy) begin
          status_next = STATUS_BUSY;
        end
      end

      STATE_READ_WORDS: begin
        if (read_complete) begin
          state_next = STATE_RESPOND;
        end
      end

      STATE_MASK: begin
        if (mask_done & last_pair) begin
          state_next = STATE_RESPOND;
        end
      end

      STATE_LOG: begin
        if (log_read_done) begin
          state_next = STATE_RESPOND;
        end
      end

      STATE_RESPOND: begin
        if (response_done) begin
          state_next = STATE_HEADER;
        end
      end

      default: begin
        state_next = STATE_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HEADER;
      status <= STATUS_OK;
    end else begin
      state <= state_next;
      status <= status_next;
    end
  end

  // REGISTERS
  // The upper twelve address bits are decoded here and the low four in the bank, so that every write select
  // covers the whole word address. On the low three bits alone, COUNTER_CONTROL would also write CONTROL.
  logic register_write;

  assign register_write = (state == STATE_WRITE) & ~replay_busy & (request_address[15:4] == 12'd0);

  karakul_config_registers registers (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .write_enable      (register_write),
    .write_address     (request_address[3:0]),
    .write_last_word   (request_last_word),
    .write_words       (data[127:0]),
    .read_enable       (read_issue),
    .read_address      (read_address[3:0]),
    .read_data         (register_read_data),
    .replay_armed      (replay_armed),
    .replay_running    (replay_running),
    .lock              (lock),
    .aligned           (aligned),
    .tx_started        (tx_started),
    .lane_map          (lane_map),
    .log_count         (log_count),
    .tap_post          (tap_post),
    .stat_enable       (stat_enable),
    .stat_rate         (stat_rate),
    .stat_seed         (stat_seed),
    .seed_load         (seed_load),
    .replay_arm        (replay_arm),
    .replay_disarm     (replay_disarm),
    .marker_period     (marker_period),
    .log_uncorrectable (log_uncorrectable),
    .log_threshold     (log_threshold),
    .log_clear         (log_clear),
    .counter_hold_next (counter_hold_next),
    .counter_clear     (counter_clear)
  );

  // RESPONSE
  logic        format_error;
  logic [3:0]  echo_opcode;
  logic [3:0]  echo_tag;
  logic [15:0] echo_address;
  logic [63:0] response_header;
  logic [3:0]  response_words;

  // A dropped packet has no trusted header, so its response echoes zeros
  assign format_error = (status == STATUS_FORMAT);
  assign echo_opcode = format_error ? 4'd0 : (request_write ? OPCODE_WRITE : OPCODE_READ);
  assign echo_tag = format_error ? 4'd0 : request_tag;
  assign echo_address = format_error ? 16'd0 : request_address;
  assign response_header = {RESPONSE_SIGNATURE, echo_opcode, echo_tag, 5'd0, status, 16'd0, echo_address};
  assign response_words = ((status == STATUS_OK) & ~request_write) ? ({1'b0, request_last_word} + 4'd1) : 4'd0;

  karakul_config_response response (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .respond       (state == STATE_RESPOND),
    .header        (response_header),
    .words         (response_words),
    .data          (data),
    .done          (response_done),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last)
  );

endmodule
