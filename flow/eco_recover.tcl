# Power recovery on the routed design, after the timing ECO
#
# Cells on paths with setup slack above the ECO's margin are made smaller on
# the extracted wires, hold under its margin is repaired again at SS and FF in
# both modes, and the fillers go back in. The reports before and after are
# the flow's timing and hold reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
set_propagated_clock [all_clocks]

proc extract_wires {} {
    set spef $::env(RESULTS_DIR)/5_5_recover.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

extract_wires
write_timing_report $::env(REPORTS_DIR)/5_5_recover_before_timing.rpt slow
write_hold_report $::env(REPORTS_DIR)/5_5_recover_before_hold.rpt {slow fast shift_slow shift_fast}
report_design_area

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_RECOVER_TCL)
recover_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
report_design_area
filler_placement $::env(FILL_CELLS)
check_placement

extract_wires
write_timing_report $::env(REPORTS_DIR)/5_5_recover_after_timing.rpt slow
write_hold_report $::env(REPORTS_DIR)/5_5_recover_after_hold.rpt {slow fast shift_slow shift_fast}

write_db $::env(RESULTS_DIR)/5_route.odb
