name,figure,value
hwd_regfile,bench_alloc_to_write_cycles,4
hwd_regfile,bench_droop_to_halt_cycles,3
hwd_regfile,bench_launch_interval_cycles,16
hwd_regfile,bench_operands_per_cycle,1.261
hwd_regfile,bench_operands_per_cycle_sm0,1.261
hwd_regfile,bench_operands_per_cycle_sm1,1.289
hwd_regfile,bench_operands_per_cycle_sm2,1.263
hwd_regfile,bench_operands_per_cycle_sm3,1.273
hwd_regfile,cell_area_um2,5055.66
hwd_regfile,core_area_um2,22710.9
hwd_regfile,die_area_um2,22710.9
hwd_regfile,excepted_endpoints,0
hwd_regfile,exceptions,4
hwd_regfile,hold_slack_ns,0.012499
hwd_regfile,period_ns,1.176
hwd_regfile,power_mw,63.4553
hwd_regfile,setup_slack_ns,0.080762
hwd_regfile,synth_cells,23942
hwd_regfile,timed_endpoints,29846
hwd_regfile,wire_length_um,699802
