name,figure,value
pfe_cluster,bench_ahb_wait_max,9
pfe_cluster,bench_bank_outstanding_max,8
pfe_cluster,bench_bank_requests,10404
pfe_cluster,bench_bist_failing_macros,7
pfe_cluster,bench_cycles,3992
pfe_cluster,bench_dispatch_aligned_permille,1000
pfe_cluster,bench_dispatch_permille,1000
pfe_cluster,bench_first_header_after_rise,19
pfe_cluster,bench_hit_latency_max,5
pfe_cluster,bench_hits,1
pfe_cluster,bench_hits_past_planned_load,5
pfe_cluster,bench_outputs_during_reset,36
pfe_cluster,bench_parse_vectors,200
pfe_cluster,bench_read_latency_max,69
pfe_cluster,bench_read_ready_after_reset,24
pfe_cluster,bench_reads,20828
pfe_cluster,bench_requests_for_free_threads,0
pfe_cluster,bench_return_to_data_max,33
pfe_cluster,bench_return_to_data_min,11
pfe_cluster,bench_steady_end_ns,2613.7
pfe_cluster,bench_steady_start_ns,1281.7
pfe_cluster,bench_template_lines_per_header,4
pfe_cluster,bench_transfers_dropped_in_reset,216
pfe_cluster,bench_write_cut_by_reset_done,1
pfe_cluster,cell_area_um2,13250.6
pfe_cluster,core_area_um2,39594.1
pfe_cluster,die_area_um2,39594.1
pfe_cluster,excepted_endpoints,0
pfe_cluster,exceptions,2
pfe_cluster,hold_slack_ns,0.009051
pfe_cluster,period_ns,0.6666
pfe_cluster,power_mw,102.045
pfe_cluster,setup_slack_ns,0.038691
pfe_cluster,synth_cells,61170
pfe_cluster,timed_endpoints,177006
pfe_cluster,wire_length_um,735534
