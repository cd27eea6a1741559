# Liberty model against the flat layout: each port arc of the read-back
# report must agree within a tolerance
#
# usage: tclsh handoff_compare.tcl READBACK_TXT [TOLERANCE_PS]
# Reads the READBACK flat and READBACK model lines that handoff_readback.tcl
# prints, pairs them by corner and port, and prints one COMPARE line per
# figure. Ends with 1 on a pair that differs by more than the tolerance, a port
# that only one view reports, or a line it cannot read.

lassign $argv report tolerance
if {$tolerance eq ""} {
    set tolerance 2.0
}
set file [open $report]
set figures {}
set read 0
while {[gets $file line] >= 0} {
    if {![string match "READBACK flat *" $line] && ![string match "READBACK model *" $line]} continue
    if {[regexp {^READBACK flat unannotated} $line]} continue
    if {[regexp {^READBACK (flat|model)\s+(\S+)\s+(\S+)\s+setup\s+(-?[\d.]+) hold\s+(-?[\d.]+)} $line \
            -> view corner port first second]} {
        dict set figures $corner $port $view [list setup $first hold $second]
    } elseif {[regexp {^READBACK (flat|model)\s+(\S+)\s+(\S+)\s+c2o max\s+(-?[\d.]+) min\s+(-?[\d.]+)} $line \
            -> view corner port first second]} {
        dict set figures $corner $port $view [list max $first min $second]
    } else {
        puts "FAIL cannot read: $line"
        exit 1
    }
    incr read
}
close $file
if {!$read} {
    puts "FAIL no port arcs in $report"
    exit 1
}

set worst 0.0
set failed 0
dict for {corner ports} $figures {
    dict for {port views} $ports {
        if {![dict exists $views flat] || ![dict exists $views model]} {
            puts "FAIL $corner $port: only [dict keys $views] reported"
            set failed 1
            continue
        }
        foreach {name flat} [dict get $views flat] {
            set model [dict get $views model $name]
            set difference [expr {$model - $flat}]
            puts [format "COMPARE %-4s %-12s %-5s flat %8.1f model %8.1f difference %6.1f ps" \
                $corner $port $name $flat $model $difference]
            if {abs($difference) > abs($worst)} {
                set worst $difference
            }
            if {abs($difference) > $tolerance} {
                set failed 1
            }
        }
    }
}
if {$failed} {
    puts [format "FAIL the model departs from the flat timing by up to %.1f ps (tolerance %.1f ps)" $worst $tolerance]
    exit 1
}
puts [format "PASS model within %.1f ps of the flat timing (tolerance %.1f ps)" $worst $tolerance]
