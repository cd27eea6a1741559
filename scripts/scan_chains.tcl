# Scan chains of a flat chan netlist, traced from each scan_in through SI pins
#
# tclsh scripts/scan_chains.tcl NETLIST.v INCLUDE.svh
#
# Writes the length (scan flops) and the inversion of every chain as
# SystemVerilog constants for the shift testbench, and a line per chain.

lassign $argv netlist include
if {$netlist eq "" || $include eq ""} {
    puts stderr "usage: tclsh scan_chains.tcl NETLIST.v INCLUDE.svh"
    exit 2
}
proc fail {message} {
    puts "FAIL scan_chains: $message"
    exit 1
}

source [file join [file dirname [info script]] netlist.tcl]
if {[catch {read_netlist $netlist} message]} {
    fail $message
}
foreach port {scan_in scan_out} {
    set width($port) [expr {[dict exists $port_width $port] ? [dict get $port_width $port] : 0}]
}
if {!$width(scan_in) || $width(scan_in) != $width(scan_out)} {
    fail "scan_in has $width(scan_in) bits and scan_out $width(scan_out)"
}
set chains $width(scan_in)

# Scan loads of a net: SI of a scan flop or D of a lockup latch, reached
# through buffers, inverters and assigns, each with the inversion on its way
proc scan_loads {start} {
    global loads masters
    set found {}
    set reached [dict create $start 0]
    set waiting [list $start 0]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net inverted]
        if {![dict exists $loads $net]} continue
        foreach load [dict get $loads $net] {
            lassign $load name pin
            if {$name eq "assign"} {
                set next $pin
                set flipped $inverted
            } else {
                set master [dict get $masters $name]
                if {($pin eq "SI" && [regexp {^SDF} $master]) || ($pin eq "D" && [regexp {^D[LH]L} $master])} {
                    lappend found [list $name $inverted]
                    continue
                }
                if {$pin ne "A" || ![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
                set next [pin_net $name Y]
                set flipped [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]
            }
            if {$next ne "" && ![dict exists $reached $next]} {
                dict set reached $next $flipped
                lappend waiting $next $flipped
            }
        }
    }
    list $found $reached
}

# Trace
set lengths {}
set inversions {}
set on_chain {}
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set end "scan_out\[$chain\]"
    set flops 0
    set latches 0
    set inverted 0
    set first ""
    set last ""
    while 1 {
        lassign [scan_loads $net] found reached
        if {[dict exists $reached $end]} {
            if {[llength $found]} {
                fail "chain $chain reaches $end and also [lindex $found 0 0]"
            }
            set inverted [expr {$inverted ^ [dict get $reached $end]}]
            break
        }
        if {[llength $found] != 1} {
            fail "chain $chain has [llength $found] scan loads on $net after [expr {$last eq {} ? {its scan_in} : $last}]"
        }
        lassign [lindex $found 0] name flipped
        if {[dict exists $on_chain $name]} {
            fail "chain $chain meets $name, which chain [dict get $on_chain $name] has already passed"
        }
        dict set on_chain $name $chain
        set master [dict get $masters $name]
        set inverted [expr {$inverted ^ $flipped}]
        if {[regexp {^SDFH} $master]} {
            incr flops
            set inverted [expr {!$inverted}]
            set net [pin_net $name QN]
            if {$first eq ""} {
                set first $name
            }
            set last $name
        } elseif {[regexp {^DLL} $master]} {
            incr latches
            set net [pin_net $name Q]
        } else {
            # A falling-edge flop or a latch open while its clock is high
            # changes the chain's timing, which the shift testbench does not model.
            fail "chain $chain holds $name ($master), which does not shift on the rising edge"
        }
        if {$net eq ""} {
            fail "chain $chain stops at $name, whose output is open"
        }
    }
    if {!$flops} {
        fail "chain $chain holds no scan flop"
    }
    lappend lengths $flops
    lappend inversions $inverted
    lappend report [format "chain %2d: %4d flops, %2d lockup latches, %s, from %s to %s" \
        $chain $flops $latches [expr {$inverted ? "inverting" : "not inverting"}] $first $last]
}

# Every scan flop on a chain
set missing {}
dict for {name master} $masters {
    if {[regexp {^SDF} $master] && ![dict exists $on_chain $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
}

set handle [open $include w]
puts $handle "// Scan chains of $netlist, written by scripts/scan_chains.tcl"
puts $handle "localparam int ScanChains = $chains;"
puts $handle "localparam int ScanLength \[ScanChains\] = '{[join $lengths {, }]};"
puts $handle "localparam bit ScanInverted \[ScanChains\] = '{[join $inversions {, }]};"
close $handle
puts [join $report "\n"]
puts "scan_chains: $chains chains hold [tcl::mathop::+ {*}$lengths] scan flops"
