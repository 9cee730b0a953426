# Wagtail block build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

DESIGN := wagtail
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
export BUILD_DIR
export TMPDIR := /tmp

YOSYS ?= yosys
OPENROAD ?= openroad
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export DESIGN_FILES
KIT_VIEWS := $(shell tclsh flow/lib/views.tcl)
ifeq ($(strip $(DESIGN_FILES)),)
$(error $(DESIGN_JSON) lists no RTL files)
endif
ifeq ($(strip $(KIT_VIEWS)),)
$(error flow/lib/views.tcl found no kit views; are FLOW_HOME and PDK_ROOT set?)
endif

COMMON := flow/wagtail/setup.tcl flow/lib/common.tcl $(KIT_VIEWS)
SYNTH_INPUTS := $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/wagtail/setup.tcl $(KIT_VIEWS)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl flow/wagtail/floorplan.tcl constraints/func.sdc $(COMMON)
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/lib/place.tcl constraints/func.sdc $(COMMON)

.PHONY: all synth floorplan place check-floorplan check-floorplan-fails check-flow-fails FORCE
all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

# A stage reruns when its stamp changes, and the stamp, the hash of the tool's
# version and its inputs' contents, is rewritten only when that hash differs.
define stamp
@mkdir -p $(@D)
@{ $(1); sha256sum $(2); } | sha256sum | cut -d ' ' -f 1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log in $(LOG_DIR), and prints the log's end if it fails.
define run
@mkdir -p $(LOG_DIR)
@start=$$(date +%s); \
if ! $(2) > $(LOG_DIR)/$(1).log 2>&1; then tail -n 30 $(LOG_DIR)/$(1).log; echo "$(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; fi; \
echo "$(1) took $$(( $$(date +%s) - start )) s"
endef

$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(YOSYS) -V,$(SYNTH_INPUTS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(OPENROAD) -version,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) -no_init -exit flow/lib/floorplan.tcl)

$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(PLACE_INPUTS))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(call run,3_place,$(OPENROAD) -no_init -exit flow/lib/place.tcl)

# Floorplan and scan check on the placed design
check-floorplan: $(BUILD_DIR)/3_place.odb
	$(OPENROAD) -no_init -exit flow/check_floorplan.tcl

# The same check on a copy with one macro turned to R180 must fail on that macro.
check-floorplan-fails: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/broken $(LOG_DIR)
	$(OPENROAD) -no_init -exit tests/cases/turn_macro.tcl > $(LOG_DIR)/turn_macro.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/broken/3_place.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_broken.log 2>&1; then \
	  echo "check_floorplan passed a macro turned to R180"; exit 1; fi
	@grep -q '^FAIL orientation .*u_store_l0_even.* R180' $(LOG_DIR)/check_floorplan_broken.log || \
	  { echo "check_floorplan failed, but not on the turned macro"; tail -n 20 $(LOG_DIR)/check_floorplan_broken.log; exit 1; }
	@echo "check_floorplan fails on the turned macro, as it must"

# The flow's own checks must stop it on an unconstrained output, an unmatched
# constraint, overlapping cells, a misplaced macro and a macro cut off from
# the grid.
check-flow-fails: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD) -no_init -exit tests/cases/flow_fails.tcl > $(LOG_DIR)/flow_fails.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|ERROR|FLOW CHECKS)' $(LOG_DIR)/flow_fails.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR|FLOW CHECKS)' $(LOG_DIR)/flow_fails.log | cut -c 1-160

FORCE:
