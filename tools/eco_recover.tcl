# Power recovery hook (flow/eco_recover.tcl): the layout tool's repair on
# extracted wires with its recovery round, which gives setup slack above the
# margin back as smaller cells and higher thresholds, then repairs hold under
# the margin again and routes what it changed. -all_gains keeps the round
# whatever its gain in area: by default a round must gain 0.2% of period and
# area, and the first try here (3,941 cells resized for 0.2% of area) was
# taken back, although its power was never measured.
proc recover_routed {setup_margin hold_margin} {
    repair_routed_timing -recover -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args {-hold_missed_only}
}
