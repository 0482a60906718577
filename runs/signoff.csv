name,figure,value
cluster,bench_low_density_slow_nonzeros_per_kcycle,1306
cluster,bench_max_reads_in_flight,82
cluster,bench_nonzeros_per_kcycle,1500
cluster,bench_refill_stall_nonzeros_per_kcycle,1222
cluster,bench_window_end_ns,20953
cluster,bench_window_start_ns,1063
cluster,cell_area_um2,12857.3
cluster,core_area_um2,190375
cluster,die_area_um2,192265
cluster,excepted_endpoints,1052
cluster,exceptions,22
cluster,hold_slack_ns,0.013449
cluster,max_delays_ns,10.6667
cluster,multicycles,29
cluster,period_ns,0.6667
cluster,power_mw,230.294
cluster,setup_slack_ns,0.014622
cluster,synth_cells,48174
cluster,timed_endpoints,97742
cluster,wire_length_um,920702
tile,bench_window_end_ns,19012
tile,bench_window_start_ns,24
tile,cell_area_um2,6790.84
tile,core_area_um2,25084.9
tile,die_area_um2,25782.5
tile,excepted_endpoints,32
tile,exceptions,6
tile,hold_slack_ns,0.009855
tile,multicycles,29
tile,period_ns,0.6667
tile,power_mw,33.6484
tile,setup_slack_ns,0.028434
tile,synth_cells,34200
tile,timed_endpoints,41080
tile,wire_length_um,332369
