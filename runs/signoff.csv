name,figure,value
compare_partition,bench_cycles,4296
compare_partition,bench_refill_rate,1
compare_partition,cell_area_um2,233175
compare_partition,core_area_um2,394181
compare_partition,die_area_um2,413584
compare_partition,excepted_endpoints,0
compare_partition,exceptions,1
compare_partition,hold_slack_ns,0.084224
compare_partition,period_ns,10
compare_partition,power_mw,20.3556
compare_partition,setup_slack_ns,0.206727
compare_partition,synth_cells,18794
compare_partition,timed_endpoints,17688
compare_partition,wire_length_um,1.2379e+06
compare_partition_eco2,bench_cycles,4296
compare_partition_eco2,bench_refill_rate,1
compare_partition_eco2,cell_area_um2,232870
compare_partition_eco2,core_area_um2,394181
compare_partition_eco2,die_area_um2,413584
compare_partition_eco2,excepted_endpoints,0
compare_partition_eco2,exceptions,1
compare_partition_eco2,hold_slack_ns,0.099532
compare_partition_eco2,period_ns,10
compare_partition_eco2,power_mw,20.3367
compare_partition_eco2,setup_slack_ns,0.209301
compare_partition_eco2,synth_cells,18794
compare_partition_eco2,timed_endpoints,17688
compare_partition_eco2,wire_length_um,1.23751e+06
compare_partition_v2,bench_cycles,4296
compare_partition_v2,bench_refill_rate,1
compare_partition_v2,cell_area_um2,233424
compare_partition_v2,core_area_um2,394181
compare_partition_v2,die_area_um2,413584
compare_partition_v2,excepted_endpoints,0
compare_partition_v2,exceptions,1
compare_partition_v2,hold_slack_ns,0.100785
compare_partition_v2,period_ns,10
compare_partition_v2,power_mw,11.7986
compare_partition_v2,setup_slack_ns,0.090914
compare_partition_v2,synth_cells,18943
compare_partition_v2,timed_endpoints,20918
compare_partition_v2,wire_length_um,1.47556e+06
compare_partition_v3,bench_cycles,4296
compare_partition_v3,bench_refill_rate,1
compare_partition_v3,cell_area_um2,232156
compare_partition_v3,core_area_um2,410143
compare_partition_v3,die_area_um2,429762
compare_partition_v3,excepted_endpoints,0
compare_partition_v3,exceptions,1
compare_partition_v3,hold_slack_ns,0.102053
compare_partition_v3,period_ns,8.333
compare_partition_v3,power_mw,13.3434
compare_partition_v3,setup_slack_ns,0.23571
compare_partition_v3,synth_cells,20017
compare_partition_v3,timed_endpoints,20918
compare_partition_v3,wire_length_um,1.32825e+06
timing_unit,bench_cycles,4296
timing_unit,bench_refill_rate,1
timing_unit,cell_area_um2,212653
timing_unit,core_area_um2,6.32952e+06
timing_unit,die_area_um2,6.4492e+06
timing_unit,excepted_endpoints,32
timing_unit,exceptions,5
timing_unit,hold_slack_ns,0.129355
timing_unit,max_delays_ns,28
timing_unit,period_ns,10
timing_unit,power_mw,195.121
timing_unit,setup_slack_ns,0.218698
timing_unit,synth_cells,13386
timing_unit,timed_endpoints,19631
timing_unit,wire_length_um,2.24775e+06
timing_unit_eco1,bench_cycles,4296
timing_unit_eco1,bench_refill_rate,1
timing_unit_eco1,cell_area_um2,219637
timing_unit_eco1,core_area_um2,6.32952e+06
timing_unit_eco1,die_area_um2,6.4492e+06
timing_unit_eco1,excepted_endpoints,32
timing_unit_eco1,exceptions,5
timing_unit_eco1,hold_slack_ns,0.132127
timing_unit_eco1,max_delays_ns,28
timing_unit_eco1,period_ns,10
timing_unit_eco1,power_mw,195.248
timing_unit_eco1,setup_slack_ns,0.092102
timing_unit_eco1,synth_cells,14716
timing_unit_eco1,timed_endpoints,19631
timing_unit_eco1,wire_length_um,2.31099e+06
timing_unit_eco2,bench_cycles,4296
timing_unit_eco2,bench_refill_rate,1
timing_unit_eco2,cell_area_um2,233348
timing_unit_eco2,core_area_um2,6.32952e+06
timing_unit_eco2,die_area_um2,6.4492e+06
timing_unit_eco2,excepted_endpoints,32
timing_unit_eco2,exceptions,5
timing_unit_eco2,hold_slack_ns,0.048593
timing_unit_eco2,max_delays_ns,28
timing_unit_eco2,period_ns,10
timing_unit_eco2,power_mw,195.179
timing_unit_eco2,setup_slack_ns,0.091966
timing_unit_eco2,synth_cells,14716
timing_unit_eco2,timed_endpoints,19631
timing_unit_eco2,wire_length_um,2.31688e+06
timing_unit_eco3,bench_cycles,4296
timing_unit_eco3,bench_refill_rate,1
timing_unit_eco3,cell_area_um2,233348
timing_unit_eco3,core_area_um2,6.32952e+06
timing_unit_eco3,die_area_um2,6.4492e+06
timing_unit_eco3,excepted_endpoints,32
timing_unit_eco3,exceptions,5
timing_unit_eco3,hold_slack_ns,0.048593
timing_unit_eco3,max_delays_ns,28
timing_unit_eco3,period_ns,10
timing_unit_eco3,power_mw,195.193
timing_unit_eco3,setup_slack_ns,0.089582
timing_unit_eco3,synth_cells,14735
timing_unit_eco3,timed_endpoints,19634
timing_unit_eco3,wire_length_um,2.31902e+06
timing_unit_v2,bench_cycles,4296
timing_unit_v2,bench_refill_rate,1
timing_unit_v2,cell_area_um2,215002
timing_unit_v2,core_area_um2,6.32952e+06
timing_unit_v2,die_area_um2,6.4492e+06
timing_unit_v2,excepted_endpoints,20
timing_unit_v2,exceptions,5
timing_unit_v2,hold_slack_ns,0.129183
timing_unit_v2,max_delays_ns,28
timing_unit_v2,period_ns,10
timing_unit_v2,power_mw,120.648
timing_unit_v2,setup_slack_ns,0.19836
timing_unit_v2,synth_cells,12123
timing_unit_v2,timed_endpoints,24402
timing_unit_v2,wire_length_um,2.25669e+06
timing_unit_v3,bench_cycles,4296
timing_unit_v3,bench_refill_rate,1
timing_unit_v3,cell_area_um2,228498
timing_unit_v3,core_area_um2,6.42578e+06
timing_unit_v3,die_area_um2,6.5464e+06
timing_unit_v3,excepted_endpoints,20
timing_unit_v3,exceptions,5
timing_unit_v3,hold_slack_ns,0.092335
timing_unit_v3,max_delays_ns,27.3332
timing_unit_v3,period_ns,8.333
timing_unit_v3,power_mw,143.545
timing_unit_v3,setup_slack_ns,0.037785
timing_unit_v3,synth_cells,12485
timing_unit_v3,timed_endpoints,24402
timing_unit_v3,wire_length_um,2.39157e+06
