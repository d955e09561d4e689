name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10547.9
tsmux,core_area_um2,42696.2
tsmux,die_area_um2,43593.6
tsmux,excepted_endpoints,1504
tsmux,exceptions,16
tsmux,hold_slack_ns,0.006098
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,47.1014
tsmux,setup_slack_ns,0.092071
tsmux,synth_cells,48934
tsmux,timed_endpoints,72408
tsmux,wire_length_um,565755
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12103.6
tsmux_p64,core_area_um2,45151.9
tsmux_p64,die_area_um2,46074.5
tsmux_p64,excepted_endpoints,1534
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.00673
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.6811
tsmux_p64,setup_slack_ns,0.055384
tsmux_p64,synth_cells,56505
tsmux_p64,timed_endpoints,84446
tsmux_p64,wire_length_um,635378
