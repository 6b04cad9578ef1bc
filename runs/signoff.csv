name,figure,value
chunk_fill,bench_chunk_latency,10
chunk_fill,bench_first_level_latency,5
chunk_fill,bench_lookups_per_cycle,1.997
chunk_fill,bench_window_end_ns,22996.2
chunk_fill,bench_window_start_ns,4176.2
chunk_fill,cell_area_um2,4964.96
chunk_fill,core_area_um2,18281.6
chunk_fill,die_area_um2,18902.4
chunk_fill,excepted_endpoints,0
chunk_fill,exceptions,2
chunk_fill,hold_slack_ns,0.011764
chunk_fill,period_ns,0.941
chunk_fill,power_mw,26.8884
chunk_fill,setup_slack_ns,0.009264
chunk_fill,synth_cells,23000
chunk_fill,timed_endpoints,29734
chunk_fill,wire_length_um,294070
lookup_bank,bench_chunk_latency,10
lookup_bank,bench_first_level_latency,5
lookup_bank,bench_lookups_per_cycle,1.997
lookup_bank,bench_window_end_ns,22996.2
lookup_bank,bench_window_start_ns,4176.2
lookup_bank,cell_area_um2,2223.89
lookup_bank,core_area_um2,10875.5
lookup_bank,die_area_um2,11331.8
lookup_bank,excepted_endpoints,0
lookup_bank,exceptions,2
lookup_bank,hold_slack_ns,0.006881
lookup_bank,period_ns,0.941
lookup_bank,power_mw,19.2953
lookup_bank,setup_slack_ns,0.002806
lookup_bank,synth_cells,8898
lookup_bank,timed_endpoints,15150
lookup_bank,wire_length_um,116922
route_lookup,bench_chunk_latency,10
route_lookup,bench_first_level_latency,5
route_lookup,bench_lookups_per_cycle,1.997
route_lookup,bench_window_end_ns,22996.2
route_lookup,bench_window_start_ns,4176.2
route_lookup,cell_area_um2,2938.92
route_lookup,core_area_um2,86809.2
route_lookup,die_area_um2,89549.9
route_lookup,excepted_endpoints,10
route_lookup,exceptions,4
route_lookup,hold_slack_ns,0.015543
route_lookup,multicycles,3
route_lookup,period_ns,0.941
route_lookup,power_mw,112.474
route_lookup,setup_slack_ns,0.014648
route_lookup,synth_cells,9103
route_lookup,timed_endpoints,20242
route_lookup,wire_length_um,431571
