name,figure,value
hz_slice,bench_random_fragments_per_cycle,3.14
hz_slice,bench_raster_port_to_table_write_cycles,9
hz_slice,bench_slice_port_to_table_write_cycles,6
hz_slice,bench_strip_fragments_per_cycle,4
hz_slice,bench_sustained_fragments_per_cycle,4
hz_slice,bench_window_end_ns,2795.38
hz_slice,bench_window_start_ns,699.221
hz_slice,cell_area_um2,3564.18
hz_slice,core_area_um2,9872.41
hz_slice,die_area_um2,10306.3
hz_slice,excepted_endpoints,0
hz_slice,exceptions,7
hz_slice,hold_slack_ns,0.009217
hz_slice,period_ns,0.909
hz_slice,power_mw,18.5811
hz_slice,setup_slack_ns,0.012144
hz_slice,synth_cells,21715
hz_slice,timed_endpoints,29528
hz_slice,wire_length_um,140560
