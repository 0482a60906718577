name,figure,value
cluster,bench_nonzeros_per_kcycle,1500
cluster,bench_window_end_ns,5173
cluster,bench_window_start_ns,943
cluster,cell_area_um2,9533.03
cluster,core_area_um2,190375
cluster,die_area_um2,192265
cluster,excepted_endpoints,1040
cluster,exceptions,34
cluster,hold_slack_ns,0.00784
cluster,max_delays_ns,10.6667
cluster,multicycles,29
cluster,period_ns,0.6667
cluster,power_mw,224.541
cluster,setup_slack_ns,0.028211
cluster,synth_cells,38244
cluster,timed_endpoints,75894
cluster,wire_length_um,775398
tile,bench_window_end_ns,3573
tile,bench_window_start_ns,24
tile,cell_area_um2,6681.1
tile,core_area_um2,25084.9
tile,die_area_um2,25782.5
tile,excepted_endpoints,32
tile,exceptions,6
tile,hold_slack_ns,0.010711
tile,multicycles,29
tile,period_ns,0.6667
tile,power_mw,33.775
tile,setup_slack_ns,0.01453
tile,synth_cells,33822
tile,timed_endpoints,40976
tile,wire_length_um,327345
