name,figure,value
llc_bank-reva,bench_cycles_per_line,1.85
llc_bank-reva,bench_cycles_per_request,1.53
llc_bank-reva,bench_hit_latency_max,8
llc_bank-reva,bench_workload_end_ns,12876
llc_bank-reva,bench_workload_start_ns,8432
llc_bank-reva,cell_area_um2,7321.9
llc_bank-reva,core_area_um2,40121.8
llc_bank-reva,die_area_um2,40236.1
llc_bank-reva,excepted_endpoints,0
llc_bank-reva,exceptions,1
llc_bank-reva,hold_slack_ns,0.009315
llc_bank-reva,period_ns,1.111
llc_bank-reva,power_mw,100.39
llc_bank-reva,setup_slack_ns,0.061638
llc_bank-reva,synth_cells,31936
llc_bank-reva,timed_endpoints,45480
llc_bank-reva,wire_length_um,667925
llc_bank-revb,bench_cycles_per_line,1.85
llc_bank-revb,bench_cycles_per_request,1.53
llc_bank-revb,bench_hit_latency_max,8
llc_bank-revb,bench_workload_end_ns,12876
llc_bank-revb,bench_workload_start_ns,8432
llc_bank-revb,cell_area_um2,7322.99
llc_bank-revb,core_area_um2,40121.8
llc_bank-revb,die_area_um2,40236.1
llc_bank-revb,excepted_endpoints,0
llc_bank-revb,exceptions,1
llc_bank-revb,hold_slack_ns,0.004196
llc_bank-revb,period_ns,1.111
llc_bank-revb,power_mw,100.391
llc_bank-revb,setup_slack_ns,0.061433
llc_bank-revb,synth_cells,31936
llc_bank-revb,timed_endpoints,45480
llc_bank-revb,wire_length_um,667756
llc_slice-reva,bench_cycles_per_line,1.85
llc_slice-reva,bench_cycles_per_request,1.53
llc_slice-reva,bench_hit_latency_max,8
llc_slice-reva,bench_workload_end_ns,12876
llc_slice-reva,bench_workload_start_ns,8432
llc_slice-reva,cell_area_um2,16812.8
llc_slice-reva,core_area_um2,422953
llc_slice-reva,die_area_um2,423916
llc_slice-reva,excepted_endpoints,256
llc_slice-reva,exceptions,11
llc_slice-reva,hold_slack_ns,0.006543
llc_slice-reva,max_delays_ns,23.076
llc_slice-reva,period_ns,1.111
llc_slice-reva,power_mw,827.704
llc_slice-reva,setup_slack_ns,0.028718
llc_slice-reva,synth_cells,46496
llc_slice-reva,timed_endpoints,99228
llc_slice-reva,wire_length_um,2.35445e+06
llc_slice-revb,bench_cycles_per_line,1.85
llc_slice-revb,bench_cycles_per_request,1.53
llc_slice-revb,bench_hit_latency_max,8
llc_slice-revb,bench_workload_end_ns,12876
llc_slice-revb,bench_workload_start_ns,8432
llc_slice-revb,cell_area_um2,16840.7
llc_slice-revb,core_area_um2,422953
llc_slice-revb,die_area_um2,423916
llc_slice-revb,excepted_endpoints,256
llc_slice-revb,exceptions,11
llc_slice-revb,hold_slack_ns,0.003396
llc_slice-revb,max_delays_ns,23.0783
llc_slice-revb,period_ns,1.111
llc_slice-revb,power_mw,827.929
llc_slice-revb,setup_slack_ns,0.032448
llc_slice-revb,synth_cells,46496
llc_slice-revb,timed_endpoints,99228
llc_slice-revb,wire_length_um,2.35182e+06
