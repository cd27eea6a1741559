# Placed utilization of chan and its local density in square bins
#
# CHECK_DESIGN is an .odb, or a .def read over the LEFs in CHECK_LEFS.
# CHECK_DENSITY_MAP, if set, names a file for the density of every bin.

set density_limit 0.65
set bin_um 20.0
set physical {^(FILLER|DECAP)}

proc fail {message} {
    puts "FAIL utilization: $message"
    exit 1
}

if {![info exists ::env(CHECK_DESIGN)] || $::env(CHECK_DESIGN) eq ""} {
    fail "CHECK_DESIGN is not set"
}
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    fail "$design has no core area"
}

# Utilization: standard cells and taps, and the macros' area inside the core.
# Fill and decap are left out, so that the figure means the same after routing.
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $physical [$master getName]]} continue
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        set macro_area [expr {$macro_area + max(0, $width) * max(0, $height)}]
    } else {
        set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
        lappend cells $box
    }
}
if {![llength $cells]} {
    fail "$design has no placed standard cells"
}
set um2 [expr {double($dbu) * $dbu}]
puts [format "utilization: %.1f%% of the core (%.0f um2 of cells and taps, %.0f um2 of macros, core %.0f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] [expr {$core_area / $um2}]]

# Local density: cell area over row area in each bin. A bin that rows cover
# less than a third of (beside a macro or at the core's edge) is left out,
# because a few cells there give a density with no meaning.
set bin [expr {round($bin_um * $dbu)}]
set columns [expr {int(ceil([$core dx] / double($bin)))}]
set lines [expr {int(ceil([$core dy] / double($bin)))}]
proc add_box {array box} {
    upvar #0 $array area bin bin core core columns columns lines lines
    set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
    set first_line [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set last_line [expr {min($lines - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        set x0 [expr {[$core xMin] + $column * $bin}]
        set width [expr {min([$box xMax], $x0 + $bin) - max([$box xMin], $x0)}]
        for {set line $first_line} {$line <= $last_line} {incr line} {
            set y0 [expr {[$core yMin] + $line * $bin}]
            set height [expr {min([$box yMax], $y0 + $bin) - max([$box yMin], $y0)}]
            if {$width <= 0 || $height <= 0} continue
            set key $column,$line
            if {![info exists area($key)]} {
                set area($key) 0.0
            }
            set area($key) [expr {$area($key) + double($width) * $height}]
        }
    }
}
array set row_area {}
array set used_area {}
foreach row [$block getRows] {
    add_box row_area [$row getBBox]
}
if {![array size row_area]} {
    fail "$design has no rows"
}
foreach box $cells {
    add_box used_area $box
}

set densities {}
foreach key [array names row_area] {
    if {$row_area($key) < $bin * $bin / 3.0} continue
    set used [expr {[info exists used_area($key)] ? $used_area($key) : 0.0}]
    lassign [split $key ,] column line
    lappend densities [list [expr {$used / $row_area($key)}] \
        [expr {([$core xMin] + $column * $bin) / double($dbu)}] [expr {([$core yMin] + $line * $bin) / double($dbu)}]]
}
set densities [lsort -real -decreasing -index 0 $densities]
if {[info exists ::env(CHECK_DENSITY_MAP)] && $::env(CHECK_DENSITY_MAP) ne ""} {
    set handle [open $::env(CHECK_DENSITY_MAP) w]
    puts $handle "# Density of each $bin_um um bin of $design, highest first: density, x and y of the lower left corner (um)"
    foreach entry $densities {
        puts $handle [format "%.3f %8.1f %8.1f" {*}$entry]
    }
    close $handle
}
if {![llength $densities]} {
    fail "no bin of $design is a third covered by rows"
}
lassign [lindex $densities 0] worst x y
set ok [expr {$worst <= $density_limit}]
puts [format "%s local_density: %.1f%% in the %.0f um bin at (%.0f, %.0f) (limit %.0f%%, %d bins)" \
    [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $worst}] $bin_um $x $y [expr {100 * $density_limit}] [llength $densities]]
foreach entry [lrange $densities 1 4] {
    puts [format "next: %.1f%% in the bin at (%.0f, %.0f)" [expr {100 * [lindex $entry 0]}] [lindex $entry 1] [lindex $entry 2]]
}
exit [expr {$ok ? 0 : 1}]
