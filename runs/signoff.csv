name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10580.5
tsmux,core_area_um2,42696.4
tsmux,die_area_um2,43593.7
tsmux,excepted_endpoints,1654
tsmux,exceptions,16
tsmux,hold_slack_ns,0.006374
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,46.7935
tsmux,setup_slack_ns,0.087335
tsmux,synth_cells,50554
tsmux,timed_endpoints,72600
tsmux,wire_length_um,549156
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12324.1
tsmux_p64,core_area_um2,45174.9
tsmux_p64,die_area_um2,46097.8
tsmux_p64,excepted_endpoints,1692
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.006067
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,49.0099
tsmux_p64,setup_slack_ns,0.090574
tsmux_p64,synth_cells,57895
tsmux_p64,timed_endpoints,84638
tsmux_p64,wire_length_um,662513
