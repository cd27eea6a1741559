# Scan shift mode of chan

# clk_core period in ps, for the reset synchronizers' bound: the released
# grade's, unless a grade's own file set it first
if {![info exists core_period]} {
    set core_period 941.176
}

# Mode pins
# scan_en is high through the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in shift, so every clock mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]

# scan_clk, from the tester
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Ports, on scan_clk with their functional budgets
set port_clock(west) scan_clk
set port_clock(east) scan_clk
set port_clock(cfg) scan_clk
set port_clock(sync) scan_clk
set port_clock(scan) scan_clk
# The tester's budget for the chain ends: a quarter of the period
set scan_budget 2500
source [file join [file dirname [info script]] chan_common.sdc]
