# Pin placement of chan

# West and east pins are centred on their edges on M4, the south ports run
# along the south edge on M5 with clk_core and div_sync side by side at its
# centre. Pins stand 8 tracks apart, on track.
set pitch 0.384

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Bus bits in index order
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Track of a layer nearest a coordinate, across the layer's direction
proc on_track {block layer value} {
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set target [expr {round($value * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    expr {$best / double($dbu)}
}

# A run of pins along an edge, from a start in steps of the pitch
proc place_run {block names edge layer start step die_width die_height} {
    set at $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 [on_track $block $layer $at]] }
            east  { set location [list $die_width [on_track $block $layer $at]] }
            south { set location [list [on_track $block $layer $at] 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# West: samples in
set west [concat [bits west_i 16] [bits west_q 16] west_valid west_block]
set start [expr {($die_height - $pitch * ([llength $west] - 1)) / 2}]
place_run $block $west west M4 $start $pitch $die_width $die_height

# East: samples out
set east [concat [bits east_i0 16] [bits east_q0 16] [bits east_i1 16] [bits east_q1 16] \
    [bits east_tag 3] [bits east_valid 2] east_block]
set start [expr {($die_height - $pitch * ([llength $east] - 1)) / 2}]
place_run $block $east east M4 $start $pitch $die_width $die_height

# South: clocking at the centre, register port and test on either side
set centre [expr {$die_width / 2}]
place_run $block {clk_core div_sync} south M5 [expr {$centre - $pitch / 2}] $pitch $die_width $die_height
set south_west [concat clk_cfg rst_n rst_cfg_n cfg_req cfg_we [bits cfg_addr 10] [bits cfg_wdata 32] \
    scan_clk test_mode scan_en [bits scan_in 16]]
place_run $block $south_west south M5 [expr {$centre - 3 * $pitch / 2}] -$pitch $die_width $die_height
set south_east [concat cfg_ack [bits cfg_rdata 32] [bits scan_out 16]]
place_run $block $south_east south M5 [expr {$centre + 3 * $pitch / 2}] $pitch $die_width $die_height

# Every port has its place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "port [$bterm getName] has no place in the pin plan"
    }
}
