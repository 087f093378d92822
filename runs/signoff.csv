name,figure,value
esp_stage,bench_bist_cycles,3758
esp_stage,bench_cycles,3371
esp_stage,bench_delivery_latency,7
esp_stage,bench_lookups_per_cycle,1
esp_stage,bench_prefetch_latency,9
esp_stage,bench_prefetch_latency_burst,15
esp_stage,bench_rows_per_cycle,0.25
esp_stage,bench_steady_end_ns,2603
esp_stage,bench_steady_start_ns,722
esp_stage,cell_area_um2,5249.75
esp_stage,core_area_um2,16814.8
esp_stage,die_area_um2,16814.8
esp_stage,excepted_endpoints,56
esp_stage,exceptions,10
esp_stage,hold_slack_ns,0.010392
esp_stage,max_delays_ns,12.376
esp_stage,period_ns,1.176
esp_stage,power_mw,60.7905
esp_stage,setup_slack_ns,0.003863
esp_stage,synth_cells,30375
esp_stage,timed_endpoints,59979
esp_stage,wire_length_um,487789
