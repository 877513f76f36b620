GATESYN := gatesyn
LAYPNR := $(or $(shell command -v laypnr),laypnr-not-found)
EQCHECK := eqcheck

# the platform's congestion list, flops without a scan twin, latches, and rvt, which is
# read only for the clock gates that the rtl instantiates and the port driver model
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
            $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
            $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
            $(sort $(wildcard $(LIB_DIR)/fake*.lib))

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

$(STAMPS)/synth.sha: FORCE $(STAMPS)/platform.sha
	@test -n "$(RTL_FILES)" || { echo "design.json lists no rtl"; exit 1; }
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synthesis.tcl $(STAMPS)/platform.sha,$(shell $(GATESYN) --version) $(DESIGN) $(THREADS) $(DONT_USE_CELLS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha $(PLATFORM_READY)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(GATESYN) tools/synthesis.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/flavours.txt

synth: $(SYNTH_NETLIST)

# layout, by the stock flow on the router
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
# LAYOUT_THREADS can lower the thread count while other jobs share the machine
LAYOUT_THREADS ?= $(THREADS)
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
       PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
       DONT_USE_CELLS="$(DONT_USE_CELLS)" \
       SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(STAMPS)/layout.sha: FORCE $(SYNTH_NETLIST) $(STAMPS)/platform.sha
	$(call stamp,$(SYNTH_NETLIST) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_FILES) $(STAMPS)/platform.sha,$(shell $(LAYPNR) --version) $(THREADS) $(DONT_USE_CELLS))

# the flow's own synthesis steps are skipped, so its results start from the netlist
$(FLOW_RESULTS)/inputs.ready: $(STAMPS)/layout.sha
	rm -rf $(FLOW_WORK)/results/asap7/$(DESIGN) $(FLOW_WORK)/logs/asap7/$(DESIGN) \
	       $(FLOW_WORK)/reports/asap7/$(DESIGN) $(FLOW_WORK)/objects/asap7/$(DESIGN)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	touch $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/inputs.ready
	$(ORFS) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/inputs.ready
	$(ORFS) place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) route

# ECO rounds on the routed design, as the flow variant eco, whose final report
# and GDS merge are the flow's own. The flow repairs in functional mode alone,
# so a round in shift mode mends the scan paths, and a last functional round
# checks what that did.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
# -hold_missed_only pads only the ends under the margin, where laypnr would
# otherwise keep slack in hand at every end near it: at a margin of 4 ps the
# ECO took 5,800 hold buffers without it and 370 with it
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath $(FLOW_DIR)/eco.tcl) ECO_HOLD_ARGS=-hold_missed_only

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/$(DESIGN)/eco $(FLOW_WORK)/reports/asap7/$(DESIGN)/eco \
	       $(FLOW_WORK)/objects/asap7/$(DESIGN)/eco
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(FUNC_SDC) $(ECO_RESULTS)/func.sdc
	cp $(SHIFT_SDC) $(ECO_RESULTS)/shift.sdc
	$(ORFS_ECO) run RUN_LOG_NAME_STEM=6_0_eco_func ECO_IN=5_route ECO_SDC=func.sdc ECO_OUT=6_0_eco_func
	$(ORFS_ECO) run RUN_LOG_NAME_STEM=6_0_eco_shift ECO_IN=6_0_eco_func ECO_SDC=shift.sdc ECO_OUT=6_0_eco_shift
	$(ORFS_ECO) run RUN_LOG_NAME_STEM=6_0_eco_check ECO_IN=6_0_eco_shift ECO_SDC=func.sdc ECO_OUT=6_0_eco_check
	$(ORFS_ECO) run RUN_LOG_NAME_STEM=6_0_notch_pins RUN_SCRIPT=$(abspath $(FLOW_DIR)/notch_pins.tcl) \
	  ECO_IN=6_0_eco_check ECO_SDC=func.sdc ECO_OUT=6_1_fill
	cp $(ECO_RESULTS)/6_0_eco_check.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@test -f $@ || { echo "eco: no routed database written"; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# final layout for sign-off and hand-off
LAYOUT_DIR := $(BUILD)/layout
FINAL_FILES := $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.sdc

$(FINAL_FILES) &: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(LAYOUT_DIR)
	cp $(ECO_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(LAYOUT_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(LAYOUT_DIR)/final.sdc
	$(PYTHON) scripts/layout_image.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.png --synth $(SYNTH_NETLIST) \
	  --lef $(PLATFORM_DIR)/lef/*.lef --caption $(LAYOUT_DIR)/final_legend.rst

# usage and capacity of every gcell after global routing, for the congestion picture
CONGESTION_DIR := $(BUILD)/congestion
$(CONGESTION_DIR)/gcells.csv $(CONGESTION_DIR)/5_1_grt.def &: $(FLOW_RESULTS)/5_1_grt.odb scripts/gcell_usage.tcl
	mkdir -p $(CONGESTION_DIR)
	GCELL_ODB=$(FLOW_RESULTS)/5_1_grt.odb GCELL_CSV=$(CONGESTION_DIR)/gcells.csv GCELL_DEF=$(CONGESTION_DIR)/5_1_grt.def \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/gcell_usage.tcl > $(CONGESTION_DIR)/gcells.log 2>&1 \
	  || { tail -20 $(CONGESTION_DIR)/gcells.log; exit 1; }

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(ECO_RESULTS)/6_1_fill.odb
final: $(FINAL_FILES)

# placed design as DEF and netlist
# PLACED_ODB can name an earlier step, such as 3_1_place_gp_skip_io before the chains are stitched
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
PLACED_DIR := $(BUILD)/placed
PLACED_DEF := $(PLACED_DIR)/$(DESIGN).def
PLACED_NETLIST := $(PLACED_DIR)/$(DESIGN).v

$(STAMPS)/placed.sha: FORCE $(PLACED_ODB)
	$(call stamp,$(PLACED_ODB) tools/export_placed.tcl,$(shell $(LAYPNR) --version))

$(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/placed.sha
	mkdir -p $(PLACED_DIR)
	PLACED_ODB=$(PLACED_ODB) PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
	  $(LAYPNR) -exit tools/export_placed.tcl > $(PLACED_DIR)/export.log 2>&1 \
	  || { tail -20 $(PLACED_DIR)/export.log; exit 1; }

# equivalence
# the rtl is proved against the synthesized netlist, with the synthesis stages as hints,
# and that netlist against the placed one, because the placed netlist alone against the
# rtl ran for 15 minutes and ended with no answer
EQ_DIR := $(BUILD)/equivalence

# eqcheck refuses paths through the build link and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below
define run-eqcheck
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict' eqcheck.out | tail -1; \
	if [ $$status -ne 0 ]; then echo "equivalence: FAIL, exit $$status, see $(1)/eqcheck.log"; exit 1; fi
	touch $(1)/passed
endef

define job-common
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(foreach lib,$(realpath $(SLOW_LIBS)),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "clock: ['core_clk', 'fabric_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'";
endef

$(STAMPS)/eq_synth.sha: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(RTL_FILES) $(SYNTH_NETLIST) tools/tools.mk,$(shell $(EQCHECK) --version) $(shell $(GATESYN) --version))

$(EQ_DIR)/synth/passed: $(STAMPS)/eq_synth.sha
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	@$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) \
	  -o $(EQ_DIR)/synth/in/ref.v --findings $(EQ_DIR)/synth/in/ref.found $(RTL_FILES) > $(EQ_DIR)/synth/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/synth/ref.log; exit 1; }
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/synth/in/ref.found; then \
	  golden_x=dont_care; echo "the reference holds unknown values, so they match anything"; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  $(job-common) \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; } > $(EQ_DIR)/synth/job.yaml
	$(call run-eqcheck,$(EQ_DIR)/synth)

$(STAMPS)/eq_placed.sha: FORCE $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call stamp,$(PLACED_NETLIST) $(SYNTH_NETLIST) tools/tools.mk tools/unscanned_outputs.tcl,$(shell $(EQCHECK) --version) $(shell $(LAYPNR) --version))

# both netlists lose scan_out, which the rtl ties low and the chains drive
UNSCANNED = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(DESIGN) $(LAYPNR) -exit tools/unscanned_outputs.tcl

# the synthesized netlist against a netlist of the layout: $(1) folder, $(2) netlist
define netlist-equivalence
	@cmp -s $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v \
	  || { echo "equivalence: FAIL, the layout was not made from the current netlist"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	NETLIST_IN=$(SYNTH_NETLIST) NETLIST_OUT=$(1)/in/golden.v $(UNSCANNED) > $(1)/golden.log 2>&1 \
	  || { tail -20 $(1)/golden.log; exit 1; }
	NETLIST_IN=$(2) NETLIST_OUT=$(1)/in/net.v $(UNSCANNED) > $(1)/net.log 2>&1 \
	  || { tail -20 $(1)/net.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/net.v']"; \
	  $(job-common) } > $(1)/job.yaml
	$(call run-eqcheck,$(1))
endef

$(EQ_DIR)/placed/passed: $(STAMPS)/eq_placed.sha
	$(call netlist-equivalence,$(EQ_DIR)/placed,$(PLACED_NETLIST))

$(STAMPS)/eq_final.sha: FORCE $(LAYOUT_DIR)/final.v $(SYNTH_NETLIST)
	$(call stamp,$(LAYOUT_DIR)/final.v $(SYNTH_NETLIST) tools/tools.mk tools/unscanned_outputs.tcl,$(shell $(EQCHECK) --version) $(shell $(LAYPNR) --version))

$(EQ_DIR)/final/passed: $(STAMPS)/eq_final.sha
	$(call netlist-equivalence,$(EQ_DIR)/final,$(LAYOUT_DIR)/final.v)

equivalence-synth: $(EQ_DIR)/synth/passed
equivalence: $(EQ_DIR)/synth/passed $(EQ_DIR)/placed/passed
equivalence-final: $(EQ_DIR)/synth/passed $(EQ_DIR)/final/passed

# the withdrawn macro must stop synthesis
CHECK_DIR := $(BUILD)/check-platform
CHECK_SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" SYNTH_SDC= $(GATESYN) tools/synthesis.tcl

check-platform: $(PLATFORM_READY)
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)
	SYNTH_TOP=sram_256x128 SYNTH_RTL=$(SOURCE)/rtl/sram_256x128.sv SYNTH_OUT=$(CHECK_DIR)/current \
	  $(CHECK_SYNTH) > $(CHECK_DIR)/current.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/current.log; echo "check-platform: FAIL, a design on fakeram_256x128 does not synthesize"; exit 1; }
	@if SYNTH_TOP=withdrawn_macro SYNTH_RTL=tests/cases/withdrawn_macro.sv SYNTH_OUT=$(CHECK_DIR)/withdrawn \
	  $(CHECK_SYNTH) > $(CHECK_DIR)/withdrawn.log 2>&1; then \
	  echo "check-platform: FAIL, synthesis accepted fakeram7_256x256"; exit 1; fi
	grep -h 'ERROR.*fakeram7_256x256' $(CHECK_DIR)/withdrawn.log \
	  || { tail -5 $(CHECK_DIR)/withdrawn.log; echo "check-platform: FAIL, synthesis stopped for another reason"; exit 1; }
	echo "check-platform: PASS, synthesis refuses fakeram7_256x256 and accepts fakeram_256x128"
