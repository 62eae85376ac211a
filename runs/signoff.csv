name,figure,value
seriema_voq,bench_idle_latency_cycles,5
seriema_voq,bench_throughput_pct,100
seriema_voq,cell_area_um2,9327.67
seriema_voq,core_area_um2,25000.2
seriema_voq,die_area_um2,26806.7
seriema_voq,excepted_endpoints,476
seriema_voq,exceptions,18
seriema_voq,hold_slack_ns,0.005336
seriema_voq,max_delays_ns,15.555
seriema_voq,period_ns,1.111
seriema_voq,power_mw,66.9676
seriema_voq,setup_slack_ns,0.043522
seriema_voq,synth_cells,49619
seriema_voq,timed_endpoints,64617
seriema_voq,wire_length_um,439675
seriema_voq_eco,bench_idle_latency_cycles,5
seriema_voq_eco,bench_throughput_pct,100
seriema_voq_eco,cell_area_um2,9328.24
seriema_voq_eco,core_area_um2,25000.2
seriema_voq_eco,die_area_um2,26806.7
seriema_voq_eco,excepted_endpoints,476
seriema_voq_eco,exceptions,18
seriema_voq_eco,hold_slack_ns,0.007046
seriema_voq_eco,max_delays_ns,15.555
seriema_voq_eco,period_ns,1.111
seriema_voq_eco,power_mw,67.2219
seriema_voq_eco,setup_slack_ns,0.034654
seriema_voq_eco,synth_cells,62458
seriema_voq_eco,timed_endpoints,64617
seriema_voq_eco,unmoved_cells_pct,99.635
seriema_voq_eco,wire_length_um,439873
seriema_voq_revb,bench_idle_latency_cycles,5
seriema_voq_revb,bench_throughput_pct,100
seriema_voq_revb,cell_area_of_release10_pct,100
seriema_voq_revb,cell_area_um2,9328.24
seriema_voq_revb,core_area_um2,25000.2
seriema_voq_revb,die_area_um2,26806.7
seriema_voq_revb,excepted_endpoints,476
seriema_voq_revb,exceptions,18
seriema_voq_revb,hold_slack_ns,0.004414
seriema_voq_revb,max_delays_ns,15.555
seriema_voq_revb,period_ns,1.111
seriema_voq_revb,placed_cells_of_estimate_pct,130.044
seriema_voq_revb,placed_cells_of_release10_pct,99.5757
seriema_voq_revb,port_window_of_release10_pct,100.852
seriema_voq_revb,power_mw,64.2513
seriema_voq_revb,power_outside_macros_mw,16.5061
seriema_voq_revb,setup_slack_ns,0.047502
seriema_voq_revb,synth_cells,49345
seriema_voq_revb,timed_endpoints,65001
seriema_voq_revb,wire_length_um,444590
seriema_voq_revc,bench_idle_latency_cycles,5
seriema_voq_revc,bench_throughput_pct,100
seriema_voq_revc,cell_area_of_revb_pct,101.489
seriema_voq_revc,cell_area_um2,9467.13
seriema_voq_revc,core_area_um2,25000.2
seriema_voq_revc,die_area_um2,26806.7
seriema_voq_revc,excepted_endpoints,476
seriema_voq_revc,exceptions,18
seriema_voq_revc,hold_slack_ns,0.00599
seriema_voq_revc,max_delays_ns,15.444
seriema_voq_revc,period_ns,1
seriema_voq_revc,placed_cells_of_estimate_pct,132.958
seriema_voq_revc,placed_cells_of_revb_pct,102.241
seriema_voq_revc,power_mw,71.5433
seriema_voq_revc,power_outside_macros_mw,18.4394
seriema_voq_revc,setup_slack_ns,0.045217
seriema_voq_revc,synth_cells,50536
seriema_voq_revc,timed_endpoints,65001
seriema_voq_revc,wire_length_um,450084
seriema_voq_revd,bench_idle_latency_cycles,5
seriema_voq_revd,bench_throughput_pct,100
seriema_voq_revd,cell_area_of_revc_pct,102.165
seriema_voq_revd,cell_area_um2,9672.12
seriema_voq_revd,core_area_um2,25000.2
seriema_voq_revd,die_area_um2,26806.7
seriema_voq_revd,excepted_endpoints,476
seriema_voq_revd,exceptions,18
seriema_voq_revd,hold_slack_ns,0.009886
seriema_voq_revd,max_delays_ns,15.444
seriema_voq_revd,period_ns,1
seriema_voq_revd,placed_cells_of_estimate_pct,135.512
seriema_voq_revd,placed_cells_of_revc_pct,101.921
seriema_voq_revd,power_mw,71.7889
seriema_voq_revd,power_outside_macros_mw,18.6659
seriema_voq_revd,setup_slack_ns,0.053416
seriema_voq_revd,synth_cells,50536
seriema_voq_revd,timed_endpoints,65445
seriema_voq_revd,wire_length_um,460144
seriema_voq_revd1,bench_idle_latency_cycles,5
seriema_voq_revd1,bench_throughput_pct,100
seriema_voq_revd1,cell_area_of_revd_pct,100.118
seriema_voq_revd1,cell_area_um2,9683.5
seriema_voq_revd1,core_area_um2,25000.2
seriema_voq_revd1,die_area_um2,26806.7
seriema_voq_revd1,excepted_endpoints,540
seriema_voq_revd1,exceptions,18
seriema_voq_revd1,hold_slack_ns,0.009886
seriema_voq_revd1,max_delays_ns,15.444
seriema_voq_revd1,period_ns,1
seriema_voq_revd1,placed_cells_of_estimate_pct,135.76
seriema_voq_revd1,placed_cells_of_revd_pct,100.183
seriema_voq_revd1,power_mw,71.6763
seriema_voq_revd1,power_outside_macros_mw,18.5601
seriema_voq_revd1,setup_slack_ns,0.052495
seriema_voq_revd1,synth_cells,50472
seriema_voq_revd1,timed_endpoints,65477
seriema_voq_revd1,unmoved_cells_pct,100
seriema_voq_revd1,wire_length_um,463410
