name,figure,value
dim_probe,bench_base_write_ack_offset_ns,39
dim_probe,bench_base_writes_completed_after,82
dim_probe,bench_cycles,3374
dim_probe,bench_hot_latency_cycles,41
dim_probe,bench_idle_end_ns,2729
dim_probe,bench_idle_start_ns,2195
dim_probe,bench_latency_cycles,8
dim_probe,bench_load_end_ns,2154
dim_probe,bench_load_start_ns,819
dim_probe,bench_reset_reads_completed_after,156
dim_probe,bench_reset_writes_completed_after,156
dim_probe,bench_rows_per_cycle,4
dim_probe,cell_area_um2,2945.79
dim_probe,core_area_um2,16889.3
dim_probe,die_area_um2,17460.3
dim_probe,excepted_endpoints,0
dim_probe,exceptions,1
dim_probe,hold_slack_ns,0.002347
dim_probe,period_ns,0.889
dim_probe,power_mw,28.4395
dim_probe,setup_slack_ns,0.012061
dim_probe,synth_cells,22417
dim_probe,timed_endpoints,8090
dim_probe,wire_length_um,272918
dim_probe_xor,bench_base_write_ack_offset_ns,39
dim_probe_xor,bench_base_writes_completed_after,82
dim_probe_xor,bench_cycles,3374
dim_probe_xor,bench_hot_latency_cycles,41
dim_probe_xor,bench_idle_end_ns,2729
dim_probe_xor,bench_idle_start_ns,2195
dim_probe_xor,bench_latency_cycles,8
dim_probe_xor,bench_load_end_ns,2154
dim_probe_xor,bench_load_start_ns,819
dim_probe_xor,bench_reset_reads_completed_after,156
dim_probe_xor,bench_reset_writes_completed_after,156
dim_probe_xor,bench_rows_per_cycle,4
dim_probe_xor,cell_area_um2,2974.44
dim_probe_xor,core_area_um2,16889.3
dim_probe_xor,die_area_um2,17460.3
dim_probe_xor,excepted_endpoints,0
dim_probe_xor,exceptions,1
dim_probe_xor,hold_slack_ns,0.002147
dim_probe_xor,moved_cells_percent,0
dim_probe_xor,period_ns,0.889
dim_probe_xor,power_mw,28.4673
dim_probe_xor,setup_slack_ns,0.000639
dim_probe_xor,synth_cells,22336
dim_probe_xor,timed_endpoints,8090
dim_probe_xor,wire_length_um,282807
kirtle_bsf,bench_base_write_ack_offset_ns,39
kirtle_bsf,bench_base_writes_completed_after,82
kirtle_bsf,bench_cycles,3374
kirtle_bsf,bench_hot_latency_cycles,41
kirtle_bsf,bench_idle_end_ns,2729
kirtle_bsf,bench_idle_start_ns,2195
kirtle_bsf,bench_latency_cycles,8
kirtle_bsf,bench_load_end_ns,2154
kirtle_bsf,bench_load_start_ns,819
kirtle_bsf,bench_reset_reads_completed_after,156
kirtle_bsf,bench_reset_writes_completed_after,156
kirtle_bsf,bench_rows_per_cycle,4
kirtle_bsf,cell_area_um2,2829.12
kirtle_bsf,core_area_um2,195819
kirtle_bsf,die_area_um2,204995
kirtle_bsf,excepted_endpoints,456
kirtle_bsf,exceptions,13
kirtle_bsf,hold_slack_ns,0.005062
kirtle_bsf,max_delays_ns,42.778
kirtle_bsf,period_ns,0.889
kirtle_bsf,power_mw,237.248
kirtle_bsf,setup_slack_ns,0
kirtle_bsf,synth_cells,12975
kirtle_bsf,timed_endpoints,15168
kirtle_bsf,wire_length_um,482774
kirtle_bsf_xor,bench_base_write_ack_offset_ns,39
kirtle_bsf_xor,bench_base_writes_completed_after,82
kirtle_bsf_xor,bench_cycles,3374
kirtle_bsf_xor,bench_hot_latency_cycles,41
kirtle_bsf_xor,bench_idle_end_ns,2729
kirtle_bsf_xor,bench_idle_start_ns,2195
kirtle_bsf_xor,bench_latency_cycles,8
kirtle_bsf_xor,bench_load_end_ns,2154
kirtle_bsf_xor,bench_load_start_ns,819
kirtle_bsf_xor,bench_reset_reads_completed_after,156
kirtle_bsf_xor,bench_reset_writes_completed_after,156
kirtle_bsf_xor,bench_rows_per_cycle,4
kirtle_bsf_xor,cell_area_um2,2829.12
kirtle_bsf_xor,core_area_um2,195819
kirtle_bsf_xor,die_area_um2,204995
kirtle_bsf_xor,excepted_endpoints,456
kirtle_bsf_xor,exceptions,13
kirtle_bsf_xor,hold_slack_ns,0.005062
kirtle_bsf_xor,max_delays_ns,42.778
kirtle_bsf_xor,period_ns,0.889
kirtle_bsf_xor,power_mw,237.469
kirtle_bsf_xor,setup_slack_ns,0
kirtle_bsf_xor,synth_cells,12975
kirtle_bsf_xor,timed_endpoints,15168
kirtle_bsf_xor,wire_length_um,482774
