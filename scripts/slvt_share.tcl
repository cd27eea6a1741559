# Share of SLVT cells among the standard cells of chan
#
# tclsh scripts/slvt_share.tcl DESIGN.def|NETLIST.v
#
# Every logic, sequential and clock cell counts. Taps, fill and decap are left
# out: they carry no signal, and since they are LVT they would only lower the
# share. Macros are not standard cells.

set limit 35.0
set physical {^(TAPCELL|FILLER|DECAP)}

set design [lindex $argv 0]
if {$design eq ""} {
    puts stderr "usage: tclsh slvt_share.tcl DESIGN.def|NETLIST.v"
    exit 2
}
proc fail {message} {
    puts "FAIL slvt_share: $message"
    exit 1
}

# Instance masters
set masters {}
if {[file extension $design] eq ".def"} {
    set handle [open $design]
    set inside 0
    set declared -1
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
            set inside 1
        } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    }
    close $handle
    if {[llength $masters] != $declared} {
        fail "$design declares $declared components, and [llength $masters] were read"
    }
} else {
    source [file join [file dirname [info script]] netlist.tcl]
    if {[catch {read_netlist $design} message]} {
        fail $message
    }
    set masters [dict values $masters]
}

# Count by flavour
set flavours {}
set left_out 0
set macros 0
foreach master $masters {
    if {![regexp {^(\w+)_ASAP7_75t_([A-Z]+)$} $master -> cell flavour]} {
        incr macros
    } elseif {[regexp $physical $cell]} {
        incr left_out
    } else {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ 0 {*}[dict values $flavours]]
if {!$cells} {
    fail "no standard cells in $design"
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]

puts "Cells of $design: [join [lmap {flavour count} $flavours {format {%s %d} $flavour $count}] {, }];\
    $left_out taps, fill and decap and $macros macros left out"
puts [format "%s slvt_share: %.2f%% of %d standard cells are SLVT (limit %.0f%%)" \
    [expr {$share <= $limit ? "PASS" : "FAIL"}] $share $cells $limit]
exit [expr {$share <= $limit ? 0 : 1}]
