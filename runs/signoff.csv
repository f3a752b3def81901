name,figure,value
remapper,bench_cycles,19090
remapper,bench_read_latency_max,7
remapper,bench_spread_accept_pct,100
remapper,cell_area_um2,21968.8
remapper,core_area_um2,58987.6
remapper,die_area_um2,61147.1
remapper,excepted_endpoints,412
remapper,exceptions,12
remapper,hold_slack_ns,-0.000274
remapper,max_delays_ns,11.111
remapper,period_ns,1.111
remapper,power_mw,135.953
remapper,setup_slack_ns,-0.045047
remapper,synth_cells,115807
remapper,timed_endpoints,109008
remapper,wire_length_um,1.64767e+06
