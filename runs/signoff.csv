name,figure,value
mud,bench_cycles,74718
mud,bench_cycles_per_re,253.18
mud,bench_steady_from_ns,1313.5
mud,bench_steady_to_ns,73217.5
mud,cell_area_um2,22659.4
mud,core_area_um2,49772.6
mud,die_area_um2,51760.2
mud,excepted_endpoints,34
mud,exceptions,8
mud,hold_slack_ns,0.009815
mud,max_delays_ns,11.5
mud,period_ns,1
mud,power_mw,105.306
mud,setup_slack_ns,0.003659
mud,synth_cells,152320
mud,timed_endpoints,76371
mud,wire_length_um,946304
