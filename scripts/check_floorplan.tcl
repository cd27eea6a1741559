# Checks a placed chan and its flow settings against the floorplan and scan plan

# CHECK_DESIGN is a .odb, or a .def read over the LEFs in CHECK_LEFS;
# CHECK_SETTINGS lists the flow's settings files, the grade's own last.
set utilization_range {0.50 0.62}
set density_limit 0.65
set density_bin 20.0
set halo 2.0
set chains 16
set routing_layers {M2 M7}
set supply_layer M7
set macro_orients {R0 MY}

set failed 0
set passed 0
proc result {ok name detail} {
    upvar #0 failed failed passed passed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Design and settings
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $design
}
set settings {}
foreach settings_file $::env(CHECK_SETTINGS) {
    set file [open $settings_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    upvar #0 dbu dbu
    expr {$value / double($dbu)}
}
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
lassign $utilization_range low high
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%.1f%% of %.0f um2 (%.0f%% to %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}]]

# Region density: cell area over row area in square bins
set bin [expr {round($density_bin * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($bin)))}]
set bins_y [expr {int(ceil([$core dy] / double($bin)))}]
array set row_area {}
array set cell_area {}
proc share {lo hi bin_lo bin_hi} {
    expr {max(0, min($hi, $bin_hi) - max($lo, $bin_lo))}
}
proc spread {name box} {
    upvar #0 bin bin columns columns bins_y bins_y core core $name target
    set x0 [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set x1 [expr {min($columns - 1, ([$box xMax] - [$core xMin]) / $bin)}]
    set y0 [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set y1 [expr {min($bins_y - 1, ([$box yMax] - [$core yMin]) / $bin)}]
    for {set i $x0} {$i <= $x1} {incr i} {
        for {set j $y0} {$j <= $y1} {incr j} {
            set bx [expr {[$core xMin] + $i * $bin}]
            set by [expr {[$core yMin] + $j * $bin}]
            set overlap [expr {double([share [$box xMin] [$box xMax] $bx [expr {$bx + $bin}]]) \
                * [share [$box yMin] [$box yMax] $by [expr {$by + $bin}]]}]
            if {![info exists target($i,$j)]} {
                set target($i,$j) 0.0
            }
            set target($i,$j) [expr {$target($i,$j) + $overlap}]
        }
    }
}
foreach row [$block getRows] {
    spread row_area [$row getBBox]
}
foreach inst $cells {
    if {[$inst isPlaced]} {
        spread cell_area [$inst getBBox]
    }
}
set worst 0.0
set worst_at ""
foreach key [array names row_area] {
    if {$row_area($key) < 0.3 * $bin * $bin || ![info exists cell_area($key)]} continue
    set density [expr {$cell_area($key) / $row_area($key)}]
    if {$density > $worst} {
        set worst $density
        lassign [split $key ,] i j
        set worst_at [format "(%.0f, %.0f)" [um [expr {[$core xMin] + $i * $bin}]] [um [expr {[$core yMin] + $j * $bin}]]]
    }
}
result [expr {$worst < $density_limit}] region_density \
    [format "worst %.1f%% in the %.0f um bin at %s (limit %.0f%%)" [expr {100 * $worst}] $density_bin $worst_at [expr {100 * $density_limit}]]

# Macros: orientation, grid, inside the core, apart
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni $macro_orients} {
        lappend bad "$name is [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend bad "$name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name leaves the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$other getName] > $name && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]
                && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
result [expr {[llength $macros] && ![llength $bad]}] macro_orientation \
    [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] macros, all [join $macro_orients { or }], on the grid"}]

# Keep-outs: no cell in a macro's halo, a soft blockage at every pin edge
set margin [expr {round($halo * $dbu)}]
set intruders {}
set blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
set open_edges {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        if {![$cell isPlaced]} continue
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            lappend intruders "[$cell getName] by [$inst getName]"
        }
    }
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $margin : [$box xMin] - $margin}]
    set faced 0
    foreach blockage $blockages {
        if {[$blockage xMin] <= $pin_x && [$blockage xMax] >= $pin_x
                && [$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
            set faced 1
        }
    }
    if {!$faced} {
        lappend open_edges [$inst getName]
    }
}
result [expr {![llength $intruders]}] macro_halos \
    [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "no cell within $halo um of a macro"}]
result [expr {[llength $macros] && ![llength $open_edges]}] channel_blockages \
    [expr {[llength $open_edges] ? "no soft blockage at the pins of [join $open_edges {, }]" : "[llength $blockages] soft blockages cover every pin edge"}]

# Pin sides
set bad {}
set south_centre {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend bad "$name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[string match west_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin]}]
        set side west
    } elseif {[string match east_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax]}]
        set side east
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
        set side south
    }
    if {!$ok} {
        lappend bad "$name is off the $side edge"
    }
    if {$side ne "south"} {
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {abs($middle - ([$die yMin] + [$die yMax]) / 2.0) > [$die dy] / 6.0} {
            lappend bad "$name is outside the middle third of the $side edge"
        }
    }
    if {$name in {clk_core div_sync}} {
        dict set south_centre $name [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
}
if {[dict size $south_centre] == 2} {
    set pair [dict values $south_centre]
    set middle [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
    if {abs([lindex $pair 0] - [lindex $pair 1]) > $dbu || abs($middle - ([$die xMin] + [$die xMax]) / 2.0) > 2 * $dbu} {
        lappend bad "clk_core and div_sync are not side by side at the south centre"
    }
} else {
    lappend bad "clk_core or div_sync is missing"
}
result [expr {![llength $bad]}] pin_sides \
    [expr {[llength $bad] ? "[llength $bad] faults, such as [lindex $bad 0]" : "west, east and south pins on their edges"}]

# Scan chains: from each scan_in through scan flops and lockup latches to its
# scan_out, across the buffers and inverters that repair put on the way
proc scan_load {net} {
    set found {}
    set nets [list $net]
    for {set i 0} {$i < [llength $nets] && $i < 1000} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^DLL} $master])} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $found $nets]
}
set flops [lmap inst $cells {expr {[regexp {^SDF} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
set bad {}
set visited {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend bad "chain $chain has no ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
        lassign [scan_load $net] loads reached
        if {[$scan_out getNet] in $reached} break
        if {[llength $loads] != 1} {
            lappend bad "chain $chain has [llength $loads] scan loads on [$net getName]"
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {[dict exists $visited [$inst getName]]} {
            lappend bad "chain $chain meets [$inst getName] twice"
            break
        }
        dict set visited [$inst getName] $chain
        set output [$inst findITerm [expr {[regexp {^DLL} [[$inst getMaster] getName]] ? "Q" : "QN"}]]
        set net [$output getNet]
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
            incr length
            set last [$inst getName]
        }
        if {$net eq "NULL"} {
            lappend bad "chain $chain stops at [$inst getName]"
            break
        }
    }
    if {[regexp {\.stage1(_reg)?(\[\d+\])?(\$.*)?$} $last]} {
        lappend bad "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
set missing [llength [lmap flop $flops {expr {[dict exists $visited $flop] ? [continue] : $flop}}]]
if {$missing} {
    lappend bad "$missing scan flops are on no chain"
}
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    lappend bad "there is no scan_en net"
} else {
    # Nets of scan_en's buffer tree, in its own polarity
    set upright [dict create [$scan_enable getNet] 1]
    set waiting [list [$scan_enable getNet] 0]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net inverted]
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} $master]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set flipped [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
            if {!$flipped} {
                dict set upright $output 1
            }
            lappend waiting $output $flipped
        }
    }
    set loose 0
    foreach inst $cells {
        if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $upright [[$inst findITerm SE] getNet]]} {
            incr loose
        }
    }
    if {$loose} {
        lappend bad "$loose scan flops have their enable off scan_en"
    }
}
result [expr {[llength $flops] && ![llength $bad]}] scan_chains \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "$chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops hold all [llength $flops]"}]

# Routing layers
set bad {}
foreach {name value} [list MIN_ROUTING_LAYER [lindex $routing_layers 0] MAX_ROUTING_LAYER [lindex $routing_layers 1]] {
    if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
        lappend bad "$name is not $value"
    }
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $routing_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $supply_layer} {
                    lappend bad "supply pin [$bterm getName] is on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
                lappend bad "pin [$bterm getName] is on [$layer getName]"
            }
        }
    }
}
result [expr {![llength $bad]}] routing_layers \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "signals on [join $routing_layers { to }], supply pins on $supply_layer"}]

# Supplies: every cell and macro on VDD and VSS
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
result [expr {!$open}] supplies [expr {$open ? "$open supply pins are unconnected" : "every supply pin is connected"}]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
