# Clock network of chan after the tree is built, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_register_clock {iterm} {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]}
}

# Nets of a tree below a root net, through its buffers and inverters, each as
# {net inversions drives_registers}
proc tree_nets {root} {
    set nets {}
    set front [list [list $root 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net inversions
            set drives_registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_register_clock $iterm] || [[$inst getMaster] isBlock]} {
                    set drives_registers 1
                } elseif {[is_tree_cell $inst]} {
                    set output [output_iterm $inst]
                    if {$output ne "" && [$output getNet] ne "NULL"} {
                        set inverting [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
                        lappend next [list [$output getNet] [expr {$inversions + $inverting}]]
                    }
                }
            }
            lappend nets [list $net $inversions $drives_registers]
        }
        set front $next
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_driver_xy {net} {
    lrange [[net_driver $net] getAvgXY] 1 2
}

# Clock pins back on the network
# Divider flops and their lockup latches go on the root net. Each SRAM gets a
# buffer of its own by its clock pins, fed from the net that drives the
# nearest leaf buffer of its domain's tree, so that it is clocked like the
# flops around it without loading their leaf. A clock pin of these SRAMs
# loads 25 fF, hence the strong buffer. Where an SRAM clock pin has a clock
# gate of its own (the low-power configuration), the gate stands where the
# buffer would, fed in the same way, with nothing between it and the pin.
set ::leaves_of {}
set roots {}
set sram_pins {}
set gates {}
foreach record $::clock_pins_off {
    lassign $record inst_name pin_name net_name place
    set root [$block findNet $net_name]
    if {$root eq "NULL"} {
        error "clock net $net_name of $inst_name/$pin_name is gone after the tree"
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {$place eq "root"} {
        $iterm connect $root
        dict set roots $net_name 1
    } elseif {$place eq "gate"} {
        lassign [lrange $record 4 5] macro_name macro_pin
        lappend gates [list $iterm $net_name [[$block findInst $macro_name] findITerm $macro_pin]]
    } else {
        dict lappend sram_pins [list $inst_name $net_name] $iterm
    }
}

# The point 3 um into the channel from an SRAM's clock pin, and at least 4 um
# inside the core's north and south edges. At the row end beside the macro,
# by the north edge, a buffer dropped 7.26 mV on VDD (run 11).
proc channel_point {macro_iterm} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lrange [$macro_iterm getAvgXY] 1 2] x y
    set macro_box [[$macro_iterm getInst] getBBox]
    set into [expr {round(3.0 * $dbu)}]
    if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {$x - $into}]
    } else {
        set x [expr {$x + $into}]
    }
    set core_box [$block getCoreArea]
    set inside [expr {round(4.0 * $dbu)}]
    set y [expr {min(max($y, [$core_box yMin] + $inside), [$core_box yMax] - $inside)}]
    list $x $y
}

# The net that drives the leaf buffer of the root net's tree nearest to the
# point, with its distance, or the root net itself where the tree has no leaf
proc nearest_feed {net_name x y} {
    set block [ord::get_db_block]
    if {![dict exists $::leaves_of $net_name]} {
        set leaves {}
        foreach entry [tree_nets [$block findNet $net_name]] {
            lassign $entry net inversions drives_registers
            if {$drives_registers && $inversions % 2 == 0} {
                lappend leaves $net
            }
        }
        dict set ::leaves_of $net_name $leaves
    }
    set best ""
    set best_distance inf
    foreach leaf [dict get $::leaves_of $net_name] {
        lassign [net_driver_xy $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [$block findNet $net_name]
    if {$best ne ""} {
        set feed [[[[net_driver $best] getInst] findITerm A] getNet]
    }
    list $feed $best_distance
}

dict for {key iterms} $sram_pins {
    lassign $key inst_name net_name
    lassign [channel_point [lindex $iterms 0]] x y
    lassign [nearest_feed $net_name $x $y] feed best_distance
    foreach iterm $iterms {
        $iterm connect $feed
    }
    set pins [lmap iterm $iterms {get_pins $inst_name/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_sram -net_name clock_sram
    puts [format "Clock finish: %s on its own buffer from %s, %.1f um from the nearest leaf" $inst_name \
        [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# Each gate is centred on its point, on the row there; the legalisation after
# the repairs settles it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
foreach entry $gates {
    lassign $entry iterm net_name macro_iterm
    set gate [$iterm getInst]
    lassign [channel_point $macro_iterm] x y
    lassign [nearest_feed $net_name $x $y] feed best_distance
    $iterm connect $feed
    set width [[$gate getMaster] getWidth]
    set row_y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    $gate setLocation [expr {$x - $width / 2}] $row_y
    $gate setPlacementStatus PLACED
    puts [format "Clock finish: %s by %s/%s, from %s, %.1f um from the nearest leaf" [$gate getName] \
        [[$macro_iterm getInst] getName] [[$macro_iterm getMTerm] getName] [$feed getName] \
        [expr {$best_distance / double($dbu)}]]
}
puts "Clock finish: dividers and their latches on [dict keys $roots]"

# The tree builder buffers the net from each clock pin to its mux, which
# stands right by the pin, so that buffer goes again.
foreach {mux port} {u_core_mux clk_core u_cfg_mux clk_cfg} {
    set mux_input [[$block findInst u_clocks.$mux.u_ao22] findITerm A1]
    set net [$mux_input getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_cell [$driver getInst]] || [llength [$net getITerms]] != 2} continue
    set driver [$driver getInst]
    set port_net [[$driver findITerm A] getNet]
    if {[llength [$port_net getBTerms]] != 1 || [[lindex [$port_net getBTerms] 0] getName] ne $port} continue
    $mux_input connect $port_net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    puts "Clock finish: $port drives its mux unbuffered"
}

# Matching at the crossing registers
# The divided clocks start behind the divider and its mux, so the register
# pairs with a path between clk_core and a divided clock are compared at SS by
# their clock arrivals, without derates, and the earlier root gets SLVT
# buffers ahead of its tree. clk_core's buffers stand behind the divider
# flops' tap of its root net. This runs on the step's own functional
# constraints, because the shift mode's arrivals would mix in.
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

set generators {}
foreach record $::clock_pins_off {
    if {[lindex $record 3] eq "root"} {
        lappend generators [$block findInst [lindex $record 0]]
    }
}
proc clocked_by {pin clock generators} {
    expr {[get_property $pin is_clock] && $clock in [lmap object [get_property $pin clocks] {get_name $object}]
        && [sta::sta_to_db_inst [get_cells -of_objects $pin]] ni $generators}
}

# Pairs {clk_core pin, divided pin} of each divided clock, both ways
set crossing {}
foreach divided {clk_div2 clk_div4} {
    set pairs {}
    foreach {launch capture} [list clk_core $divided $divided clk_core] {
        foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1 -corner slow] {
            set capture_pin [get_property $end endpoint_clock_pin]
            if {![clocked_by $capture_pin $capture $generators]} continue
            foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat] {
                if {![clocked_by $start $launch $generators]} continue
                dict set pairs [expr {$launch eq "clk_core" ? [list $start $capture_pin] : [list $capture_pin $start]}] 1
            }
        }
    }
    dict set crossing $divided [dict keys $pairs]
    puts "Clock finish: [dict size $pairs] register pairs between clk_core and $divided"
}

# Tree cells that the root net of a clock drives
proc root_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

proc root_net {clock} {
    set mux [dict get {clk_core u_core_mux clk_div2 u_div2_mux clk_div4 u_div4_mux clk_cfg u_cfg_mux} $clock]
    [[[ord::get_db_block] findInst u_clocks.$mux.u_ao22] findITerm Y] getNet
}

# Mean of the divided clock's arrival less clk_core's over the pairs
proc divided_lead {crossing} {
    set lead {}
    dict for {divided pairs} $crossing {
        set sum 0.0
        foreach pair $pairs {
            lassign $pair core_pin divided_pin
            set sum [expr {$sum + [get_property $divided_pin arrival_max_rise] - [get_property $core_pin arrival_max_rise]}]
        }
        dict set lead $divided [expr {$sum / [llength $pairs]}]
    }
    puts [format "Clock finish: clk_div2 %+.1f ps and clk_div4 %+.1f ps behind clk_core at the crossings" \
        [dict get $lead clk_div2] [dict get $lead clk_div4]]
    return $lead
}

proc pad_root {clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads [root_loads [root_net $clock]]
    lassign [[$block findInst [get_name [get_cells -of_objects [lindex $loads 0]]]] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_pad_$clock -net_name clock_pad_$clock
    estimate_parasitics -placement
}

# A pad buffer moves a root by about 14 ps at SS. clk_core is held back
# until the later divided clock leads it by at most 40 ps, which keeps
# clk_core's own insertion down, and then the other divided clock is held
# back to within half a pad of clk_core.
set half_pad 7.0
set core_lead 40.0
set pads {clk_core 0 clk_div2 0 clk_div4 0}
set lead [divided_lead $crossing]
while {[tcl::mathfunc::max {*}[dict values $lead]] > $core_lead && [dict get $pads clk_core] < 16} {
    pad_root clk_core
    dict incr pads clk_core
    set lead [divided_lead $crossing]
}
foreach divided {clk_div2 clk_div4} {
    while {[dict get $lead $divided] < -$half_pad && [dict get $pads $divided] < 16} {
        pad_root $divided
        dict incr pads $divided
        set lead [divided_lead $crossing]
    }
}
puts "Clock finish: root buffers ahead of the trees: $pads"

source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# Repair
# Setup at SS, then hold at FF in both modes. SLVT is barred again, so only
# the tree keeps it.
set_dont_use $::barred_cells
repair_timing_helper -setup
repair_timing_helper -hold

# The repairs take scan_en and test_mode for the constants that case analysis
# makes them in each mode, so they may size the buffers of those trees down;
# the grade's hold repair took one that drives 19 scan enables over 60 um from
# INVx4 to INVx2, 53 ps over the slew limit after routing. A grade that sets
# REPAIR_MODE_PIN_TREES repairs those trees again here.
if {[info exists ::env(REPAIR_MODE_PIN_TREES)] && $::env(REPAIR_MODE_PIN_TREES)} {
    repair_design -case_ports
}
detailed_placement
check_placement
estimate_parasitics -placement

# Non-default rule on the trunks
# Nets of the trees that reach no register or SRAM are routed on M5 to M7 at
# twice the spacing. Their width tables allow no wire of twice the minimum
# width, which the router would draw at the minimum, so the width is the next
# one that they list.
create_ndr -name clock_trunk -width {M5 0.12 M6:M7 0.16} -spacing {M5:M7 *2}
set trunks 0
foreach clock {clk_core clk_div2 clk_div4 clk_cfg} {
    foreach entry [tree_nets [root_net $clock]] {
        lassign $entry net inversions drives_registers
        if {!$drives_registers} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "Clock finish: $trunks trunk nets on the clock_trunk rule"

source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt slow
write_hold_report $::env(REPORTS_DIR)/4_cts_hold.rpt {slow fast shift_slow shift_fast}
