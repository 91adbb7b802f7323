name,figure,value
erc_bank,bench_cycles,3230
erc_bank,bench_first_descriptor_cycles,13
erc_bank,bench_requests_per_kcycle,1000
erc_bank,bench_workload_end_ns,3334
erc_bank,bench_workload_start_ns,773
erc_bank,cell_area_um2,2454.54
erc_bank,core_area_um2,17471.2
erc_bank,die_area_um2,17471.2
erc_bank,excepted_endpoints,0
erc_bank,exceptions,2
erc_bank,hold_slack_ns,0.003543
erc_bank,period_ns,1.25
erc_bank,power_mw,33.6061
erc_bank,setup_slack_ns,0.006071
erc_bank,synth_cells,12597
erc_bank,timed_endpoints,14302
erc_bank,wire_length_um,191601
erc_seq,bench_cycles,3230
erc_seq,bench_first_descriptor_cycles,13
erc_seq,bench_requests_per_kcycle,1000
erc_seq,bench_workload_end_ns,3334
erc_seq,bench_workload_start_ns,773
erc_seq,cell_area_um2,4284.93
erc_seq,core_area_um2,9344.32
erc_seq,die_area_um2,9344.32
erc_seq,excepted_endpoints,0
erc_seq,exceptions,2
erc_seq,hold_slack_ns,0.003219
erc_seq,period_ns,1.25
erc_seq,power_mw,14.115
erc_seq,setup_slack_ns,0.005332
erc_seq,synth_cells,24897
erc_seq,timed_endpoints,20220
erc_seq,wire_length_um,196186
