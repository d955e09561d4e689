# Transport stream multiplexer limits, from the statement of work: the
# 900 MHz speed grade of the block at 48 programs. Periods and setup
# uncertainty follow the clock; the port budgets and the rest are those of
# the block at 800 MHz.
kind = "block"
kit = "asap7"

# Planned size about 50,000 placed cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Estimated SRAM power at 800 MHz (3, 1 and 2 mW), scaled by 9/8 for the
# access rate at 900 MHz
[power]
macro_mw.fakeram_256x128 = 3.375
macro_mw.fakeram_256x64 = 1.125
macro_mw.fakeram7_64x256 = 2.25

# Gray count bits arrive within 2.5 ns of each other, as at 800 MHz
[timing]
max_delay_ns = 2.5

# Functional clocks: clk_core at 900 MHz, divided by 2 and 4 on the block
# Setup uncertainty is 3% of each period, rounded up to the picosecond. A
# path from clk_core into a divided clock carries 34 ps, so that is the
# smallest setup uncertainty any path captured by clk_pkt or clk_eg may have;
# paths inside those domains carry 67 and 134 ps in the SDC.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk_pkt"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk_eg"
modes = ["func"]
period_ns = 4.444
uncertainty_ns = [0.008, 0.034]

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

# Functional ports: the outside delays of the statement of work, which the
# neighbours' own paths set, unchanged in picoseconds at the faster clock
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

# Sustained egress throughput of program packets, one per 12 clk_eg cycles:
# 25,000 Mb/s at 800 MHz scaled by 9/8, which the workload meets only with
# as few slots lost to replies as at 800 MHz
[[goal]]
figure = "bench_egress_mbps"
min = 28125

# Outline: the specification's 56% starting utilization of the speed grade's
# own netlist and its 13 SRAMs (15,601 um2). The cap gives its cells at most
# 10% more area than the block's 8,293 um2 at 800 MHz, since a threshold
# swap keeps a cell's footprint; core about 210.1 x 210.1 um, die about
# 212.2 x 212.2 um
[[goal]]
figure = "die_area_um2"
max = 45100
