# Hold endpoints of chan under each of several margins at one corner
#
# Session as in load_timing.tcl, with the SDC's derates in place.
# HOLD_MARGINS lists the margins in ps (default 0 5 10 13 15 17 20). Prints
# the worst hold slack and one line a margin with the count of endpoints
# whose worst hold slack lies under it. A measurement for the run records:
# it fails only when the session has no hold path at all.

source [file join [file dirname [info script]] load_timing.tcl]

set margins [expr {[info exists ::env(HOLD_MARGINS)] ? $::env(HOLD_MARGINS) : {0 5 10 13 15 17 20}}]
set worst [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
    puts "FAIL hold_margins: no hold path at $corner"
    exit 1
}
set sdc [expr {[info exists ::env(TIMING_SDC)] ? [file tail $::env(TIMING_SDC)] : "chan_func.sdc"}]
puts [format "HOLD %s %s worst %.1f ps at %s" $sdc $corner [get_property [lindex $worst 0] slack] \
    [get_full_name [get_property [lindex $worst 0] endpoint]]]
foreach margin $margins {
    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
    puts [format "HOLD %s %s under %4s ps: %6d endpoints" $sdc $corner $margin [llength $ends]]
}
