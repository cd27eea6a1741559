# chan at 1.1875 GHz: the released settings, and below what the grade changes

include flow/config.mk

# Synthesis
export SYNTH_NETLIST_FILES = build/synth_1188/chan.v
export SDC_FILE = constraints/chan_1188_func.sdc

# Floorplan
# The released core, so that the grade drops into the same place in the SoC
export CORE_SIZE = 225.99 150.66
# Power rises by about 19/17, which would take the drop to about 7.4 mV on
# VSS and 6.9 mV on VDD. The core's M5 and M6 straps come to 2.16 um, which
# read 6.86 and 6.37 mV (run 15), with the worst drops at the 64x64 register
# files, about 2.5 mV above the cells beside them. Twice the M5 straps over
# each SRAM took both rails under 6 mV (run 16). A 4 um M7 pitch as well
# lowered VSS to 5.34 mV but raised VDD at the north edge to 7.22 mV (run 17),
# so the M7 supply pins keep their released 5 um pitch.
export PDN_STRAP_PITCH = 2.16
export PDN_SRAM_STRAP_PITCH = 0.54

# Clock tree and the repairs behind it
export REPAIR_MODE_PIN_TREES = 1
export FUNC_SDC_FILE = constraints/chan_1188_func.sdc
export SHIFT_SDC_FILE = constraints/chan_1188_shift.sdc

# Routing
# Detailed routing starts within 5% of the grade's period.
export ROUTE_SETUP_FLOOR = -42
