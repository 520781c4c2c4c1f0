name,figure,value
compare_partition,bench_cycles,4296
compare_partition,bench_refill_rate,1
compare_partition,cell_area_um2,229141
compare_partition,core_area_um2,391413
compare_partition,die_area_um2,410771
compare_partition,excepted_endpoints,4
compare_partition,exceptions,3
compare_partition,hold_slack_ns,0.124877
compare_partition,max_delays_ns,28
compare_partition,period_ns,10
compare_partition,power_mw,18.4449
compare_partition,setup_slack_ns,0.245938
compare_partition,synth_cells,19033
compare_partition,timed_endpoints,17688
compare_partition,wire_length_um,1.20794e+06
