name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10453.1
tsmux,core_area_um2,42685.1
tsmux,die_area_um2,43582.3
tsmux,excepted_endpoints,1504
tsmux,exceptions,16
tsmux,hold_slack_ns,0.005299
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,46.8813
tsmux,setup_slack_ns,0.073277
tsmux,synth_cells,48944
tsmux,timed_endpoints,72408
tsmux,wire_length_um,537918
tsmux_p64,bench_egress_mbps,25017
tsmux_p64,cell_area_um2,12068.4
tsmux_p64,core_area_um2,45163.4
tsmux_p64,die_area_um2,46086.1
tsmux_p64,excepted_endpoints,1528
tsmux_p64,exceptions,16
tsmux_p64,hold_slack_ns,0.006325
tsmux_p64,max_delays_ns,2.5
tsmux_p64,multicycles,10
tsmux_p64,period_ns,1.25
tsmux_p64,power_mw,48.6989
tsmux_p64,setup_slack_ns,0.084612
tsmux_p64,synth_cells,56674
tsmux_p64,timed_endpoints,84446
tsmux_p64,wire_length_um,644455
