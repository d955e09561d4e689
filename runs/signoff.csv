name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10158
tsmux,core_area_um2,42685.2
tsmux,die_area_um2,43582.4
tsmux,excepted_endpoints,1406
tsmux,exceptions,16
tsmux,hold_slack_ns,0.003617
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,46.6896
tsmux,setup_slack_ns,0.094927
tsmux,synth_cells,48517
tsmux,timed_endpoints,71916
tsmux,wire_length_um,553218
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,11948.1
tsmux_p64,core_area_um2,45060.2
tsmux_p64,die_area_um2,45981.9
tsmux_p64,excepted_endpoints,1410
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.002186
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.9548
tsmux_p64,setup_slack_ns,0.096869
tsmux_p64,synth_cells,55490
tsmux_p64,timed_endpoints,83890
tsmux_p64,wire_length_um,660683
