name,figure,value
cluster,bench_max_reads_in_flight,82
cluster,bench_nonzeros_per_kcycle,1500
cluster,bench_window_end_ns,20953
cluster,bench_window_start_ns,1063
cluster,cell_area_um2,10031.8
cluster,core_area_um2,190375
cluster,die_area_um2,192265
cluster,excepted_endpoints,1040
cluster,exceptions,22
cluster,hold_slack_ns,0.003182
cluster,max_delays_ns,10.6667
cluster,multicycles,29
cluster,period_ns,0.6667
cluster,power_mw,240.022
cluster,setup_slack_ns,0.024047
cluster,synth_cells,40759
cluster,timed_endpoints,78986
cluster,wire_length_um,791358
tile,bench_window_end_ns,19012
tile,bench_window_start_ns,24
tile,cell_area_um2,6715.71
tile,core_area_um2,25084.9
tile,die_area_um2,25782.5
tile,excepted_endpoints,32
tile,exceptions,6
tile,hold_slack_ns,0.010648
tile,multicycles,29
tile,period_ns,0.6667
tile,power_mw,36.0838
tile,setup_slack_ns,0.017823
tile,synth_cells,35107
tile,timed_endpoints,41030
tile,wire_length_um,334859
