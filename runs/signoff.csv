name,figure,value
esp_stage,bench_bist_cycles,3758
esp_stage,bench_cycles,3920
esp_stage,bench_delivery_latency,7
esp_stage,bench_lookups_per_cycle,1
esp_stage,bench_prefetch_latency,9
esp_stage,bench_prefetch_latency_burst,15
esp_stage,bench_rows_per_cycle,0.25
esp_stage,bench_steady_end_ns,2608
esp_stage,bench_steady_start_ns,726
esp_stage,cell_area_um2,5258.51
esp_stage,core_area_um2,16765.4
esp_stage,die_area_um2,16765.4
esp_stage,excepted_endpoints,56
esp_stage,exceptions,10
esp_stage,hold_slack_ns,0.010195
esp_stage,max_delays_ns,12.376
esp_stage,period_ns,1.176
esp_stage,power_mw,60.0505
esp_stage,setup_slack_ns,0.002564
esp_stage,synth_cells,30158
esp_stage,timed_endpoints,59975
esp_stage,wire_length_um,476358
esp_top,bench_bist_cycles,3758
esp_top,bench_cycles,3920
esp_top,bench_delivery_latency,7
esp_top,bench_lookups_per_cycle,1
esp_top,bench_prefetch_latency,9
esp_top,bench_prefetch_latency_burst,15
esp_top,bench_rows_per_cycle,0.25
esp_top,bench_steady_end_ns,2608
esp_top,bench_steady_start_ns,726
esp_top,cell_area_um2,4447.51
esp_top,core_area_um2,77414.6
esp_top,die_area_um2,77414.6
esp_top,excepted_endpoints,4356
esp_top,exceptions,25
esp_top,hold_slack_ns,0.006825
esp_top,max_delays_ns,22.992
esp_top,period_ns,1.176
esp_top,power_mw,263.577
esp_top,setup_slack_ns,0.011843
esp_top,synth_cells,19866
esp_top,timed_endpoints,70638
esp_top,wire_length_um,210488
esp_top_eco,bench_bist_cycles,3758
esp_top_eco,bench_cycles,3920
esp_top_eco,bench_delivery_latency,7
esp_top_eco,bench_lookups_per_cycle,1
esp_top_eco,bench_prefetch_latency,9
esp_top_eco,bench_prefetch_latency_burst,15
esp_top_eco,bench_rows_per_cycle,0.25
esp_top_eco,bench_steady_end_ns,2608
esp_top_eco,bench_steady_start_ns,726
esp_top_eco,cell_area_um2,4404.2
esp_top_eco,core_area_um2,77568.9
esp_top_eco,die_area_um2,77568.9
esp_top_eco,excepted_endpoints,3848
esp_top_eco,exceptions,25
esp_top_eco,hold_slack_ns,0.005787
esp_top_eco,max_delays_ns,22.992
esp_top_eco,period_ns,1.176
esp_top_eco,power_mw,266.579
esp_top_eco,setup_slack_ns,0.013824
esp_top_eco,synth_cells,19960
esp_top_eco,timed_endpoints,70640
esp_top_eco,wire_length_um,218626
