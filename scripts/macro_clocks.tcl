# SRAM clock pins of chan at one corner: insertion delay to every macro clock
# pin, the clock gate in front of it if there is one (its enable's setup and
# hold slack), and the worst hold slack into the macro's own inputs, for the
# run records. A measurement, with the clock report's limits for insertion.
#
# The session is load_timing.tcl's. It fails if a macro clock pin carries no
# clock, or if a gate's enable has no timing check.

source [file join [file dirname [info script]] load_timing.tcl]

set insertion_limit {clk_core 350 clk_div2 420 clk_div4 420}
set failed 0
proc ps {value} {
    format %.1f $value
}

set pins {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    lappend pins $pin
}
if {![llength $pins]} {
    puts "FAIL macro clocks: no SRAM clock pin carries a clock"
    exit 1
}

# Slacks with the mode's derates first; insertion then describes the tree as
# built, without them.
set pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins]
set checks {}
foreach pin $pins {
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set driver_cell [get_property [get_property $driver instance] ref_name]
    if {[string match ICG* $driver_cell]} {
        set gate [get_full_name [get_property $driver instance]]
        set enable [get_pins $gate/ENA]
        set setup_path [find_timing_paths -to $enable -path_delay max]
        set hold_path [find_timing_paths -to $enable -path_delay min]
        if {![llength $setup_path] || ![llength $hold_path]} {
            puts "FAIL macro clocks: the enable of $gate has no timing check"
            incr failed
            set gate "gate $driver_cell, enable untimed"
        } else {
            set gate [format "gate %s, enable setup %s ps, hold %s ps" $driver_cell \
                [ps [get_property $setup_path slack]] [ps [get_property $hold_path slack]]]
        }
    } else {
        set gate "no gate, driven by $driver_cell"
    }
    set inst_name [get_full_name [get_property $pin instance]]
    set hold_paths [find_timing_paths -to [get_pins $inst_name/*] -path_delay min -group_path_count 1]
    set hold [expr {[llength $hold_paths] ? [ps [get_property [lindex $hold_paths 0] slack]] : "none"}]
    dict set checks $name [list $gate $hold]
}
unset_timing_derate

set worst {}
foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [lmap object [get_property $pin clocks] {get_name $object}]
    set clock [lindex $clocks 0]
    if {[llength $clocks] != 1 || ![dict exists $insertion_limit $clock]} {
        puts "FAIL macro clocks: $name is clocked by {$clocks}, not by one functional clock"
        incr failed
        continue
    }
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_ports clk_core] arrival_max_rise]}]
    set limit [dict get $insertion_limit $clock]
    if {![dict exists $worst $clock] || $delay > [dict get $worst $clock]} {
        dict set worst $clock $delay
    }

    lassign [dict get $checks $name] gate hold
    puts [format "MACRO %s: %s %s ps (limit %s), %s; worst hold into the macro %s ps" $name $clock [ps $delay] $limit \
        $gate $hold]
    if {$delay > $limit} {
        incr failed
    }
}
dict for {clock delay} $worst {
    puts [format "MACRO worst %s: %s ps at %s (limit %s)" $clock [ps $delay] $corner [dict get $insertion_limit $clock]]
}
puts [expr {$failed ? "FAIL macro clocks: $failed" : "PASS macro clocks"}]
exit [expr {$failed ? 1 : 0}]
