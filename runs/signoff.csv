name,figure,value
niwot_toc,bench_fire_latency,11
niwot_toc,bench_fire_rate,1
niwot_toc,bench_update_rate,4
niwot_toc,cell_area_um2,9531.41
niwot_toc,core_area_um2,18946.4
niwot_toc,die_area_um2,20154.3
niwot_toc,excepted_endpoints,9752
niwot_toc,exceptions,21
niwot_toc,hold_slack_ns,0.002206
niwot_toc,max_delays_ns,9.382
niwot_toc,period_ns,0.94118
niwot_toc,power_mw,86.783
niwot_toc,setup_slack_ns,0.028787
niwot_toc,synth_cells,49191
niwot_toc,timed_endpoints,106741
niwot_toc,wire_length_um,336547
niwot_toc_read_clear,bench_fire_latency,11
niwot_toc_read_clear,bench_fire_rate,1
niwot_toc_read_clear,bench_update_rate,4
niwot_toc_read_clear,cell_area_um2,9513.13
niwot_toc_read_clear,core_area_um2,18946.4
niwot_toc_read_clear,die_area_um2,20154.3
niwot_toc_read_clear,excepted_endpoints,9726
niwot_toc_read_clear,exceptions,16
niwot_toc_read_clear,hold_slack_ns,0.002015
niwot_toc_read_clear,max_delays_ns,5.941
niwot_toc_read_clear,period_ns,0.94118
niwot_toc_read_clear,power_mw,86.7982
niwot_toc_read_clear,setup_slack_ns,0.00965
niwot_toc_read_clear,synth_cells,48650
niwot_toc_read_clear,timed_endpoints,91740
niwot_toc_read_clear,wire_length_um,338558
