# Timing session of chan at one corner, shared by the clock checks
#
# TIMING_DESIGN is an .odb, or a .def read over the LEFs in TIMING_LEFS.
# TIMING_LIBS are the corner's Liberty files, TIMING_SDC the mode's SDC
# (the functional one by default) and TIMING_SPEF, if set, the parasitics.
# Without a SPEF, wires are estimated from the placement.

foreach name {TIMING_DESIGN TIMING_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
}

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
set design $::env(TIMING_DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(TIMING_LEFS) {
        read_lef $lef
    }
    read_def $design
}

# TIMING_IDEAL set to 1 reads a design before its clock tree on ideal clocks.
set ::clock_tree_built [expr {!([info exists ::env(TIMING_IDEAL)] && $::env(TIMING_IDEAL))}]
read_sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "constraints/chan_func.sdc"}]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -placement
}
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "the loaded corner"}]
