# Transport stream multiplexer limits, from the statement of work: the
# derivative at 64 programs, the planned program count
kind = "block"
kit = "asap7"

# At 64 programs the frozen RTL synthesizes to 55,728 cells with its 13 SRAMs
# (program count run of release 1.1), about 60,000 placed; the ceiling is
# twice that
cells = 120000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_64x256 = 2.0

[timing]
max_delay_ns = 2.5

# Functional clocks
# Setup uncertainty is 3% of each period. A path from clk_core into a divided
# clock carries 38 ps, so that is the smallest setup uncertainty any path
# captured by clk_pkt or clk_eg may have; paths inside those domains carry 75
# and 150 ps in the SDC.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_eg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_stc"
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.008, 1.111]

# Scan shift at 100 MHz with the dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Functional ports
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift ports, tester timing at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained egress throughput of program packets, one per 12 clk_eg cycles
[[goal]]
figure = "bench_egress_mbps"
min = 25000

# Outline: the rectangle that puts the 64-program netlist of the frozen RTL
# (9,588 um2 of cells) and its 13 SRAMs (15,601 um2) at the specification's
# 56% starting utilization, core about 212.1 x 212.1 um and die about
# 214.2 x 214.2 um (45,900 um2), with 0.4% for row and site snapping and a
# rebuilt netlist
[[goal]]
figure = "die_area_um2"
max = 46100
