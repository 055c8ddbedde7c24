name,figure,value
kfdp_tile,bench_cycles,5796
kfdp_tile,bench_idle_end_ns,3134.7
kfdp_tile,bench_idle_start_ns,305.7
kfdp_tile,bench_interior_points_per_cycle,4
kfdp_tile,bench_layered_points_per_cycle,4
kfdp_tile,bench_staggered_points_per_cycle,4
kfdp_tile,bench_workload_end_ns,5395.8
kfdp_tile,bench_workload_start_ns,2982.6
kfdp_tile,cell_area_um2,7977.72
kfdp_tile,core_area_um2,11535.5
kfdp_tile,die_area_um2,11794.6
kfdp_tile,excepted_endpoints,0
kfdp_tile,exceptions,2
kfdp_tile,hold_slack_ns,0.003182
kfdp_tile,period_ns,0.943
kfdp_tile,power_mw,13.9736
kfdp_tile,setup_slack_ns,0.006718
kfdp_tile,synth_cells,53272
kfdp_tile,timed_endpoints,29446
kfdp_tile,wire_length_um,312416
