# Checks of chan that the sign-off command does not make
#
# Included by the Makefile, which sets CHECKS_DIR, after tools/tools.mk. Each
# layout or netlist that a check reads is a variable, so that a later stage of
# the flow can take its place.

include tools/simulation_checks.mk

CHECK_CASES_DIR := $(CHECKS_DIR)/cases

CLOCK_DESIGN ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF_SS ?=
CLOCK_SPEF_FF ?=
PLACED_DESIGN ?= $(RESULTS)/3_place.odb
SLVT_DESIGN ?= $(RESULTS)/6_final.def
SCAN_NETLIST ?= $(CHECKS_DIR)/netlist/3_place.v
RESET_NETLIST ?=

# Liberty of one corner (SS or FF) in every flavour, and the SRAMs' typical views
CHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CHECK_SRAMS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64
corner_libs = $(foreach flavour,LVT RVT SLVT,\
	$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
	$(foreach master,$(CHECK_SRAMS),$(CHECK_LIB_DIR)/$(master).lib)
timing_session = PLATFORM_DIR=$(PLATFORM_DIR) TIMING_DESIGN=$(2) TIMING_CORNER=$(1) TIMING_LIBS="$(call corner_libs,$(1))" \
	TIMING_LEFS="$(PLATFORM_LEFS)" TIMING_SPEF=$(CLOCK_SPEF_$(1)) TIMING_SDC=$(FUNC_SDC)

CELL_MODELS := $(CHECKS_DIR)/models/cells.v
SRAM_MODELS := $(foreach master,$(CHECK_SRAMS),models/$(master).v)

.PHONY: checks macro-clocks worst-paths hold-margins spef-compare slack-histogram clock-report clock-pairs slvt-share utilization scan-shift-sim reset-sim checks-cases

checks: clock-report macro-clocks clock-pairs slvt-share utilization scan-shift-sim reset-sim

# Clock trees: insertion, skew and the port registers' latency, at SS and FF
clock-report: $(CLOCK_DESIGN)
	mkdir -p $(CHECKS_DIR)/clock
	status=0; \
	$(foreach corner,SS FF,$(call timing_session,$(corner),$<) CLOCK_PORTS=$(CHECKS_DIR)/clock/ports_$(corner).txt \
		$(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock/report_$(corner).log || status=1;) \
	exit $$status

# SRAM clock pins: insertion through each one's gate or buffer, the gates'
# enable checks and hold into the macros, at SS and FF, for the run records
macro-clocks: $(CLOCK_DESIGN)
	mkdir -p $(CHECKS_DIR)/clock
	status=0; \
	$(foreach corner,SS FF,$(call timing_session,$(corner),$<) \
		$(LAYOUT) scripts/macro_clocks.tcl > $(CHECKS_DIR)/clock/macros_$(corner).txt 2>&1 || status=1; \
		grep '^MACRO worst\|^PASS\|^FAIL' $(CHECKS_DIR)/clock/macros_$(corner).txt;) \
	exit $$status

# Setup and hold between clk_core, clk_div2 and clk_div4, at SS and FF
clock-pairs: $(CLOCK_DESIGN)
	mkdir -p $(CHECKS_DIR)/clock
	status=0; \
	$(foreach corner,SS FF,$(call timing_session,$(corner),$<) \
		$(LAYOUT) scripts/clock_pairs.tcl 2>&1 | tee $(CHECKS_DIR)/clock/pairs_$(corner).log || status=1;) \
	exit $$status

# Worst setup and hold path of each mode at SS and FF, for the run records
worst-paths: $(CLOCK_DESIGN)
	mkdir -p $(CHECKS_DIR)/paths
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,$(call timing_session,$(corner),$<) \
		TIMING_SDC=constraints/$(GRADE)_$(mode).sdc $(LAYOUT) scripts/worst_paths.tcl \
		> $(CHECKS_DIR)/paths/$(mode)_$(corner).txt 2>&1 || status=1; \
		grep '^WORST\|^RISK\|^FAIL' $(CHECKS_DIR)/paths/$(mode)_$(corner).txt;)) \
	exit $$status

# Setup slack of the endpoints by path class at SS, for the run records; a
# placed design is timed on ideal clocks
HISTOGRAM_DESIGN ?= $(RESULTS)/4_cts.odb
slack-histogram: $(HISTOGRAM_DESIGN)
	mkdir -p $(CHECKS_DIR)/paths
	$(call timing_session,SS,$<) TIMING_IDEAL=$(if $(findstring 3_place,$<),1,0) \
		$(LAYOUT) scripts/slack_histogram.tcl 2>&1 | tee $(CHECKS_DIR)/paths/histogram_$(basename $(notdir $<)).txt

# Hold endpoints under the margins at FF in both modes, for the run records,
# on CLOCK_DESIGN with CLOCK_SPEF_FF
hold-margins: $(CLOCK_DESIGN)
	mkdir -p $(CHECKS_DIR)/paths
	@status=0; \
	$(foreach mode,func shift,$(call timing_session,FF,$<) TIMING_SDC=constraints/$(GRADE)_$(mode).sdc \
		$(LAYOUT) scripts/hold_margins.tcl > $(CHECKS_DIR)/paths/hold_margins_$(mode)_FF.txt 2>&1 || status=1; \
		grep '^HOLD\|^FAIL' $(CHECKS_DIR)/paths/hold_margins_$(mode)_FF.txt;) \
	exit $$status

# Wire parasitics of two extractions of one layout (SPEF_A, SPEF_B), for the
# run records
spef-compare:
	$(PYTHON_EXE) scripts/spef_compare.py $(SPEF_A) $(SPEF_B) $(SPEF_NETS)

# SLVT share of the standard cells
slvt-share: $(SLVT_DESIGN)
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/slvt_share.tcl $< | tee $(CHECKS_DIR)/slvt_share.log

# Placed utilization and local density
utilization: $(PLACED_DESIGN)
	mkdir -p $(CHECKS_DIR)
	CHECK_DESIGN=$< CHECK_LEFS="$(PLATFORM_LEFS)" CHECK_DENSITY_MAP=$(CHECKS_DIR)/density.txt \
		$(LAYOUT) scripts/utilization.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.log

# Netlists and cell models for the simulations
$(CHECKS_DIR)/netlist/%.v: $(RESULTS)/%.odb
	mkdir -p $(@D)
	NETLIST_SOURCE=$< NETLIST_TARGET=$@ $(LAYOUT) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1

$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	tclsh scripts/cell_models.tcl $(PLATFORM_DIR)/verilog/stdcell $@

# Scan shift through every chain of the stitched netlist
scan-shift-sim: $(SCAN_NETLIST) $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan
	tclsh scripts/scan_chains.tcl $< $(CHECKS_DIR)/scan/scan_chains.svh | tee $(CHECKS_DIR)/scan/chains.log
	$(call simulate,scan_shift_tb,+incdir+$(CHECKS_DIR)/scan $(CELL_MODELS) $(SRAM_MODELS) $< tests/scan_shift_tb.sv) \
		2>&1 | tee $(CHECKS_DIR)/scan/shift.log

# Control outputs known after reset: the RTL, and RESET_NETLIST if set. In the
# low-power configuration the enables and gated clocks of the SRAM clock gates
# too, listed from the synthesized netlist, whose names follow the RTL's
# hierarchy, and from RESET_NETLIST.
RESET_GATES := $(if $(filter chan_lp,$(GRADE)),yes)
reset_gates = $(if $(RESET_GATES),tclsh scripts/macro_gates.tcl $(1) $(2) $(3)/macro_gates.svh &&)
reset_gate_defines = $(if $(RESET_GATES),+define+MACRO_GATES +incdir+$(1))

reset-sim: $(CELL_MODELS) $(RESET_NETLIST) $(PATCHED_RTL) $(if $(RESET_GATES),$(SYNTH_DIR)/chan.v)
	mkdir -p $(CHECKS_DIR)/reset/rtl
	status=0; \
	$(call reset_gates,$(SYNTH_DIR)/chan.v,rtl,$(CHECKS_DIR)/reset/rtl) \
	$(call simulate,reset_tb,$(call reset_gate_defines,$(CHECKS_DIR)/reset/rtl) $(CELL_MODELS) $(SRAM_MODELS) \
		$(RTL_FILES) tests/reset_tb.sv) 2>&1 | tee $(CHECKS_DIR)/reset/rtl.log || status=1; \
	$(if $(RESET_NETLIST),tclsh scripts/divider_start.tcl $(RESET_NETLIST) $(CHECKS_DIR)/reset/divider_start.svh && \
		$(call reset_gates,$(RESET_NETLIST),netlist,$(CHECKS_DIR)/reset) \
		$(call simulate,reset_tb,+define+NETLIST +incdir+$(CHECKS_DIR)/reset \
		$(call reset_gate_defines,$(CHECKS_DIR)/reset) $(CELL_MODELS) $(SRAM_MODELS) \
		$(RESET_NETLIST) tests/reset_tb.sv) 2>&1 | tee $(CHECKS_DIR)/reset/netlist.log || status=1;) \
	exit $$status

# Bad inputs that each check must refuse: $(call refuse,CASE,COMMAND) passes
# when the command fails and its output holds every line of CASE.expect.
refuse = log=$(CHECK_CASES_DIR)/$(subst /,_,$(1)).log; \
	if { $(2); } > $$log 2>&1; then echo "FAIL $(1): the check passed"; exit 1; fi; \
	while read -r line; do \
		grep -qF -- "$$line" $$log || { echo "FAIL $(1): no '$$line' in $$log"; exit 1; }; \
	done < tests/cases/$(1).expect; \
	echo "PASS $(1)"

checks-cases: $(CLOCK_DESIGN) $(CELL_MODELS)
	mkdir -p $(CHECK_CASES_DIR)
	@$(call refuse,clock_report/late_div4,$(call timing_session,SS,$(CLOCK_DESIGN)) \
		TIMING_SDC=tests/cases/clock_report/late_div4.sdc $(LAYOUT) scripts/clock_report.tcl)
	@$(call refuse,clock_pairs/late_div2,$(call timing_session,SS,$(CLOCK_DESIGN)) \
		TIMING_SDC=tests/cases/clock_pairs/late_div2.sdc $(LAYOUT) scripts/clock_pairs.tcl)
	@$(call refuse,slvt_share/slvt_heavy,tclsh scripts/slvt_share.tcl tests/cases/slvt_share/slvt_heavy.def)
	@$(call refuse,utilization/crowded,CHECK_DESIGN=tests/cases/utilization/crowded.def \
		CHECK_LEFS="$(PLATFORM_LEFS)" $(LAYOUT) scripts/utilization.tcl)
	@$(call refuse,scan_shift_sim/open_chain,\
		tclsh scripts/scan_chains.tcl tests/cases/scan_shift_sim/open_chain.v $(CHECK_CASES_DIR)/open_chain.svh)
	@mkdir -p $(CHECK_CASES_DIR)/enable_low
	@$(call refuse,scan_shift_sim/enable_low,\
		tclsh scripts/scan_chains.tcl tests/cases/scan_shift_sim/enable_low.v $(CHECK_CASES_DIR)/enable_low/scan_chains.svh && \
		$(call simulate,scan_shift_tb,+incdir+$(CHECK_CASES_DIR)/enable_low $(CELL_MODELS) \
		tests/cases/scan_shift_sim/enable_low.v tests/scan_shift_tb.sv))
	@$(call refuse,reset_sim/unreset_tag,$(call simulate,reset_tb,tests/cases/reset_sim/unreset_tag.sv tests/reset_tb.sv))
	@mkdir -p $(CHECK_CASES_DIR)/unreset_gate
	@$(call refuse,reset_sim/unreset_gate,\
		tclsh scripts/macro_gates.tcl tests/cases/reset_sim/unreset_gate.sv rtl $(CHECK_CASES_DIR)/unreset_gate/macro_gates.svh && \
		$(call simulate,reset_tb,+define+MACRO_GATES +incdir+$(CHECK_CASES_DIR)/unreset_gate $(CELL_MODELS) \
		tests/cases/reset_sim/unreset_gate.sv tests/reset_tb.sv))
	@$(call refuse,reset_sim/no_gates,tclsh scripts/macro_gates.tcl tests/cases/reset_sim/unreset_tag.sv rtl \
		$(CHECK_CASES_DIR)/no_gates.svh)
	@$(call refuse,handoff_compare/derated_model,tclsh scripts/handoff_compare.tcl tests/cases/handoff_compare/derated_model.txt)
