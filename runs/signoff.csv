name,figure,value
tdec_cluster,aspect_ratio,2
tdec_cluster,bench_io_cycles,868
tdec_cluster,bench_iteration_cycles,6452
tdec_cluster,bench_throughput_mbps,1116
tdec_cluster,bench_window_end_ns,88216
tdec_cluster,bench_window_start_ns,44163
tdec_cluster,cell_area_um2,2578.79
tdec_cluster,core_area_um2,269334
tdec_cluster,die_area_um2,271791
tdec_cluster,excepted_endpoints,474
tdec_cluster,exceptions,18
tdec_cluster,hold_slack_ns,0.003948
tdec_cluster,max_delays_ns,16.111
tdec_cluster,period_ns,1.111
tdec_cluster,power_mw,1206.88
tdec_cluster,setup_slack_ns,0.003997
tdec_cluster,synth_cells,8740
tdec_cluster,timed_endpoints,16446
tdec_cluster,wire_length_um,470492
tdec_engine,aspect_ratio,1
tdec_engine,bench_io_cycles,868
tdec_engine,bench_iteration_cycles,6452
tdec_engine,bench_throughput_mbps,1116
tdec_engine,bench_window_end_ns,88216
tdec_engine,bench_window_start_ns,44163
tdec_engine,cell_area_um2,5524.89
tdec_engine,core_area_um2,29118
tdec_engine,die_area_um2,29859.8
tdec_engine,excepted_endpoints,0
tdec_engine,exceptions,4
tdec_engine,hold_slack_ns,0.011538
tdec_engine,period_ns,1.111
tdec_engine,power_mw,149.375
tdec_engine,setup_slack_ns,0.133599
tdec_engine,synth_cells,33052
tdec_engine,timed_endpoints,29884
tdec_engine,wire_length_um,434270
