name,figure,value
chunk_fill,bench_chunk_latency,10
chunk_fill,bench_first_level_latency,5
chunk_fill,bench_lookups_per_cycle,1.997
chunk_fill,bench_window_end_ns,22996.2
chunk_fill,bench_window_start_ns,4176.2
chunk_fill,cell_area_um2,4917.99
chunk_fill,core_area_um2,18281.6
chunk_fill,die_area_um2,18902.4
chunk_fill,excepted_endpoints,0
chunk_fill,exceptions,2
chunk_fill,hold_slack_ns,0.005223
chunk_fill,period_ns,0.941
chunk_fill,power_mw,53.9313
chunk_fill,setup_slack_ns,0.040412
chunk_fill,synth_cells,22854
chunk_fill,timed_endpoints,29708
chunk_fill,wire_length_um,271844
