DESIGN := dpm_scorer
PYTHON ?= python3
THREADS := 8

# release 1.3 is built from rtl/, constraints/ and flow/ into build/; release 1.2
# from its frozen sources in releases/1.2/ into build/release-1.2/; releases 1.0
# and 1.1 from release 1.0's frozen sources in releases/1.0/ into build/release-1.0/
RELEASE ?= 1.3
ifeq ($(RELEASE),1.3)
SOURCE := .
BUILD := build
SIGNOFF_CONFIG := signoff/$(DESIGN)_1_3.toml
COMMITTED_VIEWS := views/release-1.3
PREVIOUS_VIEWS := views/release-1.2
# the spare cells stay off the chains, and have a view of their own
SCAN_UNSCANNED := spare_*
VIEW_SPARES := 1
else ifeq ($(RELEASE),1.2)
SOURCE := releases/1.2
BUILD := build/release-1.2
SIGNOFF_CONFIG := signoff/$(DESIGN)_1_2.toml
COMMITTED_VIEWS := views/release-1.2
PREVIOUS_VIEWS := views/release-1.1
SCAN_UNSCANNED := spare_*
VIEW_SPARES := 1
else ifeq ($(RELEASE),1.0)
SOURCE := releases/1.0
BUILD := build/release-1.0
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
COMMITTED_VIEWS := views
else
$(error RELEASE is 1.3, 1.2 or 1.0; release 1.1 is built with RELEASE=1.0)
endif
# the sign-off command writes its run under build/signoff/, named after the configuration
SIGNOFF_RUN_DIR := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
# the rtl folder as design.json names it
SOURCE_RTL := $(if $(filter .,$(SOURCE)),rtl,$(SOURCE)/rtl)
DESIGN_JSON := $(SOURCE)/design.json

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM_READY := $(BUILD)/platform/ready

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := $(SOURCE)/constraints/func.sdc
SHIFT_SDC := $(SOURCE)/constraints/shift.sdc
FLOW_DIR := $(SOURCE)/flow
FLOW_CONFIG := $(FLOW_DIR)/config.mk
FLOW_FILES := $(filter-out flow/views.tcl,$(shell find $(FLOW_DIR) -type f 2>/dev/null | sort))

STAMPS := $(BUILD)/stamps

.PHONY: all synth floorplan place equivalence equivalence-synth equivalence-final ci check-floorplan early check-platform platform cts global-route route eco final layout clean signoff signoff-1.0 power-sources views FORCE
.DELETE_ON_ERROR:

all: synth

# content stamps
# a stamp holds the hashes of a stage's inputs and settings and is rewritten only when
# they change, so a stage is redone on new content and never on a new file date alone
define stamp
	@test -n "$(strip $(1))" || { echo "$(@F:.sha=): no inputs"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

FORCE:

# technology set-up
$(STAMPS)/platform.sha: FORCE
	$(call stamp,scripts/setup_platform.py $(PLATFORM_SOURCE)/config.mk,$(PLATFORM_SOURCE))

$(PLATFORM_READY): $(STAMPS)/platform.sha
	$(PYTHON) scripts/setup_platform.py --source $(PLATFORM_SOURCE) --target $(PLATFORM_DIR)
	touch $@

platform: $(PLATFORM_READY)

include tools/tools.mk
include tools/views.mk

# release 1.1 is an ECO on the routed block of release 1.0: its rtl and constraints
# are the frozen ones with the patches in eco/ applied to a copy
ifeq ($(RELEASE),1.0)
ECO_DIR := $(BUILD)/eco
ECO_RTL_FILES := $(patsubst $(SOURCE)/rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_RTL_READY := $(ECO_DIR)/rtl/ready
ECO_FUNC_SDC := $(ECO_DIR)/constraints/func.sdc
ECO_SHIFT_SDC := $(ECO_DIR)/constraints/shift.sdc

$(ECO_RTL_READY): eco/rtl.patch eco/constraints.patch $(RTL_FILES) $(FUNC_SDC) $(SHIFT_SDC)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/constraints
	mkdir -p $(ECO_DIR)
	cp -r $(SOURCE)/rtl $(SOURCE)/constraints $(ECO_DIR)/
	patch -p1 -s -d $(ECO_DIR) < eco/rtl.patch
	patch -p1 -s -d $(ECO_DIR) < eco/constraints.patch
	touch $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_READY)
else
# releases 1.2 and 1.3 hold release 1.1's patch in their rtl, and the power-up benches of
# release 1.1, the benches of release 1.2 for the patch's argued mutants and the
# mutants themselves run on a copy of it
ECO_DIR := $(BUILD)/powerup
ECO_RTL_FILES := $(patsubst $(SOURCE_RTL)/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_RTL_READY := $(ECO_DIR)/rtl/ready
ECO_MUTANT_TESTS := start-powerup status-powerup reset-overlap verdict-core-reset queued-end

$(ECO_RTL_READY): $(RTL_FILES)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r $(SOURCE_RTL) $(ECO_DIR)/
	touch $@
endif

# routed layout, DEF, GDS and netlist for sign-off
layout: final

# early constraint check on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD)/platform $(BUILD)/stamps $(BUILD)/synth $(BUILD)/flow $(BUILD)/placed $(BUILD)/equivalence $(BUILD)/check-platform
	rm -f $(BUILD)/layout/final.*

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --config $(FLOW_CONFIG) --floorplan $(FLOW_RESULTS)/2_floorplan.def \
	  --placed $(FLOW_RESULTS)/3_place.def --platform $(PLATFORM_DIR)

# continuous integration
ci:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py scripts/test_check_floorplan.py
	$(MAKE) check-platform
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) checks
	$(MAKE) powerup-checks eco-mutants check-macro-clock check-macro-clock-test-mode check-macro-clock-mutants
	$(MAKE) check-ratio-1.3
	$(MAKE) check-status-ends check-status-ends-faults
	$(MAKE) RELEASE=1.0 eco-rtl
	signoff run $(ECO_SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff/ci-function-1.1

# project checks beyond sign-off
# the routed DEF and GDS are those of the sign-off configuration, and the routed netlist
# is expected beside them
CHECKS_DIR := $(BUILD)/checks
FINAL_DEF ?= $(BUILD)/layout/final.def
FINAL_GDS ?= $(BUILD)/layout/final.gds
FINAL_NETLIST ?= $(BUILD)/layout/final.v
# the chains are ordered again after the clock tree
FINAL_SCAN_REPORT ?= $(FLOW_WORK)/reports/asap7/$(DESIGN)/base/scan_chains_cts.rpt

SLVT_FILES ?= $(SYNTH_NETLIST) $(PLACED_NETLIST)
WITHDRAWN_REQUIRED ?= $(PLATFORM_DIR)/lef $(PLATFORM_DIR)/lib $(PLATFORM_DIR)/gds $(PLATFORM_DIR)/verilog \
                      $(SYNTH_NETLIST) $(FLOW_RESULTS)/3_place.def $(PLACED_DEF) $(PLACED_NETLIST)
WITHDRAWN_SEARCHED := $(PLATFORM_DIR) $(SYNTH_DIR) $(FLOW_RESULTS) $(PLACED_DIR)

.PHONY: checks checks-final test-checks check-slvt check-withdrawn-macro congestion cell-account

include tools/simulation.mk

test-checks:
	$(PYTHON) -m pytest -q -p no:cacheprovider scripts/test_checks.py scripts/test_cell_account.py scripts/test_pictures.py \
	  scripts/test_check_abstract.py scripts/test_integration_figures.py scripts/test_spare_cells.py \
	  scripts/test_gds_fixed_date.py scripts/test_compare_views.py scripts/test_eco_patch.py \
	  scripts/test_apply_mutant.py scripts/test_power_split.py \
	  scripts/test_path_classes.py scripts/test_bench_period.py scripts/test_clock_record.py \
	  scripts/test_macro_clock_lib.py

check-slvt: $(SLVT_FILES)
	$(PYTHON) scripts/check_slvt.py $(SLVT_FILES)

check-withdrawn-macro: $(PLATFORM_READY) $(filter-out $(PLATFORM_DIR)/%,$(WITHDRAWN_REQUIRED))
	$(PYTHON) scripts/check_withdrawn_macro.py $(addprefix --require ,$(WITHDRAWN_REQUIRED)) \
	  $(addprefix --search ,$(WITHDRAWN_SEARCHED))

# every check runs, and the target fails at the end if any of them failed
define run-checks
	@failed=""; \
	for check in $(1); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(2) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"
endef

checks:
	$(call run-checks,test-checks check-slvt check-withdrawn-macro check-reset-x-rtl check-reset-x-netlist \
	  check-status-powerup check-scan-shift)

# the same checks on the routed block, for the sign-off run
checks-final:
	$(call run-checks,check-slvt check-withdrawn-macro check-reset-x-netlist check-scan-shift,\
	  SLVT_FILES="$(FINAL_DEF) $(FINAL_NETLIST)" RESET_X_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) \
	  SCAN_REPORT=$(FINAL_SCAN_REPORT) \
	  WITHDRAWN_REQUIRED="$(WITHDRAWN_REQUIRED) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)")

# pictures and cell counts of the layout
congestion: $(CONGESTION_DIR)/gcells.csv
	$(PYTHON) scripts/congestion_image.py $< $(CONGESTION_DIR)/notch_corner.png --figures $(CONGESTION_DIR)/notch_corner.rst

cell-account: $(FINAL_FILES) $(CONGESTION_DIR)/5_1_grt.def
	$(PYTHON) scripts/cell_account.py --synth $(SYNTH_NETLIST) --lef $(PLATFORM_DIR)/lef/*.lef \
	  --stage floorplan=$(FLOW_RESULTS)/2_floorplan.def --stage "global placement=$(FLOW_RESULTS)/3_3_place_gp.def" \
	  --stage placement=$(FLOW_RESULTS)/3_place.def --stage "clock tree=$(FLOW_RESULTS)/4_cts.def" \
	  --stage "global route=$(CONGESTION_DIR)/5_1_grt.def" --label "route and ECO" \
	  --layout $(LAYOUT_DIR)/final.def --netlist $(LAYOUT_DIR)/final.v --output $(LAYOUT_DIR)/cell_account.rst

# abstract and timing models against the routed block
.PHONY: check-abstract check-timing-model

check-abstract:
	$(PYTHON) scripts/check_abstract.py $(VIEW_DIR)/$(DESIGN).lef --def $(FINAL_DEF) \
	  --edge 'part_t*=notch vertical edge' --edge 'root_t*=notch horizontal edge' --edge '*=bottom edge'

# A model may differ from flat timing by 5 ps, which leaves the SoC most of the
# 8 ps of hold uncertainty that it keeps at every port and is 0.55% of the core
# period, and its pin capacitance by 5%.
TIMING_MODEL_DIR := $(BUILD)/timing-model

check-timing-model:
	$(PYTHON) scripts/compare_timing_model.py --netlist $(FINAL_NETLIST) --top $(DESIGN) --views $(VIEW_DIR) \
	  $(foreach corner,SS TT FF,--corner $(corner) $(call VIEW_CORNER_LIBS,$(corner))) \
	  --work $(TIMING_MODEL_DIR) --jobs 4 --tolerance-ps 5 --capacitance-tolerance 0.05 \
	  --table $(TIMING_MODEL_DIR)/table.rst

# figures of the integration notes and the macro map, from the routed layout and
# the parasitics of the sign-off run that FIGURES_RUN names
FIGURES_DIR := $(BUILD)/figures
FIGURES_SPEF ?= $(SIGNOFF_RUN_DIR)/parasitics/SS.spef
FIGURE_LIBS = $(filter-out %_250407.lib.gz,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*))) \
              $(LIB_DIR)/fakeram_256x128.lib

# $(1) mode, $(2) corner
define clock-figures
	FIGURES_LIBS="$(call FIGURE_LIBS,$(2))" FIGURES_NETLIST=$(LAYOUT_DIR)/final.v FIGURES_SPEF=$(FIGURES_SPEF) \
	FIGURES_SDC=$(SOURCE)/constraints/$(1).sdc FIGURES_CORNER=$(2) FIGURES_OUT=$(FIGURES_DIR)/clocks_$(1)_$(2).txt \
	  sta -no_init -no_splash -threads 1 -exit scripts/clock_figures.tcl > $(FIGURES_DIR)/clocks_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(FIGURES_DIR)/clocks_$(1)_$(2).log; exit 1; }
endef

.PHONY: figures
figures:
	@test -n "$(FIGURES_RUN)" || { echo "figures: name the run, FIGURES_RUN=..."; exit 1; }
	@for file in $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(FIGURES_SPEF); do \
	  test -f $$file || { echo "figures: $$file is missing"; exit 1; }; done
	rm -rf $(FIGURES_DIR)
	mkdir -p $(FIGURES_DIR)
	$(call clock-figures,func,SS)
	$(call clock-figures,func,FF)
	$(call clock-figures,shift,SS)
	$(call clock-figures,shift,FF)
	cat $(FIGURES_DIR)/clocks_*.txt
	$(PYTHON) scripts/pin_table.py $(LAYOUT_DIR)/final.def --run $(FIGURES_RUN)
	$(PYTHON) scripts/macro_map_pictures.py $(LAYOUT_DIR)/final.def --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --before doc/macro_map_before.png --after doc/macro_map_after.png --run $(FIGURES_RUN)

# clock record of a sign-off run: the macro pairs' clock lead at SS and FF, the skew
# of the ten worst setup paths at SS and the hold cells, from the routed netlist and
# the parasitics of the run that RECORD_RUN names
RECORD_DIR ?= $(BUILD)/record
RECORD_PARASITICS ?= $(SIGNOFF_RUN_DIR)/parasitics

# $(1) corner
define clock-record
	RECORD_LIBS="$(call FIGURE_LIBS,$(1))" RECORD_NETLIST=$(LAYOUT_DIR)/final.v RECORD_SPEF=$(RECORD_PARASITICS)/$(1).spef \
	RECORD_SDC=$(FUNC_SDC) RECORD_CORNER=$(1) RECORD_OUT=$(RECORD_DIR)/clocks_$(1).txt \
	  sta -no_init -no_splash -threads 1 -exit scripts/clock_record.tcl > $(RECORD_DIR)/clocks_$(1).log 2>&1 \
	  || { grep -E '^(clock_record: FAIL|Error)' $(RECORD_DIR)/clocks_$(1).log | tail -5; \
	       echo "clock-record: FAIL at $(1), see $(RECORD_DIR)/clocks_$(1).log"; exit 1; }
endef

.PHONY: clock-record
clock-record:
	@test -n "$(RECORD_RUN)" || { echo "clock-record: FAIL: name the sign-off run, RECORD_RUN=..."; exit 1; }
	@for file in $(LAYOUT_DIR)/final.v $(RECORD_PARASITICS)/SS.spef $(RECORD_PARASITICS)/FF.spef; do \
	  test -f $$file || { echo "clock-record: FAIL: $$file is missing"; exit 1; }; done
	mkdir -p $(RECORD_DIR)
	rm -f $(RECORD_DIR)/clocks_SS.* $(RECORD_DIR)/clocks_FF.* $(RECORD_DIR)/clock_record.rst
	$(call clock-record,SS)
	$(call clock-record,FF)
	$(PYTHON) scripts/clock_record.py --ss $(RECORD_DIR)/clocks_SS.txt --ff $(RECORD_DIR)/clocks_FF.txt \
	  --netlist $(LAYOUT_DIR)/final.v --run $(RECORD_RUN) --output $(RECORD_DIR)/clock_record.rst
	cat $(RECORD_DIR)/clock_record.rst

# power split of a sign-off run, from its report, instance table and activity
POWER_RUN ?= $(SIGNOFF_RUN_DIR)

.PHONY: power-split
power-split:
	$(PYTHON) scripts/power_split.py $(POWER_RUN) --limits signoff/$(DESIGN).limits.toml \
	  --liberty $(LIB_DIR)/fakeram_256x128.lib --name $(notdir $(POWER_RUN))

# sign-off from a clean checkout
# The feed points follow the routed grid, so they are generated again and must
# equal the committed list, which the sign-off configuration reads.
power-sources: final
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) > $(BUILD)/power_sources.toml
	cmp $(BUILD)/power_sources.toml signoff/power_sources.toml \
	  || { echo "power-sources: the routed grid moved; commit the list in $(BUILD)/power_sources.toml"; exit 1; }

# SIGNOFF_FLAGS can add --release and --record
# make signoff builds and signs off release 1.3; make signoff-1.2 does so for
# release 1.2 from its frozen sources; make signoff-1.0 and make signoff-1.1
# build release 1.0's layout from its frozen sources, and the ECO of release 1.1
# on it, and sign off either
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_1_1.toml

.PHONY: signoff-1.1 signoff-1.2
ifeq ($(RELEASE),1.0)
signoff-1.1: final eco-equivalence eco-power-sources eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) eco-checks eco-mutants eco-checks-final eco-check-abstract eco-check-timing-model eco-compare-views

signoff-1.0: final equivalence-final power-sources views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) checks-final check-abstract check-timing-model
else
signoff-1.0 signoff-1.1:
	$(MAKE) RELEASE=1.0 $@
endif

signoff-1.2:
	$(MAKE) RELEASE=1.2 signoff

# release 1.1
ifeq ($(RELEASE),1.0)
include tools/eco.mk
include tools/eco_release.mk
endif
include tools/eco_simulation.mk

# releases 1.2 and 1.3
ifneq ($(RELEASE),1.0)
include tools/eco_tb12.mk
include tools/release_1_2.mk
include tools/macro_clock.mk
include tools/crossing_faults.mk
include tools/status_ends.mk
endif
include tools/path_classes.mk

# release 1.3's clock ratio on the power-up and crossing benches, and its clock tree
ifeq ($(RELEASE),1.3)
include tools/bench_period.mk
include tools/clock_tree.mk
endif

# the layout's run-time copy of the macro's Liberty view, with the macros' clock
# insertion delay for the clock tree step (flow/config.mk); a release whose flow has
# no such copy names none
SRAM_FLOW_LIB := $(if $(wildcard $(FLOW_DIR)/macro_clock_lib.py),$(FLOW_WORK)/macro_lib/fakeram_256x128.lib)
ifneq ($(SRAM_FLOW_LIB),)
$(SRAM_FLOW_LIB): $(FLOW_DIR)/macro_clock_lib.py $(FLOW_CONFIG) $(STAMPS)/layout.sha $(PLATFORM_READY)
	mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_DIR)/macro_clock_lib.py $(LIB_DIR)/fakeram_256x128.lib $@ \
	  --insertion-ps $$(sed -n 's/^export SRAM_CLOCK_INSERTION_PS = //p' $(FLOW_CONFIG))

$(FLOW_RESULTS)/inputs.ready: $(SRAM_FLOW_LIB)
endif
