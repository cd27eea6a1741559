# chan: synthesis, layout through placement, and the checks on them

SHELL := bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

PYTHON ?= python3
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/asap7/chan/base
REPORTS := $(FLOW_DIR)/reports/asap7/chan/base

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS := flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/config.mk flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_repair.tcl flow/timing_report.tcl
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach master,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(master).lef)

.PHONY: synth floorplan place early check-floorplan check-floorplan-cases FORCE

# A stage reruns when the content of its inputs changes: its stamp holds their
# hashes and is rewritten, and so dated anew, only when these differ.
restamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Synthesis
synth: $(SYNTH_DIR)/chan.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(call restamp,design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/chan.v: $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),constraints/chan_func.sdc,$(RTL_FILES)) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan: outline, scan flops, pins, SRAMs, taps and power grid
floorplan: $(RESULTS)/2_floorplan.def

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_DIR)/chan.v FORCE
	@$(call restamp,$(SYNTH_DIR)/chan.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) tools/tools.mk)

$(RESULTS)/2_floorplan.def: $(FLOW_DIR)/floorplan.sha256
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/chan.v $(RESULTS)/1_2_yosys.v
	echo "source constraints/chan_func.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	DEF_SOURCE=$(RESULTS)/2_floorplan.odb DEF_TARGET=$@ $(LAYOUT) flow/write_def.tcl

# Placement: timing-driven global placement, scan chains, repair
place: $(RESULTS)/3_place.def

$(FLOW_DIR)/place.sha256: $(RESULTS)/2_floorplan.def FORCE
	@$(call restamp,$(FLOW_DIR)/floorplan.sha256 $(PLACE_SCRIPTS) tools/tools.mk)

$(RESULTS)/3_place.def: $(FLOW_DIR)/place.sha256
	$(ORFS) do-place
	DEF_SOURCE=$(RESULTS)/3_place.odb DEF_TARGET=$@ $(LAYOUT) flow/write_def.tcl
	sed -n '1,/^$$/p' $(REPORTS)/3_place_timing.rpt

# Checks
early: $(RESULTS)/3_place.def
	$(PINNED) signoff run signoff/chan.toml --early $<

check-floorplan: $(RESULTS)/3_place.def
	CHECK_DESIGN=$< CHECK_SETTINGS=flow/config.mk CHECK_LEFS="$(PLATFORM_LEFS)" \
		$(LAYOUT) scripts/check_floorplan.tcl

# Each case is a layout that the check must refuse, with the lines that it
# must print in CASE.expect.
check-floorplan-cases:
	@mkdir -p $(FLOW_DIR)/cases
	@for design in tests/cases/check_floorplan/*.def; do \
		case=$${design%.def}; log=$(FLOW_DIR)/cases/$$(basename $$case).log; \
		if CHECK_DESIGN=$$design CHECK_SETTINGS=$$case.mk CHECK_LEFS="$(PLATFORM_LEFS)" \
			$(LAYOUT) scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "FAIL $$case: the check passed"; exit 1; fi; \
		while read -r line; do \
			grep -qF -- "$$line" $$log || { echo "FAIL $$case: no '$$line' in $$log"; exit 1; }; \
		done < $$case.expect; \
		echo "PASS $$case"; \
	done

include tools/equiv.mk
include scripts/checks.mk

# Landing checks: the RTL's function, the flow through placement with its
# checks, and the placed netlist's equivalence with the RTL
.PHONY: ci ci-function ci-layout

ci: ci-function ci-layout

ci-function:
	$(PINNED) signoff run signoff/chan.toml --only lock,design,bench --out build/signoff/ci-function

ci-layout: place check-floorplan check-floorplan-cases early equiv
