# hand-off views
# A later release builds its own views from its own layout by setting the VIEW_
# variables below and VIEW_LAYOUT_INPUTS, with VIEW_DIR and COMMITTED_VIEWS
# folders of its own. The defaults are those of release 1.0.
VIEW_DIR ?= $(BUILD)/views
VIEW_WORK = $(VIEW_DIR)/work
VIEW_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEW_LAYOUT_FILES ?= $(FINAL_FILES)
VIEW_DEF ?= $(LAYOUT_DIR)/final.def
VIEW_NETLIST ?= $(LAYOUT_DIR)/final.v
VIEW_GDS ?= $(LAYOUT_DIR)/final.gds
VIEW_CONSTRAINTS ?= $(SOURCE)/constraints
# a layout with spare cells lists them in a view of their own
VIEW_SPARES ?=
# the chains are ordered again after the clock tree, and that report, where there is one, is the last
VIEW_SCAN_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
VIEW_SCAN_REPORT ?= $(firstword $(wildcard $(VIEW_SCAN_REPORTS)/scan_chains_cts.rpt) $(VIEW_SCAN_REPORTS)/scan_chains.rpt)
COMMITTED_VIEWS ?= views

# the kit holds a second, newer SIMPLE RVT library at FF, which the other corners lack
VIEW_CORNER_LIBS = $(filter-out %_250407.lib.gz,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*)) \
                   $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
                   $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_$(1)_nldm_2*.lib*))) \
                   $(LIB_DIR)/fakeram_256x128.lib

# The layout's commit is the last one that changed an input of the layout, so that
# later commits of documents or views leave it, and the committed views, as they are.
LAYOUT_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_FILES) tools/synthesis.tcl tools/tools.mk \
                scripts/setup_platform.py
VIEW_LAYOUT_INPUTS ?= $(LAYOUT_INPUTS)
LAYOUT_COMMIT = $(shell git log -1 --format=%h -- $(VIEW_LAYOUT_INPUTS))$(if $(shell git status --porcelain -- $(VIEW_LAYOUT_INPUTS)),-dirty)

VIEW_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=$(FLOW_DIR) VIEW_ODB=$(VIEW_ODB) VIEW_TIMER_SETTINGS=tools/views_timer.tcl \
               $(foreach corner,SS TT FF,VIEW_LIBS_$(corner)="$(call VIEW_CORNER_LIBS,$(corner))") \
               $(LAYPNR) -threads $(THREADS) -exit flow/views.tcl

VIEW_STAMP = $(PYTHON) scripts/stamp_view.py --layout $(LAYOUT_COMMIT)
VIEW_GENERATOR = make views (tools/views.mk, flow/views.tcl)
MODE_TITLE_func = functional mode, scan_en and test_mode low
MODE_TITLE_shift = scan shift mode, scan_en, test_mode and both resets high

# one router session: $(1) log name, $(2) settings
define view-session
	@echo "views: $(1)"
	@$(2) $(VIEW_SESSION) > $(VIEW_WORK)/$(1).log 2>&1 || { tail -20 $(VIEW_WORK)/$(1).log; exit 1; }
endef

# The reference registers of the port budgets are chosen with the flow's last
# corners loaded, slow and fast. The model reads the same constraints without
# the input drivers, whose delay it would otherwise count into every arc.
define constraints-view
	$(call view-session,sdc_$(1),VIEW_CORNERS="SS FF" VIEW_MODE_SDC=$(VIEW_CONSTRAINTS)/$(1).sdc VIEW_SDC_OUT=$(VIEW_WORK)/$(1).sdc)
	$(VIEW_STAMP) sdc $(VIEW_WORK)/$(1).sdc $(VIEW_DIR)/$(DESIGN)_$(1).sdc \
	  --title "$(DESIGN) constraints, $(MODE_TITLE_$(1))" --generator "$(VIEW_GENERATOR)"
	grep -v '^set_driving_cell' $(VIEW_DIR)/$(DESIGN)_$(1).sdc > $(VIEW_WORK)/$(1)_model.sdc
endef

# $(1) mode, $(2) corner
define model-view
	$(call view-session,model_$(1)_$(2),VIEW_CORNERS=$(2) VIEW_MODEL_SDC=$(VIEW_WORK)/$(1)_model.sdc \
	  VIEW_LIBRARY=$(DESIGN)_$(1)_$(2) VIEW_CELL=$(DESIGN) VIEW_MODEL_OUT=$(VIEW_WORK)/$(1)_$(2).lib \
	  VIEW_ARRIVAL_HELPER=/opt/signoff/sdc.tcl)
	$(VIEW_STAMP) liberty $(VIEW_WORK)/$(1)_$(2).lib $(VIEW_DIR)/$(DESIGN)_$(1)_$(2).lib \
	  --title "$(DESIGN) timing model, $(MODE_TITLE_$(1)), $(2) corner" --generator "$(VIEW_GENERATOR)" \
	  --note "Mean clock arrival at the block's registers, in ps: $$(paste -sd ' ' $(VIEW_WORK)/$(1)_$(2).lib.arrival)."
endef

.PHONY: views views-commit

views: $(VIEW_LAYOUT_FILES)
	@test -n "$(LAYOUT_COMMIT)" || { echo "views: the layout's commit cannot be found"; exit 1; }
	@case "$(abspath $(VIEW_DIR))/" in "$(abspath $(COMMITTED_VIEWS))/"*|"$(abspath views)/"*) \
	  echo "views: VIEW_DIR $(VIEW_DIR) lies among the committed views, which rm -rf would delete"; exit 1;; esac
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_WORK)
	$(call constraints-view,func)
	$(call constraints-view,shift)
	$(call view-session,spef_SS,VIEW_CORNERS=SS VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_SS.spef)
	$(call view-session,spef_TT,VIEW_CORNERS=TT VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_TT.spef)
	$(call view-session,spef_FF,VIEW_CORNERS=FF VIEW_SPEF=$(VIEW_DIR)/$(DESIGN)_FF.spef)
	$(call model-view,func,SS)
	$(call model-view,func,TT)
	$(call model-view,func,FF)
	$(call model-view,shift,SS)
	$(call model-view,shift,TT)
	$(call model-view,shift,FF)
# 72 nm is the kit's spacing to wide metal on M4 to M7, kept clear round each pin
	$(call view-session,abstract,VIEW_CORNERS=TT VIEW_LEF=$(VIEW_WORK)/written.lef)
	$(PYTHON) scripts/abstract_lef.py $(VIEW_WORK)/written.lef $(VIEW_WORK)/abstract.lef --def $(VIEW_DEF) \
	  --clearance 0.072 --free-layers M8 M9 Pad
	$(VIEW_STAMP) lef $(VIEW_WORK)/abstract.lef $(VIEW_DIR)/$(DESIGN).lef --title "$(DESIGN) abstract" \
	  --generator "make views (tools/views.mk, flow/views.tcl, scripts/abstract_lef.py)"
	$(PYTHON) scripts/scan_description.py --netlist $(VIEW_NETLIST) --report $(VIEW_SCAN_REPORT) \
	  --out $(VIEW_WORK)/scan_chains.txt
	$(VIEW_STAMP) text $(VIEW_WORK)/scan_chains.txt $(VIEW_DIR)/$(DESIGN)_scan_chains.txt \
	  --title "$(DESIGN) scan chains in shift order, as traced in the routed netlist" \
	  --generator "make views (scripts/scan_description.py)"
	$(if $(VIEW_SPARES),$(PYTHON) scripts/spare_cells.py $(VIEW_DEF) $(VIEW_DIR)/$(DESIGN)_spare_cells.txt \
	  --layout $(LAYOUT_COMMIT))
	cp $(VIEW_GDS) $(VIEW_DIR)/$(DESIGN).gds
	cp $(VIEW_NETLIST) $(VIEW_DIR)/$(DESIGN).v
	cd $(VIEW_DIR) && for file in $(DESIGN)*.*; do \
	  echo "$$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done > work/sums
	mv $(VIEW_WORK)/sums $(VIEW_DIR)/$(DESIGN).sums
	cat $(VIEW_DIR)/$(DESIGN).sums

# the committed text views are replaced by those of the last build
views-commit:
	@test -f $(VIEW_DIR)/$(DESIGN).lef || { echo "views-commit: no views in $(VIEW_DIR), run make views"; exit 1; }
	mkdir -p $(COMMITTED_VIEWS)
	rm -f $(COMMITTED_VIEWS)/$(DESIGN)*
	cp $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN)_*.lib $(VIEW_DIR)/$(DESIGN)_*.sdc \
	  $(VIEW_DIR)/$(DESIGN)_scan_chains.txt $(if $(VIEW_SPARES),$(VIEW_DIR)/$(DESIGN)_spare_cells.txt) \
	  $(COMMITTED_VIEWS)/

# one view against an earlier release's; a difference is listed, not failed
# $(1) kind and options, $(2) the earlier view, $(3) this one, $(4) the listing
define compare-view
	$(PYTHON) scripts/compare_views.py $(1) $(2) $(3) > $(4); status=$$?; \
	if [ $$status -gt 1 ]; then cat $(4); exit 1; fi; tail -3 $(4)

endef

# every view of a release against an earlier release's
# $(1) the earlier views, $(2) these views, $(3) the folder of the listings
define compare-release-views
	rm -rf $(3)
	mkdir -p $(3)
	$(call compare-view,lef,$(1)/$(DESIGN).lef,$(2)/$(DESIGN).lef,$(3)/abstract.txt)
	$(call compare-view,scan,$(1)/$(DESIGN)_scan_chains.txt,$(2)/$(DESIGN)_scan_chains.txt,$(3)/scan_chains.txt)
	$(foreach mode,func shift,$(foreach corner,SS TT FF,\
	  $(call compare-view,liberty --tolerance-ps 1 --capacitance-tolerance 0.01,$(1)/$(DESIGN)_$(mode)_$(corner).lib,\
	  $(2)/$(DESIGN)_$(mode)_$(corner).lib,$(3)/model_$(mode)_$(corner).txt)))
endef

