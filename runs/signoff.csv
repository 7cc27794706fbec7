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
