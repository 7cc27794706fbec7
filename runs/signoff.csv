name,figure,value
pisolite_npu,bench_slice_width,2
pisolite_npu,bench_tile_cycles,11001
pisolite_npu,cell_area_um2,7917.01
pisolite_npu,core_area_um2,27436.5
pisolite_npu,die_area_um2,27549.9
pisolite_npu,die_aspect,1.6
pisolite_npu,excepted_endpoints,284
pisolite_npu,exceptions,14
pisolite_npu,hold_slack_ns,0.010428
pisolite_npu,max_delays_ns,0.943
pisolite_npu,period_ns,0.943
pisolite_npu,power_mw,100.75
pisolite_npu,setup_slack_ns,0.045404
pisolite_npu,synth_cells,46643
pisolite_npu,tile_cycles_at_slice_width_4,5500.5
pisolite_npu,timed_endpoints,37768
pisolite_npu,wire_length_um,402307
pisolite_npu_eco,bench_slice_width,2
pisolite_npu_eco,bench_tile_cycles,11001
pisolite_npu_eco,cell_area_um2,7984.56
pisolite_npu_eco,core_area_um2,27436.5
pisolite_npu_eco,die_area_um2,27549.9
pisolite_npu_eco,die_aspect,1.6
pisolite_npu_eco,eco_instances,849
pisolite_npu_eco,excepted_endpoints,284
pisolite_npu_eco,exceptions,14
pisolite_npu_eco,hold_slack_ns,0.010428
pisolite_npu_eco,max_delays_ns,0.943
pisolite_npu_eco,period_ns,0.943
pisolite_npu_eco,power_mw,100.971
pisolite_npu_eco,setup_slack_ns,0.038547
pisolite_npu_eco,synth_cells,47540
pisolite_npu_eco,tile_cycles_at_slice_width_4,5500.5
pisolite_npu_eco,timed_endpoints,37768
pisolite_npu_eco,wire_length_um,409481
pisolite_npu_fast,bench_slice_width,2
pisolite_npu_fast,bench_tile_cycles,11001
pisolite_npu_fast,cell_area_um2,8013.31
pisolite_npu_fast,core_area_um2,27436.5
pisolite_npu_fast,die_area_um2,27549.9
pisolite_npu_fast,die_aspect,1.6
pisolite_npu_fast,excepted_endpoints,284
pisolite_npu_fast,exceptions,14
pisolite_npu_fast,hold_slack_ns,0.008318
pisolite_npu_fast,max_delays_ns,0.833
pisolite_npu_fast,period_ns,0.833
pisolite_npu_fast,power_mw,105.429
pisolite_npu_fast,setup_slack_ns,0.033399
pisolite_npu_fast,synth_cells,47430
pisolite_npu_fast,tile_cycles_at_slice_width_4,5500.5
pisolite_npu_fast,timed_endpoints,37864
pisolite_npu_fast,wire_length_um,406824
pisolite_npu_metal,bench_slice_width,2
pisolite_npu_metal,bench_tile_cycles,11001
pisolite_npu_metal,cell_area_um2,7984.56
pisolite_npu_metal,core_area_um2,27436.5
pisolite_npu_metal,die_area_um2,27549.9
pisolite_npu_metal,die_aspect,1.6
pisolite_npu_metal,excepted_endpoints,284
pisolite_npu_metal,exceptions,14
pisolite_npu_metal,hold_slack_ns,0.010428
pisolite_npu_metal,max_delays_ns,0.943
pisolite_npu_metal,metal_cells_added,0
pisolite_npu_metal,metal_cells_moved,0
pisolite_npu_metal,metal_cells_removed,0
pisolite_npu_metal,metal_cells_resized,0
pisolite_npu_metal,metal_nets_rerouted,48
pisolite_npu_metal,period_ns,0.943
pisolite_npu_metal,power_mw,100.973
pisolite_npu_metal,setup_slack_ns,0.038547
pisolite_npu_metal,synth_cells,47451
pisolite_npu_metal,tile_cycles_at_slice_width_4,5500.5
pisolite_npu_metal,timed_endpoints,37768
pisolite_npu_metal,wire_length_um,410226
pisolite_npu_wide,bench_slice_width,4
pisolite_npu_wide,bench_tile_cycles,5601
pisolite_npu_wide,cell_area_um2,11058.9
pisolite_npu_wide,core_area_um2,33136.1
pisolite_npu_wide,die_area_um2,33260.5
pisolite_npu_wide,die_aspect,1.59402
pisolite_npu_wide,excepted_endpoints,284
pisolite_npu_wide,exceptions,14
pisolite_npu_wide,hold_slack_ns,0.010822
pisolite_npu_wide,max_delays_ns,0.943
pisolite_npu_wide,period_ns,0.943
pisolite_npu_wide,power_mw,108.767
pisolite_npu_wide,setup_slack_ns,0.045836
pisolite_npu_wide,synth_cells,67221
pisolite_npu_wide,tile_cycles_at_slice_width_4,5601
pisolite_npu_wide,timed_endpoints,49528
pisolite_npu_wide,wire_length_um,540312
