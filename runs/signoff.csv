name,figure,value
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
