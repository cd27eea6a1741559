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

# Two paths that the specification names as risks, in the functional mode:
# the weight table's read into its flops, and the phase accumulator's loop
if {[string match *_func $mode]} {
    set table [get_cells -quiet -hierarchical *u_weight*u_table*u_macro]
    set phase [get_cells -quiet -hierarchical {*u_weight*u_ramp*phase[*]*}]
    if {![llength $table] || ![llength $phase]} {
        puts "FAIL risk paths: weight table [llength $table] cells, phase register [llength $phase] cells"
        exit 1
    }
    foreach {name from to} [list "weight table read" $table {} "phase accumulator loop" $phase $phase] {
        set options [list -from $from -path_delay max -group_path_count 1 -sort_by_slack]
        if {[llength $to]} {
            lappend options -to $to
        }
        set ends [find_timing_paths {*}$options]
        if {![llength $ends]} {
            puts "FAIL risk paths: no path for the $name"
            exit 1
        }
        set end [lindex $ends 0]
        puts [format "RISK %s %s setup: %.1f ps from %s to %s" $name $corner [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
