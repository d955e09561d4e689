name,figure,value
tsmux,bench_egress_mbps,25017
tsmux,cell_area_um2,10098.7
tsmux,core_area_um2,42629.4
tsmux,die_area_um2,43526.1
tsmux,excepted_endpoints,1412
tsmux,exceptions,16
tsmux,hold_slack_ns,0.0025
tsmux,max_delays_ns,2.5
tsmux,multicycles,10
tsmux,period_ns,1.25
tsmux,power_mw,46.7778
tsmux,setup_slack_ns,0.057903
tsmux,synth_cells,48376
tsmux,timed_endpoints,71916
tsmux,wire_length_um,538434
