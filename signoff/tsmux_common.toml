# Shared by the block and its derivatives

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pkt_n", "rst_eg_n", "rst_stc_n"]
to = ["u_rst_core.*", "u_rst_pkt.*", "u_rst_eg.*", "u_rst_stc.*"]
modes = ["func"]
reason = "Each reset port is asynchronous and is taken by a two-flop synchronizer on its own domain clock."

[[crossing]]
scheme = "reset"
from = ["rst_pkt_n", "rst_eg_n"]
to = ["u_clock_gen.u_reset_sync.*"]
modes = ["func"]
reason = "The divider reloads only while both divided resets are low, which it sees through its own clk_core synchronizer."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pkt_n", "rst_eg_n", "rst_stc_n"]
modes = ["shift"]
reason = "In shift every synchronizer stage after the first takes its scan input, and the tester holds the resets high, so no reset is taken."

[[crossing]]
scheme = "synchroniser"
from = ["u_stc.gray_q*"]
to = ["u_pcr.*"]
modes = ["func"]
reason = "The system time count crosses from clk_stc to clk_pkt in Gray code, one two-flop synchronizer a bit, and arrives within 2.5 ns."

[[crossing]]
scheme = "synchroniser"
from = ["u_stc.valid_q*"]
to = ["u_pcr.*"]
modes = ["func"]
reason = "The valid bit beside the count has its own two-flop synchronizer, and falls before the count clears and rises after it restarts."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan and stitched after a first global placement."

# Power
[power]
mode = "func"
workload = "test=workload,seed=1"
