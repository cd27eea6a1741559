name,figure,value
chan,bench_block_cycles,1024
chan,cell_area_um2,11178.1
chan,core_area_um2,33078.4
chan,die_area_um2,34700.8
chan,excepted_endpoints,182
chan,exceptions,10
chan,hold_slack_ns,-0.006407
chan,max_delays_ns,0.941176
chan,period_ns,0.941176
chan,power_mw,134.102
chan,setup_slack_ns,0.052419
chan,synth_cells,59882
chan,timed_endpoints,61350
chan,wire_length_um,368518
