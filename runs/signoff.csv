name,figure,value
compare_partition,bench_cycles,4296
compare_partition,bench_refill_rate,1
compare_partition,cell_area_um2,231388
compare_partition,core_area_um2,390731
compare_partition,die_area_um2,410085
compare_partition,excepted_endpoints,0
compare_partition,exceptions,1
compare_partition,hold_slack_ns,0.130062
compare_partition,period_ns,10
compare_partition,power_mw,19.8511
compare_partition,setup_slack_ns,0.040268
compare_partition,synth_cells,18794
compare_partition,timed_endpoints,17688
compare_partition,wire_length_um,1.22568e+06
timing_unit,bench_cycles,4296
timing_unit,bench_refill_rate,1
timing_unit,cell_area_um2,204404
timing_unit,core_area_um2,6.30339e+06
timing_unit,die_area_um2,6.4228e+06
timing_unit,excepted_endpoints,32
timing_unit,exceptions,5
timing_unit,hold_slack_ns,0.16027
timing_unit,max_delays_ns,28
timing_unit,period_ns,10
timing_unit,power_mw,192.314
timing_unit,setup_slack_ns,0.079666
timing_unit,synth_cells,13386
timing_unit,timed_endpoints,19631
timing_unit,wire_length_um,2.25915e+06
