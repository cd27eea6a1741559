# Timing at global route, and the bar for going on to detailed routing

source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt slow
write_hold_report $::env(REPORTS_DIR)/5_1_grt_hold.rpt {slow fast shift_slow shift_fast}

# Detailed routing is only worth its time near timing closure: a run whose
# setup slack at SS lies below the floor stops here.
set worst [worst_of [find_timing_paths -path_delay max -group_path_count 1 -corner slow]]
if {$worst < $::env(ROUTE_SETUP_FLOOR)} {
    error [format "setup slack at global route is %.1f ps, below the floor of %s ps" $worst $::env(ROUTE_SETUP_FLOOR)]
}
