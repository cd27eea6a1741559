# Clock trees of chan at one corner against the specification's limits
#
# The session is load_timing.tcl's. CLOCK_PORTS names the file that takes the
# insertion delay at the port registers, for balancing at the top level.

source [file join [file dirname [info script]] load_timing.tcl]

set clocks {clk_core clk_div2 clk_div4 clk_cfg}
set divided {clk_div2 clk_div4}
set source_port {clk_core clk_core clk_div2 clk_core clk_div4 clk_core clk_cfg clk_cfg}
set insertion_limit {clk_core 350 clk_div2 420 clk_div4 420}
set skew_limit 80
set port_groups {
    west     {input  {west_i[*] west_q[*] west_valid west_block}}
    east     {output {east_i0[*] east_q0[*] east_i1[*] east_q1[*] east_tag[*] east_valid[*] east_block}}
    cfg_in   {input  {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}}
    cfg_out  {output {cfg_ack cfg_rdata[*]}}
    div_sync {input  {div_sync}}
}

set failed 0
proc result {ok name detail} {
    upvar #0 failed failed
    if {!$ok} {
        incr failed
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
}
proc finish {} {
    upvar #0 failed failed
    puts [expr {$failed ? "clock_report: $failed failed" : "clock_report: all passed"}]
    exit [expr {$failed ? 1 : 0}]
}
proc ps {value} {
    format %.1f $value
}
proc summary {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# The figures describe the tree as built. OCV derates are margin of the
# timing checks, not part of the tree, so they are taken off here.
unset_timing_derate

foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        result 0 "clock $clock" "not defined by the SDC"
    }
}
if {$failed} {
    finish
}

# Divider flops
# They are the registers behind each divided clock's source pin, and belong to
# the divided clocks' insertion, not to clk_core's sinks.
set divider_pins {}
foreach clock $divided {
    set source [get_property [get_clocks $clock] sources]
    set found [lmap pin [get_fanin -to $source -startpoints_only -flat] {
        expr {[get_property $pin is_register_clock] ? $pin : [continue]}
    }]
    if {[llength $found] != 1} {
        result 0 "divider $clock" "[llength $found] registers behind [get_full_name $source], not one"
        continue
    }
    dict set divider_pins [get_full_name [lindex $found 0]] $clock
    puts [format "divider of %s: %s clocked at %s ps, clock source %s at %s ps" $clock \
        [get_full_name [lindex $found 0]] [ps [get_property [lindex $found 0] arrival_max_rise]] \
        [get_full_name $source] [ps [get_property $source arrival_max_rise]]]
}

# Sinks
# The clock pins of flops and macros, by clock, with their insertion delay
# from the clock's port. Every clock's rising edge is at 0, so an arrival
# outside one period cannot be read as a delay. Lockup latches are left out:
# they join scan chains across branches and tolerate the skew between them.
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set flop_pins [get_full_name $pin] 1
}
set insertion {}
set clocks_of {}
set sinks {}
foreach clock $clocks {
    dict set sinks $clock {}
}
set unreadable {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
    if {[get_property $pin direction] ne "input"} continue
    set name [get_full_name $pin]
    if {![dict exists $flop_pins $name]} {
        set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
        if {![$master isBlock]} continue
    }
    foreach clock [lmap object [get_property $pin clocks] {get_name $object}] {
        if {$clock ni $clocks || ($clock eq "clk_core" && [dict exists $divider_pins $name])} continue
        set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_ports [dict get $source_port $clock]] arrival_max_rise]}]
        set period [get_property [get_clocks $clock] period]
        if {$delay < 0 || $delay >= $period} {
            lappend unreadable "$name ($clock, [ps $delay] ps)"
            continue
        }
        dict set insertion $name $delay
        dict lappend clocks_of $name $clock
        dict lappend sinks $clock $name
    }
}
if {[llength $unreadable]} {
    result 0 "clock arrival" "[llength $unreadable] clock pins arrive outside one period, such as [lindex $unreadable 0]"
}

# Insertion and skew in each domain
foreach clock $clocks {
    set names [dict get $sinks $clock]
    if {![llength $names]} {
        result 0 "insertion $clock" "no sinks found"
        continue
    }
    set delays [lmap name $names {dict get $insertion $name}]
    lassign [summary $delays] low mean high
    set counted [format "min %s, mean %s over %d sinks at %s" [ps $low] [ps $mean] [llength $names] $corner]
    if {[dict exists $insertion_limit $clock]} {
        set limit [dict get $insertion_limit $clock]
        result [expr {$high <= $limit}] "insertion $clock" "max [ps $high] ps (limit $limit), $counted"
    } else {
        result 1 "insertion $clock" "max [ps $high] ps (no limit), $counted"
    }
    set order [lsort -real -indices $delays]
    set spread [expr {$high - $low}]
    result [expr {$spread <= $skew_limit}] "skew $clock" [format "%s ps (limit %d) at %s, earliest %s, latest %s" \
        [ps $spread] $skew_limit $corner [lindex $names [lindex $order 0]] [lindex $names [lindex $order end]]]
}

# Skew at the crossings
# For every pair of registers with a timed path between clk_core and a divided
# clock, the divided register's insertion less clk_core's
proc crossing_pairs {launch capture} {
    upvar #0 insertion insertion clocks_of clocks_of
    set pairs {}
    foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set capture_pin [get_full_name [get_property $end endpoint_clock_pin]]
        if {![dict exists $insertion $capture_pin]} continue
        foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat] {
            set launch_pin [get_full_name $start]
            if {![dict exists $clocks_of $launch_pin] || $launch ni [dict get $clocks_of $launch_pin]} continue
            dict set pairs "$launch_pin $capture_pin" 1
        }
    }
    dict keys $pairs
}
foreach clock $divided {
    set worst 0.0
    set worst_pair ""
    set low ""
    set high ""
    set count 0
    foreach {launch capture} [list clk_core $clock $clock clk_core] {
        foreach pair [crossing_pairs $launch $capture] {
            lassign $pair launch_pin capture_pin
            set core_pin [expr {$launch eq "clk_core" ? $launch_pin : $capture_pin}]
            set divided_pin [expr {$launch eq "clk_core" ? $capture_pin : $launch_pin}]
            set offset [expr {[dict get $insertion $divided_pin] - [dict get $insertion $core_pin]}]
            set low [expr {$low eq "" ? $offset : min($low, $offset)}]
            set high [expr {$high eq "" ? $offset : max($high, $offset)}]
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_pair "$launch_pin to $capture_pin"
            }
            incr count
        }
    }
    if {!$count} {
        result 0 "crossing skew clk_core $clock" "no register pairs with a timed path between them"
        continue
    }
    result [expr {abs($worst) <= $skew_limit}] "crossing skew clk_core $clock" \
        [format "%s ps (limit %d) from %s, %s less clk_core %s to %s ps over %d register pairs at %s" \
            [ps [expr {abs($worst)}]] $skew_limit $worst_pair $clock [ps $low] [ps $high] $count $corner]
}

# Port registers
# The first registers behind each input and the last ones ahead of each output
set lines [list "Clock insertion delay at the port registers of chan, $corner, in ps (derates off)" \
    [format "%-9s %-9s %9s %8s %8s %8s" ports clock registers min mean max]]
dict for {group entry} $port_groups {
    lassign $entry direction patterns
    set ports [get_ports $patterns]
    set pins {}
    if {$direction eq "input"} {
        foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            dict set pins [get_full_name [get_property $end endpoint_clock_pin]] 1
        }
    } else {
        foreach start [get_fanin -to $ports -startpoints_only -flat] {
            dict set pins [get_full_name $start] 1
        }
    }
    set by_clock {}
    foreach pin [dict keys $pins] {
        if {![dict exists $clocks_of $pin]} continue
        foreach clock [dict get $clocks_of $pin] {
            dict lappend by_clock $clock [dict get $insertion $pin]
        }
    }
    if {![dict size $by_clock]} {
        result 0 "port registers $group" "no registers found behind [llength $ports] ports"
        continue
    }
    dict for {clock delays} $by_clock {
        lassign [summary $delays] low mean high
        lappend lines [format "%-9s %-9s %9d %8s %8s %8s" $group $clock [llength $delays] [ps $low] [ps $mean] [ps $high]]
    }
}
if {[info exists ::env(CLOCK_PORTS)] && $::env(CLOCK_PORTS) ne ""} {
    set handle [open $::env(CLOCK_PORTS) w]
    puts $handle [join $lines "\n"]
    close $handle
}
puts [join $lines "\n"]

finish
