name,figure,value
kfdp_tile,bench_cycles,5796
kfdp_tile,bench_idle_end_ns,3134.7
kfdp_tile,bench_idle_start_ns,305.7
kfdp_tile,bench_interior_points_per_cycle,4
kfdp_tile,bench_layered_points_per_cycle,4
kfdp_tile,bench_staggered_points_per_cycle,4
kfdp_tile,bench_workload_end_ns,5395.8
kfdp_tile,bench_workload_start_ns,2982.6
kfdp_tile,cell_area_um2,8061.76
kfdp_tile,core_area_um2,11535.5
kfdp_tile,die_area_um2,11794.6
kfdp_tile,excepted_endpoints,0
kfdp_tile,exceptions,2
kfdp_tile,hold_slack_ns,0.005229
kfdp_tile,period_ns,0.943
kfdp_tile,power_mw,14.356
kfdp_tile,setup_slack_ns,0.005331
kfdp_tile,synth_cells,53272
kfdp_tile,timed_endpoints,29446
kfdp_tile,wire_length_um,313925
kfdp_top,bench_cycles,5796
kfdp_top,bench_idle_end_ns,3134.7
kfdp_top,bench_idle_start_ns,305.7
kfdp_top,bench_interior_points_per_cycle,4
kfdp_top,bench_layered_points_per_cycle,4
kfdp_top,bench_staggered_points_per_cycle,4
kfdp_top,bench_workload_end_ns,5395.8
kfdp_top,bench_workload_start_ns,2982.6
kfdp_top,cell_area_um2,21428.9
kfdp_top,core_area_um2,258300
kfdp_top,die_area_um2,259408
kfdp_top,excepted_endpoints,340
kfdp_top,exceptions,14
kfdp_top,hold_slack_ns,-0.006898
kfdp_top,max_delays_ns,0.943
kfdp_top,period_ns,0.943
kfdp_top,power_mw,347.665
kfdp_top,setup_slack_ns,-0.104726
kfdp_top,synth_cells,102097
kfdp_top,timed_endpoints,124196
kfdp_top,wire_length_um,2.43425e+06
