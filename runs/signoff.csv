name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10469.8
tsmux,core_area_um2,42684.9
tsmux,die_area_um2,43582.1
tsmux,excepted_endpoints,1498
tsmux,exceptions,16
tsmux,hold_slack_ns,0.006132
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,46.7399
tsmux,setup_slack_ns,0.118145
tsmux,synth_cells,49375
tsmux,timed_endpoints,72432
tsmux,wire_length_um,552605
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12256.8
tsmux_p64,core_area_um2,45140.3
tsmux_p64,die_area_um2,46062.8
tsmux_p64,excepted_endpoints,1538
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.005306
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.9305
tsmux_p64,setup_slack_ns,0.090569
tsmux_p64,synth_cells,56893
tsmux_p64,timed_endpoints,84470
tsmux_p64,wire_length_um,626040
