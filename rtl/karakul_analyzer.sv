// Codeword analyzer from the stream tap to the counters and the event log.
module karakul_analyzer #(
  parameter int CHIEN_POSITIONS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tap_valid,
  input  logic         tap_start,
  input  logic [31:0]  tap_index,
  input  logic [159:0] tap_data,

  input  logic         log_uncorrectable,
  input  logic [3:0]   log_threshold,
  input  logic         log_clear,
  output logic [8:0]   log_count,

  input  logic         counter_hold_next,
  input  logic         counter_clear,
  input  logic         counter_read_enable,
  input  logic [5:0]   counter_read_address,
  output logic [31:0]  counter_read_data,

  input  logic         log_read_request,
  input  logic [7:0]   log_read_entry,
  output logic         log_read_done,
  output logic [255:0] log_read_data,

  input  logic         tx_underflow_event,
  input  logic         tx_overflow_event
);

  // SYNDROMES
  logic         syndrome_valid;
  logic [31:0]  syndrome_index;
  logic [299:0] syndromes;

  karakul_syndrome syndrome_unit (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (tap_valid),
    .in_start      (tap_start),
    .in_index      (tap_index),
    .in_data       (tap_data),
    .out_valid     (syndrome_valid),
    .out_index     (syndrome_index),
    .out_syndromes (syndromes)
  );

  // KEY EQUATION
  logic         lambda_valid;
  logic [31:0]  lambda_index;
  logic [159:0] lambda;
  logic [4:0]   lambda_length;
  logic         dropped;

  karakul_key_equation key_equation_unit (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (syndrome_valid),
    .in_index     (syndrome_index),
    .in_syndromes (syndromes),
    .out_valid    (lambda_valid),
    .out_index    (lambda_index),
    .out_lambda   (lambda),
    .out_length   (lambda_length),
    .dropped      (dropped)
  );

  // CHIEN SEARCH
  logic         result_valid;
  logic [31:0]  result_index;
  logic         result_uncorrectable;
  logic [3:0]   result_count;
  logic [15:0]  result_lane_counts;
  logic [149:0] result_positions;
  logic         chien_busy;

  karakul_chien #(
    .CHIEN_POSITIONS (CHIEN_POSITIONS)
  ) chien_unit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .in_valid          (lambda_valid),
    .in_index          (lambda_index),
    .in_lambda         (lambda),
    .in_length         (lambda_length),
    .out_valid         (result_valid),
    .out_index         (result_index),
    .out_uncorrectable (result_uncorrectable),
    .out_count         (result_count),
    .out_lane_counts   (result_lane_counts),
    .out_positions     (result_positions),
    .busy              (chien_busy)
  );

  // SKIPPED CODEWORDS
  // A locator that reaches the Chien search while its input buffer is full is lost there. The
  // two losses cannot meet in one cycle, because the key equation only drops a set that comes
  // sooner than one solve after the previous set, and sets are at least 34 cycles apart.
  logic skipped;

  assign skipped = dropped | (lambda_valid & chien_busy);

  // COUNTERS
  karakul_tally tally_unit (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .result_valid         (result_valid),
    .result_uncorrectable (result_uncorrectable),
    .result_count         (result_count),
    .result_lane_counts   (result_lane_counts),
    .skipped              (skipped),
    .tx_underflow_event   (tx_underflow_event),
    .tx_overflow_event    (tx_overflow_event),
    .hold_next            (counter_hold_next),
    .clear                (counter_clear),
    .read_enable          (counter_read_enable),
    .read_address         (counter_read_address),
    .read_data            (counter_read_data)
  );

  // EVENT LOG
  karakul_logger logger_unit (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .result_valid         (result_valid),
    .result_index         (result_index),
    .result_uncorrectable (result_uncorrectable),
    .result_count         (result_count),
    .result_positions     (result_positions),
    .log_uncorrectable    (log_uncorrectable),
    .log_threshold        (log_threshold),
    .log_clear            (log_clear),
    .log_count            (log_count),
    .read_request         (log_read_request),
    .read_entry           (log_read_entry),
    .read_done            (log_read_done),
    .read_data            (log_read_data)
  );

`ifndef SYNTHESIS
  // LATENCY CHECK
  // Each codeword is stamped with its index and the edge that samples its 34th beat at the
  // syndrome unit. The stamp is retired when the tally's increment stage takes it for TOTAL_CW or
  // SKIPPED_CW, which is also the cycle in which HOLD keeps it from being counted. Results reach the tally
  // in order, so each update is matched to its index through a queue.
  localparam int LATENCY_BOUND = 80 + 3 * (16 - CHIEN_POSITIONS);

  longint      edge_count;
  int unsigned stamp_index [$];
  longint      stamp_edge [$];
  int unsigned result_queue [$];
  int unsigned skip_queue [$];
  int unsigned open_index;
  int unsigned solved_index;
  int          beat_count;
  logic        result_staged;
  logic        skip_staged;

  task automatic retire(input int unsigned index);
    for (int entry = 0; entry < stamp_index.size(); entry++) begin
      if (stamp_index[entry] == index) begin
        stamp_index.delete(entry);
        stamp_edge.delete(entry);
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      edge_count <= 0;
      beat_count <= 0;
      stamp_index.delete();
      stamp_edge.delete();
      result_queue.delete();
      skip_queue.delete();
      result_staged <= 1'b0;
      skip_staged <= 1'b0;
    end else begin
      edge_count <= edge_count + 1;

      // bound on every codeword in flight
      for (int entry = 0; entry < stamp_edge.size(); entry++) begin
        assert (edge_count - stamp_edge[entry] <= longint'(LATENCY_BOUND))
        else $error("codeword %0d not counted within %0d cycles of its last beat", stamp_index[entry], LATENCY_BOUND);
      end

      // retire as the increment stage takes each event
      if (result_staged && result_queue.size() != 0) begin
        retire(result_queue.pop_front());
      end
      if (skip_staged && skip_queue.size() != 0) begin
        retire(skip_queue.pop_front());
      end
      result_staged <= result_valid;
      skip_staged <= skipped;

      // results and losses on their way to the tally
      if (result_valid) begin
        result_queue.push_back(result_index);
      end
      if (dropped) begin
        skip_queue.push_back(solved_index);
      end
      if (lambda_valid && chien_busy) begin
        skip_queue.push_back(lambda_index);
      end
      if (syndrome_valid) begin
        solved_index <= syndrome_index;
      end

      // stamp
      if (tap_valid && tap_start) begin
        beat_count <= 1;
        open_index <= tap_index;
      end else if (tap_valid && beat_count == 33) begin
        stamp_index.push_back(open_index);
        stamp_edge.push_back(edge_count);
        beat_count <= 0;
      end else if (tap_valid && beat_count != 0) begin
        beat_count <= beat_count + 1;
      end
    end
  end
`endif

endmodule
