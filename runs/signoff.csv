name,figure,value
pse_slice,bench_combine_gbps,435.19
pse_slice,bench_cycles,7878
pse_slice,bench_idle_end_ns,10783.9
pse_slice,bench_idle_start_ns,8683.58
pse_slice,bench_unsteered_combine_gbps,321.99
pse_slice,bench_workload_end_ns,8839.99
pse_slice,bench_workload_start_ns,8540.11
pse_slice,bench_workload_window_cycles,256
pse_slice,cell_area_um2,5276.4
pse_slice,core_area_um2,13045
pse_slice,die_area_um2,13490.1
pse_slice,excepted_endpoints,0
pse_slice,exceptions,2
pse_slice,hold_slack_ns,0.008146
pse_slice,period_ns,1.1765
pse_slice,power_mw,37.9682
pse_slice,setup_slack_ns,0.122312
pse_slice,synth_cells,36219
pse_slice,timed_endpoints,25030
pse_slice,wire_length_um,220731
pse_top,bench_combine_gbps,435.19
pse_top,bench_cycles,7878
pse_top,bench_idle_end_ns,10783.9
pse_top,bench_idle_start_ns,8683.58
pse_top,bench_unsteered_combine_gbps,321.99
pse_top,bench_workload_end_ns,8839.99
pse_top,bench_workload_start_ns,8540.11
pse_top,bench_workload_window_cycles,256
pse_top,cell_area_um2,5528.84
pse_top,core_area_um2,82122
pse_top,die_area_um2,83233.4
pse_top,excepted_endpoints,32
pse_top,exceptions,7
pse_top,hold_slack_ns,0.006009
pse_top,max_delays_ns,1
pse_top,period_ns,1.1765
pse_top,power_mw,183.511
pse_top,setup_slack_ns,0.005451
pse_top,synth_cells,27109
pse_top,timed_endpoints,31489
pse_top,wire_length_um,475896
pse_top_eco,bench_combine_gbps,435.19
pse_top_eco,bench_cycles,7878
pse_top_eco,bench_idle_end_ns,10783.9
pse_top_eco,bench_idle_start_ns,8683.58
pse_top_eco,bench_unsteered_combine_gbps,321.99
pse_top_eco,bench_workload_end_ns,8839.99
pse_top_eco,bench_workload_start_ns,8540.11
pse_top_eco,bench_workload_window_cycles,256
pse_top_eco,cell_area_um2,5656.17
pse_top_eco,core_area_um2,82122
pse_top_eco,die_area_um2,83233.4
pse_top_eco,excepted_endpoints,32
pse_top_eco,exceptions,7
pse_top_eco,hold_slack_ns,0.00018
pse_top_eco,max_delays_ns,1
pse_top_eco,period_ns,1.1765
pse_top_eco,power_mw,186.45
pse_top_eco,setup_slack_ns,0.007832
pse_top_eco,synth_cells,27109
pse_top_eco,timed_endpoints,31489
pse_top_eco,wire_length_um,625252
