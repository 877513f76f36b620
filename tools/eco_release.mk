# release 1.1: equivalence, hand-off views and project checks of the ECO's layout

# equivalence: the patched rtl against its synthesized netlist, with the synthesis
# stages as hints, and that netlist against the netlist of the ECO's layout
ECO_EQ_DIR := $(ECO_DIR)/equivalence

$(STAMPS)/eco_eq_synth.sha: FORCE $(ECO_SYNTH_NETLIST)
	$(call stamp,$(ECO_RTL_FILES) $(ECO_SYNTH_NETLIST) tools/tools.mk tools/eco_release.mk,$(shell $(EQCHECK) --version) $(shell $(GATESYN) --version))

$(ECO_EQ_DIR)/synth/passed: $(STAMPS)/eco_eq_synth.sha
	rm -rf $(ECO_EQ_DIR)/synth
	mkdir -p $(ECO_EQ_DIR)/synth/in
	cp $(ECO_SYNTH_NETLIST) $(ECO_EQ_DIR)/synth/in/net.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/synth/in/stages
	@$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --threads $(THREADS) \
	  -o $(ECO_EQ_DIR)/synth/in/ref.v --findings $(ECO_EQ_DIR)/synth/in/ref.found $(ECO_RTL_FILES) \
	  > $(ECO_EQ_DIR)/synth/ref.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/synth/ref.log; exit 1; }
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(ECO_EQ_DIR)/synth/in/ref.found; then \
	  golden_x=dont_care; echo "the reference holds unknown values, so they match anything"; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  $(job-common) \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; } > $(ECO_EQ_DIR)/synth/job.yaml
	$(call run-eqcheck,$(ECO_EQ_DIR)/synth)

$(STAMPS)/eco_eq_final.sha: FORCE $(ECO_LAYOUT_DIR)/final.v $(ECO_SYNTH_NETLIST)
	$(call stamp,$(ECO_LAYOUT_DIR)/final.v $(ECO_SYNTH_NETLIST) tools/tools.mk tools/eco_release.mk tools/unscanned_outputs.tcl,$(shell $(EQCHECK) --version) $(shell $(LAYPNR) --version))

$(ECO_EQ_DIR)/final/passed: $(STAMPS)/eco_eq_final.sha
	rm -rf $(ECO_EQ_DIR)/final
	mkdir -p $(ECO_EQ_DIR)/final/in
	NETLIST_IN=$(ECO_SYNTH_NETLIST) NETLIST_OUT=$(ECO_EQ_DIR)/final/in/golden.v $(UNSCANNED) > $(ECO_EQ_DIR)/final/golden.log 2>&1 \
	  || { tail -20 $(ECO_EQ_DIR)/final/golden.log; exit 1; }
	NETLIST_IN=$(ECO_LAYOUT_DIR)/final.v NETLIST_OUT=$(ECO_EQ_DIR)/final/in/net.v $(UNSCANNED) > $(ECO_EQ_DIR)/final/net.log 2>&1 \
	  || { tail -20 $(ECO_EQ_DIR)/final/net.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/net.v']"; \
	  $(job-common) } > $(ECO_EQ_DIR)/final/job.yaml
	$(call run-eqcheck,$(ECO_EQ_DIR)/final)

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQ_DIR)/synth/passed $(ECO_EQ_DIR)/final/passed

# hand-off views of release 1.1, from the ECO's database; the chains are those of
# release 1.0, so its chain report still describes them
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_COMMITTED_VIEWS := views/release-1.1
ECO_LAYOUT_INPUTS = $(LAYOUT_INPUTS) eco/rtl.patch eco/constraints.patch eco/registers.txt eco/functional.tcl \
                    eco/spare_cells.tcl scripts/eco_patch.py scripts/gds_fixed_date.py tools/eco.mk
ECO_VIEW_SETTINGS = VIEW_DIR=$(ECO_VIEW_DIR) VIEW_ODB=$(ECO11_RESULTS)/6_final.odb \
                    VIEW_LAYOUT_FILES="$(ECO_FINAL_FILES)" VIEW_DEF=$(ECO_LAYOUT_DIR)/final.def \
                    VIEW_NETLIST=$(ECO_LAYOUT_DIR)/final.v VIEW_GDS=$(ECO_LAYOUT_DIR)/final.gds \
                    VIEW_CONSTRAINTS=$(ECO_DIR)/constraints VIEW_SPARES=1 \
                    VIEW_LAYOUT_INPUTS="$(ECO_LAYOUT_INPUTS)" COMMITTED_VIEWS=$(ECO_COMMITTED_VIEWS)

.PHONY: eco-views eco-views-commit eco-compare-views eco-power-sources
eco-views: $(ECO_FINAL_FILES)
	$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

eco-views-commit:
	$(MAKE) --no-print-directory views-commit $(ECO_VIEW_SETTINGS)

# each view of release 1.1 against release 1.0's
ECO_COMPARE_DIR := $(ECO_VIEW_DIR)/compare

eco-compare-views:
	$(call compare-release-views,$(COMMITTED_VIEWS),$(ECO_VIEW_DIR),$(ECO_COMPARE_DIR))

# the grid is release 1.0's, so its feed points must be too
eco-power-sources: $(ECO_FINAL_FILES)
	$(PYTHON) scripts/power_sources.py $(ECO_LAYOUT_DIR)/final.def > $(ECO_DIR)/power_sources.toml
	cmp $(ECO_DIR)/power_sources.toml signoff/power_sources.toml \
	  || { echo "eco-power-sources: the ECO moved the grid's feed points"; exit 1; }

# project checks of release 1.1: the power-up tests, the four-state reset run and
# the checks of the routed block
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_UNSCANNED := spare_* u_config_sync.fabric_ready* u_fabric_reset_core_sync.*

.PHONY: eco-checks eco-checks-final eco-check-abstract eco-check-timing-model
eco-checks: $(ECO_RTL_READY)
	$(call run-checks,eco-check-start-powerup eco-check-status-powerup eco-check-reset-overlap check-reset-x-rtl,\
	  CHECKS_DIR=$(ECO_CHECKS_DIR) RESET_X_RTL="$(ECO_RTL_FILES)")

eco-checks-final: $(ECO_FINAL_FILES)
	$(call run-checks,eco-check-start-powerup-netlist check-slvt check-withdrawn-macro check-reset-x-netlist check-scan-shift,\
	  CHECKS_DIR=$(ECO_CHECKS_DIR) SLVT_FILES="$(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.v" \
	  RESET_X_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
	  ECO_START_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_REPORT=$(FINAL_SCAN_REPORT) SCAN_UNSCANNED="$(ECO_UNSCANNED)" \
	  WITHDRAWN_REQUIRED="$(WITHDRAWN_REQUIRED) $(ECO_FINAL_FILES)")

eco-check-abstract:
	$(MAKE) --no-print-directory check-abstract VIEW_DIR=$(ECO_VIEW_DIR) FINAL_DEF=$(ECO_LAYOUT_DIR)/final.def

eco-check-timing-model:
	$(MAKE) --no-print-directory check-timing-model VIEW_DIR=$(ECO_VIEW_DIR) FINAL_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
	  TIMING_MODEL_DIR=$(ECO_DIR)/timing-model
