# Repair hook of the timing ECO (flow/eco.tcl): the layout tool's repair on
# extracted wires, which routes what it changes and extracts again, and takes
# back a round that made timing worse. Hold repair pads only the ends under
# the margin; without -hold_missed_only it also padded ends that met it, with
# 1,499 buffers for 11 ends on the first full-size layout.
proc repair_routed {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args {-hold_missed_only}
}
