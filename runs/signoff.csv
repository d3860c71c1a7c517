name,figure,value
obr_part,bench_delete_replace_interval_cycles,4
obr_part,bench_drop_full_count,0
obr_part,bench_even_node_book_interval_cycles,4.72
obr_part,bench_event_interval_cycles,4
obr_part,bench_live_own_slots,8
obr_part,bench_requeue_in_place_neighbours_one_bank_interval_cycles,4
obr_part,bench_requeue_in_place_one_bank_interval_cycles,8.11
obr_part,bench_requeue_neighbours_one_bank_interval_cycles,5.49
obr_part,bench_requeue_one_bank_interval_cycles,8.09
obr_part,bench_same_level_interval_cycles,4
obr_part,bench_same_order_interval_cycles,7.89
obr_part,bench_workload_end_ns,7147.9
obr_part,bench_workload_start_ns,1821.5
obr_part,cell_area_um2,7226.18
obr_part,core_area_um2,23997.6
obr_part,die_area_um2,24200
obr_part,excepted_endpoints,0
obr_part,exceptions,2
obr_part,hold_slack_ns,0.013595
obr_part,period_ns,1.111
obr_part,power_mw,39.9823
obr_part,setup_slack_ns,0.025302
obr_part,synth_cells,49580
obr_part,timed_endpoints,29538
obr_part,wire_length_um,357823
obr_top,bench_event_interval_cycles,4
obr_top,bench_full_store_interval_cycles,4
obr_top,bench_own_latency_cycles,15
obr_top,bench_own_rate_latency_cycles,15
obr_top,bench_own_slots_live,64
obr_top,bench_own_wait_cycles,0
obr_top,bench_same_level_interval_cycles,4
obr_top,bench_workload_end_ns,10339.9
obr_top,bench_workload_start_ns,5828.5
obr_top,cell_area_um2,4173.87
obr_top,core_area_um2,258751
obr_top,die_area_um2,268540
obr_top,excepted_endpoints,586
obr_top,exceptions,26
obr_top,hold_slack_ns,0.007984
obr_top,max_delays_ns,11.111
obr_top,period_ns,1.111
obr_top,power_mw,334.627
obr_top,setup_slack_ns,0.023537
obr_top,synth_cells,21936
obr_top,timed_endpoints,22386
obr_top,wire_length_um,858068
