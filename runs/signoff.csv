name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10707.9
tsmux,core_area_um2,42919.8
tsmux,die_area_um2,43593.7
tsmux,excepted_endpoints,1790
tsmux,exceptions,16
tsmux,hold_slack_ns,0.006104
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,47.0871
tsmux,setup_slack_ns,0.09154
tsmux,synth_cells,51144
tsmux,timed_endpoints,73296
tsmux,wire_length_um,552181
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12413.2
tsmux_p64,core_area_um2,45404.8
tsmux_p64,die_area_um2,46097.8
tsmux_p64,excepted_endpoints,1818
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.005692
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.9886
tsmux_p64,setup_slack_ns,0.06232
tsmux_p64,synth_cells,58790
tsmux_p64,timed_endpoints,85334
tsmux_p64,wire_length_um,650940
