name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10721.8
tsmux,core_area_um2,42919.8
tsmux,die_area_um2,43593.7
tsmux,excepted_endpoints,1790
tsmux,exceptions,16
tsmux,hold_slack_ns,0.007611
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,47.0846
tsmux,setup_slack_ns,0.097427
tsmux,synth_cells,51144
tsmux,timed_endpoints,73296
tsmux,wire_length_um,554324
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12418.5
tsmux_p64,core_area_um2,45404.8
tsmux_p64,die_area_um2,46097.8
tsmux_p64,excepted_endpoints,1818
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.008696
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.9889
tsmux_p64,setup_slack_ns,0.062318
tsmux_p64,synth_cells,58790
tsmux_p64,timed_endpoints,85334
tsmux_p64,wire_length_um,650984
