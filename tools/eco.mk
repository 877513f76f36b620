# release 1.1: the functional ECO on release 1.0's routed block

# synthesis of the patched rtl, by the release's own script and settings
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(STAMPS)/eco_synth.sha: FORCE $(ECO_RTL_READY) $(STAMPS)/platform.sha
	$(call stamp,$(ECO_RTL_FILES) $(ECO_FUNC_SDC) tools/synthesis.tcl $(STAMPS)/platform.sha,$(shell $(GATESYN) --version) $(DESIGN) $(THREADS) $(DONT_USE_CELLS))

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sha $(PLATFORM_READY)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_SDC=$(ECO_FUNC_SDC) \
	  $(GATESYN) tools/synthesis.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/flavours.txt

# the patch against release 1.0's routed netlist; the registers that it may change
# or add are listed in eco/registers.txt, and any other difference stops it
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH := $(ECO_PATCH_DIR)/patch.tcl
ECO_REGISTERS := eco/registers.txt

$(STAMPS)/eco_patch.sha: FORCE $(ECO_SYNTH_NETLIST) $(FINAL_FILES)
	$(call stamp,$(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def $(ECO_REGISTERS) scripts/eco_patch.py $(STAMPS)/platform.sha,patch)

$(ECO_PATCH): $(STAMPS)/eco_patch.sha
	mkdir -p $(ECO_PATCH_DIR)
	$(PYTHON) scripts/eco_patch.py --routed $(LAYOUT_DIR)/final.v --def $(LAYOUT_DIR)/final.def \
	  --synth $(ECO_SYNTH_NETLIST) --liberty $(SLOW_LIBS) --ignore-port 'scan_out*' \
	  $(foreach register,$(shell grep -v '^#' $(ECO_REGISTERS) | cut -d' ' -f1),--expect '$(register)') \
	  --tcl $@.new --report $(ECO_PATCH_DIR)/patch.rpt
	mv $@.new $@

# the layout, as the flow variant release_1_1 started from release 1.0's routed
# database; the repair rounds are release 1.0's own
ECO11_VARIANT := release_1_1
ECO11_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(ECO11_VARIANT)
ORFS_ECO11 = $(ORFS) FLOW_VARIANT=$(ECO11_VARIANT) SDC_FILE=$(abspath $(ECO_FUNC_SDC)) \
             RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco.tcl) ECO_HOLD_ARGS=-hold_missed_only

$(STAMPS)/eco_layout.sha: FORCE $(ECO_PATCH) $(ECO_RESULTS)/6_1_fill.odb
	$(call stamp,$(ECO_PATCH) $(ECO_RESULTS)/6_1_fill.odb $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) eco/functional.tcl eco/spare_cells.tcl $(FLOW_FILES) $(STAMPS)/platform.sha,$(shell $(LAYPNR) --version) $(THREADS) $(DONT_USE_CELLS))

$(ECO11_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_layout.sha
	rm -rf $(ECO11_RESULTS) $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(ECO11_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(ECO11_VARIANT) $(FLOW_WORK)/objects/asap7/$(DESIGN)/$(ECO11_VARIANT)
	mkdir -p $(ECO11_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO11_RESULTS)/7_0_start.odb
	cp $(ECO_FUNC_SDC) $(ECO11_RESULTS)/func.sdc
	cp $(ECO_SHIFT_SDC) $(ECO11_RESULTS)/shift.sdc
	$(ORFS_ECO11) run RUN_LOG_NAME_STEM=7_1_functional RUN_SCRIPT=$(abspath eco/functional.tcl) \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_SPARES=$(abspath eco/spare_cells.tcl) \
	  ECO_IN=7_0_start ECO_SDC=func.sdc ECO_OUT=7_1_functional
	$(ORFS_ECO11) run RUN_LOG_NAME_STEM=7_2_eco_func ECO_IN=7_1_functional ECO_SDC=func.sdc ECO_OUT=7_2_eco_func
	$(ORFS_ECO11) run RUN_LOG_NAME_STEM=7_3_eco_shift ECO_IN=7_2_eco_func ECO_SDC=shift.sdc ECO_OUT=7_3_eco_shift
	$(ORFS_ECO11) run RUN_LOG_NAME_STEM=7_4_eco_check ECO_IN=7_3_eco_shift ECO_SDC=func.sdc ECO_OUT=6_1_fill
	@test -f $@ || { echo "eco: no routed database written"; exit 1; }

$(ECO11_RESULTS)/6_final.gds: $(ECO11_RESULTS)/6_1_fill.odb
	$(ORFS_ECO11) do-6_report do-gds
	cp $(ECO11_RESULTS)/6_1_fill.sdc $(ECO11_RESULTS)/6_final.sdc

# release 1.1's layout for sign-off and hand-off; the stream is written with a
# fixed date so that its sum repeats
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL_FILES := $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.v $(ECO_LAYOUT_DIR)/final.sdc

$(ECO_FINAL_FILES) &: $(ECO11_RESULTS)/6_final.gds
	mkdir -p $(ECO_LAYOUT_DIR)
	cp $(ECO11_RESULTS)/6_final.def $(ECO_LAYOUT_DIR)/final.def
	$(PYTHON) scripts/gds_fixed_date.py $(ECO11_RESULTS)/6_final.gds $(ECO_LAYOUT_DIR)/final.gds
	cp $(ECO11_RESULTS)/6_final.v $(ECO_LAYOUT_DIR)/final.v
	cp $(ECO11_RESULTS)/6_final.sdc $(ECO_LAYOUT_DIR)/final.sdc
	$(PYTHON) scripts/layout_image.py $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.png --synth $(ECO_SYNTH_NETLIST) \
	  --lef $(PLATFORM_DIR)/lef/*.lef --caption $(ECO_LAYOUT_DIR)/final_legend.rst

.PHONY: eco-synth eco-patch eco-layout eco-final
eco-synth: $(ECO_SYNTH_NETLIST)
eco-patch: $(ECO_PATCH)
eco-layout: $(ECO11_RESULTS)/6_1_fill.odb
eco-final: $(ECO_FINAL_FILES)
