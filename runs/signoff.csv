name,figure,value
chan,bench_block_cycles,1024
chan,cell_area_um2,11438.8
chan,core_area_um2,34047.7
chan,die_area_um2,35693.4
chan,excepted_endpoints,178
chan,exceptions,10
chan,hold_slack_ns,0.005453
chan,max_delays_ns,0.941176
chan,period_ns,0.941176
chan,power_mw,141.905
chan,setup_slack_ns,0.057767
chan,synth_cells,61206
chan,timed_endpoints,63498
chan,wire_length_um,386737
