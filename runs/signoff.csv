name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10618.7
tsmux,core_area_um2,42695
tsmux,die_area_um2,43592.3
tsmux,excepted_endpoints,1506
tsmux,exceptions,16
tsmux,hold_slack_ns,0.006369
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,47.0145
tsmux,setup_slack_ns,0.090298
tsmux,synth_cells,51813
tsmux,timed_endpoints,72472
tsmux,wire_length_um,552462
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12283.1
tsmux_p64,core_area_um2,45174.6
tsmux_p64,die_area_um2,46097.5
tsmux_p64,excepted_endpoints,1532
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.005644
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,49.1009
tsmux_p64,setup_slack_ns,0.058008
tsmux_p64,synth_cells,57742
tsmux_p64,timed_endpoints,84510
tsmux_p64,wire_length_um,642539
