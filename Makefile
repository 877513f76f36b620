DESIGN := dpm_scorer
BUILD := build
PYTHON ?= python3
THREADS := 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM_READY := $(BUILD)/platform/ready

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_CONFIG := flow/config.mk
FLOW_FILES := $(shell find flow -type f 2>/dev/null | sort)
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

STAMPS := $(BUILD)/stamps

.PHONY: all synth floorplan place equivalence equivalence-synth ci check-floorplan early check-platform platform clean FORCE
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

# early constraint check on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD)/platform $(BUILD)/stamps $(BUILD)/synth $(BUILD)/flow $(BUILD)/placed $(BUILD)/equivalence $(BUILD)/check-platform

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
