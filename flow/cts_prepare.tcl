# Clock network of chan before the tree is built

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Tree cells
# The tree is built of SLVT buffers, which the flow bars everywhere else. The
# step bars DONT_USE_CELLS after this hook, so the list is narrowed here, and
# the hook after the tree bars them again.
set ::clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set ::barred_cells $::env(DONT_USE_CELLS)
set slvt_cells [lsort -unique [lmap cell [get_lib_cells *_ASAP7_75t_SL] {get_name $cell}]]
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not -exact $::barred_cells *_ASAP7_75t_SL] \
    [lmap cell $slvt_cells {expr {$cell in $::clock_tree_cells ? [continue] : $cell}}]]
unset_dont_use $::clock_tree_cells

# Clock wires are estimated on M5, where the tree's upper levels are routed.
set_wire_rc -clock -layer M5

# Divider flops
# They are the scan flops behind the divided clocks' muxes and count in the
# divided clocks' insertion delay, so they go on SLVT and are taken off the
# tree, to be hung on its root net once it is built, together with the lockup
# latch that follows each in its scan chain.
set ::clock_pins_off {}
set dividers {}
set latches {}
foreach mux {u_div2_mux u_div4_mux} {
    set mux_input [[$block findInst u_clocks.$mux.u_ao22] findITerm A1]
    set net [$mux_input getNet]
    set divider ""
    set counter_pins {}
    set latch ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set divider [$iterm getInst]
        } elseif {$iterm ne $mux_input} {
            lappend counter_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[regexp {^DLL} [[[$iterm getInst] getMaster] getName]]} {
                set latch [$iterm getInst]
            }
        }
    }
    if {$divider eq "" || ![regexp {^SDFH} [[$divider getMaster] getName]] || $latch eq ""} {
        error "no divider flop with its lockup latch drives u_clocks.$mux"
    }
    $divider swapMaster [$db findMaster SDFHx1_ASAP7_75t_SL]
    lappend dividers $divider
    lappend latches $latch
    foreach inst [concat $divider $latch] {
        set clock_pin [$inst findITerm CLK]
        lappend ::clock_pins_off [list [$inst getName] CLK [[$clock_pin getNet] getName] root]
        $clock_pin disconnect
    }
    puts "Clock prepare: divider [$divider getName] on SLVT, [llength $counter_pins] counter loads"
    dict set counter_loads $mux $counter_pins
}

# Roots by the south pins
# The trees start at the south centre: each root mux stands by its clock pin,
# and the dividers with their muxes next to clk_core's. They are held in
# place, since the tree builder moves gates in the clock network towards
# their loads.
proc pin_x {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [[$block getCoreArea] yMin]
set core_x [pin_x $block clk_core]
set cfg_x [pin_x $block clk_cfg]
set roots [list \
    u_clocks.u_core_mux.u_ao22 0 0 u_clocks.u_core_mux.u_inv -2 0 \
    u_clocks.u_cfg_mux.u_ao22 [expr {($cfg_x - $core_x) / double($dbu)}] 4 \
    u_clocks.u_cfg_mux.u_inv [expr {($cfg_x - $core_x) / double($dbu) - 2}] 4 \
    [[lindex $dividers 0] getName] -3 1 [[lindex $latches 0] getName] -6 1 \
    u_clocks.u_div2_mux.u_ao22 0 1 u_clocks.u_div2_mux.u_inv 2 1 \
    [[lindex $dividers 1] getName] -3 2 [[lindex $latches 1] getName] -6 2 \
    u_clocks.u_div4_mux.u_ao22 0 2 u_clocks.u_div4_mux.u_inv 2 2]
foreach {name offset row} $roots {
    set inst [$block findInst $name]
    $inst setLocation [expr {$core_x + round($offset * $dbu)}] [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach {name offset row} $roots {
    [$block findInst $name] setPlacementStatus FIRM
}

# The counter logic gets a buffer by each divider, so that QN drives only
# the mux and that buffer.
foreach mux {u_div2_mux u_div4_mux} row {1 2} {
    set pins [dict get $counter_loads $mux]
    if {[llength $pins]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {$core_x / double($dbu) - 8}] [expr {($bottom + $row * $row_height) / double($dbu)}]] \
            -buffer_name ${mux}_count -net_name ${mux}_count
    }
}
detailed_placement

# SRAM clock pins
# The tree builder would put every SRAM on one macro branch that arrives far
# from the flops, so their clock pins leave the network here and are hung on
# their own domain's tree once it is built. Where a pin has a clock gate of
# its own, which drives that pin alone (the low-power configuration), the
# pin stays on its gate and the gate's clock pin leaves the network instead.
proc macro_gate_of {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
        return ""
    }
    foreach iterm $iterms {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set gated_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set gate [macro_gate_of $net]
        if {$gate ne ""} {
            set gate_clock [$gate findITerm CLK]
            lappend ::clock_pins_off [list [$gate getName] CLK [[$gate_clock getNet] getName] gate \
                [$inst getName] [[$iterm getMTerm] getName]]
            $gate_clock disconnect
            incr gated_pins
            continue
        }
        lappend ::clock_pins_off [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] leaf]
        $iterm disconnect
    }
}
puts "Clock prepare: [llength $::clock_pins_off] clock pins taken off the network"
if {$gated_pins} {
    puts "Clock prepare: $gated_pins of them are clock gates of one SRAM clock pin each"
}
