# Transport stream multiplexer limits, from the statement of work
kind = "block"
kit = "asap7"

# Planned size about 50,000 placed cells; the ceiling is twice that
cells = 100000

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

# Outline: the rectangle that puts the frozen netlist and its 13 SRAMs at the
# specification's 56% starting utilization (core 206.4 x 206.6 um, die
# 208.6 x 208.7 um at RTL freeze), with 0.15% for a rebuilt netlist
[[goal]]
figure = "die_area_um2"
max = 43600
