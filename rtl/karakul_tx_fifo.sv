// Transmit FIFO from the core stream to the four tx_clk lane outputs.
module karakul_tx_fifo (
  // CORE SIDE
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [159:0] in_data,
  input  logic         in_aligned,
  output logic         underflow_event,
  output logic         overflow_event,
  output logic         started,

  // TRANSMIT SIDE
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         test_mode,
  output logic [39:0]  tx_data0,
  output logic [39:0]  tx_data1,
  output logic [39:0]  tx_data2,
  output logic [39:0]  tx_data3
);

  import karakul_pkg::*;

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;
  // A level of 6 as seen by the read side holds about 9 entries at line rate, in the middle of the
  // range between underflow and overflow that the two crossings leave.
  localparam int START_LEVEL = 6;
  localparam int POINTER_STAGES = 3;

  // STORAGE
  logic                 entry_start [DEPTH];
  logic [BEAT_BITS-1:0] entry_data [DEPTH];

  // CORE SIDE STATE
  logic                    core_flag;
  logic                    core_echo;
  logic                    core_hold;
  logic [1:0]              core_hold_delay;
  logic                    core_held;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic                    full;
  logic                    dropping;
  logic                    write_enable;
  logic                    underflow_toggle_synced;
  logic                    underflow_toggle_seen;
  logic                    started_synced;
  logic                    run_opening;
  logic                    first_start;
  logic                    stream_running;

  // TRANSMIT SIDE STATE
  logic                    tx_rst;
  logic                    tx_flag;
  logic                    tx_echo;
  logic                    tx_hold;
  logic [1:0]              tx_hold_delay;
  logic                    tx_held;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic [POINTER_BITS-1:0] occupancy;
  logic                    available;
  logic                    head_start;
  logic [BEAT_BITS-1:0]    head_data;
  logic                    first_start_synced;
  logic                    stream_running_synced;
  logic                    level_reached;
  logic                    tx_started;
  logic                    begin_read;
  logic                    discard;
  logic                    read;
  logic                    underflow;
  logic                    underflow_toggle;

  // RESET HANDSHAKE
  karakul_reset_sync tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_pin (tx_rst_n),
    .test_mode (test_mode),
    .rst       (tx_rst)
  );

  karakul_reset_handshake core_handshake (
    .clk       (clk),
    .rst       (rst),
    .peer_flag (tx_flag),
    .peer_echo (tx_echo),
    .own_flag  (core_flag),
    .echo      (core_echo),
    .hold      (core_hold)
  );

  karakul_reset_handshake tx_handshake (
    .clk       (tx_clk),
    .rst       (tx_rst),
    .peer_flag (core_flag),
    .peer_echo (core_echo),
    .own_flag  (tx_flag),
    .echo      (tx_echo),
    .hold      (tx_hold)
  );

  // The peer zeroes its pointer one of its own cycles after it raises the echo, so each side holds
  // two cycles longer than the handshake to avoid reading the peer's pointer from before that.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_hold_delay <= 2'b11;
    end else begin
      core_hold_delay <= {core_hold_delay[0], core_hold};
    end
  end

  assign core_held = core_hold | (|core_hold_delay);

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      tx_hold_delay <= 2'b11;
    end else begin
      tx_hold_delay <= {tx_hold_delay[0], tx_hold};
    end
  end

  assign tx_held = tx_hold | (|tx_hold_delay);

  // POINTER CROSSINGS
  // Pointers take one stage more than the reset flags, so a pointer that a reset throws back
  // (not a Gray step) is never seen before the flag that makes the peer ignore it.
  karakul_sync #(.WIDTH(POINTER_BITS), .STAGES(POINTER_STAGES)) read_pointer_sync (
    .clk (clk),
    .rst (rst),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign read_pointer_seen = POINTER_BITS'(gray_to_binary(8'(read_gray_synced)));

  karakul_sync #(.WIDTH(POINTER_BITS), .STAGES(POINTER_STAGES)) write_pointer_sync (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign write_pointer_seen = POINTER_BITS'(gray_to_binary(8'(write_gray_synced)));

  // WRITE SIDE
  assign full = (write_pointer ^ read_pointer_seen) == POINTER_BITS'(DEPTH);
  assign write_enable = in_valid & ~rst & ~core_held & ~full & (~dropping | in_start);
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk) begin
    if (rst | core_held) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= POINTER_BITS'(binary_to_gray(8'(write_pointer_next)));
    end
  end

  // A beat that finds the FIFO full starts a drop run that ends at the next start beat. Beats
  // dropped while held also wait for a start beat but are not counted.
  always_ff @(posedge clk) begin
    if (rst | core_held) begin
      dropping <= 1'b1;
    end else if (in_valid & full) begin
      dropping <= 1'b1;
    end else if (in_valid & in_start) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= in_valid & ~core_held & full & ~dropping;
    end
  end

  // After an alignment start the aligner sends its buffered words at the core rate, so the FIFO fills
  // several entries beyond its line-rate level while they last. The read side therefore begins the
  // first codeword of a run as soon as it sees it, and the occupancy settles where it does after any
  // other start. The flag tells it whether the last start entry written opens a run.
  always_ff @(posedge clk) begin
    if (rst | ~in_aligned) begin
      run_opening <= 1'b1;
    end else if (in_valid & in_start) begin
      run_opening <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | core_held) begin
      first_start <= 1'b0;
    end else if (write_enable & in_start) begin
      first_start <= run_opening;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_running <= 1'b0;
    end else begin
      stream_running <= in_aligned;
    end
  end

  // Entries have no reset and their gates leave rst out, because the read side can still be
  // sending them in the cycles before it sees a core reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic                 entry_clock;
    logic                 start;
    logic [BEAT_BITS-1:0] data;

    karakul_clock_gate entry_gate (
      .clk     (clk),
      .enable  (write_enable & (write_pointer[3:0] == 4'(entry))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      start <= in_start;
      data <= in_data;
    end

    assign entry_start[entry] = start;
    assign entry_data[entry] = data;
  end

  // EVENTS AND STATUS TOWARD THE CORE
  karakul_sync #(.WIDTH(1), .STAGES(POINTER_STAGES)) underflow_sync (
    .clk (clk),
    .rst (rst),
    .d   (underflow_toggle),
    .q   (underflow_toggle_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      underflow_toggle_seen <= 1'b0;
    end else begin
      underflow_toggle_seen <= underflow_toggle_synced;
    end
  end

  // A transmit reset clears the toggle, which the hold keeps from counting.
  always_ff @(posedge clk) begin
    if (rst) begin
      underflow_event <= 1'b0;
    end else begin
      underflow_event <= (underflow_toggle_synced ^ underflow_toggle_seen) & ~core_held;
    end
  end

  karakul_sync #(.WIDTH(1), .STAGES(2)) started_sync (
    .clk (clk),
    .rst (rst),
    .d   (tx_started),
    .q   (started_synced)
  );

  // Forced low while held, because the read side learns of a core reset a few cycles late
  assign started = started_synced & ~core_held;

  // The flag passes one stage fewer than the write pointer, so it is seen before the entry it belongs to
  karakul_sync #(.WIDTH(1), .STAGES(2)) first_start_sync (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (first_start),
    .q   (first_start_synced)
  );

  karakul_sync #(.WIDTH(1), .STAGES(2)) stream_running_sync (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (stream_running),
    .q   (stream_running_synced)
  );

  // READ SIDE
  assign occupancy = write_pointer_seen - read_pointer;
  assign available = occupancy != '0;
  assign head_start = entry_start[read_pointer[3:0]];
  assign head_data = entry_data[read_pointer[3:0]];

  assign level_reached = first_start_synced | (occupancy >= POINTER_BITS'(START_LEVEL));
  // Before a start, everything left from a stopped stream is discarded, so that the next alignment run
  // opens at the head of the FIFO and its burst does not pile up behind a cut codeword.
  assign begin_read = ~tx_started & available & head_start & level_reached & stream_running_synced;
  assign discard = ~tx_started & available & (~head_start | ~stream_running_synced);
  assign read = (tx_started & available) | begin_read;
  assign underflow = tx_started & ~available;
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge tx_clk) begin
    if (tx_rst | tx_held) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read | discard) begin
      read_pointer <= read_pointer_next;
      read_gray <= POINTER_BITS'(binary_to_gray(8'(read_pointer_next)));
    end
  end

  // An underflow drops back to waiting for a start entry, so the line restarts on a codeword.
  always_ff @(posedge tx_clk) begin
    if (tx_rst | tx_held) begin
      tx_started <= 1'b0;
    end else if (begin_read) begin
      tx_started <= 1'b1;
    end else if (underflow) begin
      tx_started <= 1'b0;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      underflow_toggle <= 1'b0;
    end else if (underflow & ~tx_held) begin
      underflow_toggle <= ~underflow_toggle;
    end
  end

  // LANE OUTPUTS
  // Lane I carries beat symbols I, I+4, I+8 and I+12.
  always_ff @(posedge tx_clk) begin
    if (tx_rst | tx_held | ~read) begin
      tx_data0 <= '0;
      tx_data1 <= '0;
      tx_data2 <= '0;
      tx_data3 <= '0;
    end else begin
      tx_data0 <= {head_data[129:120], head_data[89:80], head_data[49:40], head_data[9:0]};
      tx_data1 <= {head_data[139:130], head_data[99:90], head_data[59:50], head_data[19:10]};
      tx_data2 <= {head_data[149:140], head_data[109:100], head_data[69:60], head_data[29:20]};
      tx_data3 <= {head_data[159:150], head_data[119:110], head_data[79:70], head_data[39:30]};
    end
  end

endmodule
