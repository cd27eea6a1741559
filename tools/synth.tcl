# Synthesis of chan: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries
# Standard cells at SS, LVT first because the first library sets the units.
# SLVT is read only for the cells that the RTL instantiates (clock muxes),
# and is barred from mapping below.
foreach vt {L R SL} {
    set flavour [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}

# SRAM macros, last
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cells kept out of mapping
# The platform's fractional and scan cells stay barred as in layout. DFFHQx4
# and DFFLQx4 have no scan twin, and scan flops replace every flop after the
# floorplan. Instantiated cells (clock gates, the SLVT clock muxes) are kept.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

set_thread_count 8

# Design
read_rtl -top chan {*}$rtl_files

# Registers stay one to one with the RTL, in their own polarity, so that
# scan, equivalence and the sign-off register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Units keep their names in the flat netlist for the cell counts.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# Netlist and reports
write_netlist -flat -paths $out_dir/chan.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Cells by unit, from the flat netlist, whose names begin with the unit
set area_of {}
foreach cell [get_lib_cells *] {
    dict set area_of [get_name $cell] [get_property $cell area]
}
array set count {}
set units {}
set netlist [open $out_dir/chan.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name] || ![dict exists $area_of $cell]} continue
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "chan"}]
    if {$unit ni $units} {
        lappend units $unit
        foreach key {cells registers logic macros area} {
            set count($unit,$key) 0
        }
    }
    if {[regexp {^fake} $cell]} {
        incr count($unit,macros)
        continue
    }
    incr count($unit,cells)
    incr count($unit,[expr {[regexp {^DFF} $cell] ? "registers" : "logic"}])
    set count($unit,area) [expr {$count($unit,area) + [dict get $area_of $cell]}]
}
close $netlist
set report [open $out_dir/units.txt w]
set row "%-12s %8s %10s %8s %7s %10s"
puts $report [format $row unit cells registers logic macros area_um2]
foreach key {cells registers logic macros area} {
    set count(total,$key) 0
}
foreach unit [concat [lsort $units] total] {
    puts $report [format $row $unit $count($unit,cells) $count($unit,registers) $count($unit,logic) \
        $count($unit,macros) [format %.1f $count($unit,area)]]
    foreach key {cells registers logic macros area} {
        set count(total,$key) [expr {$count(total,$key) + $count($unit,$key)}]
    }
}
close $report
