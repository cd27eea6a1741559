# Equivalence of the placed netlist with the RTL
#
# The reference is the RTL written flat by the synthesis tool, and the hints
# are the inner stages of the synthesis run that fed the layout. Scan is held
# off and the chain outputs are taken off both sides, since the RTL ties them
# low. The checker refuses paths through links and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.

EQUIV_DIR := build/equiv$(GRADE_SUFFIX)
EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach flavour,LVT RVT SLVT,\
	$(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
	$(foreach master,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64,\
	$(EQUIV_LIB_DIR)/$(master).lib)

comma := ,
EQUIV_LIB_LIST := $(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))

.PHONY: equiv

$(EQUIV_DIR)/in/ref.v: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(@D)
	$(PINNED) $(SYNTH_TOOL) ref --top chan $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1

$(EQUIV_DIR)/in/placed.v: $(RESULTS)/3_place.def
	mkdir -p $(@D)
	NETLIST_SOURCE=$(RESULTS)/3_place.odb NETLIST_TARGET=$@ $(LAYOUT) scripts/strip_scan_out.tcl > $(EQUIV_DIR)/strip.log

equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/placed.v tools/equiv.yaml.in
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(realpath $(EQUIV_DIR)) && $(PINNED) eqcheck --config job.yaml
