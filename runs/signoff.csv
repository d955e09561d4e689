name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10374.2
tsmux,core_area_um2,42640.6
tsmux,die_area_um2,43537.3
tsmux,excepted_endpoints,1406
tsmux,exceptions,16
tsmux,hold_slack_ns,0.00748
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,67.4211
tsmux,setup_slack_ns,0.057812
tsmux,synth_cells,48377
tsmux,timed_endpoints,71890
tsmux,wire_length_um,561336
