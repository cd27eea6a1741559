# Start of the divider flops for the reset testbench on a flat chan netlist
#
# tclsh scripts/divider_start.tcl NETLIST.v INCLUDE.svh
#
# The divider count has no reset, so in four-state simulation of gates it stays
# unknown from power-up, and every divided clock and the datapath reset with
# it. The include holds each divider flop's output at 1 over the first two
# clk_core edges, which leaves the count at a known value, as it always is on
# silicon.

lassign $argv netlist include
if {$netlist eq "" || $include eq ""} {
    puts stderr "usage: tclsh divider_start.tcl NETLIST.v INCLUDE.svh"
    exit 2
}
proc fail {message} {
    puts "FAIL divider_start: $message"
    exit 1
}

source [file join [file dirname [info script]] netlist.tcl]
if {[catch {read_netlist $netlist} message]} {
    fail $message
}

# Instance that drives a net, through buffers and inverters
proc source_flop {net} {
    global loads masters
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach load [expr {[dict exists $loads $net] ? [dict get $loads $net] : {}}] {
            lassign $load name pin
            if {$name ne "assign" && $pin in {Y Q QN}} {
                set driver $name
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [dict get $masters $driver]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return ""
        }
        set net [pin_net $driver A]
    }
    return ""
}

set flops {}
foreach mux {u_div2_mux u_div4_mux} {
    set name "u_clocks.$mux.u_ao22"
    if {![dict exists $masters $name]} {
        fail "no clock mux $name"
    }
    set flop [source_flop [pin_net $name A1]]
    if {$flop eq ""} {
        fail "no divider flop behind $name"
    }
    lappend flops $flop
}

set handle [open $include w]
puts $handle "// Divider flops of $netlist, written by scripts/divider_start.tcl"
puts $handle "initial begin"
foreach flop $flops {
    puts $handle "  force dut.\\$flop .QN = 1'b1;"
}
puts $handle "  repeat (2) @(posedge clk_core);"
foreach flop $flops {
    puts $handle "  release dut.\\$flop .QN;"
}
puts $handle "end"
close $handle
puts "divider_start: [join $flops {, }]"
