# chan_lp, the low-power configuration at 1.0625 GHz: the released settings,
# and below what it changes

include flow/config.mk

# Synthesis
export SYNTH_NETLIST_FILES = build/synth_lp/chan.v
export SDC_FILE = constraints/chan_lp_func.sdc

# Floorplan
# The released core, so that the configuration drops into the same place
export CORE_SIZE = 225.99 150.66

# Clock tree and the repairs behind it
# The clock scripts find the SRAM clock gates and stand each by its macro's
# clock pin, where the released block has a buffer.
export FUNC_SDC_FILE = constraints/chan_lp_func.sdc
export SHIFT_SDC_FILE = constraints/chan_lp_shift.sdc
