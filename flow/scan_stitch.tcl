# Scan chains of chan, stitched by location after global placement

# The scan flops are cut into 16 vertical stripes of equal flop count, one
# chain each, from its scan_in at the south edge and back to its scan_out. In
# a stripe the chain takes one clock branch after the other, each up the west
# half of its flops and down the east half. clk_cfg is bounded only against
# clk_core, and the chain ends are timed on clk_core, so the clk_cfg flops go
# between the two halves of the clk_core flops. Where the chain leaves a
# branch, and behind each divider flop, a lockup latch (DLLx1, open while its
# clock is low) holds the bit for half a cycle. A synchronizer's stages stay
# together, first stage first. The flops have only QN, so the chains invert.
set chains 16
# A synchronizer's registers are stage1, stage2 .. of one chan_sync, with a
# bit index and synthesis's register tag behind.
set sync_stage {^(.*)\.stage(\d+)(?:_reg)?(\[\d+\])?(?:\$.*)?$}
set clock_muxes {core u_core_mux div2 u_div2_mux div4 u_div4_mux cfg u_cfg_mux}
set branch_order {div2 div4 core}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Driver of a net: {inst INST}, {port NAME} or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    return {}
}

# Through buffers and inverters to the instance that drives a pin
proc source_cell {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [net_driver $net] kind driver
        if {$kind ne "inst"} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Clock branch of a clock pin: the clock mux behind it, through buffers,
# inverters and clock gates
proc clock_branch {iterm clock_muxes} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return "port $driver"
        } elseif {$kind ne "inst"} {
            return "open"
        }
        set name [$driver getName]
        foreach {branch mux} $clock_muxes {
            if {[string match "*.$mux.*" ".$name"]} {
                return $branch
            }
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "cell $name"
        }
    }
    return "open"
}

# Net on an output pin, made if the pin has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}
if {![dict size $flops]} {
    error "no scan flops to stitch"
}

# Divider flops: those that feed the divided clocks' muxes
set dividers {}
foreach inst [$block getInsts] {
    if {![regexp {\.u_div[24]_mux\.} ".[$inst getName]."] || ![regexp {^AO22} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set source [source_cell $iterm]
        if {$source ne "" && [dict exists $flops [$source getName]]} {
            dict set dividers [$source getName] 1
        }
    }
}
if {[dict size $dividers] != 2} {
    error "found [dict size $dividers] divider flops, not 2: [dict keys $dividers]"
}

# Synchronizers: stages 1, 2 .. of one chan_sync bit, by name
set synchronizers {}
dict for {name inst} $flops {
    if {[regexp $sync_stage $name -> prefix stage index]} {
        dict set synchronizers "$prefix$index" $stage $inst
    }
}

# Units: a flop, a synchronizer's stages in order, or a divider flop with its lockup
set units {}
set taken {}
set unit_of {}
dict for {key stages} $synchronizers {
    set members [lmap stage [lsort -integer [dict keys $stages]] {dict get $stages $stage}]
    if {[llength $members] < 2 || ![dict exists $stages 1]} {
        error "synchronizer $key has stages [dict keys $stages]"
    }
    dict set unit_of [[lindex $members 0] getName] $members
    foreach member $members {
        dict set taken [$member getName] 1
    }
}
dict for {name inst} $flops {
    if {[dict exists $unit_of $name]} {
        set members [dict get $unit_of $name]
    } elseif {[dict exists $taken $name]} {
        continue
    } else {
        set members [list $inst]
    }
    set branch [clock_branch [$inst findITerm CLK] $clock_muxes]
    foreach member $members {
        if {[clock_branch [$member findITerm CLK] $clock_muxes] ne $branch} {
            error "[$member getName] is clocked apart from [$inst getName]"
        }
    }
    set box [$inst getBBox]
    lappend units [dict create members $members branch $branch \
        x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        lockup [dict exists $dividers $name] size [llength $members]]
}
puts "Scan stitch: [dict size $synchronizers] synchronizers kept together"

proc by_x {a b} {
    expr {[dict get $a x] < [dict get $b x] ? -1 : [dict get $a x] > [dict get $b x]}
}
proc by_y {a b} {
    expr {[dict get $a y] < [dict get $b y] ? -1 : [dict get $a y] > [dict get $b y]}
}

# Stripes of equal flop count, west to east
set per_chain [expr {double([dict size $flops]) / $chains}]
set stripes [lrepeat $chains {}]
set count 0
foreach unit [lsort -command by_x $units] {
    set chain [expr {min($chains - 1, int($count / $per_chain))}]
    lset stripes $chain [concat [lindex $stripes $chain] [list $unit]]
    incr count [dict get $unit size]
}

# West half of some units going north, east half going south
proc halves {units} {
    set middle [dict get [lindex [lsort -command by_x $units] [expr {[llength $units] / 2}]] x]
    set west {}
    set east {}
    foreach unit $units {
        if {[dict get $unit x] < $middle} {
            lappend west $unit
        } else {
            lappend east $unit
        }
    }
    list [lsort -command by_y $west] [lsort -decreasing -command by_y $east]
}
# Order of the units of a stripe
proc stripe_order {stripe branch_order} {
    set by_branch {}
    foreach unit $stripe {
        dict lappend by_branch [dict get $unit branch] $unit
    }
    foreach branch [dict keys $by_branch] {
        if {$branch ni $branch_order} {
            lappend branch_order $branch
        }
    }
    set ordered {}
    foreach branch $branch_order {
        if {![dict exists $by_branch $branch] || $branch eq "cfg"} continue
        lassign [halves [dict get $by_branch $branch]] west east
        if {$branch eq "core" && [dict exists $by_branch cfg]} {
            lappend west {*}[concat {*}[halves [dict get $by_branch cfg]]]
        }
        lappend ordered {*}$west {*}$east
    }
    if {[dict exists $by_branch cfg] && ![dict exists $by_branch core]} {
        error "a stripe holds clk_cfg flops but no clk_core flop to put them between"
    }
    return $ordered
}

# Branches met one after the other in each chain
proc branch_steps {order} {
    set steps {}
    foreach unit $order next [lrange $order 1 end] {
        if {$next ne "" && [dict get $next branch] ne [dict get $unit branch]} {
            lappend steps "[dict get $unit branch] [dict get $next branch]"
        }
    }
    return $steps
}

# Stitching
set latches 0
set branch_changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [stripe_order [lindex $stripes $chain] $branch_order]
    foreach step [branch_steps $order] {
        if {"cfg" in $step && "core" ni $step} {
            error "chain $chain would step from [lindex $step 0] to [lindex $step 1], which no constraint bounds"
        }
    }
    if {[dict get [lindex $order 0] branch] eq "cfg" || [dict get [lindex $order end] branch] eq "cfg"} {
        error "chain $chain would start or end on a clk_cfg flop"
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    # The port reaches its first flop with almost no delay, and the flow's hold
    # margin did not cover the routed wire (6 ps short at FF in run 03), so each
    # chain input goes through a hold cell of its own.
    set first [lindex [dict get [lindex $order 0] members] 0]
    set delay [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] "scan_in_delay_$chain"]
    [$delay findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_delay_${chain}_y"]
    [$delay findITerm Y] connect $previous
    set location [$first getLocation]
    $delay setLocation [lindex $location 0] [lindex $location 1]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1

    set link 0
    foreach unit $order next [lrange $order 1 end] {
        foreach member [dict get $unit members] {
            [$member findITerm SI] connect $previous
            set previous [output_net [$member findITerm QN] "scan_chain${chain}_[incr link]"]
        }
        set leaving [expr {$next ne "" && [dict get $next branch] ne [dict get $unit branch]}]
        if {!$leaving && ![dict get $unit lockup]} continue
        incr branch_changes $leaving

        set last [lindex [dict get $unit members] end]
        regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> flavour
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavour] "scan_lockup_${chain}_[incr latches]"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [output_net [$latch findITerm Q] "scan_lockup_${chain}_${latches}_q"]
        set location [$last getLocation]
        $latch setLocation [lindex $location 0] [lindex $location 1]
        $latch setPlacementStatus PLACED
    }

    # scan_out is tied low in the RTL: the tie goes and the chain end takes its place.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set iterms [$tied getITerms]
        if {![llength [$tied getBTerms]] && [llength $iterms] == 1} {
            set tie [[lindex $iterms 0] getInst]
            if {[regexp {^TIE} [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }

    # The chain end also feeds logic, so the port gets a buffer of its own,
    # which sign-off asks of every output.
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_buffer_${chain}_y"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set location [[lindex [dict get [lindex $order end] members] end] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}

# The latches, buffers and hold cells join the supply nets like every other cell.
global_connect

puts "Scan stitch: [dict size $flops] flops in $chains chains, $latches lockup latches ($branch_changes at branch changes)"
