name,figure,value
erc_bank,bench_cycles,3230
erc_bank,bench_first_descriptor_cycles,13
erc_bank,bench_requests_per_kcycle,1000
erc_bank,bench_workload_end_ns,3334
erc_bank,bench_workload_start_ns,773
erc_bank,cell_area_um2,2457.58
erc_bank,core_area_um2,17471.2
erc_bank,die_area_um2,17471.2
erc_bank,excepted_endpoints,0
erc_bank,exceptions,2
erc_bank,hold_slack_ns,0.004624
erc_bank,period_ns,1.25
erc_bank,power_mw,33.5381
erc_bank,setup_slack_ns,0.010677
erc_bank,synth_cells,12597
erc_bank,timed_endpoints,14302
erc_bank,wire_length_um,171969
erc_bank-eco,bench_cycles,3246
erc_bank-eco,bench_first_descriptor_cycles,13
erc_bank-eco,bench_requests_per_kcycle,1000
erc_bank-eco,bench_workload_end_ns,3334
erc_bank-eco,bench_workload_start_ns,773
erc_bank-eco,cell_area_um2,2469.92
erc_bank-eco,cells_added_or_moved,113
erc_bank-eco,core_area_um2,17471.2
erc_bank-eco,die_area_um2,17471.2
erc_bank-eco,excepted_endpoints,0
erc_bank-eco,exceptions,2
erc_bank-eco,hold_slack_ns,0.004957
erc_bank-eco,period_ns,1.25
erc_bank-eco,power_mw,33.5395
erc_bank-eco,setup_slack_ns,0.011418
erc_bank-eco,synth_cells,12148
erc_bank-eco,timed_endpoints,14302
erc_bank-eco,wire_length_um,179948
erc_seq,bench_cycles,3230
erc_seq,bench_first_descriptor_cycles,13
erc_seq,bench_requests_per_kcycle,1000
erc_seq,bench_workload_end_ns,3334
erc_seq,bench_workload_start_ns,773
erc_seq,cell_area_um2,4356.75
erc_seq,core_area_um2,9344.32
erc_seq,die_area_um2,9344.32
erc_seq,excepted_endpoints,0
erc_seq,exceptions,2
erc_seq,hold_slack_ns,0.008348
erc_seq,period_ns,1.25
erc_seq,power_mw,14.0785
erc_seq,setup_slack_ns,0.016082
erc_seq,synth_cells,24897
erc_seq,timed_endpoints,20220
erc_seq,wire_length_um,198235
ozieri_erc,bench_cycles,3230
ozieri_erc,bench_first_descriptor_cycles,13
ozieri_erc,bench_requests_per_kcycle,1000
ozieri_erc,bench_workload_end_ns,3334
ozieri_erc,bench_workload_start_ns,773
ozieri_erc,cell_area_um2,3171.18
ozieri_erc,core_area_um2,91233.1
ozieri_erc,die_area_um2,91233.1
ozieri_erc,excepted_endpoints,352
ozieri_erc,exceptions,8
ozieri_erc,hold_slack_ns,0.012534
ozieri_erc,max_delays_ns,1.25
ozieri_erc,period_ns,1.25
ozieri_erc,power_mw,151.392
ozieri_erc,setup_slack_ns,0.05414
ozieri_erc,synth_cells,12597
ozieri_erc,timed_endpoints,20928
ozieri_erc,wire_length_um,253302
