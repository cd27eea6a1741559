# Port environment and budgets of chan, shared by both modes (the mode sets core_period, port_clock and scan_budget)

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their arcs get 10% either way and their
# setup and hold checks 10% more.
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_masters
set_timing_derate -cell_delay -late 1.10 $sram_masters
set_timing_derate -cell_check -early 1.10 $sram_masters
set_timing_derate -cell_check -late 1.10 $sram_masters

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# West: samples from the wideband front end
set west_inputs [get_ports {west_i[*] west_q[*] west_valid west_block}]
set_input_delay {*}[at_mean_arrival $port_clock(west)] -max 750 $west_inputs
set_input_delay {*}[at_mean_arrival $port_clock(west)] -min 0 $west_inputs

# East: two samples a beat to the carrier equalizers
set east_outputs [get_ports {east_i0[*] east_q0[*] east_i1[*] east_q1[*] east_tag[*] east_valid[*] east_block}]
set_output_delay {*}[at_mean_arrival $port_clock(east)] -max 1880 $east_outputs
set_output_delay {*}[at_mean_arrival $port_clock(east)] -min 0 $east_outputs

# South: register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}[at_mean_arrival $port_clock(cfg)] -max 2500 $cfg_inputs
set_input_delay {*}[at_mean_arrival $port_clock(cfg)] -min 0 $cfg_inputs
set_output_delay {*}[at_mean_arrival $port_clock(cfg)] -max 2500 $cfg_outputs
set_output_delay {*}[at_mean_arrival $port_clock(cfg)] -min 0 $cfg_outputs

# South: divider phase
set_input_delay {*}[at_mean_arrival $port_clock(sync)] -max 425 [get_ports div_sync]
set_input_delay {*}[at_mean_arrival $port_clock(sync)] -min 0 [get_ports div_sync]

# South: scan chains, with the mode's budget
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival $port_clock(scan)] -max $scan_budget $scan_inputs
set_input_delay {*}[at_mean_arrival $port_clock(scan)] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival $port_clock(scan)] -max $scan_budget $scan_outputs
set_output_delay {*}[at_mean_arrival $port_clock(scan)] -min 0 $scan_outputs

# South: resets
set resets [get_ports {rst_n rst_cfg_n}]
# Both resets are asynchronous and reach only two-flop synchronizers, so they
# get no input delay and are bounded like a clock crossing instead.
set_max_delay $core_period -ignore_clock_latency -from $resets
# The synchronizers take care of hold on the asynchronous resets.
set_false_path -hold -from $resets
