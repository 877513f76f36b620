# hand-off views
# The timing models are written from an SDC without the input driver, whose
# delay the model would otherwise count into every arc.
VIEW_DIR := $(BUILD)/views
# the kit holds a second, newer SIMPLE RVT library at FF, which the other corners lack
VIEW_CORNER_LIBS = $(filter-out %_250407.lib.gz,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*)) \
                   $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
                   $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_$(1)_nldm_2*.lib*))) \
                   $(LIB_DIR)/fakeram_256x128.lib

define write-view
	VIEW_CORNER=$(1) VIEW_LIBS="$(call VIEW_CORNER_LIBS,$(1))" VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	VIEW_SDC=$(VIEW_DIR)/dpm_scorer.sdc VIEW_DIR=$(VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_DIR=flow \
	  $(LAYPNR) -threads $(THREADS) -exit flow/views.tcl > $(VIEW_DIR)/views_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/views_$(1).log; exit 1; }
endef

views: $(FINAL_FILES)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	grep -v set_driving_cell $(LAYOUT_DIR)/final.sdc > $(VIEW_DIR)/dpm_scorer.sdc
	cp $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def $(VIEW_DIR)/
	$(call write-view,SS)
	$(call write-view,TT)
	$(call write-view,FF)
	ls $(VIEW_DIR)
