name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10342.3
tsmux,core_area_um2,42674.1
tsmux,die_area_um2,43571.1
tsmux,excepted_endpoints,1406
tsmux,exceptions,16
tsmux,hold_slack_ns,0.006395
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,46.7625
tsmux,setup_slack_ns,0.072167
tsmux,synth_cells,48404
tsmux,timed_endpoints,71916
tsmux,wire_length_um,541994
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12033
tsmux_p64,core_area_um2,45037.3
tsmux_p64,die_area_um2,45958.8
tsmux_p64,excepted_endpoints,1402
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.006733
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.9247
tsmux_p64,setup_slack_ns,0.079681
tsmux_p64,synth_cells,57269
tsmux_p64,timed_endpoints,83890
tsmux_p64,wire_length_um,643167
