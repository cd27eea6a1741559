# chan on ASAP7, for OpenROAD-flow-scripts run from the project root

export DESIGN_NAME = chan
export PLATFORM = asap7

# Libraries
# LVT first: it gives the taps, ties and fill. SLVT is there for the clock
# cells that scripts pick, and repair is kept off it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_MASTERS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's barred cells, the x4 flops that have no scan twin, and SLVT.
# The platform sets this list itself, so only override keeps ours.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL

# Synthesis
export SYNTH_NETLIST_FILES = build/synth/chan.v
export SDC_FILE = constraints/chan_func.sdc

# Floorplan
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export IO_CONSTRAINTS = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/pdn.tcl
# Strap pitches: M5 and M6 over the core, M5 over each SRAM, and the M7
# supply pins. The worst drop was 6.6 mV of 7 at these (run 14).
export PDN_STRAP_PITCH = 2.7
export PDN_SRAM_STRAP_PITCH = 1.08
export PDN_PIN_STRAP_PITCH = 5.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# Clock tree and the repairs behind it
export FUNC_SDC_FILE = constraints/chan_func.sdc
export SHIFT_SDC_FILE = constraints/chan_shift.sdc
export PRE_CTS_TCL = flow/cts_prepare.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
	-root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_finish.tcl
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export MIN_CLK_ROUTING_LAYER = M5

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_finish.tcl
export POST_DETAIL_ROUTE_TCL = flow/drt_finish.tcl
export ROUTE_SETUP_FLOOR = -47

# Timing ECO on the routed design
# The flow's margins. Sign-off's extraction reads hold about 5 ps lower than
# the flow's at the same ends, and still met it with 5 ps at these margins
# (run 10). A hold margin of 15 ps put 1,909 ends under it and took 965
# buffers, so it was not kept.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 10

# Finishing
# The fakeregfiles have no layout, like the fakerams.
export GDS_ALLOW_EMPTY = fake.*
