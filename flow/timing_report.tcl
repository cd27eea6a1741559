# Setup slack by clock and by launch and capture clock, and the worst paths

# Least slack of a list of path ends, one from each path group
proc worst_of {ends} {
    tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}

proc write_timing_report {file corner} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set out [open $file w]

    puts $out "Setup at $corner: worst and total negative slack by capture clock (ps)"
    puts $out [format "%-10s %10s %12s %8s" clock wns tns failing]
    foreach clock $clocks {
        set worst [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -corner $corner]
        set wns [expr {[llength $worst] ? [format %.1f [worst_of $worst]] : "none"}]
        set failing [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0 -corner $corner]
        set tns 0.0
        foreach end $failing {
            set tns [expr {$tns + [get_property $end slack]}]
        }
        puts $out [format "%-10s %10s %12.1f %8d" $clock $wns $tns [llength $failing]]
    }

    puts $out "\nSetup at $corner: worst slack by launch and capture clock (ps)"
    foreach launch $clocks {
        foreach capture $clocks {
            set worst [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
                -group_path_count 1 -corner $corner]
            if {[llength $worst]} {
                puts $out [format "%-10s -> %-10s %10.1f" $launch $capture [worst_of $worst]]
            }
        }
    }
    close $out

    foreach clock $clocks {
        report_checks -path_delay max -to [get_clocks $clock] -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack -fields {slew capacitance fanout} -digits 1 -corner $corner >> $file
    }
}

# Hold slack by scene and capture clock
proc write_hold_report {file scenes} {
    set out [open $file w]
    puts $out "Hold: worst and total negative slack by scene and capture clock (ps)"
    puts $out [format "%-12s %-10s %10s %12s %8s" scene clock wns tns failing]
    foreach scene $scenes {
        set worst {}
        set total {}
        set failing {}
        foreach end [find_timing_paths -path_delay min -corner $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 1000] {
            set clock [get_name [get_property $end endpoint_clock]]
            set slack [get_property $end slack]
            if {![dict exists $worst $clock]} {
                dict set worst $clock $slack
                dict set total $clock 0.0
                dict set failing $clock 0
            } elseif {$slack < [dict get $worst $clock]} {
                dict set worst $clock $slack
            }
            if {$slack < 0} {
                dict set total $clock [expr {[dict get $total $clock] + $slack}]
                dict incr failing $clock
            }
        }
        foreach clock [lsort [dict keys $worst]] {
            puts $out [format "%-12s %-10s %10.1f %12.1f %8d" $scene $clock [dict get $worst $clock] \
                [dict get $total $clock] [dict get $failing $clock]]
        }
    }
    close $out
}
