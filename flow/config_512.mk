# chan_512, the wideband derivative at 1.0625 GHz: the released settings, and
# below what a 512-point subband IFFT changes

include flow/config.mk

# Synthesis
export SYNTH_NETLIST_FILES = build/synth_512/chan.v
export SDC_FILE = constraints/chan_512_func.sdc

# Floorplan
# The outline is derived from the netlist at 54% and 3:2 (flow/outline.tcl),
# as for chan; the IFFT's new line joins its group in the north row
# (flow/macros.tcl). The plan puts the power at about 151 mW, which would drop
# about 7.0 mV on the released grid; the grade's pitches are the start.
export PDN_STRAP_PITCH = 2.16
export PDN_SRAM_STRAP_PITCH = 0.54

# Clock tree and the repairs behind it
export FUNC_SDC_FILE = constraints/chan_512_func.sdc
export SHIFT_SDC_FILE = constraints/chan_512_shift.sdc
