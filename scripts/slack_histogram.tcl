# Setup slack of every endpoint under 100 ps, binned by path class: launch
# and capture clock, and the unit that holds the endpoint
#
# Session as in load_timing.tcl, at one corner.

source [file join [file dirname [info script]] load_timing.tcl]

set edges {-50 -25 0 25 50 100}
set labels {"< -50" "-50..-25" "-25..0" "0..25" "25..50" "50..100"}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100]
if {![llength $ends]} {
    puts "FAIL histogram: no endpoint under 100 ps at $corner"
    exit 1
}
array set count {}
set classes {}
foreach end $ends {
    set slack [get_property $end slack]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set launch [expr {$launch eq "" ? "port" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "port" : [get_name $capture]}]
    set endpoint [get_full_name [get_property $end endpoint]]
    set unit [expr {[regexp {^(u_\w+)\.} $endpoint -> name] ? $name : "chan"}]
    set class "$launch -> $capture  $unit"
    if {$class ni $classes} {
        lappend classes $class
        foreach label $labels {
            set count($class,$label) 0
        }
    }
    foreach edge $edges label $labels {
        if {$slack < $edge} {
            incr count($class,$label)
            break
        }
    }
}

puts "Setup slack at $corner of [llength $ends] endpoints under 100 ps, by class (ps)"
set row "%-36s %8s %9s %7s %6s %7s %8s"
puts [format $row class {*}$labels]
foreach class [lsort $classes] {
    puts [format $row $class {*}[lmap label $labels {set count($class,$label)}]]
}
set failing 0
foreach end $ends {
    if {[get_property $end slack] < 0} {
        incr failing
    }
}
set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
puts [format "HISTOGRAM %s: worst %.1f ps, %d endpoints under 0, %d under 100" $corner $worst $failing [llength $ends]]
