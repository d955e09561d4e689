# Scan shift mode

# Core clock at the tester's shift period (SHIFT_PERIOD_PS, 10000 when unset), setup uncertainty 3% of it rounded up
set shift_period [expr {[info exists ::env(SHIFT_PERIOD_PS)] ? $::env(SHIFT_PERIOD_PS) : 10000}]
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {(3 * $shift_period + 99) / 100}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Mode select
# Hold test_mode high so that the divider gates and the stc test mux pass clk_core to the divided and stc registers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, because shift takes every scan flop's scan input and opens every clock gate
# in front of scan flops. The SRAM gates keep their chip enables.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10%, because they have only a typical view.
# Their setup and hold checks grow by 10% too, since the view's check values
# are as uncertain as its delays: an early derate over 1 lengthens a hold check.
set fakeram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $fakeram_cells
set_timing_derate -late 1.10 -cell_delay $fakeram_cells
set_timing_derate -early 1.10 -cell_check $fakeram_cells
set_timing_derate -late 1.10 -cell_check $fakeram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Tester ports
set tester_inputs [get_ports {ing_tdata* ing_tkeep* ing_tdest* ing_tuser* ing_tlast ing_tvalid div_sync test_mode scan_en scan_in*}]
set_input_delay {*}$core_edge -max 2500 $tester_inputs
set_input_delay {*}$core_edge -min 0 $tester_inputs
set_output_delay {*}$core_edge -max 2500 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

# Reset ports
# The resets stay asynchronous in shift and enter only two-flop synchronizers, so bound their wire
# delay and check no hold.
set reset_ports [get_ports {rst_core_n rst_pkt_n rst_eg_n rst_stc_n}]
set reset_stages [get_cells {u_rst_core.u_sync.meta_q* u_rst_pkt.u_sync.meta_q* u_rst_eg.u_sync.meta_q* u_rst_stc.u_sync.meta_q* u_clock_gen.u_reset_sync.meta_q*}]
set_max_delay 2500 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages
