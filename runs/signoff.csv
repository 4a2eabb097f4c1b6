name,figure,value
mcr_partition,bench_latency_readout_cycles,11
mcr_partition,bench_linerate_beats_per_cycle,1
mcr_partition,bench_mbist_partition_cycles,2665
mcr_partition,bench_workload_egress_utilization,0.7
mcr_partition,bench_workload_end_ns,5688.3
mcr_partition,bench_workload_readout_beats_per_cycle,0.13
mcr_partition,bench_workload_start_ns,984.3
mcr_partition,cell_area_um2,3336.87
mcr_partition,core_area_um2,12919.7
mcr_partition,die_area_um2,13667.9
mcr_partition,excepted_endpoints,16
mcr_partition,exceptions,7
mcr_partition,hold_slack_ns,0.013511
mcr_partition,period_ns,1.176
mcr_partition,power_mw,37.3918
mcr_partition,setup_slack_ns,0.069581
mcr_partition,synth_cells,19429
mcr_partition,timed_endpoints,41050
mcr_partition,wire_length_um,163373
mcr_top,bench_claim_wait_cycles,85
mcr_top,bench_hotspot_beats_per_cycle,1
mcr_top,bench_latency_cycles,14
mcr_top,bench_linerate_beats_per_cycle,8
mcr_top,bench_mbist_cycles,2662
mcr_top,bench_stall_onset_beats_per_cycle,1
mcr_top,bench_stalled_port_others_beats_per_cycle,5.06
mcr_top,bench_workload_egress_utilization,0.65
mcr_top,cell_area_um2,8645.47
mcr_top,core_area_um2,172893
mcr_top,die_area_um2,177382
mcr_top,excepted_endpoints,368
mcr_top,exceptions,17
mcr_top,hold_slack_ns,0.011579
mcr_top,max_delays_ns,31.176
mcr_top,period_ns,1.176
mcr_top,power_mw,315.139
mcr_top,setup_slack_ns,0.014555
mcr_top,synth_cells,31756
mcr_top,timed_endpoints,113506
mcr_top,wire_length_um,1.24532e+06
