name,figure,value
cluster,bench_low_density_slow_nonzeros_per_kcycle,1306
cluster,bench_max_reads_in_flight,82
cluster,bench_nonzeros_per_kcycle,1500
cluster,bench_refill_stall_nonzeros_per_kcycle,1222
cluster,bench_window_end_ns,20953
cluster,bench_window_start_ns,1063
cluster,cell_area_um2,13064.6
cluster,core_area_um2,190375
cluster,die_area_um2,192265
cluster,excepted_endpoints,1052
cluster,exceptions,22
cluster,hold_slack_ns,0.01387
cluster,max_delays_ns,10.6667
cluster,multicycles,29
cluster,period_ns,0.6667
cluster,power_mw,225.952
cluster,setup_slack_ns,0.00872
cluster,synth_cells,48362
cluster,timed_endpoints,98638
cluster,wire_length_um,913328
tile,bench_window_end_ns,19012
tile,bench_window_start_ns,24
tile,cell_area_um2,6764.51
tile,core_area_um2,25084.9
tile,die_area_um2,25782.5
tile,excepted_endpoints,32
tile,exceptions,6
tile,hold_slack_ns,0.010132
tile,multicycles,29
tile,period_ns,0.6667
tile,power_mw,32.7839
tile,setup_slack_ns,0.027924
tile,synth_cells,34037
tile,timed_endpoints,41054
tile,wire_length_um,322257
