name,figure,value
erc_bank,bench_cycles,3256
erc_bank,bench_first_descriptor_cycles,13
erc_bank,bench_requests_per_kcycle,1000
erc_bank,bench_workload_end_ns,2966
erc_bank,bench_workload_start_ns,688
erc_bank,cell_area_um2,2557.22
erc_bank,core_area_um2,17029.5
erc_bank,die_area_um2,17029.5
erc_bank,excepted_endpoints,0
erc_bank,exceptions,2
erc_bank,hold_slack_ns,0.007435
erc_bank,period_ns,1.111
erc_bank,power_mw,36.2704
erc_bank,setup_slack_ns,0.013251
erc_bank,synth_cells,12297
erc_bank,timed_endpoints,17322
erc_bank,wire_length_um,200576
erc_bank-eco,bench_cycles,3274
erc_bank-eco,bench_first_descriptor_cycles,13
erc_bank-eco,bench_requests_per_kcycle,1000
erc_bank-eco,bench_workload_end_ns,2966
erc_bank-eco,bench_workload_start_ns,688
erc_bank-eco,cell_area_um2,2526.61
erc_bank-eco,cells_added_or_moved,137
erc_bank-eco,core_area_um2,17029.5
erc_bank-eco,die_area_um2,17029.5
erc_bank-eco,excepted_endpoints,0
erc_bank-eco,exceptions,2
erc_bank-eco,hold_slack_ns,0.009202
erc_bank-eco,period_ns,1.111
erc_bank-eco,power_mw,36.4167
erc_bank-eco,setup_slack_ns,0.026135
erc_bank-eco,synth_cells,12478
erc_bank-eco,timed_endpoints,17322
erc_bank-eco,wire_length_um,207006
erc_bank-fix,bench_cycles,3230
erc_bank-fix,bench_first_descriptor_cycles,13
erc_bank-fix,bench_requests_per_kcycle,1000
erc_bank-fix,bench_workload_end_ns,3334
erc_bank-fix,bench_workload_start_ns,773
erc_bank-fix,cell_area_um2,2508.1
erc_bank-fix,core_area_um2,16980.4
erc_bank-fix,die_area_um2,16980.4
erc_bank-fix,excepted_endpoints,0
erc_bank-fix,exceptions,2
erc_bank-fix,hold_slack_ns,0.008074
erc_bank-fix,period_ns,1.25
erc_bank-fix,power_mw,33.7234
erc_bank-fix,setup_slack_ns,0.004495
erc_bank-fix,synth_cells,12725
erc_bank-fix,timed_endpoints,17274
erc_bank-fix,wire_length_um,206042
erc_seq,bench_cycles,3256
erc_seq,bench_first_descriptor_cycles,13
erc_seq,bench_requests_per_kcycle,1000
erc_seq,bench_workload_end_ns,2966
erc_seq,bench_workload_start_ns,688
erc_seq,cell_area_um2,4643.64
erc_seq,core_area_um2,9065.26
erc_seq,die_area_um2,9065.26
erc_seq,excepted_endpoints,0
erc_seq,exceptions,2
erc_seq,hold_slack_ns,0.006218
erc_seq,period_ns,1.111
erc_seq,power_mw,16.573
erc_seq,setup_slack_ns,0.031906
erc_seq,synth_cells,25826
erc_seq,timed_endpoints,26097
erc_seq,wire_length_um,236925
ozieri_erc,bench_cycles,3256
ozieri_erc,bench_first_descriptor_cycles,13
ozieri_erc,bench_requests_per_kcycle,1000
ozieri_erc,bench_workload_end_ns,2966
ozieri_erc,bench_workload_start_ns,688
ozieri_erc,cell_area_um2,2868.27
ozieri_erc,core_area_um2,88705.8
ozieri_erc,die_area_um2,88705.8
ozieri_erc,excepted_endpoints,352
ozieri_erc,exceptions,8
ozieri_erc,hold_slack_ns,0.008757
ozieri_erc,max_delays_ns,1.111
ozieri_erc,period_ns,1.111
ozieri_erc,power_mw,165.82
ozieri_erc,setup_slack_ns,0.043908
ozieri_erc,synth_cells,12645
ozieri_erc,timed_endpoints,25472
ozieri_erc,wire_length_um,258067
ozieri_erc-eco,bench_cycles,3274
ozieri_erc-eco,bench_first_descriptor_cycles,13
ozieri_erc-eco,bench_requests_per_kcycle,1000
ozieri_erc-eco,bench_workload_end_ns,2966
ozieri_erc-eco,bench_workload_start_ns,688
ozieri_erc-eco,cell_area_um2,2885.19
ozieri_erc-eco,cells_added_or_moved,287
ozieri_erc-eco,core_area_um2,88705.8
ozieri_erc-eco,die_area_um2,88705.8
ozieri_erc-eco,excepted_endpoints,352
ozieri_erc-eco,exceptions,8
ozieri_erc-eco,hold_slack_ns,0.008757
ozieri_erc-eco,max_delays_ns,1.111
ozieri_erc-eco,period_ns,1.111
ozieri_erc-eco,power_mw,165.843
ozieri_erc-eco,setup_slack_ns,0.043784
ozieri_erc-eco,synth_cells,12642
ozieri_erc-eco,timed_endpoints,25552
ozieri_erc-eco,wire_length_um,266564
ozieri_erc-fix,bench_cycles,3230
ozieri_erc-fix,bench_first_descriptor_cycles,13
ozieri_erc-fix,bench_requests_per_kcycle,1000
ozieri_erc-fix,bench_workload_end_ns,3334
ozieri_erc-fix,bench_workload_start_ns,773
ozieri_erc-fix,cell_area_um2,2849.46
ozieri_erc-fix,core_area_um2,87907.4
ozieri_erc-fix,die_area_um2,87907.4
ozieri_erc-fix,excepted_endpoints,352
ozieri_erc-fix,exceptions,8
ozieri_erc-fix,hold_slack_ns,0.011597
ozieri_erc-fix,max_delays_ns,1.25
ozieri_erc-fix,period_ns,1.25
ozieri_erc-fix,power_mw,152.319
ozieri_erc-fix,setup_slack_ns,0.093335
ozieri_erc-fix,synth_cells,12566
ozieri_erc-fix,timed_endpoints,25416
ozieri_erc-fix,wire_length_um,253385
