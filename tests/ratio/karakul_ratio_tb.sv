// Lane skew, marker time and transmit FIFO testbench of the port tile at its clock ratio.
`timescale 1ns / 1ps

module karakul_ratio_tb;
  import karakul_tb_pkg::*;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  rx_free = '0;
  logic [3:0]  rx_gate = '0;
  logic [3:0]  rx_run = '1;
  wire  [3:0]  rx_clk = rx_free & rx_gate;
  logic [3:0]  rx_rst_n = '0;
  logic [39:0] rx_data [LANES] = '{default: '0};
  logic        tx_clk = 1'b0;
  logic        tx_rst_n = 1'b0;
  wire  [39:0] tx_data [LANES];
  logic        cfg_in_valid = 1'b0;
  wire         cfg_in_ready;
  logic [63:0] cfg_in_data = '0;
  logic        cfg_in_last = 1'b0;
  wire         cfg_out_valid;
  wire  [63:0] cfg_out_data;
  wire         cfg_out_last;
  wire  [15:0] scan_out;

  // DESIGN UNDER TEST
  karakul_fec dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_data0      (tx_data[0]),
    .tx_data1      (tx_data[1]),
    .tx_data2      (tx_data[2]),
    .tx_data3      (tx_data[3]),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  string       run_label;
  real         core_period = 1.0;
  real         lane_period = 1.5058;
  real         rx_phase [LANES] = '{0.0, 0.0, 0.0, 0.0};
  real         tx_phase = 0.0;
  real         watchdog_ns = 20000.0;
  bit          clocks_ready = 1'b0;
  int          marker_period = 4;
  int          lane_of_pin [LANES] = '{0, 1, 2, 3};
  int          skew_words [LANES] = '{0, 0, 0, 0};
  int          bit_offset [LANES] = '{0, 0, 0, 0};
  bit          print_marker_groups = 1'b0;

  karakul_line_model model = new();

  // FAILURE REPORT
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      report_margins();
      $display("BENCH FAIL %s: %s (at %0.3f ns)", run_label, message, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // CLOCKS
  initial begin
    wait (clocks_ready);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  for (genvar pin = 0; pin < LANES; pin++) begin : receive_clock
    initial begin
      wait (clocks_ready);
      #(rx_phase[pin]);
      forever begin
        #(lane_period / 2.0) rx_free[pin] = ~rx_free[pin];
      end
    end

    // The gate moves only while the free clock is low, so a stopped lane never sees a short pulse
    always @(negedge rx_free[pin]) begin
      rx_gate[pin] <= rx_run[pin];
    end
  end

  // Each half period of tx_clk moves its phase toward the target by at most tx_slew, so the FIFO sees a
  // gradual wander and never a step. A positive offset delays the reads and fills the FIFO.
  real tx_offset = 0.0;          // ns
  real tx_offset_target = 0.0;   // ns
  real tx_slew = 0.004;          // ns per half period

  initial begin
    real step;
    wait (clocks_ready);
    #(tx_phase);
    forever begin
      step = tx_offset_target - tx_offset;
      step = (step > tx_slew) ? tx_slew : (step < -tx_slew) ? -tx_slew : step;
      tx_offset += step;
      #(lane_period / 2.0 + step) tx_clk = ~tx_clk;
    end
  end

  longint core_cycle = 0;
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // WATCHDOG
  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // RECEIVE LANES
  longint words_driven [LANES] = '{0, 0, 0, 0};
  longint words_skipped [LANES] = '{0, 0, 0, 0};   // free clock cycles held off by the gate
  longint first_word_taken [LANES];

  // Pin p carries its logical lane late by skew_words whole words and bit_offset bits, with zeros ahead
  function automatic logic [39:0] pin_word(int pin, longint word_index);
    longint first_bit;
    longint word_number;
    int shift;
    logic [79:0] pair;
    first_bit = 40 * word_index - (40 * skew_words[pin] + bit_offset[pin]);
    word_number = (first_bit >= 0) ? first_bit / 40 : -((39 - first_bit) / 40);
    shift = int'(first_bit - 40 * word_number);
    pair = {model.logical_word(lane_of_pin[pin], word_number + 1), model.logical_word(lane_of_pin[pin], word_number)};
    return pair[shift +: 40];
  endfunction

  for (genvar pin = 0; pin < LANES; pin++) begin : receive_lane
    always @(posedge rx_clk[pin]) begin
      rx_data[pin] <= pin_word(pin, words_driven[pin]);
      words_driven[pin] <= words_driven[pin] + 1;
    end

    always @(posedge rx_free[pin]) begin
      if (!rx_gate[pin]) begin
        words_skipped[pin] <= words_skipped[pin] + 1;
      end
    end
  end

  function automatic longint lane_progress(int pin);
    return words_driven[pin] - 1 - skew_words[pin] - ((bit_offset[pin] != 0) ? 1 : 0);
  endfunction

  function automatic longint stream_progress();
    longint lowest;
    lowest = lane_progress(0);
    for (int pin = 1; pin < LANES; pin++) begin
      if (lane_progress(pin) < lowest) begin
        lowest = lane_progress(pin);
      end
    end
    return lowest;
  endfunction

  // Earliest or latest pin by the time its bits arrive
  function automatic int pin_by_delay(bit latest);
    int chosen;
    int delay;
    chosen = 0;
    for (int pin = 1; pin < LANES; pin++) begin
      delay = 40 * skew_words[pin] + bit_offset[pin];
      if (latest ? delay > 40 * skew_words[chosen] + bit_offset[chosen] : delay < 40 * skew_words[chosen] + bit_offset[chosen]) begin
        chosen = pin;
      end
    end
    return chosen;
  endfunction

  function automatic logic [159:0] line_beat(int source, int beat);
    logic [159:0] value;
    for (int q = 0; q < BEAT_SYMBOLS; q++) begin
      value[10*q +: 10] = model.line_symbol(source, BEAT_SYMBOLS * beat + q);
    end
    return value;
  endfunction

  function automatic string beat_difference(logic [159:0] seen, logic [159:0] expected);
    string text;
    text = "";
    for (int q = 0; q < BEAT_SYMBOLS; q++) begin
      if (seen[10*q +: 10] != expected[10*q +: 10]) begin
        text = {text, $sformatf(" q%0d:%03h/%03h", q, seen[10*q +: 10], expected[10*q +: 10])};
      end
    end
    return text;
  endfunction

  // ALIGNED STREAM CHECK
  // The aligner's output register is compared with the line beat by beat, ahead of the injector and the
  // FIFO. It is sampled on the falling edge, after the gated stream clock has moved it.
  localparam int STREAM_WAIT = 0;
  localparam int STREAM_IDENTIFY = 1;
  localparam int STREAM_RUNNING = 2;

  int           stream_state = STREAM_WAIT;
  int           stream_candidates [$];
  int           stream_source;
  int           stream_beat;
  int           stream_first_source = -1;
  int           stream_last_source = -1;
  int           stream_starts = 0;
  longint       stream_beats_checked = 0;

  task automatic check_stream_flags(int source, int beat, int first);
    if (dut.aligner.stream_start != (beat == 0)) begin
      fail($sformatf("aligned beat %0d of source codeword %0d has stream_start %0b", beat, source,
                     dut.aligner.stream_start));
    end
    if (dut.aligner.stream_marker != model.is_marker_source(source)) begin
      fail($sformatf("aligned beat %0d of source codeword %0d has stream_marker %0b", beat, source,
                     dut.aligner.stream_marker));
    end
    if (dut.aligner.stream_index != 32'(source - first)) begin
      fail($sformatf("aligned beat %0d of source codeword %0d has index %0d, expected %0d", beat, source,
                     dut.aligner.stream_index, source - first));
    end
  endtask

  always @(negedge core_clk) begin
    logic [159:0] data;
    int kept [$];
    int first;
    if (dut.aligner.run_start) begin
      stream_state = STREAM_WAIT;
    end else if (dut.aligner.stream_valid) begin
      data = dut.aligner.stream_data;
      stream_beats_checked++;
      case (stream_state)
        STREAM_WAIT: begin
          first = (stream_last_source + 1 > model.newest_source - 40) ? stream_last_source + 1 : model.newest_source - 40;
          stream_candidates.delete();
          for (int source = (first < 0) ? 0 : first; source <= model.newest_source; source++) begin
            if (model.is_marker_source(source) && line_beat(source, 0) == data) begin
              stream_candidates.push_back(source);
            end
          end
          if (stream_candidates.size() == 0) begin
            fail($sformatf("first aligned beat after the start begins no marker codeword: %040h", data));
          end
          check_stream_flags(stream_candidates[0], 0, stream_candidates[0]);
          stream_beat = 1;
          stream_state = STREAM_IDENTIFY;
        end

        STREAM_IDENTIFY: begin
          kept.delete();
          foreach (stream_candidates[i]) begin
            if (line_beat(stream_candidates[i], stream_beat) == data) begin
              kept.push_back(stream_candidates[i]);
            end
          end
          if (kept.size() == 0) begin
            fail($sformatf("aligned beat %0d after the start matches no marker codeword: %040h", stream_beat, data));
          end
          stream_candidates = kept;
          check_stream_flags(stream_candidates[0], stream_beat, stream_candidates[0]);
          stream_beat++;
          if (stream_candidates.size() == 1) begin
            stream_source = stream_candidates[0];
            stream_first_source = stream_source;
            stream_last_source = stream_source;
            stream_starts++;
            stream_state = STREAM_RUNNING;
          end
        end

        default: begin
          check_stream_flags(stream_source, stream_beat, stream_first_source);
          if (data != line_beat(stream_source, stream_beat)) begin
            fail($sformatf("aligned beat %0d of source codeword %0d (index %0d) differs, seen/expected:%s", stream_beat,
                           stream_source, stream_source - stream_first_source,
                           beat_difference(data, line_beat(stream_source, stream_beat))));
          end
          stream_last_source = stream_source;
          stream_beat++;
        end
      endcase
      if (stream_beat == BEATS) begin
        stream_beat = 0;
        stream_source++;
      end
    end
  end

  // TRANSMIT CHECK
  localparam int TX_IDLE = 0;
  localparam int TX_IDENTIFY = 1;
  localparam int TX_RUNNING = 2;

  int           tx_state = TX_IDLE;
  int           tx_candidates [$];
  logic [159:0] tx_history [$];
  int           tx_source;
  int           tx_beat;
  int           run_number = 0;
  bit           expect_new_run = 1'b1;
  int           last_source_seen = -1;
  int           last_complete = -1;
  bit           tx_stop_allowed = 1'b0;
  bit           tx_dropped = 1'b0;          // the next start follows beats dropped at a full FIFO
  int           tx_underflows_seen = 0;
  int           tx_overflows_seen = 0;
  int           tx_starts = 0;
  longint       tx_words_checked = 0;
  int           tx_reset_edges = 0;
  string        fifo_events = "";

  function automatic logic [159:0] beat_of_lanes();
    logic [159:0] beat;
    for (int q = 0; q < BEAT_SYMBOLS; q++) begin
      beat[10*q +: 10] = tx_data[q % 4][10*(q/4) +: 10];
    end
    return beat;
  endfunction

  function automatic bit candidate_matches(int source, int depth);
    int run;
    int start;
    run = expect_new_run ? run_number + 1 : run_number;
    start = expect_new_run ? source : model.run_start[run_number];
    return model.expected_beat(source, depth, run, start) == tx_history[depth];
  endfunction

  // Codewords of the same RUN that the transmit lanes skipped still passed the analyzer
  function automatic void commit_candidate(int source);
    if (expect_new_run) begin
      run_number++;
      model.run_start[run_number] = source;
      expect_new_run = 1'b0;
      last_complete = source - 1;
    end else begin
      if (tx_dropped) begin
        tx_overflows_seen++;
        fifo_events = {fifo_events, $sformatf(" overflow before source %0d at %0.1f ns (tx offset %0.3f ns)",
                                              source, $realtime, tx_offset)};
      end
      for (int gap = last_complete + 1; gap < source; gap++) begin
        model.account_codeword(run_number, gap);
      end
      last_complete = source - 1;
    end
    tx_dropped = 1'b0;
    tx_source = source;
    tx_starts++;
  endfunction

  function automatic void transmit_stopped();
    if (tx_stop_allowed) begin
      tx_stop_allowed = 1'b0;
    end else begin
      tx_underflows_seen++;
      fifo_events = {fifo_events, $sformatf(" underflow at %0.1f ns in source %0d beat %0d (tx offset %0.3f ns)",
                                            $realtime, tx_source, tx_beat, tx_offset)};
    end
    tx_state = TX_IDLE;
  endfunction

  function automatic void gather_candidates(logic [159:0] beat);
    int first;
    tx_history.delete();
    tx_history.push_back(beat);
    tx_candidates.delete();
    first = (last_source_seen + 1 > model.newest_source - 40) ? last_source_seen + 1 : model.newest_source - 40;
    for (int source = (first < 0) ? 0 : first; source <= model.newest_source; source++) begin
      if ((!expect_new_run || model.is_marker_source(source)) && candidate_matches(source, 0)) begin
        tx_candidates.push_back(source);
      end
    end
    tx_beat = 1;
    tx_state = TX_IDENTIFY;
    if (tx_candidates.size() == 1) begin
      commit_candidate(tx_candidates[0]);
      tx_state = TX_RUNNING;
    end
    if (tx_candidates.size() != 0) begin
      last_source_seen = tx_candidates[0];
    end
    tx_words_checked++;
  endfunction

  always @(posedge tx_clk) begin
    logic [159:0] beat;
    logic [159:0] expected;
    int kept [$];
    beat = beat_of_lanes();

    if (!tx_rst_n) begin
      tx_reset_edges++;
    end else begin
      tx_reset_edges = 0;
    end
    if (tx_reset_edges > 4 && beat != 0) begin
      fail("transmit lanes are not zero during tx reset");
    end

    if (tx_rst_n || tx_state != TX_IDLE) begin
      case (tx_state)
        TX_IDLE: begin
          if (beat != 0) begin
            gather_candidates(beat);
            if (tx_candidates.size() == 0) begin
              fail($sformatf("transmit started with a beat that begins no expected codeword after source %0d: %040h",
                             last_source_seen, beat));
            end
          end
        end

        TX_IDENTIFY: begin
          tx_history.push_back(beat);
          kept.delete();
          foreach (tx_candidates[i]) begin
            if (candidate_matches(tx_candidates[i], tx_beat)) begin
              kept.push_back(tx_candidates[i]);
            end
          end
          if (kept.size() == 0 && beat == 0) begin
            commit_candidate(tx_candidates[0]);
            last_source_seen = tx_candidates[0];
            transmit_stopped();
          end else if (kept.size() == 0) begin
            fail($sformatf("transmit beat %0d after a start matches no candidate codeword: %040h", tx_beat, beat));
          end else begin
            tx_candidates = kept;
            tx_beat++;
            tx_words_checked++;
            if (tx_candidates.size() == 1) begin
              commit_candidate(tx_candidates[0]);
              tx_state = TX_RUNNING;
            end
            last_source_seen = tx_candidates[0];
          end
        end

        default: begin
          expected = model.expected_beat(tx_source, tx_beat, run_number, model.run_start[run_number]);
          if (beat == expected) begin
            tx_words_checked++;
            last_source_seen = tx_source;
            tx_beat++;
            if (tx_beat == BEATS) begin
              model.account_codeword(run_number, tx_source);
              last_complete = tx_source;
              tx_source++;
              tx_beat = 0;
            end
          end else if (beat == 0) begin
            transmit_stopped();
          end else begin
            // A full FIFO drops the rest of a codeword, so the lanes may go on at a later codeword start
            tx_dropped = 1'b1;
            gather_candidates(beat);
            if (tx_candidates.size() == 0) begin
              fail($sformatf("transmit mismatch in source codeword %0d (index %0d) beat %0d, seen/expected:%s",
                             tx_source, tx_source - model.run_start[run_number], tx_beat,
                             beat_difference(beat, expected)));
            end
          end
        end
      endcase
    end
  end

  task automatic wait_transmit_running(int limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (tx_state != TX_RUNNING) begin
      if ($realtime > deadline) begin
        fail($sformatf("transmit lanes did not start within %0d ns", limit_ns));
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_transmit_idle(int limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (tx_state != TX_IDLE) begin
      if ($realtime > deadline) begin
        fail($sformatf("transmit lanes did not return to zeros within %0d ns", limit_ns));
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_codewords(int count);
    int target;
    realtime deadline;
    target = last_complete + count;
    deadline = $realtime + count * 120.0 * lane_period + 2000.0;
    while (last_complete < target) begin
      if ($realtime > deadline) begin
        fail($sformatf("stream stalled: %0d codewords awaited, last complete source %0d", count, last_complete));
      end
      @(negedge core_clk);
    end
  endtask

  // CONFIGURATION CHANNEL
  // cfg_out_ready is tied high, so every valid response beat is taken
  logic [3:0]  next_tag = 4'd1;
  logic [63:0] response_beats [$];
  int          response_lengths [$];
  logic [63:0] partial_response [$];
  bit          notice_due = 1'b1;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      notice_due = 1'b1;
      partial_response.delete();
    end else if (cfg_out_valid) begin
      if (notice_due) begin
        if (cfg_out_data != response_header(0, 0, STATUS_RESET, 0) || !cfg_out_last) begin
          fail($sformatf("first response beat after core reset is %016h (last %0b), not the reset notice",
                         cfg_out_data, cfg_out_last));
        end
        notice_due = 1'b0;
      end else begin
        partial_response.push_back(cfg_out_data);
        if (cfg_out_last) begin
          foreach (partial_response[i]) begin
            response_beats.push_back(partial_response[i]);
          end
          response_lengths.push_back(partial_response.size());
          partial_response.delete();
        end
      end
    end
  end

  // Beats are driven between edges, where ready already holds what the next edge takes
  task automatic send_beat(logic [63:0] data, bit last);
    cfg_in_valid = 1'b1;
    cfg_in_data = data;
    cfg_in_last = last;
    while (!cfg_in_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
  endtask

  task automatic collect_response(output logic [63:0] beats [$]);
    longint deadline;
    deadline = core_cycle + 4000;
    while (response_lengths.size() == 0) begin
      if (core_cycle > deadline) begin
        fail("no response within 4000 cycles");
      end
      @(negedge core_clk);
    end
    beats.delete();
    repeat (response_lengths.pop_front()) begin
      beats.push_back(response_beats.pop_front());
    end
  endtask

  // One process serves every request, so that the request code is built only once
  int          server_opcode;
  int          server_address;
  int          server_count;
  logic [31:0] server_data [$];
  logic [31:0] server_words [$];
  bit          server_busy = 1'b0;

  task automatic access(int opcode, int address, int count, logic [31:0] data [$], output logic [31:0] words [$]);
    server_opcode = opcode;
    server_address = address;
    server_count = count;
    server_data = data;
    server_busy = 1'b1;
    while (server_busy) begin
      @(negedge core_clk);
    end
    words = server_words;
  endtask

  initial begin : request_server
    forever begin
      @(negedge core_clk);
      if (server_busy) begin
        serve_request(server_opcode, server_address, server_count, server_data, server_words);
        server_busy = 1'b0;
      end
    end
  end

  task automatic serve_request(int opcode, int address, int count, logic [31:0] data [$],
                               output logic [31:0] words [$]);
    logic [63:0] beats [$];
    int tag;
    tag = int'(next_tag);
    next_tag = (next_tag == 4'd15) ? 4'd1 : next_tag + 4'd1;

    send_beat(request_header(opcode, tag, count, address), opcode != OPCODE_WRITE);
    if (opcode == OPCODE_WRITE) begin
      foreach (data[i]) begin
        send_beat({32'd0, data[i]}, i == data.size() - 1);
      end
    end
    collect_response(beats);

    if (beats[0] != response_header(opcode, tag, STATUS_OK, address)) begin
      fail($sformatf("%s of %0d words at %04h: response header %016h", (opcode == OPCODE_READ) ? "read" : "write",
                     count, address, beats[0]));
    end
    words.delete();
    if (opcode == OPCODE_READ) begin
      if (beats.size() != 1 + (count + 1) / 2) begin
        fail($sformatf("read of %0d words at %04h: %0d response beats", count, address, beats.size()));
      end
      for (int i = 0; i < count; i++) begin
        words.push_back(beats[1 + i / 2][32 * (i % 2) +: 32]);
      end
    end else if (beats.size() != 1) begin
      fail($sformatf("write at %04h: %0d response beats", address, beats.size()));
    end
  endtask

  task automatic read_words(int address, int count, output logic [31:0] words [$]);
    logic [31:0] none [$];
    access(OPCODE_READ, address, count, none, words);
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    logic [31:0] words [$];
    read_words(address, 1, words);
    value = words[0];
  endtask

  task automatic write_register(int address, logic [31:0] value);
    logic [31:0] words [$];
    logic [31:0] data [$];
    data.push_back(value);
    access(OPCODE_WRITE, address, 1, data, words);
  endtask

  task automatic check_register(int address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    end
  endtask

  // MARKER AGE PROBES
  // Every lane records each marker it verifies. When the last lane has recorded the marker of a group, the
  // first lane's copy must still be fresh in the next cycle, so its timer may not exceed marker_time then.
  // Once the stream runs, the lanes read in lockstep and record together, so only groups that every lane
  // recorded with the stream stopped are measured.
  logic [3:0] record_probe;
  logic [3:0] fresh_probe;
  logic [7:0] timer_probe [LANES];
  logic [7:0] age_probe [LANES];

  for (genvar pin = 0; pin < LANES; pin++) begin : marker_probe
    assign record_probe[pin] = dut.aligner.reader[pin].lane_reader.record;
    assign fresh_probe[pin] = dut.aligner.reader[pin].lane_reader.marker_fresh;
    assign timer_probe[pin] = dut.aligner.reader[pin].lane_reader.marker_timer;
    assign age_probe[pin] = dut.aligner.reader[pin].lane_reader.marker_age;
  end

  localparam longint RECORD_RUNNING = -1;

  longint record_cycle [longint];   // by source codeword x 4 + pin
  bit     group_measured [int];
  int     group_spread [int];       // core cycles from the first lane's record to the last one's
  int     group_timer [int];        // first lane's marker_timer in the cycle of the last record
  int     group_age [int];          // first lane's marker_age in words at the same point
  int     group_first_pin [int];
  int     group_last_pin [int];
  int     groups_measured = 0;
  int     largest_spread = 0;
  int     largest_timer = 0;
  int     largest_age = 0;
  bit     measure_margins = 1'b1;  // off where a group is spread past the limit on purpose

  function automatic int record_source(int pin);
    return int'(lane_progress(pin) / longint'(BEATS * marker_period)) * marker_period;
  endfunction

  function automatic string group_text(int source);
    if (!group_measured.exists(source)) begin
      return $sformatf("the marker of source %0d was not recorded by every lane with the stream stopped", source);
    end
    return $sformatf("marker of source %0d: pin %0d recorded it %0d cycles (%0.1f ns) after pin %0d, whose marker_timer then read %0d against marker_time %0d and marker_age %0d words against window %0d",
                     source, group_last_pin[source], group_spread[source], group_spread[source] * core_period,
                     group_first_pin[source], group_timer[source], dut.aligner.marker_time, group_age[source],
                     dut.aligner.marker_window);
  endfunction

  always @(negedge core_clk) begin
    int source;
    int first_pin;
    bit complete;
    bit stopped;
    longint key;
    for (int pin = 0; pin < LANES; pin++) begin
      if (core_rst_n && record_probe[pin]) begin
        source = record_source(pin);
        record_cycle[longint'(source) * LANES + pin] = dut.aligner.run ? RECORD_RUNNING : core_cycle;
        complete = 1'b1;
        stopped = 1'b1;
        first_pin = pin;
        for (int other = 0; other < LANES; other++) begin
          key = longint'(source) * LANES + other;
          if (!record_cycle.exists(key)) begin
            complete = 1'b0;
          end else if (record_cycle[key] == RECORD_RUNNING) begin
            stopped = 1'b0;
          end else if (record_cycle[key] < record_cycle[longint'(source) * LANES + first_pin]) begin
            first_pin = other;
          end
        end
        if (complete && stopped && !group_measured.exists(source)) begin
          group_measured[source] = 1'b1;
          group_spread[source] = int'(core_cycle - record_cycle[longint'(source) * LANES + first_pin]);
          group_timer[source] = int'(timer_probe[first_pin]);
          group_age[source] = int'(age_probe[first_pin]);
          group_first_pin[source] = first_pin;
          group_last_pin[source] = pin;
          groups_measured++;
          largest_spread = (group_spread[source] > largest_spread) ? group_spread[source] : largest_spread;
          largest_timer = (group_timer[source] > largest_timer) ? group_timer[source] : largest_timer;
          largest_age = (group_age[source] > largest_age) ? group_age[source] : largest_age;
          if (print_marker_groups) begin
            $display("MARKER %s%s", group_text(source), fresh_probe[first_pin] ? "" : ", already stale");
          end
        end
      end
    end
  end

  // State of every lane when the start is taken
  always @(negedge core_clk) begin
    if (core_rst_n && dut.aligner.run_start) begin
      for (int pin = 0; pin < LANES; pin++) begin
        $display("START pin %0d (logical lane %0d): marker_timer %0d of %0d, marker_age %0d of %0d words",
                 pin, lane_of_pin[pin], timer_probe[pin], dut.aligner.marker_time, age_probe[pin],
                 dut.aligner.marker_window);
      end
    end
  end

  // TRANSMIT FIFO PROBES
  // The writer sees the FIFO full when its view reaches 16, the reader underflows when its view is 0 at a read
  bit     fifo_measure = 1'b0;
  int     writer_view_max;
  int     reader_view_min;
  int     occupancy_min;
  int     occupancy_max;
  int     start_occupancy;
  int     start_reader_view;

  task automatic fifo_window_begin();
    writer_view_max = 0;
    reader_view_min = 16;
    occupancy_min = 16;
    occupancy_max = 0;
    fifo_measure = 1'b1;
  endtask

  always @(negedge core_clk) begin
    logic [4:0] view;
    if (fifo_measure && !dut.tx_fifo.core_held) begin
      view = dut.tx_fifo.write_pointer - dut.tx_fifo.read_pointer_seen;
      writer_view_max = (int'(view) > writer_view_max) ? int'(view) : writer_view_max;
    end
  end

  always @(negedge tx_clk) begin
    logic [4:0] view;
    logic [4:0] occupancy;
    view = dut.tx_fifo.write_pointer_seen - dut.tx_fifo.read_pointer;
    occupancy = dut.tx_fifo.write_pointer - dut.tx_fifo.read_pointer;
    if (dut.tx_fifo.begin_read) begin
      start_occupancy = int'(occupancy);
      start_reader_view = int'(view);
    end
    if (fifo_measure && dut.tx_fifo.tx_started && !dut.tx_fifo.tx_held) begin
      reader_view_min = (int'(view) < reader_view_min) ? int'(view) : reader_view_min;
      occupancy_min = (int'(occupancy) < occupancy_min) ? int'(occupancy) : occupancy_min;
      occupancy_max = (int'(occupancy) > occupancy_max) ? int'(occupancy) : occupancy_max;
    end
  end

  function automatic void report_margins();
    if (measure_margins && groups_measured > 0) begin
      $display("MARGIN marker_cycles %0d: first lane's timer at most %0d in the cycle after the last record against marker_time %0d, largest record spread %0d cycles (%0.1f ns, %0.2f lane words), over %0d marker groups",
               int'(dut.aligner.marker_time) - largest_timer - 1, largest_timer + 1, dut.aligner.marker_time,
               largest_spread, largest_spread * core_period, largest_spread * core_period / lane_period,
               groups_measured);
      $display("MARGIN marker_words %0d: first lane's marker at most %0d words old against window %0d",
               int'(dut.aligner.marker_window) - largest_age, largest_age, dut.aligner.marker_window);
    end
  endfunction

  // COUNTER AND LOG CHECKS
  int underflows_reported = 0;
  int overflows_reported = 0;

  function automatic string counter_name(int address);
    case (address)
      'h10: return "TOTAL_CW";
      'h11: return "CORRECTED_CW";
      'h12: return "UNCORRECTED_CW";
      'h13: return "CORRECTED_SYMBOLS";
      'h14, 'h15, 'h16, 'h17: return $sformatf("LANE_ERRORS%0d", address - 'h14);
      'h18: return "SKIPPED_CW";
      'h19: return "TX_UNDERFLOW";
      'h1A: return "TX_OVERFLOW";
      default: return $sformatf("HISTOGRAM%0d", address - 'h20);
    endcase
  endfunction

  task automatic check_counters();
    logic [31:0] words [$];
    longint expected;
    int address;
    model.expect_counter[ADDRESS_TX_UNDERFLOW] = tx_underflows_seen - underflows_reported;
    model.expect_counter[ADDRESS_TX_OVERFLOW] = tx_overflows_seen - overflows_reported;
    underflows_reported = tx_underflows_seen;
    overflows_reported = tx_overflows_seen;
    for (int block = 0; block < 4; block++) begin
      address = (block == 0) ? 'h10 : (block == 1) ? 'h18 : (block == 2) ? 'h20 : 'h28;
      read_words(address, (block == 1) ? 3 : 8, words);
      foreach (words[i]) begin
        expected = model.expect_counter[address + i];
        if (longint'(words[i]) != expected) begin
          fail($sformatf("%s reads %0d, expected %0d (%0d codewords accounted)", counter_name(address + i), words[i],
                         expected, model.accounted));
        end
      end
    end
    model.clear_counters();
  endtask

  task automatic check_log();
    logic [31:0] count;
    logic [31:0] words [$];
    logic [255:0] entry;
    read_register(ADDRESS_LOG_COUNT, count);
    if (int'(count) != model.expect_log.size()) begin
      fail($sformatf("LOG_COUNT reads %0d, expected %0d", count, model.expect_log.size()));
    end
    for (int e = 0; e < int'(count); e++) begin
      read_words(ADDRESS_LOG + 8 * e, 8, words);
      foreach (words[w]) begin
        entry[32*w +: 32] = words[w];
      end
      if (entry != model.expect_log[e]) begin
        fail($sformatf("log entry %0d reads %064h, expected %064h", e, entry, model.expect_log[e]));
      end
    end
  endtask

  // Transmit counters read in mid-run, each expected to be zero. A drop that outlasts the FIFO contents
  // reaches the lanes as a stop alone, so an overflow the lanes could not show is taken from the counter.
  task automatic check_transmit_counters(string when, inout string misses);
    logic [31:0] underflows;
    logic [31:0] overflows;
    read_register(ADDRESS_TX_UNDERFLOW, underflows);
    read_register(ADDRESS_TX_OVERFLOW, overflows);
    if (int'(underflows) != tx_underflows_seen - underflows_reported) begin
      misses = {misses, $sformatf(" (TX_UNDERFLOW %0d against %0d stops seen %s)", underflows,
                                  tx_underflows_seen - underflows_reported, when)};
    end
    if (int'(overflows) > tx_overflows_seen - overflows_reported) begin
      tx_overflows_seen = overflows_reported + int'(overflows);
    end
    underflows_reported = tx_underflows_seen;
    overflows_reported = tx_overflows_seen;
    if (underflows != 0 || overflows != 0) begin
      misses = {misses, $sformatf(" (TX_UNDERFLOW %0d, TX_OVERFLOW %0d %s)", underflows, overflows, when)};
    end
  endtask

  // COMMON SEQUENCES
  task automatic start_core();
    repeat (16) @(negedge core_clk);
    #0.21;
    core_rst_n = 1'b1;
    #0.43;
    tx_rst_n = 1'b1;
    @(negedge core_clk);
  endtask

  // Line settings are written while the lanes are still in reset, so that the first lock uses them
  task automatic bring_up(int control, int threshold);
    start_core();
    write_register(ADDRESS_MARKER_PERIOD, 32'(marker_period));
    if (threshold != 0) begin
      write_register(ADDRESS_LOG_CONTROL, 32'(threshold));
    end
    if (control != 'h8) begin
      write_register(ADDRESS_CONTROL, 32'(control));
    end
    model.push_setting(1, -1, control[0], control[3], threshold);
  endtask

  task automatic enable_statistics(logic [31:0] seed, int rate);
    write_register(ADDRESS_STAT_SEED, seed);
    write_register(ADDRESS_STAT_RATE, 32'(rate));
    model.load_statistics(seed, rate, run_number + 1);
  endtask

  // Lanes leave reset between edges of their own clock, so the first word each one takes is known. They leave
  // it at a fixed time, so that every core period sees the same lane schedule.
  task automatic release_lanes(bit [3:0] pins = '1);
    while ($realtime < 300.0) begin
      @(negedge core_clk);
    end
    for (int pin = 0; pin < LANES; pin++) begin
      if (pins[pin]) begin
        @(negedge rx_clk[pin]);
        rx_rst_n[pin] = 1'b1;
        first_word_taken[pin] = words_driven[pin] + 1;
      end
    end
  endtask

  // Release a pin in reset so that its search window opens lead words before a marker at its bit offset
  task automatic release_at_lead(int pin, int lead);
    longint dwell;
    longint spacing;
    longint window_start;
    dwell = BEATS * marker_period + BEATS;
    spacing = BEATS * marker_period;
    do begin
      @(negedge rx_clk[pin]);
      window_start = words_driven[pin] + 1 + bit_offset[pin] * dwell;
    end while (((skew_words[pin] + 2 - window_start) % spacing + spacing) % spacing != lead);
    rx_rst_n[pin] = 1'b1;
    first_word_taken[pin] = words_driven[pin] + 1;
  endtask

  // With an expected start marker given, a failure names that marker and the record times of its group
  task automatic wait_aligned(int limit_ns, int expected_source);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_ns;
    do begin
      if ($realtime > deadline && expected_source < 0) begin
        fail($sformatf("lanes not aligned within %0d ns, STATUS %08h", limit_ns, status));
      end else if ($realtime > deadline) begin
        fail($sformatf("lanes not aligned within %0d ns, STATUS %08h, expected a start at source %0d; %s", limit_ns,
                       status, expected_source, group_text(expected_source)));
      end
      repeat (40) @(negedge core_clk);
      read_register(ADDRESS_STATUS, status);
    end while (status[4:0] != 5'h1F);
    for (int pin = 0; pin < LANES; pin++) begin
      if (int'(status[8 + 2*pin +: 2]) != lane_of_pin[pin]) begin
        fail($sformatf("STATUS lane map %02h does not match the lane order on the pins", status[15:8]));
      end
    end
  endtask

  // Counters are read with the lanes stopped in mid-codeword and the transmit side drained
  task automatic quiesce();
    longint progress;
    do begin
      @(negedge core_clk);
      progress = stream_progress();
    end while (progress < 0 || progress % BEATS < 14 || progress % BEATS > 18);
    rx_run = '0;
    repeat (8) @(negedge core_clk);
    wait_transmit_idle(400);
    repeat (200) @(negedge core_clk);
  endtask

  // The marker that locks each pin follows from the first word it takes and its bit offset, because the search
  // dwells MARKER_PERIOD x 34 + 34 words on every offset before it
  function automatic int lock_source(int pin);
    longint dwell;
    longint spacing;
    longint window_start;
    longint detection;
    dwell = BEATS * marker_period + BEATS;
    spacing = BEATS * marker_period;
    window_start = first_word_taken[pin] + bit_offset[pin] * dwell;
    detection = skew_words[pin] + 2;
    while (detection < window_start) begin
      detection += spacing;
    end
    if (detection - window_start < 6 || detection - window_start > spacing - 6) begin
      fail($sformatf("bench setup puts the first marker of pin %0d at a search window edge", pin));
    end
    return int'((detection - skew_words[pin] - 2) / BEATS) + marker_period;
  endfunction

  task automatic finish_run();
    if (failed || model.failed) begin
      return;
    end
    report_margins();
    $display("%s: %0d aligned beats and %0d transmit beats checked, %0d codewords accounted, %0d stream starts, %0d transmit starts",
             run_label, stream_beats_checked, tx_words_checked, model.accounted, stream_starts, tx_starts);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic wait_tx_offset();
    while (tx_offset - tx_offset_target > 1.0e-6 || tx_offset_target - tx_offset > 1.0e-6) begin
      @(negedge core_clk);
    end
  endtask

  // Hold the core reset until every lane is clear of its markers, so that MARKER_PERIOD is back at its
  // programmed value before any lane can see a marker with the reset value of 4096
  task automatic wait_marker_quiet();
    longint position;
    bit quiet;
    do begin
      @(negedge core_clk);
      quiet = 1'b1;
      for (int pin = 0; pin < LANES; pin++) begin
        position = lane_progress(pin) % (BEATS * marker_period);
        if (position < 12 || position > BEATS * marker_period - 70) begin
          quiet = 1'b0;
        end
      end
    end while (!quiet);
  endtask

  // Settings of fifo_wander and fifo_restart
  localparam int WANDER_CONTROL = 'hB;
  localparam int WANDER_THRESHOLD = 10;
  localparam logic [31:0] WANDER_SEED = 32'h6A09_E667;
  localparam int WANDER_RATE = 4000;

  // The transmit side is restarted with the tx_clk phase a quarter of a lane cycle later, either through
  // a core reset, which realigns the lanes, or through a tx reset alone
  task automatic restart_at_next_phase(bit by_core_reset, inout real base);
    base += lane_period / 4.0;
    if (by_core_reset) begin
      #0.17;
      core_rst_n = 1'b0;
      tx_stop_allowed = (tx_state != TX_IDLE);
      expect_new_run = 1'b1;
      tx_offset_target = base;
      wait_tx_offset();
      repeat (12) @(negedge core_clk);
      wait_marker_quiet();
      #0.29;
      core_rst_n = 1'b1;
      model.core_reset(run_number + 1);
      underflows_reported = tx_underflows_seen;
      overflows_reported = tx_overflows_seen;
      write_register(ADDRESS_MARKER_PERIOD, 32'(marker_period));
      write_register(ADDRESS_LOG_CONTROL, 32'(WANDER_THRESHOLD));
      write_register(ADDRESS_CONTROL, 32'(WANDER_CONTROL));
      model.push_setting(run_number + 1, -1, WANDER_CONTROL[0], WANDER_CONTROL[3], WANDER_THRESHOLD);
      enable_statistics(WANDER_SEED, WANDER_RATE);
      wait_aligned(8000, -1);
    end else begin
      tx_stop_allowed = (tx_state != TX_IDLE);
      #0.31;
      tx_rst_n = 1'b0;
      tx_offset_target = base;
      wait_tx_offset();
      repeat (20) @(negedge tx_clk);
      tx_rst_n = 1'b1;
    end
    if (tx_stop_allowed) begin
      fail("transmit lanes did not stop for the reset");
    end
    wait_transmit_running(2000);
  endtask

  // After each start at four tx_clk phases, tx_clk wanders 3 words later and back, then 3 words earlier and back
  task automatic wander_at_four_phases(bit by_core_reset);
    real wander_words [4] = '{3.0, 0.0, -3.0, 0.0};
    real base;
    logic [31:0] status;
    string misses;
    string events;
    misses = "";
    bring_up(WANDER_CONTROL, WANDER_THRESHOLD);
    enable_statistics(WANDER_SEED, WANDER_RATE);
    release_lanes();
    wait_aligned(8000, -1);
    wait_transmit_running(2000);

    base = 0.0;
    for (int step = 0; step < 4; step++) begin
      if (step > 0) begin
        restart_at_next_phase(by_core_reset, base);
      end
      fifo_window_begin();
      wait_codewords(3);
      check_transmit_counters($sformatf("after the start at tx phase step %0d", step), misses);
      foreach (wander_words[i]) begin
        tx_offset_target = base + wander_words[i] * lane_period;
        wait_tx_offset();
        wait_codewords((wander_words[i] == 0.0) ? 3 : 6);
      end
      fifo_measure = 1'b0;
      $display("FIFO step %0d (tx offset %0.3f ns): start at occupancy %0d (reader view %0d), occupancy %0d to %0d, reader view min %0d (underflow at 0), writer view max %0d (full at 16)",
               step, base, start_occupancy, start_reader_view, occupancy_min, occupancy_max, reader_view_min,
               writer_view_max);
      check_transmit_counters($sformatf("after the wander at tx phase step %0d", step), misses);
    end

    read_register(ADDRESS_STATUS, status);
    if (status[5] != 1'b1) begin
      fail("STATUS does not show TX_STARTED while transmitting");
    end

    // The lanes stop for the counter check, and the underflow that follows is expected
    events = fifo_events;
    quiesce();
    check_counters();
    check_log();
    if (misses != "" || events != "") begin
      fail({"transmit FIFO left its margins while tx_clk wandered within them:", misses, events});
    end
  endtask

  // TESTS
  // The earliest and the latest pin share a bit offset and a clock phase, so their skew is exactly 96 words,
  // and the other two lie in between. The first start must come at the marker at which the last pin locked.
  // The latest pin is then reset and relocks several times, and each start must come at its lock marker.
  localparam int RELOCKS = 8;

  task automatic test_skew96();
    int expected_start;
    int lock_pin;
    int earliest;
    int latest;
    int source;
    longint spacing;
    longint target_word;
    int lead;
    int limit_ns;
    earliest = pin_by_delay(1'b0);
    latest = pin_by_delay(1'b1);
    if (40 * (skew_words[latest] - skew_words[earliest]) + bit_offset[latest] - bit_offset[earliest] != 40 * 96
        || rx_phase[latest] != rx_phase[earliest]) begin
      fail("bench setup does not give 96 words of skew");
    end
    print_marker_groups = 1'b1;
    spacing = BEATS * marker_period;

    // The generators would run on across the relocks, which the line model does not follow, so the
    // injector is left off
    bring_up('h8, 13);
    release_lanes();

    expected_start = -1;
    for (int pin = 0; pin < LANES; pin++) begin
      source = lock_source(pin);
      if (source > expected_start) begin
        expected_start = source;
        lock_pin = pin;
      end
    end

    for (int start = 0; start <= RELOCKS; start++) begin
      // Latest pin reset, and released so that its search window opens a known number of words before a marker
      if (start > 0) begin
        expect_new_run = 1'b1;
        @(negedge rx_clk[latest]);
        rx_rst_n[latest] = 1'b0;
        lead = 20 + (37 * start) % (int'(spacing) - 40);
        repeat (8) @(negedge rx_clk[latest]);
        release_at_lead(latest, lead);
        expected_start = lock_source(latest);
        lock_pin = latest;
      end
      $display("EXPECT start %0d at source %0d, the marker that locks pin %0d (logical lane %0d)", start,
               expected_start, lock_pin, lane_of_pin[lock_pin]);

      // Two further marker groups are allowed before the alignment counts as failed
      target_word = longint'(expected_start + 2 * marker_period) * BEATS + skew_words[latest] + 40;
      limit_ns = int'((target_word - words_driven[latest]) * lane_period) + 400;
      wait_aligned(limit_ns, expected_start);
      wait_transmit_running(2000);
      if (stream_first_source != expected_start) begin
        fail($sformatf("stream start %0d came at source codeword %0d, expected %0d; %s", start, stream_first_source,
                       expected_start, group_text(expected_start)));
      end
      if (model.run_start[run_number] != stream_first_source) begin
        fail($sformatf("transmit lanes started at source codeword %0d, the aligned stream at %0d",
                       model.run_start[run_number], stream_first_source));
      end

      if (start == 0) begin
        wait_codewords(24);
        check_register(ADDRESS_TX_UNDERFLOW, 0, "TX_UNDERFLOW with 96 words of skew");
        check_register(ADDRESS_TX_OVERFLOW, 0, "TX_OVERFLOW with 96 words of skew");
      end else begin
        wait_codewords(4);
      end
    end

    quiesce();
    check_counters();
    check_log();
  endtask

  // The three early pins lead pin 1 by about the marker time. Their clocks stop once they have recorded the
  // marker of the test group and run again when pin 1 records it, so their markers stay a few words old and
  // only the cycle count can expire them. The lag is beyond the specified skew, which is safe only because
  // the early pins are held across it before they reach the next marker. Each hold can cost the early pins
  // one word more or less than each other, so pins 0 and 3 trail pin 2 by more than two words.
  localparam int EXPIRY_LATE_PIN = 1;
  localparam bit [3:0] EXPIRY_EARLY_PINS = 4'b1101;
  localparam int EXPIRY_STEP_WORDS = 2;     // lag on either side of the limit
  localparam int EXPIRY_LEAD = 24;

  // The timer reads 4 in the cycle after the match stage sees the marker's first word, and the record
  // follows that stage by two lane words, 3 core cycles at 1.0 ns. A lane that reads its words as they
  // arrive therefore records its marker with the timer at 6.
  localparam int EXPIRY_RECORD_TIMER = 6;

  int  expiry_window;
  int  expiry_time;                         // marker_time, W + W/2
  int  expiry_limit;                        // largest record spread in core cycles that still starts
  real expiry_lag_ns [2];                   // first record to last, under and over the limit

  // Time at which a pin delivers the word that completes a logical word, less an offset common to all pins
  function automatic real arrival_ns(int pin);
    longint words;
    words = longint'(skew_words[pin]) + ((bit_offset[pin] != 0) ? 1 : 0) + words_skipped[pin];
    return rx_phase[pin] + lane_period * real'(words);
  endfunction

  function automatic int earliest_of(bit [3:0] pins);
    int chosen;
    chosen = -1;
    for (int pin = 0; pin < LANES; pin++) begin
      if (pins[pin] && (chosen < 0 || arrival_ns(pin) < arrival_ns(chosen))) begin
        chosen = pin;
      end
    end
    return chosen;
  endfunction

  // Skew of the late pin that puts its words lag_ns behind those of the early pin
  function automatic int skew_for_lag(int late, int early, real lag_ns);
    real words;
    words = (lag_ns + arrival_ns(early) - rx_phase[late]) / lane_period;
    return int'($floor(words + 0.5)) - ((bit_offset[late] != 0) ? 1 : 0) - int'(words_skipped[late]);
  endfunction

  task automatic hold_early_pins(int source, int late, int limit_ns);
    realtime deadline;
    bit recorded;
    deadline = $realtime + limit_ns;
    do begin
      @(negedge core_clk);
      recorded = 1'b1;
      for (int pin = 0; pin < LANES; pin++) begin
        if (EXPIRY_EARLY_PINS[pin] && !record_cycle.exists(longint'(source) * LANES + pin)) begin
          recorded = 1'b0;
        end
      end
      if ($realtime > deadline) begin
        fail($sformatf("the early pins did not record the marker of source %0d within %0d ns", source, limit_ns));
      end
    end while (!recorded);
    rx_run = rx_run & ~EXPIRY_EARLY_PINS;

    while (!record_cycle.exists(longint'(source) * LANES + late)) begin
      if ($realtime > deadline) begin
        fail($sformatf("pin %0d did not record the marker of source %0d within %0d ns", late, source, limit_ns));
      end
      @(negedge core_clk);
    end
    rx_run = '1;
  endtask

  // The late pin's marker counts from the cycle after its record. In that cycle the first pin's timer reads
  // the record spread plus EXPIRY_RECORD_TIMER + 1 and must still be at most marker_time, which allows a
  // spread of marker_time - 7 cycles. The first alignment lags the late pin just under that and must start
  // at the marker that locks it. The second lags it just over, and the start must wait for the next group,
  // which all four pins record within a few words.
  task automatic test_marker_expiry();
    string side_name [2] = '{"under", "over"};
    int late;
    int early;
    int lock_group;
    int expected_start;
    int spread_seen;
    int timer_expected;
    real spread;
    longint target_word;
    int limit_ns;
    logic [31:0] status;
    realtime deadline;
    late = EXPIRY_LATE_PIN;
    print_marker_groups = 1'b1;
    measure_margins = 1'b0;

    bring_up('h8, 13);
    if (int'(dut.aligner.marker_window) != expiry_window || int'(dut.aligner.marker_time) != expiry_time) begin
      fail($sformatf("aligner settings are W %0d and marker_time %0d, expected %0d and %0d", dut.aligner.marker_window,
                     dut.aligner.marker_time, expiry_window, expiry_time));
    end

    // Early pins locked before the late pin searches
    release_lanes(EXPIRY_EARLY_PINS);
    deadline = $realtime + (6 * BEATS * (marker_period + 1) * lane_period) + 1000.0;
    do begin
      if ($realtime > deadline) begin
        fail($sformatf("early pins not locked, STATUS %08h", status));
      end
      repeat (40) @(negedge core_clk);
      read_register(ADDRESS_STATUS, status);
    end while ((status[3:0] & EXPIRY_EARLY_PINS) != EXPIRY_EARLY_PINS);

    for (int side = 0; side < 2; side++) begin
      if (side > 0) begin
        expect_new_run = 1'b1;
        @(negedge rx_clk[late]);
        rx_rst_n[late] = 1'b0;
        repeat (8) @(negedge rx_clk[late]);
      end

      // Late pin placed behind the earliest pin and released to lock at a known marker
      early = earliest_of(EXPIRY_EARLY_PINS);
      skew_words[late] = skew_for_lag(late, early, expiry_lag_ns[side]);
      release_at_lead(late, EXPIRY_LEAD);
      lock_group = lock_source(late);
      spread = (arrival_ns(late) - arrival_ns(early)) / core_period;
      if ((side == 0) ? spread > expiry_limit - 2.0 : spread < expiry_limit + 2.0) begin
        fail($sformatf("bench setup puts the %s record spread at %0.2f cycles against a limit of %0d", side_name[side],
                       spread, expiry_limit));
      end
      expected_start = (side == 0) ? lock_group : lock_group + marker_period;
      $display("EXPECT %s the limit: pin %0d records the marker of source %0d %0.2f cycles (%0.2f words) after pin %0d, against %0d cycles (marker_time %0d less %0d), so the stream starts at source %0d",
               side_name[side], late, lock_group, spread, spread * core_period / lane_period, early, expiry_limit,
               expiry_time, EXPIRY_RECORD_TIMER + 1, expected_start);

      target_word = longint'(expected_start + 2 * marker_period) * BEATS + skew_words[late] + 40;
      limit_ns = int'((target_word - words_driven[late]) * lane_period) + 400;
      hold_early_pins(lock_group, late, limit_ns);

      // The record spread follows the lane delays to within one core edge, plus 0.2 cycles for delays that
      // the simulator rounds to the picosecond. The word bound must stay open.
      if (!group_measured.exists(lock_group)) begin
        fail(group_text(lock_group));
      end
      spread_seen = int'(record_cycle[longint'(lock_group) * LANES + late]
                         - record_cycle[longint'(lock_group) * LANES + early]);
      if (spread_seen != group_spread[lock_group] || real'(spread_seen) < spread - 1.2
          || real'(spread_seen) > spread + 1.2) begin
        fail($sformatf("record spread does not follow the lane delays of %0.2f cycles; %s", spread,
                       group_text(lock_group)));
      end
      if (group_age[lock_group] > expiry_window) begin
        fail($sformatf("the word bound could decide the %s case; %s", side_name[side], group_text(lock_group)));
      end

      // First pin's timer origin, which stops counting once past marker_time
      timer_expected = spread_seen + EXPIRY_RECORD_TIMER;
      timer_expected = (timer_expected > expiry_time + 1) ? expiry_time + 1 : timer_expected;
      if (group_timer[lock_group] != timer_expected) begin
        fail($sformatf("first pin's marker_timer is not %0d at its own record; %s", EXPIRY_RECORD_TIMER,
                       group_text(lock_group)));
      end

      wait_aligned(limit_ns, expected_start);
      wait_transmit_running(2000);
      if (stream_first_source != expected_start) begin
        fail($sformatf("stream start %s the limit came at source codeword %0d, expected %0d; %s", side_name[side],
                       stream_first_source, expected_start, group_text(lock_group)));
      end
      if (model.run_start[run_number] != stream_first_source) begin
        fail($sformatf("transmit lanes started at source codeword %0d, the aligned stream at %0d",
                       model.run_start[run_number], stream_first_source));
      end
      wait_codewords(4);
    end

    quiesce();
    check_counters();
    check_log();
  endtask

  task automatic test_fifo_wander();
    wander_at_four_phases(1'b1);
  endtask

  task automatic test_fifo_restart();
    wander_at_four_phases(1'b0);
  endtask

  // RUN SELECTION
  logic [159:0] case_received [CASE_CODEWORDS*BEATS];
  logic [159:0] case_clean [CASE_CODEWORDS*BEATS];
  logic [255:0] case_results [CASE_CODEWORDS];
  logic [31:0]  case_mask [MASK_WORDS];
  logic [255:0] case_replay_results [CASE_REPLAY_CODEWORDS];
  logic [31:0]  case_xorshift [512];

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "skew96";
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    model.clear_counters();
    case (test_name)
      "skew96": begin
        marker_period = 6;
        void'($value$plusargs("marker_period=%d", marker_period));
        lane_of_pin = '{1, 3, 0, 2};
        skew_words = '{96, 37, 0, 70};
        bit_offset = '{1, 4, 1, 0};
        rx_phase = '{0.402, 1.297, 0.402, 0.871};
        tx_phase = 0.655;
        model.error_plan = ERRORS_CORRECTABLE;
        watchdog_ns = 10000.0 + 60.0 * BEATS * marker_period * lane_period;
        run_label = $sformatf("skew96 at MARKER_PERIOD %0d, core period %0.3f ns", marker_period, core_period);
        if (17 * marker_period - 6 < 96 || marker_period > 4096) begin
          fail($sformatf("MARKER_PERIOD %0d does not allow 96 words of skew", marker_period));
        end
      end
      "marker_expiry": begin
        marker_period = 3;
        void'($value$plusargs("marker_period=%d", marker_period));
        lane_of_pin = '{2, 0, 3, 1};
        skew_words = '{2, 0, 0, 3};
        bit_offset = '{3, 1, 1, 0};
        rx_phase = '{0.871, 0.0, 0.402, 1.297};
        tx_phase = 0.655;
        model.error_plan = ERRORS_CORRECTABLE;
        expiry_window = (marker_period >= 7) ? 108 : 17 * marker_period + 4;
        expiry_time = expiry_window + expiry_window / 2;
        expiry_limit = expiry_time - EXPIRY_RECORD_TIMER - 1;
        expiry_lag_ns[0] = (expiry_limit + 0.5) * core_period - EXPIRY_STEP_WORDS * lane_period;
        expiry_lag_ns[1] = expiry_lag_ns[0] + 2 * EXPIRY_STEP_WORDS * lane_period;
        rx_phase[EXPIRY_LATE_PIN] = rx_phase[earliest_of(EXPIRY_EARLY_PINS)] + expiry_lag_ns[0]
                                    - lane_period * $floor(expiry_lag_ns[0] / lane_period);
        watchdog_ns = 20000.0 + 80.0 * BEATS * marker_period * lane_period;
        run_label = $sformatf("marker_expiry at MARKER_PERIOD %0d, core period %0.3f ns", marker_period, core_period);
        if (marker_period < 2 || marker_period > 4096) begin
          fail($sformatf("MARKER_PERIOD %0d is outside 2 to 4096", marker_period));
        end
        if (core_period != 1.0) begin
          fail("the timer at a record is known for a core period of 1.0 ns only");
        end
      end
      "fifo_wander", "fifo_restart": begin
        marker_period = 4;
        lane_of_pin = '{3, 0, 2, 1};
        skew_words = '{12, 47, 0, 29};
        bit_offset = '{0, 2, 0, 1};
        rx_phase = '{0.287, 1.133, 0.645, 1.452};
        tx_phase = 0.519;
        model.error_plan = ERRORS_LIGHT;
        watchdog_ns = 40000.0;
        run_label = $sformatf("%s, core period %0.3f ns", test_name, core_period);
      end
      default: begin
        run_label = test_name;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $readmemh("tests/cases/codewords.hex", case_received);
    $readmemh("tests/cases/codewords_clean.hex", case_clean);
    $readmemh("tests/cases/codeword_results.hex", case_results);
    $readmemh("tests/cases/replay_mask.hex", case_mask);
    $readmemh("tests/cases/replay_results.hex", case_replay_results);
    $readmemh("tests/cases/xorshift.hex", case_xorshift);
    model.case_received = case_received;
    model.case_clean = case_clean;
    model.case_results = case_results;
    model.case_mask = case_mask;
    model.case_replay_results = case_replay_results;
    model.case_xorshift = case_xorshift;
    model.marker_period = marker_period;
    model.check_against_cases();
    clocks_ready = 1'b1;
  end

  initial begin
    wait (clocks_ready);
    if (test_name == "skew96") begin
      test_skew96();
      finish_run();
    end
  end

  initial begin
    wait (clocks_ready);
    if (test_name == "marker_expiry") begin
      test_marker_expiry();
      finish_run();
    end
  end

  initial begin
    wait (clocks_ready);
    if (test_name == "fifo_wander") begin
      test_fifo_wander();
      finish_run();
    end
  end

  initial begin
    wait (clocks_ready);
    if (test_name == "fifo_restart") begin
      test_fifo_restart();
      finish_run();
    end
  end

endmodule
