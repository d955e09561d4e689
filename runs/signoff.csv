name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10556.3
tsmux,core_area_um2,42684.5
tsmux,die_area_um2,43581.7
tsmux,excepted_endpoints,1626
tsmux,exceptions,16
tsmux,hold_slack_ns,0.006229
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,46.7119
tsmux,setup_slack_ns,0.118278
tsmux,synth_cells,50039
tsmux,timed_endpoints,72536
tsmux,wire_length_um,573457
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12244
tsmux_p64,core_area_um2,45139.9
tsmux_p64,die_area_um2,46062.4
tsmux_p64,excepted_endpoints,1656
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.004619
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.9341
tsmux_p64,setup_slack_ns,0.060382
tsmux_p64,synth_cells,57637
tsmux_p64,timed_endpoints,84574
tsmux_p64,wire_length_um,645939
