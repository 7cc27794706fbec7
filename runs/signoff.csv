name,figure,value
pisolite_npu,bench_slice_width,2
pisolite_npu,bench_tile_cycles,11001
pisolite_npu,cell_area_um2,7938.3
pisolite_npu,core_area_um2,27549.9
pisolite_npu,die_area_um2,27549.9
pisolite_npu,excepted_endpoints,280
pisolite_npu,exceptions,14
pisolite_npu,hold_slack_ns,0.010017
pisolite_npu,max_delays_ns,0.943
pisolite_npu,period_ns,0.943
pisolite_npu,power_mw,92.6054
pisolite_npu,setup_slack_ns,0.039217
pisolite_npu,synth_cells,46696
pisolite_npu,tile_cycles_at_slice_width_4,5500.5
pisolite_npu,timed_endpoints,39300
pisolite_npu,wire_length_um,413207
pisolite_npu_eco,bench_slice_width,2
pisolite_npu_eco,bench_tile_cycles,11001
pisolite_npu_eco,cell_area_um2,8018.43
pisolite_npu_eco,core_area_um2,27549.9
pisolite_npu_eco,die_area_um2,27549.9
pisolite_npu_eco,eco_instances,910
pisolite_npu_eco,excepted_endpoints,280
pisolite_npu_eco,exceptions,14
pisolite_npu_eco,hold_slack_ns,0.010017
pisolite_npu_eco,max_delays_ns,0.943
pisolite_npu_eco,period_ns,0.943
pisolite_npu_eco,power_mw,92.8655
pisolite_npu_eco,setup_slack_ns,0.039212
pisolite_npu_eco,synth_cells,47488
pisolite_npu_eco,tile_cycles_at_slice_width_4,5500.5
pisolite_npu_eco,timed_endpoints,39300
pisolite_npu_eco,wire_length_um,421728
