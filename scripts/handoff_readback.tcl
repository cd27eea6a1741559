# Hand-off views of chan read back in a fresh session
#
# READBACK_VIEW selects the view, READBACK_CORNER (slow or fast) the corner:
#   abstract  the LEF abstract against the routed database (size, pins, layers)
#   flat      the netlist and SPEF (every net annotated), and the port arcs of
#             the flat layout at one corner
#   model     the same port arcs from the Liberty model, on a top that holds
#             chan as one cell
# The port arcs are setup and hold at the input register (data arrival less
# the clock's, plus the register's check) and clock to output, in ps from the
# clk_core or clk_cfg pin, with no driver on the inputs, 4 fF on the outputs
# and no derate: the model carries none, so the flat session leaves out the
# SDC's 5% as well.
# Each line READBACK ... is one figure; a FAIL line ends the session with 1.

set view $::env(READBACK_VIEW)
set dir $::env(HANDOFF_DIR)

# port, the clock pin that its arcs refer to, kind
set arcs {
    west_i[0]    clk_core in
    div_sync     clk_core in
    cfg_wdata[0] clk_cfg  in
    east_i0[0]   clk_core out
    cfg_rdata[0] clk_cfg  out
}

# Setup and hold of an input, from a launch at 0 on the pin's clock. The
# setup check's capture edge is read from the path report, since a divided
# clock's edge depends on the divider's phase.
proc input_arcs {port pin} {
    set_input_delay 0 -clock $pin [get_ports $port]
    set setup_end [worst_end -from [get_ports $port] -path_delay max]
    set hold_end [worst_end -from [get_ports $port] -path_delay min]
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -path_delay max -group_path_count 1 -digits 3
    set text [sta::redirect_string_end]
    set edges [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    if {[llength $edges] != 4} {
        fail "no launch and capture edge in the report of $port"
    }
    set relation [expr {[lindex $edges 3] - [lindex $edges 1]}]
    list [expr {[get_property $setup_end arrival] - [get_property $setup_end required] + $relation}] \
        [expr {[get_property $hold_end required] - [get_property $hold_end arrival]}] \
        [get_full_name [get_property $setup_end endpoint]]
}

proc output_arcs {port pin} {
    set_output_delay 0 -clock $pin [get_ports $port]
    set late [worst_end -to [get_ports $port] -path_delay max]
    set early [worst_end -to [get_ports $port] -path_delay min]
    list [get_property $late arrival] [get_property $early arrival] [get_full_name [get_property $late startpoint]]
}

proc report_arcs {view arcs} {
    foreach {port pin kind} $arcs {
        if {$kind eq "in"} {
            lassign [input_arcs $port $pin] setup hold register
            puts [format "READBACK %-5s %-4s %-12s setup %8.1f hold %8.1f  %s" $view $::env(READBACK_CORNER) $port $setup $hold $register]
        } else {
            lassign [output_arcs $port $pin] late early register
            puts [format "READBACK %-5s %-4s %-12s c2o max %6.1f min %6.1f  %s" $view $::env(READBACK_CORNER) $port $late $early $register]
        }
    }
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc worst_end {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no path for $args"
    }
    return [lindex $ends 0]
}

if {$view eq "abstract"} {
    read_db $::env(HANDOFF_DB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    read_lef $dir/chan.lef
    set master [[ord::get_db] findMaster chan]
    if {$master eq "NULL"} {
        fail "the abstract holds no macro chan"
    }
    set die [$block getDieArea]
    foreach {name lef routed} [list width [$master getWidth] [$die dx] height [$master getHeight] [$die dy]] {
        puts [format "READBACK abstract %s %.3f um, routed %.3f um" $name [expr {$lef / double($dbu)}] \
            [expr {$routed / double($dbu)}]]
        if {$lef != $routed} {
            fail "abstract $name differs from the routed die"
        }
    }

    # Pins: each routed port must stand in the abstract on the same layer and box
    set missing 0
    set moved 0
    set layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set mterm [$master findMTerm [$bterm getName]]
        if {$mterm eq "NULL"} {
            incr missing
            continue
        }
        set routed_box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
        set lef_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$lef_box getTechLayer] getName]
        dict incr layers $layer
        if {[$routed_box xMin] != [$lef_box xMin] || [$routed_box yMin] != [$lef_box yMin] ||
            [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] ne $layer} {
            incr moved
        }
    }
    puts "READBACK abstract signal pins [llength [$master getMTerms]] with supplies, by layer: $layers"
    if {$missing || $moved} {
        fail "abstract: $missing routed ports missing, $moved on another layer or place"
    }

    # Blocked layers of the abstract against the layers the routed design uses
    set blocked {}
    foreach box [$master getObstructions] {
        dict set blocked [[$box getTechLayer] getName] 1
    }
    # Metal layers that the routed DEF's wires use, signal and supply
    set used {}
    set def [open $::env(HANDOFF_DEF)]
    while {[gets $def line] >= 0} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $line] {
            dict set used $layer 1
        }
    }
    close $def
    if {![dict size $used]} {
        fail "no routed wire in $::env(HANDOFF_DEF)"
    }
    puts "READBACK abstract blocks [lsort [dict keys $blocked]]"
    puts "READBACK routed metal [lsort [dict keys $used]]"
    foreach layer [dict keys $used] {
        if {![dict exists $blocked $layer]} {
            fail "routed layer $layer is not blocked in the abstract"
        }
    }
    exit 0
}

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}

if {$view eq "flat"} {
    read_verilog $dir/chan.v
    link_design chan
    set ::clock_tree_built 1
    read_sdc $::env(READBACK_SDC)
    read_spef $dir/chan.spef
    set_propagated_clock [all_clocks]
    # As for the model: no source latency on the port clocks, while the divided
    # clocks keep the divider's delay from the clk_core pin.
    set_clock_latency -source 0 [get_clocks {clk_core clk_cfg scan_clk}]

    # The arcs leave the clocks' uncertainty out, as the model does.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    unset_timing_derate

    # Every driver with a load must be annotated. The SPEF leaves out outputs
    # that drive nothing, such as the unused carry outputs of adder cells.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
        fail "no annotation report"
    }
    set unannotated 0
    set dangling 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            fail "annotation report names $name, which the netlist lacks"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
            incr dangling
        } else {
            incr unannotated
        }
    }
    puts "READBACK flat unannotated drivers with loads $unannotated, without loads $dangling"
    if {$unannotated + $dangling != $listed} {
        fail "the annotation report lists $listed drivers, $unannotated + $dangling were read"
    }
    if {$unannotated} {
        fail "$unannotated driven nets have no parasitics in the SPEF"
    }

    report_arcs flat $arcs
    exit 0
}

# The model on a top of its own, which wires every port of chan to its own
read_liberty $dir/chan_$::env(READBACK_CORNER).lib
set netlist [open $dir/chan.v]
set ports {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {[llength $ports] && [regexp {^\s*wire\s} $line]} {
        break
    }
}
close $netlist
set top [open $dir/readback_top.v w]
puts $top "module readback_top ([join [lmap entry $ports {lindex $entry 2}] {, }]);"
foreach entry $ports {
    lassign $entry direction range name
    puts $top "  $direction $range $name;"
}
puts $top "  chan u_chan ([join [lmap entry $ports {set name [lindex $entry 2]; format {.%s(%s)} $name $name}] {, }]);"
puts $top "endmodule"
close $top

read_verilog $dir/readback_top.v
link_design readback_top
# The port clocks' periods, from the hand-off SDC of the functional mode
set handle [open $::env(READBACK_CLOCKS_SDC)]
set written [read $handle]
close $handle
foreach clock {clk_core clk_cfg} {
    if {![regexp "create_clock -name $clock -period (\\S+)" $written -> period]} {
        fail "no period of $clock in $::env(READBACK_CLOCKS_SDC)"
    }
    create_clock -name $clock -period $period [get_ports $clock]
}
set_load 4 [all_outputs]
set_propagated_clock [all_clocks]
report_arcs model $arcs
