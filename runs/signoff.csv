name,figure,value
itc,bench_cycles,7018
itc,bench_hit_latency_cycles,7
itc,bench_hit_mtps,850.3
itc,bench_idle_end_ns,8253.76
itc,bench_idle_start_ns,5901.76
itc,bench_load_end_ns,4741.04
itc,bench_load_start_ns,2389.04
itc,bench_miss_dirty_per_cycle,0.1553
itc,bench_miss_per_cycle,0.16
itc,cell_area_um2,9205.27
itc,core_area_um2,37168.3
itc,die_area_um2,38029.4
itc,excepted_endpoints,396
itc,exceptions,6
itc,hold_slack_ns,0.007262
itc,max_delays_ns,1.176
itc,period_ns,1.176
itc,power_mw,90.5679
itc,setup_slack_ns,0.024071
itc,synth_cells,52218
itc,timed_endpoints,48718
itc,wire_length_um,563479
itc-2k,bench_cycles,6865
itc-2k,bench_held_other_banks_0,400
itc-2k,bench_held_other_banks_1,400
itc-2k,bench_held_other_banks_2,400
itc-2k,bench_held_other_banks_3,400
itc-2k,bench_held_same_bank_0,400
itc-2k,bench_held_same_bank_1,400
itc-2k,bench_held_same_bank_2,400
itc-2k,bench_held_same_bank_3,400
itc-2k,bench_hit_latency_cycles,7
itc-2k,bench_hit_mtps,850.3
itc-2k,bench_idle_end_ns,8073.83
itc-2k,bench_idle_start_ns,5721.83
itc-2k,bench_load_end_ns,4561.12
itc-2k,bench_load_start_ns,2209.12
itc-2k,bench_miss_dirty_per_cycle,0.1553
itc-2k,bench_miss_per_cycle,0.1603
itc-2k,cell_area_um2,9435
itc-2k,core_area_um2,27493
itc-2k,die_area_um2,28234.3
itc-2k,excepted_endpoints,910
itc-2k,exceptions,6
itc-2k,hold_slack_ns,0.009997
itc-2k,max_delays_ns,1.176
itc-2k,period_ns,1.176
itc-2k,power_mw,90.0006
itc-2k,setup_slack_ns,0.026771
itc-2k,synth_cells,53630
itc-2k,timed_endpoints,49016
itc-2k,wire_length_um,551084
itc-eco,bench_cycles,7018
itc-eco,bench_hit_latency_cycles,7
itc-eco,bench_hit_mtps,850.3
itc-eco,bench_idle_end_ns,8253.76
itc-eco,bench_idle_start_ns,5901.76
itc-eco,bench_load_end_ns,4741.04
itc-eco,bench_load_start_ns,2389.04
itc-eco,bench_miss_dirty_per_cycle,0.1553
itc-eco,bench_miss_per_cycle,0.16
itc-eco,cell_area_um2,9334.42
itc-eco,core_area_um2,37168.3
itc-eco,die_area_um2,38029.4
itc-eco,excepted_endpoints,910
itc-eco,exceptions,6
itc-eco,hold_slack_ns,0.008899
itc-eco,max_delays_ns,1.176
itc-eco,period_ns,1.176
itc-eco,power_mw,90.5892
itc-eco,setup_slack_ns,0.030468
itc-eco,synth_cells,51909
itc-eco,timed_endpoints,48718
itc-eco,wire_length_um,576984
itc-g1000,bench_cycles,7134
itc-g1000,bench_held_other_banks_0,400
itc-g1000,bench_held_other_banks_1,400
itc-g1000,bench_held_other_banks_2,400
itc-g1000,bench_held_other_banks_3,400
itc-g1000,bench_held_same_bank_0,400
itc-g1000,bench_held_same_bank_1,400
itc-g1000,bench_held_same_bank_2,400
itc-g1000,bench_held_same_bank_3,400
itc-g1000,bench_hit_latency_cycles,7
itc-g1000,bench_hit_mtps,1000
itc-g1000,bench_idle_end_ns,7134.5
itc-g1000,bench_idle_start_ns,5134.5
itc-g1000,bench_load_end_ns,4076.5
itc-g1000,bench_load_start_ns,2076.5
itc-g1000,bench_miss_dirty_per_cycle,0.1553
itc-g1000,bench_miss_per_cycle,0.1603
itc-g1000,cell_area_um2,9583.64
itc-g1000,core_area_um2,37168.3
itc-g1000,die_area_um2,38029.4
itc-g1000,excepted_endpoints,912
itc-g1000,exceptions,6
itc-g1000,hold_slack_ns,0.008945
itc-g1000,max_delays_ns,1
itc-g1000,period_ns,1
itc-g1000,power_mw,105.766
itc-g1000,setup_slack_ns,0.024736
itc-g1000,synth_cells,54538
itc-g1000,timed_endpoints,48970
itc-g1000,wire_length_um,596132
itc-metal,bench_cycles,6993
itc-metal,bench_held_other_banks_0,400
itc-metal,bench_held_other_banks_1,400
itc-metal,bench_held_other_banks_2,400
itc-metal,bench_held_other_banks_3,400
itc-metal,bench_held_same_bank_0,400
itc-metal,bench_held_same_bank_1,400
itc-metal,bench_held_same_bank_2,400
itc-metal,bench_held_same_bank_3,400
itc-metal,bench_hit_latency_cycles,7
itc-metal,bench_hit_mtps,850.3
itc-metal,bench_idle_end_ns,8224.36
itc-metal,bench_idle_start_ns,5872.36
itc-metal,bench_load_end_ns,4711.64
itc-metal,bench_load_start_ns,2359.64
itc-metal,bench_miss_dirty_per_cycle,0.1553
itc-metal,bench_miss_per_cycle,0.1603
itc-metal,cell_area_um2,9356.8
itc-metal,core_area_um2,37168.3
itc-metal,die_area_um2,38029.4
itc-metal,excepted_endpoints,912
itc-metal,exceptions,6
itc-metal,hold_slack_ns,0.009232
itc-metal,max_delays_ns,1.176
itc-metal,period_ns,1.176
itc-metal,power_mw,90.6223
itc-metal,setup_slack_ns,0.005745
itc-metal,synth_cells,52556
itc-metal,timed_endpoints,48970
itc-metal,wire_length_um,604850
