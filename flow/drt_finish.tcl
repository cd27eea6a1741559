# Nets that detailed routing left in violation, routed again

# A few violations stay where pins of the SRAMs sit close to their supply
# bars, and the router does not leave the wiring it has. The nets named in the
# report lose their wires and are routed again among the others, up to three
# times.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set nets $name $net
            }
        }
    }
    close $handle
    if {![dict size $nets]} break

    puts "Route finish: round $round routes [dict size $nets] nets again"
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report -verbose 1
}
