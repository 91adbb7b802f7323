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
