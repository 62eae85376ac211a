name,figure,value
seriema_voq,bench_idle_latency_cycles,5
seriema_voq,bench_throughput_pct,100
seriema_voq,cell_area_um2,9327.67
seriema_voq,core_area_um2,25000.2
seriema_voq,die_area_um2,26806.7
seriema_voq,excepted_endpoints,24518
seriema_voq,exceptions,18
seriema_voq,hold_slack_ns,0.005336
seriema_voq,max_delays_ns,15.555
seriema_voq,period_ns,1.111
seriema_voq,power_mw,66.9676
seriema_voq,setup_slack_ns,0.043522
seriema_voq,synth_cells,49619
seriema_voq,timed_endpoints,64617
seriema_voq,wire_length_um,439675
