# Wagtail block build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# DESIGN names the revision: wagtail (the base) or wagtail_shrink.
DESIGN ?= wagtail
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
LOG_DIR := $(BUILD_DIR)/logs
FLOW_DESIGN := $(DESIGN)
export BUILD_DIR FLOW_DESIGN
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

COMMON := flow/$(DESIGN)/setup.tcl flow/wagtail/setup.tcl flow/lib/design.tcl flow/lib/common.tcl flow/lib/units.tcl flow/wagtail/channels.tcl flow/lib/spares.tcl $(KIT_VIEWS)
SYNTH_INPUTS := $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/wagtail/setup.tcl $(KIT_VIEWS)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/wagtail/floorplan.tcl constraints/func.sdc $(COMMON)
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/lib/place.tcl constraints/func.sdc $(COMMON)
SCAN_INPUTS := $(BUILD_DIR)/3_place.odb flow/lib/scan.tcl constraints/func.sdc $(COMMON)
CTS_INPUTS := $(BUILD_DIR)/3_scan.odb flow/lib/cts.tcl flow/$(DESIGN)/clock.tcl flow/wagtail/clock.tcl constraints/func.sdc $(COMMON)
GRT_INPUTS := $(BUILD_DIR)/4_cts.odb flow/lib/global_route.tcl flow/lib/routing.tcl flow/$(DESIGN)/clock.tcl flow/wagtail/clock.tcl constraints/func.sdc $(COMMON)
ROUTE_INPUTS := $(BUILD_DIR)/5_1_grt.odb flow/lib/route.tcl flow/lib/routing.tcl flow/$(DESIGN)/clock.tcl flow/wagtail/clock.tcl constraints/func.sdc $(COMMON)
ECO_INPUTS := $(BUILD_DIR)/5_route.odb flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/routing.tcl flow/$(DESIGN)/clock.tcl flow/wagtail/clock.tcl constraints/func.sdc $(COMMON)
LIMITS_INPUTS := $(BUILD_DIR)/6_eco_4.odb flow/lib/eco_limits.tcl flow/lib/extract.tcl flow/lib/routing.tcl flow/$(DESIGN)/clock.tcl flow/wagtail/clock.tcl constraints/func.sdc $(COMMON)

.PHONY: all synth floorplan place trial-route picture check-floorplan check-floorplan-fails check-flow-fails FORCE
.PHONY: ci ci-shrink ci-function ci-selftest ci-early check-verdict-fails scan check-scan check-scan-fails
.PHONY: shrink cts route eco gds layout-picture check-insertion check-insertion-fails check-route-fails
.PHONY: check-utilization-fails check-final check-final-fails check-gds check-gds-fails check-scan-final check-stage-fails signoff
.PHONY: check-antenna-strict check-antenna-strict-fails
all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
scan: $(BUILD_DIR)/3_scan.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# A stage reruns when its stamp changes, and the stamp, the hash of the tool's
# version and its inputs' contents, is rewritten only when that hash differs.
define stamp
@mkdir -p $(@D)
@{ $(1); sha256sum $(2); } | sha256sum | cut -d ' ' -f 1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log in $(LOG_DIR) (flow/stage.sh): its outputs are
# removed first, and the stage fails when the tool fails or ends without
# writing every one of them.
define run
@flow/stage.sh $(1) $(LOG_DIR) $(2) -- $(3)
endef

ifeq ($(DESIGN),wagtail_shrink)
# The shrunk revision starts from the base's synthesized netlist and takes
# the base floorplan's pins.
BASE_DIR ?= build/wagtail
FLOORPLAN_INPUTS += $(BUILD_DIR)/base_pins.txt flow/wagtail_shrink/pins.tcl

$(BUILD_DIR)/1_synth.v: $(BASE_DIR)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

$(BUILD_DIR)/base_pins.txt: $(BASE_DIR)/2_floorplan.odb flow/lib/write_pins.tcl
	$(call run,base_pins,$@,env PIN_DB=$< PIN_FILE=$@ $(OPENROAD) -no_init -exit flow/lib/write_pins.tcl)

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/base_pins.txt
else
$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(YOSYS) -V,$(SYNTH_INPUTS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run,1_synth,$@,$(YOSYS) -c flow/synth.tcl)
endif

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,$(OPENROAD) -version,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call run,2_floorplan,$@,$(OPENROAD) -no_init -exit flow/lib/floorplan.tcl)

$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(PLACE_INPUTS))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(call run,3_place,$@,$(OPENROAD) -no_init -exit flow/lib/place.tcl)

$(BUILD_DIR)/3_scan.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(SCAN_INPUTS))

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.stamp
	$(call run,3_scan,$@,$(OPENROAD) -no_init -exit flow/lib/scan.tcl)

$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/3_scan.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(CTS_INPUTS))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(call run,4_cts,$@,$(OPENROAD) -no_init -exit flow/lib/cts.tcl)

$(BUILD_DIR)/5_1_grt.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(GRT_INPUTS))

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_grt.stamp
	$(call run,5_1_grt,$@,$(OPENROAD) -no_init -exit flow/lib/global_route.tcl)

$(BUILD_DIR)/5_route.stamp: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(ROUTE_INPUTS))

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.stamp
	$(call run,5_route,$@,$(OPENROAD) -no_init -exit flow/lib/route.tcl)

$(BUILD_DIR)/6_eco.stamp: $(BUILD_DIR)/5_route.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(ECO_INPUTS))

ECO_SPEF = $(BUILD_DIR)/$(1)_slow.spef $(BUILD_DIR)/$(1)_fast.spef $(BUILD_DIR)/$(1)_spef.source
$(BUILD_DIR)/6_eco_4.odb: $(BUILD_DIR)/6_eco.stamp
	$(call run,6_eco_1_extract,$(call ECO_SPEF,eco_1),env IN_DB=$(BUILD_DIR)/5_route.odb EXTRACT_STAGE=eco_1 $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	$(call run,6_eco_1,$(BUILD_DIR)/6_eco_1.odb,env ECO_ROUND=1 IN_DB=$(BUILD_DIR)/5_route.odb OUT_DB=$(BUILD_DIR)/6_eco_1.odb $(OPENROAD) -no_init -exit flow/lib/eco.tcl)
	$(call run,6_eco_2_extract,$(call ECO_SPEF,eco_2),env IN_DB=$(BUILD_DIR)/6_eco_1.odb EXTRACT_STAGE=eco_2 $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	$(call run,6_eco_2,$(BUILD_DIR)/6_eco_2.odb,env ECO_ROUND=2 IN_DB=$(BUILD_DIR)/6_eco_1.odb OUT_DB=$(BUILD_DIR)/6_eco_2.odb $(OPENROAD) -no_init -exit flow/lib/eco.tcl)
	$(call run,6_eco_3_extract,$(call ECO_SPEF,eco_3),env IN_DB=$(BUILD_DIR)/6_eco_2.odb EXTRACT_STAGE=eco_3 $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	$(call run,6_eco_3,$(BUILD_DIR)/6_eco_3.odb,env ECO_ROUND=3 IN_DB=$(BUILD_DIR)/6_eco_2.odb OUT_DB=$(BUILD_DIR)/6_eco_3.odb $(OPENROAD) -no_init -exit flow/lib/eco.tcl)
	$(call run,6_eco_4_extract,$(call ECO_SPEF,eco_4),env IN_DB=$(BUILD_DIR)/6_eco_3.odb EXTRACT_STAGE=eco_4 $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	$(call run,6_eco_4,$@,env ECO_ROUND=4 IN_DB=$(BUILD_DIR)/6_eco_3.odb OUT_DB=$@ $(OPENROAD) -no_init -exit flow/lib/eco.tcl)

# The limits round (flow/lib/eco_limits.tcl) buffers what still breaks a slew
# or capacitance limit on round 4's extracted layout and writes the final
# database and views.
$(BUILD_DIR)/6_eco_5.stamp: $(BUILD_DIR)/6_eco_4.odb FORCE
	$(call stamp,$(OPENROAD) -version,$(LIMITS_INPUTS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_eco_5.stamp
	$(call run,6_eco_5_extract,$(call ECO_SPEF,eco_5),env IN_DB=$(BUILD_DIR)/6_eco_4.odb EXTRACT_STAGE=eco_5 $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	$(call run,6_eco_5,$@.new $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.sdc,env IN_DB=$(BUILD_DIR)/6_eco_4.odb OUT_DB=$@.new FINAL_VIEWS=1 $(OPENROAD) -no_init -exit flow/lib/eco_limits.tcl)
	$(call run,6_final_extract,$(call ECO_SPEF,final) $(BUILD_DIR)/final_typ.spef,env IN_DB=$@.new EXTRACT_STAGE=final $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@mv $@.new $@
	@cp $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/6_final.spef

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/lib/gds.py
	$(call run,6_gds,$@,klayout -zz -r flow/lib/gds.py)

layout-picture: $(BUILD_DIR)/6_final.gds
	klayout -zz -r flow/layout_picture.py

# The shrunk revision, from the base's netlist and floorplan pins
SHRINK_DIR ?= build/wagtail_shrink
shrink:
	@$(MAKE) --no-print-directory DESIGN=wagtail BUILD_DIR=build/wagtail floorplan
	@$(MAKE) --no-print-directory DESIGN=wagtail_shrink BUILD_DIR=$(SHRINK_DIR) BASE_DIR=build/wagtail gds

# Insertion delay at every corner and mode against 3.0 ns, and SRAM clocks
# no later than their capture banks, in reports/check_insertion.txt.
# A limit of 0.1 ns, a stale SPEF and a missing SPEF must each fail, with a
# report of their own beside it.
INSERTION_REPORTS := $(BUILD_DIR)/reports/check_insertion
# The stale case's SPEF names another database of the build: the routed one.
STALE_DB := $(BUILD_DIR)/5_route.odb
check-insertion: $(BUILD_DIR)/6_final.odb
	$(OPENROAD) -no_init -exit flow/check_insertion.tcl

# Each case's report is removed first, so that a run that writes none cannot
# pass on an earlier one.
check-insertion-fails: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/broken
	@rm -f $(INSERTION_REPORTS)_broken_limit.txt
	@if INSERTION_LIMIT=0.1 INSERTION_REPORT=$(INSERTION_REPORTS)_broken_limit.txt $(OPENROAD) -no_init -exit flow/check_insertion.tcl > $(LOG_DIR)/insertion_broken.log 2>&1; then \
	  echo "check_insertion passed a 0.1 ns limit"; exit 1; fi
	@grep -q '^FAIL insertion' $(INSERTION_REPORTS)_broken_limit.txt || { echo "check_insertion failed, but not on insertion"; tail -n 5 $(LOG_DIR)/insertion_broken.log; exit 1; }
	@echo "check_insertion fails on a 0.1 ns limit, as it must"
	@for corner in slow typ fast; do ln -sf $(abspath $(BUILD_DIR))/final_$$corner.spef $(BUILD_DIR)/broken/stale_$$corner.spef; done
	@sha256sum $(STALE_DB) | cut -d ' ' -f 1 > $(BUILD_DIR)/broken/stale_spef.source
	@for case in stale:'written from another database' missing:'no SPEF'; do \
	  name=$${case%%:*}; report=$(INSERTION_REPORTS)_broken_$$name.txt; rm -f $$report; \
	  if INSERTION_SPEF=$(BUILD_DIR)/broken/$$name INSERTION_REPORT=$$report $(OPENROAD) -no_init -exit flow/check_insertion.tcl > $(LOG_DIR)/insertion_$$name.log 2>&1; then \
	    echo "check_insertion passed on a $$name SPEF"; exit 1; fi; \
	  grep -q "^FAIL parasitics .*$${case#*:}" $$report || { echo "check_insertion failed, but not on the $$name SPEF"; tail -n 5 $(LOG_DIR)/insertion_$$name.log; exit 1; }; \
	  echo "check_insertion fails on a $$name SPEF, as it must"; \
	done

# A stage whose tool exits without writing its output must fail
# (tests/cases/exit_early.tcl ends with status 0 and writes nothing).
check-stage-fails:
	@mkdir -p $(BUILD_DIR)/broken
	@if flow/stage.sh exit_early $(BUILD_DIR)/broken $(BUILD_DIR)/broken/exit_early.odb -- $(OPENROAD) -no_init -exit tests/cases/exit_early.tcl > $(BUILD_DIR)/broken/exit_early.txt 2>&1; then \
	  echo "stage.sh passed a stage that wrote no database"; exit 1; fi
	@grep -q '^exit_early wrote no ' $(BUILD_DIR)/broken/exit_early.txt || { echo "stage.sh failed, but not on the missing database"; cat $(BUILD_DIR)/broken/exit_early.txt; exit 1; }
	@echo "stage.sh fails a stage whose tool exits without writing its database, as it must"

# The final layout against the plan: utilization of the routed standard
# cells over the core less the macros, pins, macros, layers and chains
# (check_floorplan.tcl on 6_final.odb), and no TopMetal2 shape in the GDS.
check-final: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(BUILD_DIR)/6_final.odb UTILIZATION_BAND=0.5 $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_final.log 2>&1 || \
	  { grep -E '^(FAIL|OPEN|CHECK)|rror' $(LOG_DIR)/check_final.log | cut -c 1-240; exit 1; }
	@grep -E '^(FAIL|OPEN|CHECK)|^PASS utilization' $(LOG_DIR)/check_final.log | cut -c 1-240
	@$(MAKE) --no-print-directory check-gds

check-gds: $(BUILD_DIR)/6_final.gds
	@klayout -zz -r flow/check_gds.py

# check_gds.py must fail on a copy of the GDS with one TopMetal2 box.
check-gds-fails: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(BUILD_DIR)/broken $(LOG_DIR)
	@klayout -zz -r tests/cases/add_topmetal2.py > $(LOG_DIR)/add_topmetal2.log 2>&1
	@if CHECK_GDS=$(BUILD_DIR)/broken/6_final.gds klayout -zz -r flow/check_gds.py > $(LOG_DIR)/check_gds_broken.log 2>&1; then \
	  echo "check_gds passed a GDS with a TopMetal2 box"; exit 1; fi
	@grep -q '^FAIL layers/TopMetal2 1 shapes' $(LOG_DIR)/check_gds_broken.log || { echo "check_gds failed, but not on TopMetal2"; cat $(LOG_DIR)/check_gds_broken.log; exit 1; }
	@echo "check_gds fails on a GDS with a TopMetal2 box, as it must"

# The kit's antenna deck, made strict, on the final GDS with the macros' own
# gates and wire (flow/check_antenna_strict.sh, about half an hour), in
# reports/antenna_strict/antenna_strict.txt. make signoff runs it beside the
# other steps of the revision.
# It is started directly, not through make, so that it computes no stage
# stamp while the other steps do.
ANTENNA_STRICT := flow/check_antenna_strict.sh $(BUILD_DIR)/6_final.gds wagtail $(BUILD_DIR)/reports/antenna_strict
check-antenna-strict: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(LOG_DIR)
	@$(ANTENNA_STRICT) > $(LOG_DIR)/check_antenna_strict.log 2>&1 || \
	  { grep -E '^(FAIL|STAND)' $(LOG_DIR)/check_antenna_strict.log | head -n 40; exit 1; }
	@grep -E '^(STAND|PASS)' $(LOG_DIR)/check_antenna_strict.log

# The check must fail on tests/cases/antenna_gate.py's layout, a gate whose
# poly reaches a 20 x 20 um Metal2 plate (ratio 6,156 on Metal2).
check-antenna-strict-fails:
	@mkdir -p $(BUILD_DIR)/broken
	@klayout -zz -r tests/cases/antenna_gate.py -rd out=$(BUILD_DIR)/broken/antenna_gate.gds
	@if flow/check_antenna_strict.sh $(BUILD_DIR)/broken/antenna_gate.gds antenna_gate $(BUILD_DIR)/broken/antenna_strict > $(BUILD_DIR)/broken/antenna_gate.txt 2>&1; then \
	  echo "check_antenna_strict passed a gate under a 400 um2 Metal2 plate"; exit 1; fi
	@grep -q '^FAIL Ant.b_Metal2 ratio 6156.3 ' $(BUILD_DIR)/broken/antenna_gate.txt || \
	  { echo "check_antenna_strict failed, but not on the plate's Metal2 ratio"; cat $(BUILD_DIR)/broken/antenna_gate.txt; exit 1; }
	@echo "check_antenna_strict fails on a gate under a 400 um2 Metal2 plate, as it must"

# The routed utilization must fail against the other revision's limit:
# the base's 48 % for the shrunk revision, the shrunk revision's 55 % for the base.
OTHER_UTILIZATION := $(if $(filter wagtail_shrink,$(DESIGN)),48,55)
check-utilization-fails: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	@if CHECK_DB=$(BUILD_DIR)/6_final.odb UTILIZATION_BAND=0.5 UTILIZATION_LIMIT=$(OTHER_UTILIZATION) $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_final_band.log 2>&1 || \
	    ! grep -q '^FAIL utilization' $(LOG_DIR)/check_final_band.log; then \
	  echo "check_floorplan did not fail the routed utilization against $(OTHER_UTILIZATION) +/- 0.5 %"; exit 1; fi
	@echo "check_floorplan fails the routed utilization against $(OTHER_UTILIZATION) +/- 0.5 %, as it must"

check-final-fails: check-gds-fails check-insertion-fails check-utilization-fails

# The hand-off figures of the current release, from the release run's record
FIGURES_SOURCE ?=
.PHONY: figures-table
figures-table:
	@[ -n "$(FIGURES_SOURCE)" ] || { echo "figures-table: set FIGURES_SOURCE to the release run and commit"; exit 1; }
	@python3 flow/figures_table.py --record runs/signoff.csv --names wagtail:Base wagtail_shrink:Shrunk --source "$(FIGURES_SOURCE)" --out doc/figures.rst

# Both revisions from the RTL to the GDS, their hand-off views, the whole
# sign-off of each and the project's own checks of what sign-off does not
# measure. After the base floorplan the two revisions build and sign off side
# by side, each with its log in build/signoff_<revision>.log. Each part runs
# even when an earlier one fails, and the target fails if any did.
# SIGNOFF_RECORD=1 first writes runs/signoff.csv in a run of its own, since
# signoff compares a --release run with the record and refuses both at once.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?=
CONFIG_NAME := $(DESIGN)
REVISION_STEPS := check-scan-final check-insertion check-final check-final-fails layout-picture views check-views check-views-fails \
  check-sdc-reference check-sdc-reference-fails
signoff:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory DESIGN=wagtail BUILD_DIR=build/wagtail floorplan || exit 1; \
	$(MAKE) --no-print-directory DESIGN=wagtail BUILD_DIR=build/wagtail signoff-revision > build/signoff_wagtail.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory DESIGN=wagtail_shrink BUILD_DIR=$(SHRINK_DIR) BASE_DIR=build/wagtail signoff-revision > build/signoff_wagtail_shrink.log 2>&1 & shrunk=$$!; \
	wait $$base || status=1; wait $$shrunk || status=1; \
	for revision in wagtail wagtail_shrink; do echo "== $$revision"; grep -E '^(==|.* failed$$|FAIL|OPEN|ERROR|SIGNOFF) ' build/signoff_$$revision.log; done; \
	echo "== pins"; $(MAKE) --no-print-directory check-pins check-pins-fails || status=1; \
	exit $$status

signoff-revision: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(LOG_DIR); status=0; \
	$(ANTENNA_STRICT) > $(LOG_DIR)/check_antenna_strict.log 2>&1 & antenna=$$!; \
	for step in $(REVISION_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || { echo "$$step failed"; status=1; }; \
	done; \
	if [ -n "$(SIGNOFF_RECORD)" ]; then \
	  echo "== signoff run --record"; \
	  $(SIGNOFF) run signoff/$(CONFIG_NAME).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(CONFIG_NAME)_record > $(LOG_DIR)/signoff_record.txt 2>&1 || status=1; \
	  grep -E '^(FAIL|OPEN|ERROR|SIGNOFF) ' $(LOG_DIR)/signoff_record.txt || tail -n 30 $(LOG_DIR)/signoff_record.txt; \
	fi; \
	echo "== signoff run $(SIGNOFF_FLAGS)"; \
	$(SIGNOFF) run signoff/$(CONFIG_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(CONFIG_NAME) > $(LOG_DIR)/signoff.txt 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN|ERROR|SIGNOFF) ' $(LOG_DIR)/signoff.txt || tail -n 30 $(LOG_DIR)/signoff.txt; \
	echo "== check-antenna-strict"; \
	if wait $$antenna; then grep -E '^(STAND|PASS)' $(LOG_DIR)/check_antenna_strict.log; \
	else grep -E '^(FAIL|STAND)' $(LOG_DIR)/check_antenna_strict.log | head -n 40; echo "check-antenna-strict failed"; status=1; fi; \
	echo "== check-antenna-strict-fails"; $(MAKE) --no-print-directory check-antenna-strict-fails || { echo "check-antenna-strict-fails failed"; status=1; }; \
	exit $$status

# Global route must stop on overflow: a copy of the tree database with its
# signal layers blocked across the core.
check-route-fails: $(BUILD_DIR)/4_cts.odb
	@mkdir -p $(BUILD_DIR)/broken $(LOG_DIR)
	$(OPENROAD) -no_init -exit tests/cases/choke_routing.tcl > $(LOG_DIR)/choke_routing.log 2>&1
	@if BUILD_DIR=$(BUILD_DIR)/broken IN_DB=$(BUILD_DIR)/broken/4_cts.odb ROUTE_CONGESTION_ITERATIONS=3 \
	    $(OPENROAD) -no_init -exit flow/lib/global_route.tcl > $(LOG_DIR)/route_broken.log 2>&1; then \
	  echo "global_route.tcl passed a choked database"; exit 1; fi
	@grep -q 'FLOW FAIL: global route overflow' $(LOG_DIR)/route_broken.log || { echo "global_route.tcl failed, but not on overflow"; exit 1; }
	@echo "global_route.tcl stops on global-route overflow, as it must"

# Shift through every chain, and no unknown control output after reset
check-scan: $(BUILD_DIR)/3_scan.odb
	tests/scan_shift.sh
	tests/xcheck/reset_x.sh

# The same on the final netlist, with the tree, repair buffers and ECO in it
check-scan-final: $(BUILD_DIR)/6_final.odb
	tests/scan_shift.sh --db $(BUILD_DIR)/6_final.odb
	tests/xcheck/reset_x.sh --db $(BUILD_DIR)/6_final.odb

# Both checks must fail on broken copies: a cut chain, swapped flops, a
# missing lockup latch and a cut reset pin.
check-scan-fails: $(BUILD_DIR)/3_scan.odb
	@mkdir -p $(LOG_DIR)
	@for case in cut swap lockup; do \
	  if tests/scan_shift.sh --broken $$case > $(LOG_DIR)/scan_broken_$$case.log 2>&1; then \
	    echo "scan_shift passed a chain broken by $$case"; exit 1; fi; \
	  echo "scan_shift fails on a chain broken by $$case, as it must"; \
	done
	@if tests/xcheck/reset_x.sh --broken > $(LOG_DIR)/reset_x_broken.log 2>&1; then \
	  echo "reset_x passed a cut reset pin"; exit 1; fi
	@echo "reset_x fails on a cut reset pin, as it must"

# Floorplan and scan check on the placed and stitched design
check-floorplan: $(BUILD_DIR)/3_scan.odb
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(BUILD_DIR)/3_scan.odb $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 || \
	  { grep -E '^(FAIL|OPEN|CHECK)|rror' $(LOG_DIR)/check_floorplan.log | cut -c 1-240; exit 1; }
	@grep -E '^(FAIL|OPEN|CHECK)' $(LOG_DIR)/check_floorplan.log | cut -c 1-240

# The check must fail on a broken copy of the unstitched placement (a macro
# turned to R180, a capture register out of its channel, band cells out of
# the band, a loose spare, a split revision pair, a die wider than 3:2, and no
# chains, judged with an empty pending
# list), it must fail utilization against a limit of 40%, and it must fail without the pending list, with a stale row, with a row that gives no reason and
# with a pending list that cannot be read.
check-floorplan-fails: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/3_scan.odb
	@mkdir -p $(BUILD_DIR)/broken $(LOG_DIR)
	$(OPENROAD) -no_init -exit tests/cases/break_floorplan.tcl > $(LOG_DIR)/break_floorplan.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/broken/3_place.odb PENDING_FILE=/dev/null $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_broken.log 2>&1; then \
	  echo "check_floorplan passed the broken copy"; exit 1; fi
	@for wanted in '^FAIL orientation .*u_store_l0_even.* R180' '^FAIL channels/registers .*captured' '^FAIL band/fence' '^FAIL spares/islands' '^FAIL spares/revision' '^FAIL scan/chains' '^FAIL outline/aspect'; do \
	  grep -q "$$wanted" $(LOG_DIR)/check_floorplan_broken.log || \
	    { echo "check_floorplan on the broken copy printed no $$wanted"; tail -n 20 $(LOG_DIR)/check_floorplan_broken.log; exit 1; }; \
	done
	@echo "check_floorplan fails on the turned macro, the capture register, the band cells, the loose spare, the split revision pair, the unstitched chains and the wide die, as it must"
	@if CHECK_DB=$(BUILD_DIR)/3_scan.odb UTILIZATION_LIMIT=40 $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_limit.log 2>&1 || \
	    ! grep -q '^FAIL utilization' $(LOG_DIR)/check_floorplan_limit.log; then \
	  echo "check_floorplan did not fail utilization against a 40% limit"; exit 1; fi
	@echo "check_floorplan fails utilization against a 40% limit, as it must"
	@for case in /dev/null:'^FAIL scan/chains' tests/cases/pending_stale.txt:'^FAIL pending floorplan_utilization' \
	    tests/cases/pending_no_reason.txt:'^FAIL pending .* has no reason' tests/cases:'^FAIL pending cannot read'; do \
	  pending=$${case%%:*}; wanted=$${case#*:}; log=$(LOG_DIR)/check_floorplan_pending_$$(basename $$pending).log; \
	  if PENDING_FILE=$$pending $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check_floorplan passed with the pending list $$pending"; exit 1; fi; \
	  grep -q "$$wanted" $$log || { echo "check_floorplan failed with $$pending, but not on $$wanted"; tail -n 20 $$log; exit 1; }; \
	  echo "check_floorplan fails with the pending list $$pending, as it must"; \
	done

# The flow's own checks must stop it on an unconstrained output, an unmatched
# constraint, overlapping cells, a misplaced macro and a macro cut off from
# the grid.
check-flow-fails: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@$(OPENROAD) -no_init -exit tests/cases/flow_fails.tcl > $(LOG_DIR)/flow_fails.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|ERROR|FLOW CHECKS)' $(LOG_DIR)/flow_fails.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR|FLOW CHECKS)' $(LOG_DIR)/flow_fails.log | cut -c 1-160

# Trial global route of the placed design, and pictures of both
trial-route: $(BUILD_DIR)/3_trial_route.odb

$(BUILD_DIR)/3_trial_route.odb: $(BUILD_DIR)/3_place.odb flow/lib/trial_route.tcl $(COMMON)
	$(call run,3_trial_route,$@,$(OPENROAD) -no_init -exit flow/lib/trial_route.tcl)

picture: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	python3 flow/picture.py $(BUILD_DIR)/reports/picture.tsv $(BUILD_DIR)/reports/place.png
	@if [ -f $(BUILD_DIR)/reports/trial_route_congestion.rpt ]; then \
	  PICTURE_DB=$(BUILD_DIR)/3_trial_route.odb PICTURE_TABLE=$(BUILD_DIR)/reports/picture_route.tsv \
	    PICTURE_CONGESTION=$(BUILD_DIR)/reports/trial_route_congestion.rpt $(OPENROAD) -no_init -exit flow/picture.tcl >> $(LOG_DIR)/picture.log 2>&1; \
	  python3 flow/picture.py $(BUILD_DIR)/reports/picture_route.tsv $(BUILD_DIR)/reports/trial_route.png; fi

# The shrunk revision's floorplan held to its outline and pins, and the
# same check on the base floorplan, which must fail its outline
ci-shrink: $(BUILD_DIR)/2_floorplan.odb
	@$(MAKE) --no-print-directory DESIGN=wagtail_shrink BUILD_DIR=$(SHRINK_DIR) BASE_DIR=$(BUILD_DIR) floorplan
	@mkdir -p $(SHRINK_DIR)/logs
	@FLOW_DESIGN=wagtail_shrink BUILD_DIR=$(SHRINK_DIR) CHECK_DB=$(SHRINK_DIR)/2_floorplan.odb CHECK_ITEMS="outline pins" \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(SHRINK_DIR)/logs/check_floorplan.log 2>&1 || \
	  { grep -E '^(FAIL|OPEN|CHECK)|rror' $(SHRINK_DIR)/logs/check_floorplan.log | cut -c 1-240; exit 1; }
	@grep -E '^(PASS outline|CHECK)' $(SHRINK_DIR)/logs/check_floorplan.log | cut -c 1-240
	@if FLOW_DESIGN=wagtail_shrink BUILD_DIR=$(SHRINK_DIR) CHECK_DB=$(BUILD_DIR)/2_floorplan.odb CHECK_ITEMS="outline pins" \
	    $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $(SHRINK_DIR)/logs/check_floorplan_base.log 2>&1 || \
	    ! grep -q '^FAIL outline/shrink' $(SHRINK_DIR)/logs/check_floorplan_base.log; then \
	  echo "the shrunk revision's outline check passed the base floorplan"; exit 1; fi
	@echo "the shrunk revision's outline check fails on the base floorplan, as it must"

include flow/views.mk

# Continuous integration, each step in turn
CI_DIR ?= build/ci
SIGNOFF ?= signoff
MODEL_FILES := rtl/interpolator_coefficients_pkg.sv model/wagtail_model_pkg.sv model/wagtail_model_selftest.sv

ci:
	@start=$$(date +%s); \
	for step in ci-function ci-selftest place ci-early scan check-floorplan ci-shrink check-scan check-floorplan-fails check-scan-fails check-flow-fails check-stage-fails check-verdict-fails check-sram-access check-sram-access-fails check-antenna-strict-fails; do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step; \
	done; \
	echo "make ci passed in $$(( $$(date +%s) - start )) s"; \
	echo "ci: 16 passed, 0 failed"

ci-function:
	@mkdir -p $(CI_DIR)
	@$(SIGNOFF) run signoff/wagtail.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j 8 > $(CI_DIR)/function.txt 2>&1 || \
	  { tail -n 30 $(CI_DIR)/function.txt; exit 1; }
	@flow/verdict.sh signoff $(CI_DIR)/function.txt PARTIAL OPEN PASS || { tail -n 30 $(CI_DIR)/function.txt; exit 1; }

ci-selftest:
	@mkdir -p $(CI_DIR)
	@verilator --binary -j 8 --top-module wagtail_model_selftest --Mdir $(CI_DIR)/selftest $(MODEL_FILES) > $(CI_DIR)/selftest_build.txt 2>&1 || \
	  { tail -n 30 $(CI_DIR)/selftest_build.txt; exit 1; }
	@$(CI_DIR)/selftest/Vwagtail_model_selftest > $(CI_DIR)/selftest.txt 2>&1 || { tail -n 30 $(CI_DIR)/selftest.txt; exit 1; }
	@flow/verdict.sh selftest $(CI_DIR)/selftest.txt

ci-early: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(CI_DIR)
	@$(SIGNOFF) run signoff/wagtail.toml --early $(BUILD_DIR)/3_place.odb --out $(CI_DIR)/early > $(CI_DIR)/early.txt 2>&1 || \
	  { tail -n 30 $(CI_DIR)/early.txt; exit 1; }
	@flow/verdict.sh signoff $(CI_DIR)/early.txt PARTIAL || { tail -n 30 $(CI_DIR)/early.txt; exit 1; }

# The verdict reader must fail a self-test with a miss or without its tally, and a failed signoff run.
check-verdict-fails:
	@for case in selftest:tests/cases/selftest_failed.txt selftest:tests/cases/selftest_cut.txt signoff:tests/cases/signoff_failed.txt; do \
	  if flow/verdict.sh $${case%%:*} $${case#*:} PARTIAL OPEN PASS > /dev/null; then echo "verdict.sh passed $${case#*:}"; exit 1; fi; \
	  echo "verdict.sh fails $${case#*:}, as it must"; \
	done

# Every enable of the ten SRAM macros against the memory schedule, over the
# bench's runs with tests/sram_access/sram_access.sv bound into the bench. The
# checker reads the macro pins inside the design, which the sign-off bench may
# not do, so it runs here and not in signoff.
SRAM_ACCESS_DIR ?= build/sram_access
.PHONY: check-sram-access check-sram-access-fails
check-sram-access:
	@tests/sram_access/run.sh --work $(SRAM_ACCESS_DIR)/rtl

# The check must fail every run on a pulse store that enables line 3's macros
# for every line 3 bus item (tests/cases/line3_store_enable.sh), each on a
# line 3 read that no schedule asks for, with the bench itself passing.
check-sram-access-fails:
	@mkdir -p $(SRAM_ACCESS_DIR)/line3
	@tests/cases/line3_store_enable.sh $(SRAM_ACCESS_DIR)/line3/pulse_store.sv
	@if tests/sram_access/run.sh --work $(SRAM_ACCESS_DIR)/line3 --store $(SRAM_ACCESS_DIR)/line3/pulse_store.sv > $(SRAM_ACCESS_DIR)/line3.log 2>&1; then \
	  echo "check_sram_access passed a store that reads line 3 on every bus item"; exit 1; fi
	@runs=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON)); \
	caught=$$(grep -cE '^FAIL sram_access [^ ]+: [0-9]+ errors, first at edge [0-9]+: store line 3 (even|odd) macro read .*which no schedule asks for' $(SRAM_ACCESS_DIR)/line3/report.txt 2> /dev/null || true); \
	other=$$(cat $(SRAM_ACCESS_DIR)/line3/runs/*.log 2> /dev/null | grep '^SRAM ACCESS ERROR' | grep -vc ': store line 3 ' || true); \
	if [ "$$caught" != "$$runs" ] || [ "$$other" != 0 ]; then \
	  echo "check_sram_access failed, but not on line 3's extra reads in every run"; tail -n 16 $(SRAM_ACCESS_DIR)/line3.log; exit 1; fi; \
	echo "check_sram_access fails all $$runs runs on line 3's extra reads, as it must"

FORCE:

# A stage that fails leaves no database behind.
.DELETE_ON_ERROR:
