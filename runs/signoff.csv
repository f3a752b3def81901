name,figure,value
remapper,bench_cycles,19090
remapper,bench_read_latency_max,7
remapper,bench_spread_accept_pct,100
remapper,cell_area_um2,21143.3
remapper,core_area_um2,58987.6
remapper,die_area_um2,61147.1
remapper,excepted_endpoints,412
remapper,exceptions,12
remapper,hold_slack_ns,-0.02302
remapper,max_delays_ns,11.111
remapper,period_ns,1.111
remapper,power_mw,131.211
remapper,setup_slack_ns,-0.168249
remapper,synth_cells,115807
remapper,timed_endpoints,107952
remapper,wire_length_um,1.64638e+06
