name,figure,value
dpi_cluster,bench_engine_duty_pct,100
dpi_cluster,bench_max_latency_cycles,12
dpi_cluster,bench_workload_end_ns,4848.6
dpi_cluster,bench_workload_start_ns,2987
dpi_cluster,cell_area_um2,2812.41
dpi_cluster,core_area_um2,124183
dpi_cluster,die_area_um2,239215
dpi_cluster,excepted_endpoints,284
dpi_cluster,exceptions,30
dpi_cluster,hold_slack_ns,0.008998
dpi_cluster,max_delays_ns,0.909
dpi_cluster,period_ns,0.909
dpi_cluster,power_mw,181.348
dpi_cluster,setup_slack_ns,0.021221
dpi_cluster,synth_cells,9129
dpi_cluster,timed_endpoints,14408
dpi_cluster,wire_length_um,712913
dpi_cluster_eco,bench_engine_duty_pct,100
dpi_cluster_eco,bench_max_latency_cycles,12
dpi_cluster_eco,bench_workload_end_ns,4848.6
dpi_cluster_eco,bench_workload_start_ns,2987
dpi_cluster_eco,cell_area_um2,2812.41
dpi_cluster_eco,core_area_um2,124183
dpi_cluster_eco,die_area_um2,239215
dpi_cluster_eco,excepted_endpoints,284
dpi_cluster_eco,exceptions,30
dpi_cluster_eco,hold_slack_ns,0.008998
dpi_cluster_eco,max_delays_ns,0.909
dpi_cluster_eco,period_ns,0.909
dpi_cluster_eco,power_mw,181.371
dpi_cluster_eco,setup_slack_ns,0.021221
dpi_cluster_eco,synth_cells,9129
dpi_cluster_eco,timed_endpoints,14408
dpi_cluster_eco,wire_length_um,712913
dpi_engine,bench_engine_duty_pct,100
dpi_engine,bench_workload_end_ns,3887.8
dpi_engine,bench_workload_start_ns,2038
dpi_engine,cell_area_um2,7346.48
dpi_engine,core_area_um2,26244
dpi_engine,die_area_um2,26948.5
dpi_engine,excepted_endpoints,7500
dpi_engine,exceptions,22
dpi_engine,hold_slack_ns,0.013411
dpi_engine,max_delays_ns,0.909
dpi_engine,period_ns,0.909
dpi_engine,power_mw,36.5741
dpi_engine,setup_slack_ns,0.018726
dpi_engine,synth_cells,45992
dpi_engine,timed_endpoints,28422
dpi_engine,wire_length_um,516197
dpi_engine_eco,bench_engine_duty_pct,100
dpi_engine_eco,bench_workload_end_ns,3887.8
dpi_engine_eco,bench_workload_start_ns,2038
dpi_engine_eco,cell_area_um2,7364.36
dpi_engine_eco,core_area_um2,26244
dpi_engine_eco,die_area_um2,26948.5
dpi_engine_eco,excepted_endpoints,7500
dpi_engine_eco,exceptions,22
dpi_engine_eco,hold_slack_ns,0.012186
dpi_engine_eco,max_delays_ns,0.909
dpi_engine_eco,period_ns,0.909
dpi_engine_eco,power_mw,36.58
dpi_engine_eco,setup_slack_ns,0.022505
dpi_engine_eco,synth_cells,46310
dpi_engine_eco,timed_endpoints,28422
dpi_engine_eco,wire_length_um,520731
