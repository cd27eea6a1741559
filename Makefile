# chan: synthesis, layout to GDS, sign-off and the checks on them

SHELL := bash
.SHELLFLAGS := -o pipefail -c

# Grades: chan is the released block at 1.0625 GHz, chan_1188 the 1.1875 GHz
# grade, chan_lp the low-power configuration at 1.0625 GHz and chan_512 the
# wideband derivative with a 512-point subband IFFT. Each has its own
# constraints, flow settings, build folders and sign-off configuration; the
# targets below build the one named by GRADE.
GRADES := chan chan_1188 chan_lp chan_512
GRADE ?= chan
GRADE_SUFFIX := $(patsubst chan%,%,$(GRADE))
FLOW_VARIANT := $(if $(GRADE_SUFFIX),$(patsubst _%,%,$(GRADE_SUFFIX)),base)
FLOW_CONFIG := flow/config$(GRADE_SUFFIX).mk
FLOW_SETTINGS := $(sort flow/config.mk $(FLOW_CONFIG))
FUNC_SDC := constraints/$(GRADE)_func.sdc
SHIFT_SDC := constraints/$(GRADE)_shift.sdc
SIGNOFF_CONFIG := signoff/$(GRADE).toml

include tools/tools.mk

PYTHON ?= python3
PYTHON_EXE ?= python3
SYNTH_DIR := build/synth$(GRADE_SUFFIX)
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/asap7/chan/$(FLOW_VARIANT)
REPORTS := $(FLOW_DIR)/reports/asap7/chan/$(FLOW_VARIANT)
STAMPS := $(FLOW_DIR)/$(if $(GRADE_SUFFIX),stamps$(GRADE_SUFFIX)/,)

# The low-power configuration's and the derivative's RTL is the released RTL,
# changed as below, in a copy under build/ that the design file names.
DESIGN_JSON := $(if $(filter chan_lp chan_512,$(GRADE)),designs/$(GRADE).json,design.json)
PATCHED_RTL := $(if $(filter chan_lp chan_512,$(GRADE)),build/rtl$(GRADE_SUFFIX)/patched.sha256)
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES := $(sort constraints/chan_func.sdc constraints/chan_shift.sdc constraints/chan_common.sdc \
	$(FUNC_SDC) $(SHIFT_SDC) $(wildcard constraints/$(GRADE).sdc))
FLOORPLAN_SCRIPTS := $(FLOW_SETTINGS) flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_SETTINGS) flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_repair.tcl flow/timing_report.tcl
CTS_SCRIPTS := $(FLOW_SETTINGS) flow/cts_prepare.tcl flow/cts_finish.tcl flow/modes.tcl flow/timing_report.tcl
ROUTE_SCRIPTS := $(FLOW_SETTINGS) flow/grt_prepare.tcl flow/grt_finish.tcl flow/drt_finish.tcl flow/modes.tcl \
	flow/timing_report.tcl
ECO_SCRIPTS := $(FLOW_SETTINGS) flow/eco.tcl flow/modes.tcl $(ECO_REPAIR_TCL)
FINAL_SCRIPTS := $(FLOW_SETTINGS)
HANDOFF_DIR := $(FLOW_DIR)/handoff$(GRADE_SUFFIX)
CHECKS_DIR := build/checks$(GRADE_SUFFIX)
IMAGES_DIR := $(FLOW_DIR)/images$(GRADE_SUFFIX)
CORNER_LIBS_slow = $(foreach flavour,LVT RVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
	$(foreach master,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
CORNER_LIBS_fast = $(subst _SS_,_FF_,$(CORNER_LIBS_slow))
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach master,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(master).lef)

.PHONY: synth floorplan place cts route eco final handoff images power-sources early check-floorplan \
	check-floorplan-cases FORCE

# A stage reruns when the content of its inputs changes: its stamp holds their
# hashes and is rewritten, and so dated anew, only when these differ.
restamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# The patched RTL: the released files copied and the patch applied, again
# whenever the patch or a released file changes
.PHONY: patched-rtl
patched-rtl: $(PATCHED_RTL)

build/rtl_lp/inputs.sha256: FORCE
	@$(call restamp,eco/chan_lp.patch $(wildcard rtl/*.sv))

build/rtl_lp/patched.sha256: build/rtl_lp/inputs.sha256
	rm -rf build/rtl_lp/rtl
	cp -r rtl build/rtl_lp/rtl
	patch -p1 -s -f --no-backup-if-mismatch -d build/rtl_lp < eco/chan_lp.patch
	cd build/rtl_lp && sha256sum rtl/*.sv > patched.sha256

# The derivative's RTL: the released files with the top's default size set to
# 512 points, and the patches of eco/chan_512*.patch applied in name order.
# The edit must change exactly one line, or the copy is refused.
CHAN_512_PATCHES := $(sort $(wildcard eco/chan_512*.patch))

build/rtl_512/inputs.sha256: FORCE
	@$(call restamp,$(CHAN_512_PATCHES) $(wildcard rtl/*.sv))

build/rtl_512/patched.sha256: build/rtl_512/inputs.sha256
	rm -rf build/rtl_512/rtl
	cp -r rtl build/rtl_512/rtl
	sed -i 's/^\(  parameter int IFFT_MAX_POINTS = \)256$$/\1512/' build/rtl_512/rtl/chan.sv
	test "$$(diff rtl/chan.sv build/rtl_512/rtl/chan.sv | grep -c '^>')" = 1
	grep -qx '  parameter int IFFT_MAX_POINTS = 512' build/rtl_512/rtl/chan.sv
	$(foreach patch,$(CHAN_512_PATCHES),patch -p1 -s -f --no-backup-if-mismatch -d build/rtl_512 < $(patch) &&) true
	cd build/rtl_512 && sha256sum rtl/*.sv > patched.sha256

# Synthesis
synth: $(SYNTH_DIR)/chan.v

$(SYNTH_DIR)/inputs.sha256: $(PATCHED_RTL) FORCE
	@$(call restamp,$(sort design.json $(DESIGN_JSON)) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)

$(SYNTH_DIR)/chan.v: $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Floorplan: outline, scan flops, pins, SRAMs, taps and power grid
floorplan: $(RESULTS)/2_floorplan.def

$(STAMPS)floorplan.sha256: $(SYNTH_DIR)/chan.v FORCE
	@$(call restamp,$(SYNTH_DIR)/chan.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) tools/tools.mk)

$(RESULTS)/2_floorplan.def: $(STAMPS)floorplan.sha256
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/chan.v $(RESULTS)/1_2_yosys.v
	echo "source $(FUNC_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	DEF_SOURCE=$(RESULTS)/2_floorplan.odb DEF_TARGET=$@ $(LAYOUT) flow/write_def.tcl

# Placement: timing-driven global placement, scan chains, repair
place: $(RESULTS)/3_place.def

$(STAMPS)place.sha256: $(RESULTS)/2_floorplan.def FORCE
	@$(call restamp,$(STAMPS)floorplan.sha256 $(PLACE_SCRIPTS) tools/tools.mk)

$(RESULTS)/3_place.def: $(STAMPS)place.sha256
	$(ORFS) do-place
	DEF_SOURCE=$(RESULTS)/3_place.odb DEF_TARGET=$@ $(LAYOUT) flow/write_def.tcl
	sed -n '1,/^$$/p' $(REPORTS)/3_place_timing.rpt

# Clock trees, then setup repair at SS and hold repair at FF in both modes
cts: $(RESULTS)/4_cts.def

$(STAMPS)cts.sha256: $(RESULTS)/3_place.def FORCE
	@$(call restamp,$(STAMPS)place.sha256 $(CTS_SCRIPTS) tools/tools.mk)

$(RESULTS)/4_cts.def: $(STAMPS)cts.sha256
	$(ORFS) do-cts
	DEF_SOURCE=$(RESULTS)/4_cts.odb DEF_TARGET=$@ $(LAYOUT) flow/write_def.tcl
	sed -n '1,/^$$/p' $(REPORTS)/4_cts_timing.rpt
	cat $(REPORTS)/4_cts_hold.rpt

# Global route, which stops on overflow or far-missed setup, then detailed
# route and fill cells
route: $(RESULTS)/5_3_fillcell.def

$(STAMPS)route.sha256: $(RESULTS)/4_cts.def FORCE
	@$(call restamp,$(STAMPS)cts.sha256 $(ROUTE_SCRIPTS) tools/tools.mk)

$(RESULTS)/5_3_fillcell.def: $(STAMPS)route.sha256
	$(ORFS) do-5_1_grt
	DEF_SOURCE=$(RESULTS)/5_1_grt.odb DEF_TARGET=$(RESULTS)/5_1_grt.def $(LAYOUT) flow/write_def.tcl
	sed -n '1,/^$$/p' $(REPORTS)/5_1_grt_timing.rpt
	cat $(REPORTS)/5_1_grt_hold.rpt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc
	DEF_SOURCE=$(RESULTS)/5_3_fillcell.odb DEF_TARGET=$@ $(LAYOUT) flow/write_def.tcl

# Timing ECO on the routed database: what extraction shows under the flow's
# margins is repaired on the routed wires, which are routed again where they
# change. The result is 5_route, which the final stage takes.
eco: $(RESULTS)/5_route.def

$(STAMPS)eco.sha256: $(RESULTS)/5_3_fillcell.def FORCE
	@$(call restamp,$(STAMPS)route.sha256 $(ECO_SCRIPTS) tools/tools.mk)

$(RESULTS)/5_route.def: $(STAMPS)eco.sha256
	rm -f $(REPORTS)/5_4_eco_after.rpt
	ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	DEF_SOURCE=$(RESULTS)/5_route.odb DEF_TARGET=$@ $(LAYOUT) flow/write_def.tcl

# Parasitics, final database, netlist and GDS
final: $(RESULTS)/6_final.gds

$(STAMPS)final.sha256: $(RESULTS)/5_route.def FORCE
	@$(call restamp,$(STAMPS)eco.sha256 $(FINAL_SCRIPTS) tools/tools.mk)

$(RESULTS)/6_final.gds: $(STAMPS)final.sha256
	$(ORFS) do-finish
	$(ORFS) do-gds

# Power recovery after the timing ECO, as an experiment beside the grade's
# own layout: a copy of the routed design in a flow variant of its own, taken
# to the final database and timed and measured by sign-off there
RECOVER_VARIANT := $(FLOW_VARIANT)_recover
RECOVER_RESULTS := $(FLOW_DIR)/results/asap7/chan/$(RECOVER_VARIANT)
.PHONY: recover-experiment
recover-experiment: $(RESULTS)/5_route.def $(PATCHED_RTL)
	rm -rf $(RECOVER_RESULTS)
	mkdir -p $(RECOVER_RESULTS)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RECOVER_RESULTS)/
	ECO_RECOVER_TCL=tools/eco_recover.tcl $(ORFS) FLOW_VARIANT=$(RECOVER_VARIANT) run RUN_SCRIPT=flow/eco_recover.tcl \
		RUN_LOG_NAME_STEM=5_5_recover
	$(ORFS) FLOW_VARIANT=$(RECOVER_VARIANT) do-finish
	$(PINNED) signoff run $(SIGNOFF_CONFIG) -D variant=$(RECOVER_VARIANT) --only power,slack,electrical -j $(THREADS) \
		--out build/signoff/$(GRADE)_recover
	$(PYTHON) scripts/power_breakdown.py build/signoff/$(GRADE)_recover $(SIGNOFF_CONFIG)

# Hand-off views: GDS, LEF abstract, Liberty of each corner (each in a session
# of its own), netlist, SPEF, the SDC of each mode, and the clocks' insertion
# delay at the port registers. The model SDC is the grade's functional SDC and
# the files that it sources, with set_driving_cell taken out.
MODEL_SDC := $(HANDOFF_DIR)/model_sdc/$(notdir $(FUNC_SDC))
handoff: $(HANDOFF_DIR)/chan_slow.lib $(HANDOFF_DIR)/chan_fast.lib $(HANDOFF_DIR)/clock_latency.txt \
		$(HANDOFF_DIR)/scan_chains.txt
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/chan.gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/chan.v
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/chan.spef

# Scan chain lengths of the routed netlist
$(HANDOFF_DIR)/scan_chains.txt: $(CHECKS_DIR)/netlist/6_final.v scripts/scan_chains.tcl
	mkdir -p $(@D)
	tclsh scripts/scan_chains.tcl $< $(HANDOFF_DIR)/scan_chains.svh > $@

# Each view read back in a fresh session: the abstract against the routed
# database, the netlist and SPEF, and the port arcs of the Liberty model
# beside the flat layout's, at SS and FF, which must agree within 2 ps
.PHONY: handoff-readback
handoff-readback: handoff scripts/handoff_readback.tcl
	status=0; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_DEF=$(RESULTS)/6_final.def READBACK_VIEW=abstract \
		$(LAYOUT) scripts/handoff_readback.tcl > $(HANDOFF_DIR)/readback_abstract.log 2>&1 || status=1; \
	$(foreach corner,slow fast,$(foreach view,flat model,READBACK_VIEW=$(view) READBACK_CORNER=$(corner) \
		HANDOFF_DIR=$(HANDOFF_DIR) READBACK_LIBS="$(CORNER_LIBS_$(corner))" \
		READBACK_SDC=$(MODEL_SDC) READBACK_CLOCKS_SDC=$(HANDOFF_DIR)/$(notdir $(FUNC_SDC)) \
		$(LAYOUT) scripts/handoff_readback.tcl \
		> $(HANDOFF_DIR)/readback_$(view)_$(corner).log 2>&1 || status=1;)) \
	grep -h '^READBACK\|^FAIL' $(HANDOFF_DIR)/readback_*.log | tee $(HANDOFF_DIR)/readback.txt; \
	tclsh scripts/handoff_compare.tcl $(HANDOFF_DIR)/readback.txt | tee $(HANDOFF_DIR)/compare.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

$(MODEL_SDC): $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(filter-out constraints/chan_common.sdc %_shift.sdc,$(SDC_FILES)) $(@D)
	sed '/set_driving_cell/d' constraints/chan_common.sdc > $(@D)/chan_common.sdc

$(HANDOFF_DIR)/chan_%.lib: $(MODEL_SDC) flow/handoff_views.tcl
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(CORNER_LIBS_$*)" HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LIBRARY=$(GRADE)_$* \
		HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_SPEF=$(RESULTS)/6_final.spef HANDOFF_MODEL_SDC=$< \
		FUNC_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
		$(LAYOUT) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_DIR)/chan_$*.log

$(HANDOFF_DIR)/clock_latency.txt: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(RESULTS)/6_final.odb \
		CLOCK_SPEF_SS=$(RESULTS)/6_final.spef CLOCK_SPEF_FF=$(RESULTS)/6_final.spef
	cp $(CHECKS_DIR)/clock/ports_SS.txt $@
	cat $(CHECKS_DIR)/clock/ports_FF.txt >> $@

# Layout pictures of each saved stage
images: $(foreach stage,3_place 4_cts 5_route 6_final,$(IMAGES_DIR)/$(stage).png) $(IMAGES_DIR)/units.png

$(IMAGES_DIR)/%.png: $(RESULTS)/%.def flow/layout_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_LEFS="$(PLATFORM_LEFS)" \
		$(PINNED) openroad -exit flow/layout_image.tcl > $(@D)/$*.log 2>&1

# The placed design with its cells and SRAMs coloured by unit
$(IMAGES_DIR)/units.png: $(RESULTS)/3_place.def scripts/unit_picture.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py $< $@ $(filter-out %tech_1x_201209.lef,$(PLATFORM_LEFS))

# Supply feed points for sign-off, from the power grid's M7 straps
power-sources: $(RESULTS)/2_floorplan.def
	$(PYTHON) signoff/power_sources.py $< signoff/$(GRADE).power.toml

# Checks
early: $(RESULTS)/3_place.def
	$(PINNED) signoff run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(RESULTS)/3_place.def
	CHECK_DESIGN=$< CHECK_SETTINGS="$(FLOW_SETTINGS)" CHECK_LEFS="$(PLATFORM_LEFS)" \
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

# Landing checks: the bench on the RTL with its coverage and mutants, the
# bench on the low-power configuration's and the derivative's RTL, and for
# each configuration the flow through placement with its checks and the
# placed netlist's equivalence with its RTL. The released grades share the
# RTL, so its bench, coverage and mutants run once, in the released
# configuration.
.PHONY: ci ci-function ci-layout ci-lp ci-wide ci-layout-grade

# On a machine of 15 cores or more four lanes run side by side on cores of
# their own: the released bench with its coverage and mutants; the released
# grades' layouts; the low-power configuration's bench and layout; and the
# derivative's. Elsewhere they run one after the other. Either way the target
# fails if any lane fails, and each lane's log is printed at the end.
CI_SPLIT := $(shell test $$(nproc) -ge 15 && echo yes)
CI_LANES := function:0-4:5 layout:5-8:4 lp:9-11:3 wide:12-14:3

ci:
ifeq ($(CI_SPLIT),yes)
	@mkdir -p build; status=0; pids=""; \
	for lane in $(CI_LANES); do \
		IFS=: read -r name cpus threads <<< "$$lane"; \
		$(MAKE) --no-print-directory ci-$$name CPUS=$$cpus THREADS=$$threads > build/ci-$$name.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for lane in $(CI_LANES); do cat build/ci-$${lane%%:*}.log; done; \
	exit $$status
else
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-layout
	$(MAKE) --no-print-directory ci-lp
	$(MAKE) --no-print-directory ci-wide
endif

ci-function:
	$(PINNED) signoff run signoff/chan.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-function

ci-layout: check-floorplan-cases
	$(MAKE) --no-print-directory GRADE=chan ci-layout-grade
	$(MAKE) --no-print-directory GRADE=chan_1188 ci-layout-grade

ci-lp:
	$(MAKE) --no-print-directory GRADE=chan_lp patched-rtl
	$(PINNED) signoff run signoff/chan_lp.toml --only design,bench -j $(THREADS) --out build/signoff/ci-lp
	$(MAKE) --no-print-directory GRADE=chan_lp ci-layout-grade

ci-wide:
	$(MAKE) --no-print-directory GRADE=chan_512 patched-rtl
	$(PINNED) signoff run signoff/chan_512.toml --only design,bench -j $(THREADS) --out build/signoff/ci-wide
	$(MAKE) --no-print-directory GRADE=chan_512 ci-layout-grade

ci-layout-grade: place check-floorplan early equiv

# Release: every grade from a clean checkout to GDS (the timing ECO included),
# the whole sign-off with its figures recorded in runs/signoff.csv, the hand-off
# views read back, and the project's own checks and worst paths on the routed
# design. A failing step does not stop the others, nor the other grade.
.PHONY: signoff signoff-grade signoff-steps

FINAL_CHECKS := CLOCK_DESIGN=$(RESULTS)/6_final.odb CLOCK_SPEF_SS=$(RESULTS)/6_final.spef \
	CLOCK_SPEF_FF=$(RESULTS)/6_final.spef SCAN_NETLIST=$(CHECKS_DIR)/netlist/6_final.v \
	RESET_NETLIST=$(CHECKS_DIR)/netlist/6_final.v

# On 15 cores or more two lanes run side by side, each at the release's 7
# threads: the released grades on cores 0 to 6, and the low-power
# configuration and the wideband derivative on cores 8 to 14, whose log is
# printed at the end. Elsewhere the four run one after the other. The steps
# after each layout take a lock: chan's sign-off, whose faults step holds about
# 35 GB, takes it alone, and the others share it, so nothing but a layout runs
# beside chan's sign-off. Each configuration's peak memory is sampled into
# build/signoff-memory.log.
RELEASE_LANES := chan:chan_1188:0-6 chan_lp:chan_512:8-14
SIGNOFF_LOCK := build/signoff.lock

signoff:
	@mkdir -p build; rm -f build/signoff-memory.log; \
	$(PYTHON) scripts/memory_by_grade.py build/signoff-memory.log & memory=$$!; \
	status=0; \
	if [ "$(CI_SPLIT)" = yes ]; then \
		pids=""; \
		for lane in $(RELEASE_LANES); do \
			IFS=: read -r first second cpus <<< "$$lane"; \
			( failed=0; \
			for grade in $$first $$second; do \
				$(MAKE) --no-print-directory GRADE=$$grade signoff-grade CPUS=$$cpus THREADS=7 \
					> build/signoff-$$grade.log 2>&1 || failed=1; \
			done; \
			exit $$failed ) & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
		for grade in $(GRADES); do cat build/signoff-$$grade.log; done; \
	else \
		for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade signoff-grade || status=1; done; \
	fi; \
	kill $$memory; wait $$memory || status=1; \
	grep '^MEMORY\|^RELEASE' build/signoff-memory.log build/signoff-*.log; \
	exit $$status

signoff-grade: final images $(PATCHED_RTL)
	@echo "RELEASE $(GRADE) layout done at $$(date -u '+%H:%M:%S')"
	mkdir -p $(CHECKS_DIR)
	flock $(if $(filter chan,$(GRADE)),-x,-s) $(SIGNOFF_LOCK) $(MAKE) --no-print-directory signoff-steps
	@echo "RELEASE $(GRADE) finished at $$(date -u '+%H:%M:%S')"

signoff-steps:
	@echo "RELEASE $(GRADE) sign-off started at $$(date -u '+%H:%M:%S')"
	status=0; \
	$(PINNED) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(PYTHON) scripts/power_breakdown.py build/signoff/$(GRADE) $(SIGNOFF_CONFIG) | tee $(CHECKS_DIR)/power.txt || status=1; \
	$(MAKE) --no-print-directory handoff-readback || status=1; \
	$(MAKE) --no-print-directory -k checks worst-paths checks-cases $(FINAL_CHECKS) || status=1; \
	exit $$status
