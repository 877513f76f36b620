# setup endpoints by path class of the speed plan, on the placed database
# (PATHS_STAGE=place, ideal clocks) or the clock tree database (PATHS_STAGE=cts)
PATHS_STAGE ?= cts
PATHS_SLACK ?= 76
PATHS_DIR := $(BUILD)/path-classes
PATHS_ODB_place := $(FLOW_RESULTS)/3_place.odb
PATHS_ODB_cts := $(FLOW_RESULTS)/4_cts.odb
PATHS_TREE_place := 0
PATHS_TREE_cts := 1

.PHONY: path-classes
path-classes: $(PLATFORM_READY)
	@test -n "$(PATHS_ODB_$(PATHS_STAGE))" || { echo "path-classes: PATHS_STAGE is place or cts"; exit 1; }
	@test -f $(PATHS_ODB_$(PATHS_STAGE)) || { echo "path-classes: $(PATHS_ODB_$(PATHS_STAGE)) is missing"; exit 1; }
	mkdir -p $(PATHS_DIR)
	PATHS_ODB=$(PATHS_ODB_$(PATHS_STAGE)) PATHS_SDC=$(FUNC_SDC) PATHS_LIBS="$(SLOW_LIBS)" PATHS_RC=$(PLATFORM_DIR)/setRC.tcl \
	PATHS_TREE=$(PATHS_TREE_$(PATHS_STAGE)) PATHS_SLACK=$(PATHS_SLACK) PATHS_OUT=$(PATHS_DIR)/$(PATHS_STAGE).txt \
	  $(LAYPNR) -threads 4 -exit scripts/path_classes.tcl > $(PATHS_DIR)/$(PATHS_STAGE).log 2>&1 \
	  || { tail -20 $(PATHS_DIR)/$(PATHS_STAGE).log; exit 1; }
	$(PYTHON) scripts/path_classes.py $(PATHS_DIR)/$(PATHS_STAGE).txt --under $(PATHS_SLACK) --title "$(PATHS_STAGE), $(FLOW_RESULTS)"
