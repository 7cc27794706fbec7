name,figure,value
pisolite_npu,bench_slice_width,2
pisolite_npu,bench_tile_cycles,11001
pisolite_npu,cell_area_um2,7969.22
pisolite_npu,core_area_um2,27436.5
pisolite_npu,die_area_um2,27549.9
pisolite_npu,die_aspect,1.6
pisolite_npu,excepted_endpoints,280
pisolite_npu,exceptions,14
pisolite_npu,hold_slack_ns,0.005003
pisolite_npu,max_delays_ns,0.943
pisolite_npu,period_ns,0.943
pisolite_npu,power_mw,92.957
pisolite_npu,setup_slack_ns,0.037424
pisolite_npu,synth_cells,46696
pisolite_npu,tile_cycles_at_slice_width_4,5500.5
pisolite_npu,timed_endpoints,39300
pisolite_npu,wire_length_um,402528
pisolite_npu_eco,bench_slice_width,2
pisolite_npu_eco,bench_tile_cycles,11001
pisolite_npu_eco,cell_area_um2,8031.92
pisolite_npu_eco,core_area_um2,27436.5
pisolite_npu_eco,die_area_um2,27549.9
pisolite_npu_eco,die_aspect,1.6
pisolite_npu_eco,eco_instances,757
pisolite_npu_eco,excepted_endpoints,280
pisolite_npu_eco,exceptions,14
pisolite_npu_eco,hold_slack_ns,0.004997
pisolite_npu_eco,max_delays_ns,0.943
pisolite_npu_eco,period_ns,0.943
pisolite_npu_eco,power_mw,93.1546
pisolite_npu_eco,setup_slack_ns,0.037461
pisolite_npu_eco,synth_cells,47488
pisolite_npu_eco,tile_cycles_at_slice_width_4,5500.5
pisolite_npu_eco,timed_endpoints,39300
pisolite_npu_eco,wire_length_um,409685
