name,figure,value
remapper,bench_cycles,19090
remapper,bench_read_latency_max,7
remapper,bench_spread_accept_pct,100
remapper,cell_area_um2,20569.3
remapper,core_area_um2,58987.6
remapper,die_area_um2,61147.1
remapper,excepted_endpoints,348
remapper,exceptions,12
remapper,hold_slack_ns,-0.019825
remapper,max_delays_ns,11.111
remapper,period_ns,1.111
remapper,power_mw,130.648
remapper,setup_slack_ns,-0.043461
remapper,synth_cells,112506
remapper,timed_endpoints,107492
remapper,wire_length_um,1.59952e+06
