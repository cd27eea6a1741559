# Functional mode of chan

# clk_core period in ps: the released grade's, unless a grade's own file set it first
if {![info exists core_period]} {
    set core_period 941.176
}

# Mode pins
# scan_en is low in functional mode, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so the clock muxes pass clk_core, the divider and clk_cfg.
set_case_analysis 0 [get_ports test_mode]

# clk_core, from the PLL spine
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_div2 and clk_div4, from the divider in u_clocks
# Output of a clock mux in u_clocks: the layout is flat, while synthesis keeps
# the hierarchy and names the pin by its path.
proc clock_mux_output {mux} {
    set flat [get_pins -quiet u_clocks.$mux.u_ao22/Y]
    expr {[llength $flat] ? $flat : [get_pins u_clocks/$mux/u_ao22/Y]}
}
# clk_div2 is defined on its clock mux output behind the divider flop, because
# the tree builder fails on a clock defined at a register's own output.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -divide_by 2 [clock_mux_output u_div2_mux]
# clk_div4 likewise, on its own mux output
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 [clock_mux_output u_div4_mux]
set_clock_uncertainty -setup 50 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]
set_clock_uncertainty -setup 100 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# clk_cfg, from the control fabric
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clk_cfg crossings
# clk_cfg is asynchronous to clk_core. The request crosses through a two-flop
# synchronizer and address and write data are held until it has, so the
# crossing is bounded to one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# The acknowledge crosses back through a two-flop synchronizer with the read
# data held, bounded in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# The synchronizers and held words take care of hold towards clk_core.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# As above, towards clk_cfg
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Ports
set port_clock(west) clk_div2
set port_clock(east) clk_div4
set port_clock(cfg) clk_cfg
set port_clock(sync) clk_core
set port_clock(scan) clk_core
# scan_en holds every scan flop on its functional input, so the chain ends
# carry nothing here. They get a quarter of the period, as in shift.
set scan_budget [expr {round($core_period / 4)}]
source [file join [file dirname [info script]] chan_common.sdc]
