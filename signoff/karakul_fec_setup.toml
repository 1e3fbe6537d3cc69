# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# MODES
[[mode]]
name = "func"
sdc = ["flow/$block/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/$block/scan_shift.sdc"]

# PORT BUDGETS OUTSIDE THEIR OWN MODE
# Every port is timed in both modes. The chain ports take the configuration budget in func, and the functional
# ports keep their func budgets while shifting, counted from the mean arrival of their clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_en"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rx_data*"
modes = ["scan_shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "tx_data*"
modes = ["scan_shift"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "cfg_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized into its own domain by two flops"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
modes = ["scan_shift"]
reason = "test_mode bypasses each domain's reset synchronizer (the core reset keeps one register after its pin), and the tester holds every reset pin inactive while it shifts and captures"

[[crossing]]
scheme = "synchroniser"
from = [
  "aligner.reader[*].lane_reader.pointer_sync.d[*]_reg",
  "aligner.reader[*].lane_reader.core_reset_flag_reg",
  "aligner.reader[*].lane_reader.core_reset_echo_reg",
  "aligner.reader[*].lane_reader.reset_handshake.peer_flag_reg",
  "aligner.reader[*].lane_reader.reset_handshake.peer_echo_reg",
  "tx_fifo.write_gray[*]_reg",
  "tx_fifo.read_gray[*]_reg",
  "tx_fifo.core_flag_reg",
  "tx_fifo.core_echo_reg",
  "tx_fifo.core_handshake.peer_flag_reg",
  "tx_fifo.core_handshake.peer_echo_reg",
  "tx_fifo.started_sync.d_reg",
  "tx_fifo.underflow_sync.d_reg",
  "tx_fifo.first_start_reg",
  "tx_fifo.stream_running_reg",
]
reason = "Gray pointers, reset handshake flags and their echoes, the FIFO start level, the run-opening flag, the stream-running flag and the underflow toggle. The lane write pointers, the flags, the echoes, the start level, the run-opening flag and the stream-running flag pass two flops, and the FIFO pointers and the underflow toggle pass three"

[[crossing]]
scheme = "qualified"
from = ["tx_fifo.entries[*].data[*]_reg", "tx_fifo.entries[*].start_reg"]
reason = "FIFO entries written on core_clk are read on tx_clk only after the synchronized write pointer shows them written"

# INSERTED TEST LOGIC
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan, so the chains exist only in the layout"
