name,figure,value
moundel_rf,bench_checkpoint_pairs_per_cycle,2
moundel_rf,bench_passthrough_latency_cycles,3
moundel_rf,bench_read_latency_cycles,4
moundel_rf,bench_read_pairs_per_cycle,4
moundel_rf,bench_wakeup_cycles,2
moundel_rf,bench_workload_end_ns,4187.5
moundel_rf,bench_workload_start_ns,437.5
moundel_rf,bench_write_pairs_per_cycle,3
moundel_rf,cell_area_um2,1683.73
moundel_rf,core_area_um2,71670.3
moundel_rf,die_area_um2,72857
moundel_rf,excepted_endpoints,402
moundel_rf,exceptions,19
moundel_rf,hold_slack_ns,0.012443
moundel_rf,max_delays_ns,12
moundel_rf,period_ns,1.25
moundel_rf,power_mw,108.12
moundel_rf,setup_slack_ns,0.066581
moundel_rf,synth_cells,7845
moundel_rf,timed_endpoints,10560
moundel_rf,wire_length_um,209595
rf_slice,bench_checkpoint_pairs_per_cycle,2
rf_slice,bench_passthrough_latency_cycles,3
rf_slice,bench_read_latency_cycles,4
rf_slice,bench_read_pairs_per_cycle,4
rf_slice,bench_wakeup_cycles,2
rf_slice,bench_workload_end_ns,4187.5
rf_slice,bench_workload_start_ns,437.5
rf_slice,bench_write_pairs_per_cycle,3
rf_slice,cell_area_um2,3577.13
rf_slice,core_area_um2,6855.98
rf_slice,die_area_um2,7019.22
rf_slice,excepted_endpoints,0
rf_slice,exceptions,2
rf_slice,hold_slack_ns,0.00811
rf_slice,period_ns,1.25
rf_slice,power_mw,12.0728
rf_slice,setup_slack_ns,0.052565
rf_slice,synth_cells,26715
rf_slice,timed_endpoints,7788
rf_slice,wire_length_um,252039
