# Hand-off views of chan at one corner: Liberty model, and at SS also the LEF
# abstract and the SDC of each mode

# HANDOFF_CORNER names the corner (slow or fast), HANDOFF_LIBS its Liberty and
# HANDOFF_LIBRARY the model's library name.
# The model is written from HANDOFF_MODEL_SDC, a copy of the functional SDC
# without set_driving_cell, because the model would count the port's driver
# into every arc, and without derates.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The model carries the trees' own delay, not the port's source latency.
set_clock_latency -source 0 [all_clocks]

# The top applies its own on-chip variation to the model's arcs, so the SDC's
# derates come off here. With them the writer put 5% of the clock insertion
# and data path into every input check (21 ps at SS on west_i) but none into
# the clock-to-output arcs.
unset_timing_derate
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $out/chan_$corner.lib

# The abstract and the SDC are written once, with the slow corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/chan.lef

    # Each mode's SDC as the layout resolves it: the first named mode replaces
    # the model's constraints, and shift gets a scene before its SDC is read.
    read_sdc -mode func $::env(FUNC_SDC_FILE)
    set_mode shift
    define_scene shift -mode shift -liberty $::env(HANDOFF_LIBS)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    write_sdc -mode func $out/[file tail $::env(FUNC_SDC_FILE)]
    write_sdc -mode shift $out/[file tail $::env(SHIFT_SDC_FILE)]
}
