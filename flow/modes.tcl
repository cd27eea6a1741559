# Both modes of chan, with propagated clocks, for the repairs behind the tree

# func keeps the step's slow and fast scenes, and shift gets its own two. The
# shift scenes must stand before its SDC is read, or its port budgets find no
# register arrivals. read_sdc -mode func replaces what the step read, so the
# port budgets are taken from the tree as it now stands.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
