# SRAM placement of chan

# The SRAMs stand along the north and south edges in the order of the data
# flow, west to east. Their pins are all on one vertical edge (west in R0), so
# two macros of a group face each other: the west one MY, the east one R0,
# with a channel between their pin edges. A lone macro is R0. The north
# groups are spread with equal gaps, and the south groups stand under theirs.
# The IFFT's lines follow IFFT_MAX_POINTS: at 128 points only the south one is
# left, which stays centred between the spectrum and the reorder buffers.
set channel 12.0
set mouth 6.0

# Groups: name, master, instance pattern
set north_groups {
    overlap fakeregfile_128x64 {u_input\.(.*\.)?u_ovl[01]\.(.*\.)?u_macro}
    fft_first fakeregfile_128x64 {u_fft\.(.*\.)?u_dl1[ab]\.(.*\.)?u_macro}
    fft_second fakeregfile_128x64 {u_fft\.(.*\.)?u_dl2\.(.*\.)?u_macro}
    spectrum fakeram_256x128 {u_spectrum\.(.*\.)?u_bank[01]\.(.*\.)?u_macro}
    ifft fakeregfile_* {u_ifft\.(.*\.)?u_dl[01]\.(.*\.)?u_macro}
    reorder fakeregfile_128x64 {u_reorder\.(.*\.)?u_buf[01]\.(.*\.)?u_macro}
}
set south_groups {
    overlap fakeregfile_128x64 {u_input\.(.*\.)?u_ovl[23]\.(.*\.)?u_macro}
    fft_later fakeregfile_64x64 {u_fft\.(.*\.)?u_dl[34]\.(.*\.)?u_macro}
    weight fakeram_256x64 {u_weight\.(.*\.)?u_table\.(.*\.)?u_macro}
    ifft fakeregfile_64x64 {u_ifft\.(.*\.)?u_dl2\.(.*\.)?u_macro}
    reorder fakeregfile_128x64 {u_reorder\.(.*\.)?u_buf[23]\.(.*\.)?u_macro}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]

# Macros stand on whole rows with their M4 pins on track: 2.16 um is 8 rows
# of 0.27 um and 45 M4 tracks of 0.048 um, and the core starts on that grid.
set pin_grid 2.16

# Across the rows a macro snaps west to a 0.432 um grid (sites, and the
# 0.036 and 0.048 um track pitches of M3 to M5). Its pins are 0.024 um squares
# whose supply bars end 0.024 um further in, and an M5 track just inside a pin
# has the router drop vias there that short to the bars. So each orientation
# gets the offset that puts the nearest M5 track just outside its pin column:
# 0.006 um west of it in R0 and 0.004 um east of it in MY.
set column_grid 0.432
set column_offset {R0 0.162 MY 0.0}

# Macros of a group, by master and name (generate branches may stand between
# the unit, the wrapper and the macro), west to east by name
proc group_macros {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $master [[$inst getMaster] getName]] && [regexp "^$pattern\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst dbu} {
    expr {[[$inst getMaster] getWidth] / double($dbu)}
}

proc group_width {macros channel dbu} {
    set width [expr {$channel * ([llength $macros] - 1)}]
    foreach inst $macros {
        set width [expr {$width + [macro_width $inst $dbu]}]
    }
    return $width
}

# Places a group from its west edge x; north groups hang from the core top.
# Returns the soft blockage over the channel that its pin edges face.
proc place_group {macros x side geometry} {
    dict with geometry {}
    set orients [expr {[llength $macros] == 2 ? {MY R0} : {R0}}]
    foreach inst $macros orient $orients {
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        set origin [expr {$core_left + [dict get $column_offset $orient]}]
        set x [expr {$origin + floor(($x - $origin) / $column_grid + 1e-6) * $column_grid}]
        if {$side eq "north"} {
            set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $pin_grid) * $pin_grid}]
        } else {
            set y $core_bottom
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + [macro_width $inst $dbu] + $channel}]
    }

    # The blockage keeps placement out of the channel and its mouth, which
    # leaves the pins' wiring and the hold buffers room.
    set box [[lindex $macros 0] getBBox]
    if {[llength $macros] == 2} {
        set other [[lindex $macros 1] getBBox]
        set x1 [$box xMax]
        set x2 [$other xMin]
        set depth [expr {min([$box getDY], [$other getDY])}]
    } else {
        set x1 [expr {[$box xMin] - round($channel * $dbu)}]
        set x2 [$box xMin]
        set depth [$box getDY]
    }
    set depth [expr {$depth + round($mouth * $dbu)}]
    if {$side eq "north"} {
        set y2 [$box yMax]
        set y1 [expr {$y2 - $depth}]
    } else {
        set y1 [$box yMin]
        set y2 [expr {$y1 + $depth}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
    $blockage setSoft
    return $blockage
}

set geometry [dict create dbu $dbu channel $channel mouth $mouth core_left $core_left \
    core_bottom $core_bottom core_top $core_top site_width $site_width pin_grid $pin_grid \
    column_grid $column_grid column_offset $column_offset]

# North row
set north {}
set used 0.0
foreach {name master pattern} $north_groups {
    set macros [group_macros $block $master $pattern]
    if {![llength $macros]} {
        if {$name ne "ifft"} {
            error "no $master matches $pattern"
        }
        continue
    }
    dict set north $name $macros
    set used [expr {$used + [group_width $macros $channel $dbu]}]
}
set gap [expr {($core_right - $core_left - $used) / ([dict size $north] - 1)}]
if {$gap < $channel} {
    utl::warn FLW 901 [format "North SRAM groups are %.1f um apart, under the %.1f um channel" $gap $channel]
}
set x $core_left
set north_x {}
dict for {name macros} $north {
    dict set north_x $name $x
    place_group $macros $x north $geometry
    set x [expr {$x + [group_width $macros $channel $dbu] + $gap}]
}

# South row
# Overlap buffer and FFT lines under theirs, the reorder buffers flush east
# under theirs, the IFFT line centred between the spectrum banks and the
# reorder buffers, and the weight table one channel west of it.
set south {}
foreach {name master pattern} $south_groups {
    set macros [group_macros $block $master $pattern]
    if {![llength $macros]} {
        error "no $master matches $pattern"
    }
    dict set south $name $macros
}
place_group [dict get $south overlap] [dict get $north_x overlap] south $geometry
place_group [dict get $south fft_later] [dict get $north_x fft_first] south $geometry
set reorder [dict get $south reorder]
place_group $reorder [expr {$core_right - [group_width $reorder $channel $dbu]}] south $geometry
set ifft [dict get $south ifft]
set spectrum_end [expr {[dict get $north_x spectrum] + [group_width [dict get $north spectrum] $channel $dbu]}]
set ifft_x [expr {([dict get $north_x reorder] + $spectrum_end - [group_width $ifft $channel $dbu]) / 2}]
place_group $ifft $ifft_x south $geometry
set weight [dict get $south weight]
place_group $weight [expr {$ifft_x - $channel - [group_width $weight $channel $dbu]}] south $geometry

# Every SRAM has its place in the plan.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] has no place among the SRAM groups"
    }
}
