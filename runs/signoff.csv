name,figure,value
rename_stage,bench_dispatch_latency_cycles,4
rename_stage,bench_restore_cycles,4
rename_stage,bench_restored_checkpoints,64
rename_stage,bench_uops_per_cycle,6
rename_stage,cell_area_um2,7758.02
rename_stage,core_area_um2,26051.9
rename_stage,die_area_um2,26753.8
rename_stage,excepted_endpoints,0
rename_stage,exceptions,2
rename_stage,hold_slack_ns,0.008563
rename_stage,period_ns,1.25
rename_stage,power_mw,40.2942
rename_stage,setup_slack_ns,0.004634
rename_stage,synth_cells,58643
rename_stage,timed_endpoints,25574
rename_stage,wire_length_um,529563
