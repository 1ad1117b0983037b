name,figure,value
hwd_cluster,bench_alloc_to_write_cycles,4
hwd_cluster,bench_droop_to_halt_cycles,3
hwd_cluster,bench_launch_interval_cycles,16
hwd_cluster,bench_operands_per_cycle,1.261
hwd_cluster,bench_operands_per_cycle_sm0,1.261
hwd_cluster,bench_operands_per_cycle_sm1,1.289
hwd_cluster,bench_operands_per_cycle_sm2,1.263
hwd_cluster,bench_operands_per_cycle_sm3,1.273
hwd_cluster,cell_area_um2,1871.14
hwd_cluster,core_area_um2,10816.1
hwd_cluster,die_area_um2,100072
hwd_cluster,excepted_endpoints,98
hwd_cluster,exceptions,15
hwd_cluster,hold_slack_ns,0.004079
hwd_cluster,max_delays_ns,13.528
hwd_cluster,period_ns,1.176
hwd_cluster,power_mw,317.25
hwd_cluster,setup_slack_ns,0.084656
hwd_cluster,synth_cells,9141
hwd_cluster,timed_endpoints,26604
hwd_cluster,wire_length_um,262193
hwd_regfile,bench_alloc_to_write_cycles,4
hwd_regfile,bench_droop_to_halt_cycles,3
hwd_regfile,bench_launch_interval_cycles,16
hwd_regfile,bench_operands_per_cycle,1.261
hwd_regfile,bench_operands_per_cycle_sm0,1.261
hwd_regfile,bench_operands_per_cycle_sm1,1.289
hwd_regfile,bench_operands_per_cycle_sm2,1.263
hwd_regfile,bench_operands_per_cycle_sm3,1.273
hwd_regfile,cell_area_um2,5230.27
hwd_regfile,core_area_um2,21623.3
hwd_regfile,die_area_um2,21623.3
hwd_regfile,excepted_endpoints,0
hwd_regfile,exceptions,4
hwd_regfile,hold_slack_ns,0.007733
hwd_regfile,period_ns,1.176
hwd_regfile,power_mw,64.3062
hwd_regfile,setup_slack_ns,0.088065
hwd_regfile,synth_cells,23942
hwd_regfile,timed_endpoints,29846
hwd_regfile,wire_length_um,693493
