# Die and core of chan from the synthesized netlist

# The core is sized so that cells, taps and macros fill 54% of it, with every
# flop counted as the scan flop that replaces it after the floorplan. Aspect
# 3:2, long side east-west. Sizes snap up to whole sites and rows.
set utilization 0.54
set aspect 1.5

# The core starts 2.16 um in, on the grid that the SRAMs are placed on.
set margin 2.16

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master dbu} {
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

# Cell, scan and macro area
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_heights {}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master $dbu]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_heights [expr {[$master getHeight] / double($dbu)}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFF([HL])QNx\d_ASAP7_75t_(\w+)$} [$master getName] -> edge vt]} {
        set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [master_area $scan_master $dbu] - $area}]
        incr flops
    }
}

# Taps
# Each row gets an endcap at both ends and a tap every 50 um (a checkerboard
# at 25 um); a macro cuts the rows beside it and adds up to two endcaps to
# each, so the count errs high.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master $dbu]
proc tap_count {width height row_height macro_heights} {
    set rows [expr {int($height / $row_height)}]
    set taps [expr {$rows * (2 + int($width / 50.0))}]
    foreach macro_height $macro_heights {
        incr taps [expr {2 * int($macro_height / $row_height + 1)}]
    }
    return $taps
}

# Outline, found again as the taps follow it
set width 0.0
set height 0.0
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set total [expr {$cell_area + $scan_area + $taps * $tap_area + $macro_area}]
    set core_area [expr {$total / $utilization}]
    set height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
    set width [expr {ceil($aspect * $height / $site_width) * $site_width}]
    set taps [tap_count $width $height $row_height $macro_heights]
}

# A grade that must fit the released block's place in the SoC keeps its core,
# given as CORE_SIZE, and the utilization is what its netlist makes of it.
if {[info exists ::env(CORE_SIZE)]} {
    lassign $::env(CORE_SIZE) width height
    set taps [tap_count $width $height $row_height $macro_heights]
    puts [format "Outline: core of %s x %s um given, against %.1f um2 at %.0f%% utilization" $width $height \
        $core_area [expr {100 * $utilization}]]
}

puts [format "Outline: cells %.1f um2, scan %.1f um2 (%d flops), taps %.1f um2 (%d), macros %.1f um2" \
    $cell_area $scan_area $flops [expr {$taps * $tap_area}] $taps $macro_area]
puts [format "Outline: core %.3f x %.3f um, %.1f%% utilization" $width $height \
    [expr {100.0 * ($cell_area + $scan_area + $taps * $tap_area + $macro_area) / ($width * $height)}]]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# The flow's first timing repair comes before any step bars cells, so the
# barred list is set here; else that repair swaps cells to SLVT.
set_dont_use $::env(DONT_USE_CELLS)
