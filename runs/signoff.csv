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
chan_1188,bench_block_cycles,1024
chan_1188,cell_area_um2,11657.8
chan_1188,core_area_um2,34047.7
chan_1188,die_area_um2,35693.4
chan_1188,excepted_endpoints,182
chan_1188,exceptions,10
chan_1188,hold_slack_ns,0.003184
chan_1188,max_delays_ns,0.842105
chan_1188,period_ns,0.842105
chan_1188,power_mw,158.409
chan_1188,setup_slack_ns,0.045099
chan_1188,synth_cells,63013
chan_1188,timed_endpoints,63504
chan_1188,wire_length_um,389664
chan_512,bench_block_cycles,1024
chan_512,bench_widest_mbaud,132.81
chan_512,cell_area_um2,12405.5
chan_512,core_area_um2,36288.1
chan_512,die_area_um2,37986.6
chan_512,excepted_endpoints,174
chan_512,exceptions,10
chan_512,hold_slack_ns,0.00489
chan_512,max_delays_ns,0.941176
chan_512,period_ns,0.941176
chan_512,power_mw,151.734
chan_512,setup_slack_ns,0.049974
chan_512,synth_cells,67408
chan_512,timed_endpoints,67466
chan_512,wire_length_um,412431
chan_lp,bench_block_cycles,1024
chan_lp,cell_area_um2,11533
chan_lp,core_area_um2,34047.7
chan_lp,die_area_um2,35693.4
chan_lp,excepted_endpoints,178
chan_lp,exceptions,10
chan_lp,hold_slack_ns,0.00502
chan_lp,logic_power_mw,32.1123
chan_lp,max_delays_ns,0.941176
chan_lp,period_ns,0.941176
chan_lp,power_mw,89.234
chan_lp,setup_slack_ns,0.04334
chan_lp,synth_cells,61094
chan_lp,timed_endpoints,63558
chan_lp,wire_length_um,384660
