name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10453.7
tsmux,core_area_um2,42696
tsmux,die_area_um2,43593.3
tsmux,excepted_endpoints,1502
tsmux,exceptions,16
tsmux,hold_slack_ns,0.006366
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,46.7063
tsmux,setup_slack_ns,0.078727
tsmux,synth_cells,49539
tsmux,timed_endpoints,72728
tsmux,wire_length_um,539177
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12198.6
tsmux_p64,core_area_um2,45151.7
tsmux_p64,die_area_um2,46074.3
tsmux_p64,excepted_endpoints,1536
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.006335
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.7784
tsmux_p64,setup_slack_ns,0.087323
tsmux_p64,synth_cells,56745
tsmux_p64,timed_endpoints,84766
tsmux_p64,wire_length_um,638513
