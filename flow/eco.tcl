# Timing ECO on the routed design of chan
#
# The routed and filled database is timed on extracted wires in both modes:
# setup at SS and hold at SS and FF. Endpoints under the ECO's margins
# (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN) are repaired on the routed wires by
# the repair hook, which routes the nets it touches again, and the fillers go
# back in. A run that finds nothing under the margins writes the database as
# it came. Both reports go to 5_4_eco_before.rpt and 5_4_eco_after.rpt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] modes.tcl]
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_scenes {slow shift_slow}
set hold_scenes {slow fast shift_slow shift_fast}

proc extract_wires {} {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Worst slack and the endpoints under the margin, by scene; returns the count
proc report_margins {file} {
    upvar setup_margin setup_margin hold_margin hold_margin
    upvar setup_scenes setup_scenes hold_scenes hold_scenes
    set out [open $file w]
    puts $out [format "%-6s %-12s %10s %8s %8s" check scene worst margin under]
    set under 0
    foreach {check scenes delay margin} [list setup $setup_scenes max $setup_margin hold $hold_scenes min $hold_margin] {
        foreach scene $scenes {
            set ends [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
            set worst [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1]
            set worst [tcl::mathfunc::min {*}[lmap end $worst {get_property $end slack}]]
            puts $out [format "%-6s %-12s %10.1f %8s %8d" $check $scene $worst $margin [llength $ends]]
            incr under [llength $ends]
            foreach end [lrange $ends 0 4] {
                puts $out [format "         %8.1f  %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    close $out
    puts [read [set handle [open $file]]][close $handle]
    return $under
}

extract_wires
set under [report_margins $::env(REPORTS_DIR)/5_4_eco_before.rpt]

if {$under == 0} {
    puts "ECO: no endpoint under the margins, the routed design stays as it is"
} else {
    puts "ECO: $under endpoints under the margins"
    set cells_before [llength [[ord::get_db_block] getInsts]]
    remove_fillers
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(ECO_REPAIR_TCL)
    repair_routed $setup_margin $hold_margin
    filler_placement $::env(FILL_CELLS)
    check_placement
    puts "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells more after repair and fill"
    extract_wires
    report_margins $::env(REPORTS_DIR)/5_4_eco_after.rpt
}

write_db $::env(RESULTS_DIR)/5_route.odb
