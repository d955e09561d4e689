# Functional mode

# Clock period from the configuration (CORE_PERIOD_PS, 1250 when unset), setup uncertainty 3% of each period rounded up
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1250}]
set core_setup [expr {(3 * $core_period + 99) / 100}]

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Packet clock, every second clk_core pulse through its clock gate, high for half a clk_core cycle
create_generated_clock -name clk_pkt -source [get_ports clk_core] -edges {1 2 5} [get_pins u_clock_gen.u_gate_pkt.u_icg/GCLK]
set_clock_uncertainty -setup [expr {(6 * $core_period + 99) / 100}] [get_clocks clk_pkt]
set_clock_uncertainty -hold 8 [get_clocks clk_pkt]
set_clock_uncertainty -setup $core_setup -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_clock_uncertainty -hold 8 -from [get_clocks clk_core] -to [get_clocks clk_pkt]

# Egress clock, every fourth clk_core pulse, on the same edges as clk_pkt's first
create_generated_clock -name clk_eg -source [get_ports clk_core] -edges {1 2 9} [get_pins u_clock_gen.u_gate_eg.u_icg/GCLK]
set_clock_uncertainty -setup [expr {(12 * $core_period + 99) / 100}] [get_clocks clk_eg]
set_clock_uncertainty -hold 8 [get_clocks clk_eg]
set_clock_uncertainty -setup $core_setup -from [get_clocks clk_core] -to [get_clocks clk_eg]
set_clock_uncertainty -hold 8 -from [get_clocks clk_core] -to [get_clocks clk_eg]

# System time clock
create_clock -name clk_stc -period 37037 [get_ports clk_stc]
set_clock_uncertainty -setup 1111 [get_clocks clk_stc]
set_clock_uncertainty -hold 8 [get_clocks clk_stc]

# Mode select
# Hold test_mode low so that the divider gates and the system time mux pass their functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, because the clock gates take it as their test enable and would otherwise pass
# every edge.
set_case_analysis 0 [get_ports scan_en]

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

# Ingress interface
set ingress_inputs [get_ports {ing_tdata* ing_tkeep* ing_tdest* ing_tuser* ing_tlast ing_tvalid}]
set ingress_outputs [get_ports {ing_tready ing_space*}]
set_input_delay {*}$core_edge -max 550 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 550 $ingress_outputs
set_output_delay {*}$core_edge -min 0 $ingress_outputs

# Egress interface
set egress_edge [at_mean_arrival clk_eg]
set egress_outputs [get_ports egr_*]
set_output_delay {*}$egress_edge -max 2250 $egress_outputs
set_output_delay {*}$egress_edge -min 0 $egress_outputs

# Divider alignment pulse
set_input_delay {*}$core_edge -max 625 [get_ports div_sync]
set_input_delay {*}$core_edge -min 0 [get_ports div_sync]

# Test ports
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_edge -max 375 $test_inputs
set_input_delay {*}$core_edge -min 0 $test_inputs
set_output_delay {*}$core_edge -max 375 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# System time scan chain
# Chain 15 holds only the clk_stc registers, which are asynchronous to the clk_core timing of
# scan_in[15]. Bound that path like the other crossings and check no hold, because scan_en is 0
# in this mode and it carries no data. scan_out[15] needs nothing, since scan_en gates it.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {scan_in[15]}] -to [get_clocks clk_stc]
set_false_path -hold -from [get_ports {scan_in[15]}] -to [get_clocks clk_stc]

# Core to packet clock
# The job and system time offset registers load only in pkt_last cycles (phase 1 or 3), so they
# change at clk_pkt edges and hold for the whole clk_pkt cycle that captures them. Assertions in
# job_queue and config_ctrl check this.
set packet_launch [get_cells {u_scheduler.u_job_queue.job_valid_q* u_scheduler.u_job_queue.job_q* u_config.offset_valid_q* u_config.offset_value_q*}]
set_multicycle_path 2 -setup -start -from $packet_launch -to [get_clocks clk_pkt]
# Keep the hold check at the common edge, where the pkt_last load does change these registers.
set_multicycle_path 1 -hold -start -from $packet_launch -to [get_clocks clk_pkt]

# Core to egress clock
# The issued and released streams, stream rate and reply registers load only in eg_last cycles (phase 3), so
# they change at clk_eg edges and hold for the whole clk_eg cycle that captures them. Assertions
# in scheduler and config_ctrl check this.
set egress_launch [get_cells {u_scheduler.issued_valid_q* u_scheduler.issued_streams_q* u_scheduler.released_valid_q* u_scheduler.released_stream_q* u_config.rate_valid_q* u_config.rate_stream_q* u_config.rate_value_q* u_config.reply_valid_q* u_config.reply_data_q*}]
set_multicycle_path 4 -setup -start -from $egress_launch -to [get_clocks clk_eg]
# Keep the hold check at the common edge, where the eg_last load does change these registers.
set_multicycle_path 3 -hold -start -from $egress_launch -to [get_clocks clk_eg]

# System time to packet clock
# The Gray count and its valid bit are asynchronous to clk_pkt and enter two-flop synchronizers,
# so bound their wire delay to 2.5 ns to keep the bits within one clk_pkt cycle of each other, and
# check no hold.
set stc_launch [get_cells {u_stc.gray_q* u_stc.valid_q*}]
set stc_capture [get_cells u_pcr.u_sync.meta_q*]
set_max_delay 2500 -ignore_clock_latency -from $stc_launch -to $stc_capture
set_false_path -hold -from $stc_launch -to $stc_capture

# Reset ports
# The resets are asynchronous to every clock and enter only two-flop synchronizers, so bound their
# wire delay and check no hold.
set reset_ports [get_ports {rst_core_n rst_pkt_n rst_eg_n rst_stc_n}]
set reset_stages [get_cells {u_rst_core.u_sync.meta_q* u_rst_pkt.u_sync.meta_q* u_rst_eg.u_sync.meta_q* u_rst_stc.u_sync.meta_q* u_clock_gen.u_reset_sync.meta_q*}]
set_max_delay 2500 -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages
