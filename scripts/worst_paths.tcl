# Worst setup and worst hold path of chan in one mode at one corner, for the
# run records
#
# Session as in load_timing.tcl; TIMING_SDC names the mode's SDC. Every path
# counts, ports included, as sign-off times them.

source [file join [file dirname [info script]] load_timing.tcl]

set mode [file rootname [file tail [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "chan_func.sdc"}]]]
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts "FAIL $check: no path in $mode at $corner"
        exit 1
    }
    set worst [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
    puts [format "WORST %s %s %s: %.1f ps from %s to %s" $check $mode $corner [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks -path_delay $delay -through [get_property $worst endpoint] -group_path_count 1 \
        -fields {slew fanout} -digits 1
}
