# Worst setup and hold slack of chan at one corner for each launch and
# capture pair among clk_core, clk_div2 and clk_div4
#
# Session as in load_timing.tcl, with the SDC's derates in place. Paths run
# from register to register (flops, latches and macros). Paths from and to
# ports are timed against the port budgets, which sign-off checks.

source [file join [file dirname [info script]] load_timing.tcl]

set clocks {clk_core clk_div2 clk_div4}

set failed 0
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        puts "FAIL clock $clock: not defined by the SDC"
        incr failed
    }
}
if {$failed} {
    exit 1
}

# Ports on these clocks are the chain ends and div_sync, which hold far fewer
# endpoints than this.
set candidates 200

foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} continue
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                -group_path_count $candidates -endpoint_path_count 1 -sort_by_slack]
            set name "$check $launch to $capture"
            set worst ""
            foreach end $ends {
                if {![get_property [get_property $end startpoint] is_port] && ![get_property [get_property $end endpoint] is_port]} {
                    set worst $end
                    break
                }
            }
            if {$worst eq "" && [llength $ends] == $candidates} {
                puts "FAIL $name: the worst $candidates paths at $corner all start or end at a port"
                incr failed
                continue
            }
            if {$worst eq ""} {
                puts "NO PATH $name at $corner"
                continue
            }
            set slack [get_property $worst slack]
            if {$slack < 0} {
                incr failed
            }
            puts [format "%s %s: worst slack %.1f ps at %s, from %s to %s" [expr {$slack < 0 ? "FAIL" : "PASS"}] $name \
                $slack $corner [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }
}

puts [expr {$failed ? "clock_pairs: $failed failed" : "clock_pairs: no negative slack"}]
exit [expr {$failed ? 1 : 0}]
