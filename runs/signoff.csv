name,figure,value
chan,bench_block_cycles,1024
chan,cell_area_um2,11071.1
chan,core_area_um2,32962.2
chan,die_area_um2,34581.9
chan,excepted_endpoints,178
chan,exceptions,10
chan,hold_slack_ns,0.003674
chan,max_delays_ns,0.941176
chan,period_ns,0.941176
chan,power_mw,133.5
chan,setup_slack_ns,0.04431
chan,synth_cells,59106
chan,timed_endpoints,61358
chan,wire_length_um,367335
