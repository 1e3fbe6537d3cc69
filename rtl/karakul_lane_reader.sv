// Core side of one deskew RAM: pointer crossing, bit alignment and marker lock of one physical lane.
module karakul_lane_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // CROSSING FROM THE RX LANE
  input  logic [7:0]  write_pointer_gray,
  input  logic        rx_reset_flag,
  input  logic        rx_reset_echo,
  output logic        core_reset_flag,
  output logic        core_reset_echo,

  // DESKEW RAM READ PORT
  output logic        ram_read_enable,
  output logic [6:0]  ram_read_address,
  input  logic [39:0] ram_read_data,

  // SETTINGS
  input  logic [17:0] marker_spacing,    // words from one marker to the next
  input  logic [17:0] search_limit,      // words searched at one bit offset
  input  logic [6:0]  marker_window,     // words a verified marker stays usable for the start
  input  logic [7:0]  marker_time,       // core cycles a verified marker stays usable

  // DESKEW CONTROL
  input  logic        rewind,
  input  logic        run,
  input  logic        run_read,
  output logic        has_word,
  output logic        locked,
  output logic [1:0]  logical_lane,
  output logic        marker_ready,
  output logic        overflow,

  // ALIGNED WORD OF LAST CYCLE'S READ
  output logic [39:0] word
);

  import karakul_pkg::LANES;
  import karakul_pkg::marker_field;
  import karakul_pkg::gray_to_binary;

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    LOCKED = 2'd2
  } lock_state_t;

  localparam logic [7:0] OVERFLOW_LEVEL = 8'd120;
  localparam logic [7:0] CAUGHT_UP_LEVEL = 8'd4;

  logic        hold;
  logic [3:0]  hold_delay;
  logic        held;
  logic        clear;
  logic [7:0]  gray_synced;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  occupancy;

  logic        read;
  logic        word_valid;
  logic        compare_valid;
  logic        match_valid;
  logic        word_clk;
  logic [79:0] word_window;
  logic [39:0] previous_word;
  logic [31:0] marker_word;       // aligned word without the BIP3 byte
  logic [31:0] marker_head;
  logic [47:0] marker_bits;
  logic [3:0]  marker_hit;
  logic [3:0]  marker_match;

  lock_state_t state;
  logic [5:0]  bit_offset;
  logic [17:0] position;
  logic [1:0]  misses;
  logic        found;
  logic [1:0]  found_lane;
  logic        expected;
  logic        expected_hit;
  logic        record;
  logic        marker_first_word;

  logic [7:0]  marker_pointer;
  logic [7:0]  marker_age;
  logic [7:0]  marker_timer;
  logic        marker_young;
  logic        marker_fresh;

  // RESET HANDSHAKE
  karakul_reset_handshake reset_handshake (
    .clk       (clk),
    .rst       (rst),
    .peer_flag (rx_reset_flag),
    .peer_echo (rx_reset_echo),
    .own_flag  (core_reset_flag),
    .echo      (core_reset_echo),
    .hold      (hold)
  );

  // The rx side zeroes its pointer one rx cycle after it raises its echo, so the zero can
  // arrive here after the handshake ends. Release is held four more cycles to let it through.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_delay <= '1;
    end else begin
      hold_delay <= {hold_delay[2:0], hold};
    end
  end

  assign held = hold | (|hold_delay);
  assign clear = rst | held;

  // WRITE POINTER CROSSING
  karakul_sync #(.WIDTH(8), .STAGES(2)) pointer_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_pointer_gray),
    .q   (gray_synced)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= gray_to_binary(gray_synced);
    end
  end

  // READ POINTER AND OVERFLOW
  // The core reset stays off the read enable, since a read in its first cycle changes nothing
  assign has_word = ~held & (write_pointer != read_pointer);
  assign read = run ? run_read : has_word;

  assign ram_read_enable = read;
  assign ram_read_address = read_pointer[6:0];

  // An overflowing lane jumps to the newest word and searches again, before the writer can
  // reach its unread words.
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= '0;
    end else if (overflow) begin
      read_pointer <= write_pointer;
    end else if (rewind) begin
      read_pointer <= marker_pointer - 8'd1;
    end else if (read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  assign occupancy = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (clear) begin
      overflow <= 1'b0;
    end else begin
      overflow <= ~overflow & (occupancy >= OVERFLOW_LEVEL);
    end
  end

  // READ PIPELINE VALIDS
  always_ff @(posedge clk) begin
    if (clear | rewind) begin
      word_valid <= 1'b0;
      compare_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      word_valid <= read;
      compare_valid <= word_valid;
      match_valid <= compare_valid;
    end
  end

  // BIT ALIGNMENT
  // RAM data is valid only in the cycle after its read, so it is used here and nowhere later.
  assign word_window = {ram_read_data, previous_word};
  assign word = 40'(word_window >> bit_offset);

  karakul_clock_gate word_gate (
    .clk     (clk),
    .enable  (word_valid | rst),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      previous_word <= '0;
      marker_word <= '0;
      marker_head <= '0;
    end else begin
      previous_word <= ram_read_data;
      marker_word <= {word[39:32], word[23:0]};
      marker_head <= marker_word;
    end
  end

  // MARKER COMPARE
  // Both BIP bytes are left out of the compare
  assign marker_bits = {marker_word[15:0], marker_head};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      marker_hit[lane] = marker_bits == {~marker_field(lane), marker_field(lane)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_match <= '0;
    end else if (compare_valid) begin
      marker_match <= marker_hit;
    end
  end

  // LOCK STATE
  assign found = |marker_match;
  assign found_lane = {marker_match[3] | marker_match[2], marker_match[3] | marker_match[1]};
  assign expected = position == marker_spacing;
  assign expected_hit = marker_match[logical_lane];
  assign locked = state == LOCKED;

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= SEARCH;
      bit_offset <= '0;
      position <= '0;
      misses <= '0;
      logical_lane <= '0;
    end else if (overflow) begin
      state <= SEARCH;
      position <= '0;
      misses <= '0;
    end else if (rewind) begin
      position <= marker_spacing - 18'd2;
    end else if (match_valid) begin
      if (state == SEARCH) begin
        if (found) begin
          state <= VERIFY;
          logical_lane <= found_lane;
          position <= 18'd1;
        end else if (position == search_limit) begin
          bit_offset <= (bit_offset == 6'd39) ? 6'd0 : bit_offset + 6'd1;
          position <= '0;
        end else begin
          position <= position + 18'd1;
        end
      end else if (!expected) begin
        position <= position + 18'd1;
      end else if (state == VERIFY && expected_hit) begin
        state <= LOCKED;
        position <= 18'd1;
      end else if (state == VERIFY) begin
        state <= SEARCH;
        position <= '0;
      end else if (expected_hit) begin
        misses <= '0;
        position <= 18'd1;
      end else if (misses == 2'd2) begin
        state <= SEARCH;
        misses <= '0;
        position <= '0;
      end else begin
        misses <= misses + 2'd1;
        position <= 18'd1;
      end
    end
  end

  // LAST VERIFIED MARKER
  // A marker is recorded three stages after the read of the word behind it, so its pointer
  // subtracts the two marker reads and every read still in flight.
  assign record = match_valid & (state != SEARCH) & expected & expected_hit & ~overflow & ~rewind;
  assign marker_first_word = match_valid & (state != SEARCH) & (position == marker_spacing - 18'd2)
                             & ~overflow & ~rewind;
  assign marker_age = write_pointer - marker_pointer;

  // Both bounds are tested on the recorded marker from the cycle after its record, because a marker
  // found deep in a backlog is already too old when it is recorded.
  assign marker_young = (marker_age <= {1'b0, marker_window}) & (marker_timer <= marker_time);
  assign marker_ready = marker_fresh & marker_young & locked;

  always_ff @(posedge clk) begin
    if (clear) begin
      marker_pointer <= '0;
    end else if (record) begin
      marker_pointer <= read_pointer - 8'd2 - 8'(compare_valid) - 8'(word_valid);
    end
  end

  // A marker verified out of a backlog does not count for the start, because the start would send
  // that backlog at the core rate, faster than the transmit FIFO takes it. The lane still locks, and
  // the start waits for a marker that it reads within a few words of its writer.
  always_ff @(posedge clk) begin
    if (clear | overflow) begin
      marker_fresh <= 1'b0;
    end else if (record) begin
      marker_fresh <= occupancy <= CAUGHT_UP_LEVEL;
    end else if (!marker_young) begin
      marker_fresh <= 1'b0;
    end
  end

  // The age is bounded in time as well as in words, since a lane whose clock stops stores no words
  // and its marker would otherwise never grow old. The time runs from the read of the expected
  // marker's first word, two words before the record, because a clock that stops inside the marker
  // delays the record but not the age. The timer stops past the limit so that it never wraps.
  always_ff @(posedge clk) begin
    if (clear | overflow) begin
      marker_timer <= '1;
    end else if (marker_first_word) begin
      marker_timer <= 8'd4;    // read three cycles before this stage
    end else if (marker_timer <= marker_time) begin
      marker_timer <= marker_timer + 8'd1;
    end
  end

endmodule
