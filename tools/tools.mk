# Tools behind the Makefile's steps

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Every run gets 8 threads, pinned to 8 cores.
THREADS ?= 8
CPUS ?= 0-7
PINNED := taskset -c $(CPUS)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) $(PINNED) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# OpenROAD-flow-scripts with the layout tool in place of openroad
ORFS := $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_VARIANT=$(FLOW_VARIANT) WORK_HOME=build/flow NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL))

# Repair hook of the timing ECO, in the layout tool's own command
ECO_REPAIR_TCL := tools/eco_repair.tcl

# A Tcl script in the layout tool
LAYOUT := $(PINNED) $(LAYOUT_TOOL) -threads $(THREADS) -exit
