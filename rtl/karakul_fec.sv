// RS(544,514) codeword analyzer and error injector for one 100GbE port.
module karakul_fec #(
  parameter int CHIEN_POSITIONS = 16
) (
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // RECEIVE LANES FROM THE PMA
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [39:0] rx_data0,
  input  logic [39:0] rx_data1,
  input  logic [39:0] rx_data2,
  input  logic [39:0] rx_data3,

  // TRANSMIT LANES
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [39:0] tx_data0,
  output logic [39:0] tx_data1,
  output logic [39:0] tx_data2,
  output logic [39:0] tx_data3,

  // CONFIGURATION REQUESTS
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_last,

  // CONFIGURATION RESPONSES
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_last,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_rst_synchronized;
  logic core_rst;
  logic port_running;                          // drives only the configuration port gates

  logic [3:0]   rx_clk;
  logic [3:0]   rx_rst_n;
  logic [159:0] rx_data;

  logic [3:0]   core_reset_flag;
  logic [3:0]   core_reset_echo;
  logic [3:0]   rx_reset_flag;
  logic [3:0]   rx_reset_echo;
  logic [31:0]  write_pointer_gray;
  logic [3:0]   ram_write_enable;
  logic [27:0]  ram_write_address;
  logic [159:0] ram_write_data;
  logic [3:0]   ram_read_enable;
  logic [27:0]  ram_read_address;
  logic [159:0] ram_read_data;

  logic [3:0]   lock;
  logic         aligned;
  logic [7:0]   lane_map;

  logic         aligned_valid;
  logic         aligned_start;
  logic         aligned_marker;
  logic [31:0]  aligned_index;
  logic [159:0] aligned_data;

  logic         injected_valid;
  logic         injected_start;
  logic [159:0] injected_data;

  logic         tap_valid;
  logic         tap_start;
  logic [31:0]  tap_index;
  logic [159:0] tap_pre_data;
  logic [159:0] tap_post_data;
  logic [159:0] tap_data;

  logic         tap_post;
  logic         stat_enable;
  logic [20:0]  stat_rate;
  logic [31:0]  stat_seed;
  logic         seed_load;
  logic         replay_arm;
  logic         replay_disarm;
  logic         replay_armed;
  logic         replay_running;
  logic [12:0]  marker_period;
  logic         log_uncorrectable;
  logic [3:0]   log_threshold;
  logic         log_clear;
  logic [8:0]   log_count;
  logic         counter_hold_next;
  logic         counter_clear;

  logic         counter_read_enable;
  logic [5:0]   counter_read_address;
  logic [31:0]  counter_read_data;
  logic         mask_request;
  logic         mask_write;
  logic [2:0]   mask_macro;
  logic [7:0]   mask_entry;
  logic [63:0]  mask_wdata;
  logic         mask_done;
  logic [63:0]  mask_rdata;
  logic         log_read_request;
  logic [7:0]   log_read_entry;
  logic         log_read_done;
  logic [255:0] log_read_data;

  logic         tx_underflow_event;
  logic         tx_overflow_event;
  logic         tx_started;

  // CORE RESET
  karakul_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_synchronized)
  );

  // The ready and valid gates at the east edge must fall with the core reset, so they get their own
  // copy of it instead of a leaf of the tree that reaches every core flop. The copy takes one stage to
  // cross the tile from the corner pin, and the core reset takes one as well to stay in the same cycle.
  // The copy is kept inverted, because synthesis merges registers that hold the same value.
  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_synchronized;
    port_running <= ~core_rst_synchronized;
  end

  // RECEIVE LANES AND DESKEW RAMS
  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};

  for (genvar lane = 0; lane < 4; lane++) begin : receive
    karakul_rx_lane rx_lane (
      .rx_clk             (rx_clk[lane]),
      .rx_rst_n           (rx_rst_n[lane]),
      .test_mode          (test_mode),
      .rx_data            (rx_data[40*lane +: 40]),
      .core_reset_flag    (core_reset_flag[lane]),
      .core_reset_echo    (core_reset_echo[lane]),
      .rx_reset_flag      (rx_reset_flag[lane]),
      .rx_reset_echo      (rx_reset_echo[lane]),
      .ram_write_enable   (ram_write_enable[lane]),
      .ram_write_address  (ram_write_address[7*lane +: 7]),
      .ram_write_data     (ram_write_data[40*lane +: 40]),
      .write_pointer_gray (write_pointer_gray[8*lane +: 8])
    );

    karakul_deskew_ram deskew_ram (
      .wclk  (rx_clk[lane]),
      .wen   (ram_write_enable[lane]),
      .waddr (ram_write_address[7*lane +: 7]),
      .wdata (ram_write_data[40*lane +: 40]),
      .rclk  (core_clk),
      .ren   (ram_read_enable[lane]),
      .raddr (ram_read_address[7*lane +: 7]),
      .rdata (ram_read_data[40*lane +: 40])
    );
  end

  // ALIGNMENT
  karakul_aligner aligner (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .marker_period      (marker_period),
    .write_pointer_gray (write_pointer_gray),
    .rx_reset_flag      (rx_reset_flag),
    .rx_reset_echo      (rx_reset_echo),
    .core_reset_flag    (core_reset_flag),
    .core_reset_echo    (core_reset_echo),
    .ram_read_enable    (ram_read_enable),
    .ram_read_address   (ram_read_address),
    .ram_read_data      (ram_read_data),
    .lock               (lock),
    .aligned            (aligned),
    .lane_map           (lane_map),
    .stream_valid       (aligned_valid),
    .stream_start       (aligned_start),
    .stream_marker      (aligned_marker),
    .stream_index       (aligned_index),
    .stream_data        (aligned_data)
  );

  // INJECTION
  karakul_injector injector (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .in_valid       (aligned_valid),
    .in_start       (aligned_start),
    .in_marker      (aligned_marker),
    .in_index       (aligned_index),
    .in_data        (aligned_data),
    .stat_enable    (stat_enable),
    .stat_rate      (stat_rate),
    .seed           (stat_seed),
    .seed_load      (seed_load),
    .replay_arm     (replay_arm),
    .replay_disarm  (replay_disarm),
    .replay_armed   (replay_armed),
    .replay_running (replay_running),
    .mask_request   (mask_request),
    .mask_write     (mask_write),
    .mask_macro     (mask_macro),
    .mask_entry     (mask_entry),
    .mask_wdata     (mask_wdata),
    .mask_done      (mask_done),
    .mask_rdata     (mask_rdata),
    .out_valid      (injected_valid),
    .out_start      (injected_start),
    .out_marker     (),
    .out_data       (injected_data),
    .tap_valid      (tap_valid),
    .tap_start      (tap_start),
    .tap_index      (tap_index),
    .tap_pre_data   (tap_pre_data),
    .tap_post_data  (tap_post_data)
  );

  // TRANSMIT
  karakul_tx_fifo tx_fifo (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .in_valid        (injected_valid),
    .in_start        (injected_start),
    .in_data         (injected_data),
    .in_aligned      (aligned),
    .underflow_event (tx_underflow_event),
    .overflow_event  (tx_overflow_event),
    .started         (tx_started),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .test_mode       (test_mode),
    .tx_data0        (tx_data0),
    .tx_data1        (tx_data1),
    .tx_data2        (tx_data2),
    .tx_data3        (tx_data3)
  );

  // ANALYZER TAP
  // A switch in any cycle passes every beat to the syndrome unit once, from one tap or the other,
  // because both taps leave the injector's arrival stage together.
  assign tap_data = tap_post ? tap_post_data : tap_pre_data;

  karakul_analyzer #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) analyzer (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .tap_valid            (tap_valid),
    .tap_start            (tap_start),
    .tap_index            (tap_index),
    .tap_data             (tap_data),
    .log_uncorrectable    (log_uncorrectable),
    .log_threshold        (log_threshold),
    .log_clear            (log_clear),
    .log_count            (log_count),
    .counter_hold_next    (counter_hold_next),
    .counter_clear        (counter_clear),
    .counter_read_enable  (counter_read_enable),
    .counter_read_address (counter_read_address),
    .counter_read_data    (counter_read_data),
    .log_read_request     (log_read_request),
    .log_read_entry       (log_read_entry),
    .log_read_done        (log_read_done),
    .log_read_data        (log_read_data),
    .tx_underflow_event   (tx_underflow_event),
    .tx_overflow_event    (tx_overflow_event)
  );

  // CONFIGURATION
  karakul_config config_unit (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .port_rst             (~port_running),
    .scan_en              (scan_en),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_ready         (cfg_in_ready),
    .cfg_in_data          (cfg_in_data),
    .cfg_in_last          (cfg_in_last),
    .cfg_out_valid        (cfg_out_valid),
    .cfg_out_ready        (cfg_out_ready),
    .cfg_out_data         (cfg_out_data),
    .cfg_out_last         (cfg_out_last),
    .tap_post             (tap_post),
    .stat_enable          (stat_enable),
    .stat_rate            (stat_rate),
    .stat_seed            (stat_seed),
    .seed_load            (seed_load),
    .replay_arm           (replay_arm),
    .replay_disarm        (replay_disarm),
    .marker_period        (marker_period),
    .log_uncorrectable    (log_uncorrectable),
    .log_threshold        (log_threshold),
    .log_clear            (log_clear),
    .counter_hold_next    (counter_hold_next),
    .counter_clear        (counter_clear),
    .replay_armed         (replay_armed),
    .replay_running       (replay_running),
    .lock                 (lock),
    .aligned              (aligned),
    .tx_started           (tx_started),
    .lane_map             (lane_map),
    .log_count            (log_count),
    .counter_read_enable  (counter_read_enable),
    .counter_read_address (counter_read_address),
    .counter_read_data    (counter_read_data),
    .mask_request         (mask_request),
    .mask_write           (mask_write),
    .mask_macro           (mask_macro),
    .mask_entry           (mask_entry),
    .mask_wdata           (mask_wdata),
    .mask_done            (mask_done),
    .mask_rdata           (mask_rdata),
    .log_read_request     (log_read_request),
    .log_read_entry       (log_read_entry),
    .log_read_done        (log_read_done),
    .log_read_data        (log_read_data)
  );

  // Chains are stitched after placement, so the outputs stand tied low until then
  assign scan_out = '0;

endmodule
