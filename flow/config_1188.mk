# chan at 1.1875 GHz: the released settings, and below what the grade changes

include flow/config.mk

# Synthesis
export SYNTH_NETLIST_FILES = build/synth_1188/chan.v
export SDC_FILE = constraints/chan_1188_func.sdc

# Floorplan
# The released core, so that the grade drops into the same place in the SoC
export CORE_SIZE = 225.99 150.66
# Switching power rises by 19/17 and the SRAMs count 1.68 mW each, which
# would take the drop to about 7.4 mV on VSS and 6.9 mV on VDD. The worst
# drops sit where a rail reaches its M5 strap through one stacked via, so the
# core's M5 and M6 straps come closer.
export PDN_STRAP_PITCH = 2.16

# Clock tree and the repairs behind it
export REPAIR_MODE_PIN_TREES = 1
export FUNC_SDC_FILE = constraints/chan_1188_func.sdc
export SHIFT_SDC_FILE = constraints/chan_1188_shift.sdc

# Routing
# Detailed routing starts within 5% of the grade's period.
export ROUTE_SETUP_FLOOR = -42
