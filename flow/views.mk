# Hand-off views of a routed revision in $(BUILD_DIR)/views: the LEF
# abstract, a Liberty model at each corner, the netlist, SPEF at each corner
# and the SDC of each mode

STA ?= sta
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
PIN_TABLE ?= doc/pins_$(DESIGN).rst
BASE_DB ?= build/wagtail/6_final.odb
SHRINK_DB ?= $(SHRINK_DIR)/6_final.odb

.PHONY: views check-views check-views-fails pin-table check-pins check-pins-fails insertion-table insertion-table-fails views-commit spare-table spare-table-fails
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/6_final.odb flow/lib/abstract.tcl $(COMMON)
	$(call run,views_abstract,$@,$(OPENROAD) -no_init -exit flow/lib/abstract.tcl)

# Timing models, one session a corner
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/final_%.spef $(BUILD_DIR)/final_spef.source \
    flow/lib/timing_model.tcl constraints/func.sdc $(COMMON)
	$(call run,views_model_$*,$@,env TIMING_CORNER=$* $(OPENROAD) -no_init -exit flow/lib/timing_model.tcl)

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(BUILD_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Each mode's SDC as the tool writes it, with the budgets as numbers
$(VIEWS_DIR)/%.sdc: $(BUILD_DIR)/6_final.odb constraints/%.sdc flow/lib/mode_sdc.tcl $(COMMON)
	$(call run,views_sdc_$*,$@,env SDC_MODE=$* $(OPENROAD) -no_init -exit flow/lib/mode_sdc.tcl)

# The LEF in openroad beside the kit's technology LEF, each Liberty in sta.
# Every view is checked, and the target fails if any fails.
check-views: $(VIEW_FILES)
	@mkdir -p $(LOG_DIR); status=0; \
	for view in lef $(VIEW_CORNERS); do \
	  tool="$(STA)"; [ $$view = lef ] && tool="$(OPENROAD)"; \
	  log=$(LOG_DIR)/check_views_$$view.log; \
	  CHECK_VIEW=$$view $$tool -no_init -exit flow/check_views.tcl > $$log 2>&1 && grep -q '^CHECK VIEWS PASS' $$log || status=1; \
	  grep -E '^(PASS|FAIL|CHECK VIEWS)' $$log | cut -c 1-240 || { echo "FAIL check_views $$view ended without results"; tail -n 5 $$log; }; \
	done; \
	exit $$status

# check_views.tcl must fail on a LEF without the pin hf_valid and on a Liberty cut in half.
check-views-fails: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_typ.lib
	@mkdir -p $(BUILD_DIR)/broken $(LOG_DIR)
	@sed '/^  PIN hf_valid$$/,/^  END hf_valid$$/d' $(VIEWS_DIR)/$(DESIGN).lef > $(BUILD_DIR)/broken/$(DESIGN).lef
	@if CHECK_VIEW=lef CHECK_FILE=$(BUILD_DIR)/broken/$(DESIGN).lef $(OPENROAD) -no_init -exit flow/check_views.tcl > $(LOG_DIR)/check_views_broken_lef.log 2>&1; then \
	  echo "check_views passed a LEF without hf_valid"; exit 1; fi
	@grep -q '^FAIL lef/pins .* hf_valid$$' $(LOG_DIR)/check_views_broken_lef.log || \
	  { echo "check_views failed, but not on the missing pin"; tail -n 10 $(LOG_DIR)/check_views_broken_lef.log; exit 1; }
	@echo "check_views fails on a LEF without hf_valid, as it must"
	@lib=$(VIEWS_DIR)/$(DESIGN)_typ.lib; head -c $$(( $$(stat -c %s $$lib) / 2 )) $$lib > $(BUILD_DIR)/broken/$(DESIGN)_typ.lib
	@if CHECK_VIEW=typ CHECK_FILE=$(BUILD_DIR)/broken/$(DESIGN)_typ.lib $(STA) -no_init -exit flow/check_views.tcl > $(LOG_DIR)/check_views_broken_lib.log 2>&1; then \
	  echo "check_views passed a Liberty cut in half"; exit 1; fi
	@grep -q '^FAIL liberty/read ' $(LOG_DIR)/check_views_broken_lib.log || \
	  { echo "check_views failed, but not on reading the Liberty"; tail -n 10 $(LOG_DIR)/check_views_broken_lib.log; exit 1; }
	@echo "check_views fails on a Liberty cut in half, as it must"

pin-table: $(BUILD_DIR)/6_final.odb
	$(call run,pin_table,$(PIN_TABLE),env PIN_TABLE=$(PIN_TABLE) $(OPENROAD) -no_init -exit flow/pin_table.tcl)

# Spare islands of a revision's final database, for doc/integration.rst
SPARE_TABLE ?= doc/spares_$(DESIGN).rst
spare-table: $(BUILD_DIR)/6_final.odb
	$(call run,spare_table,$(SPARE_TABLE),env SPARE_TABLE=$(SPARE_TABLE) $(OPENROAD) -no_init -exit flow/spare_table.tcl)

# spare_table.tcl must fail on a database without spares, and write no table.
spare-table-fails:
	@mkdir -p $(BUILD_DIR)/broken $(LOG_DIR)
	@rm -f $(BUILD_DIR)/broken/spares.rst
	@if BUILD_DIR=$(BUILD_DIR)/broken SPARE_TABLE=$(BUILD_DIR)/broken/spares.rst $(OPENROAD) -no_init -exit flow/spare_table.tcl > $(LOG_DIR)/spare_table_broken.log 2>&1; then \
	  echo "spare_table passed a folder without a final database"; exit 1; fi
	@grep -q '^FAIL spare_table: no ' $(LOG_DIR)/spare_table_broken.log || { echo "spare_table failed, but not on the missing database"; tail -n 5 $(LOG_DIR)/spare_table_broken.log; exit 1; }
	@[ ! -e $(BUILD_DIR)/broken/spares.rst ] || { echo "spare_table wrote a table without a database"; exit 1; }
	@echo "spare_table fails on a folder without a final database, as it must"

# The clock insertion table that doc/integration.rst includes, from both
# revisions' reports of make check-insertion
INSERTION_TABLE ?= doc/insertion.rst
insertion-table:
	python3 flow/insertion_table.py $(INSERTION_TABLE) wagtail=build/wagtail/reports/check_insertion.txt \
	  wagtail_shrink=$(SHRINK_DIR)/reports/check_insertion.txt

# insertion_table.py must fail on a report cut before its verdict, and write no table.
insertion-table-fails:
	@mkdir -p $(BUILD_DIR)/broken
	@rm -f $(BUILD_DIR)/broken/insertion.rst
	@if python3 flow/insertion_table.py $(BUILD_DIR)/broken/insertion.rst wagtail=tests/cases/check_insertion_cut.txt > $(BUILD_DIR)/broken/insertion_table.txt 2>&1; then \
	  echo "insertion_table passed a report cut before its verdict"; exit 1; fi
	@grep -q '^INSERTION TABLE FAIL: .*: no INSERTION CHECK verdict' $(BUILD_DIR)/broken/insertion_table.txt || \
	  { echo "insertion_table failed, but not on the missing verdict"; cat $(BUILD_DIR)/broken/insertion_table.txt; exit 1; }
	@[ ! -e $(BUILD_DIR)/broken/insertion.rst ] || { echo "insertion_table wrote a table from a cut report"; exit 1; }
	@echo "insertion_table fails on a report cut before its verdict, as it must"

# Pins of the shrunk revision against the base's
check-pins:
	@mkdir -p $(LOG_DIR)
	@BASE_DB=$(BASE_DB) SHRINK_DB=$(SHRINK_DB) $(OPENROAD) -no_init -exit flow/compare_pins.tcl > $(LOG_DIR)/check_pins.log 2>&1 || \
	  { grep -E '^(FAIL|CHECK PINS)|rror' $(LOG_DIR)/check_pins.log | cut -c 1-240; exit 1; }
	@grep -E '^(PASS|CHECK PINS)' $(LOG_DIR)/check_pins.log

# compare_pins.tcl must fail on a copy of the shrunk revision with the west pin bf_valid one track higher.
check-pins-fails:
	@mkdir -p $(BUILD_DIR)/broken $(LOG_DIR)
	@IN_DB=$(SHRINK_DB) OUT_DB=$(BUILD_DIR)/broken/6_final_moved_pin.odb $(OPENROAD) -no_init -exit tests/cases/move_pin.tcl > $(LOG_DIR)/move_pin.log 2>&1 || \
	  { tail -n 5 $(LOG_DIR)/move_pin.log; exit 1; }
	@if BASE_DB=$(BASE_DB) SHRINK_DB=$(BUILD_DIR)/broken/6_final_moved_pin.odb $(OPENROAD) -no_init -exit flow/compare_pins.tcl > $(LOG_DIR)/check_pins_broken.log 2>&1; then \
	  echo "compare_pins passed a moved pin"; exit 1; fi
	@grep -q '^FAIL pins/moved bf_valid ' $(LOG_DIR)/check_pins_broken.log || \
	  { echo "compare_pins failed, but not on bf_valid"; tail -n 10 $(LOG_DIR)/check_pins_broken.log; exit 1; }
	@echo "compare_pins fails on a copy of the shrunk revision with bf_valid moved, as it must"

# The LEF and the three Liberty models of both revisions into views/REVISION/
# for committing, as they stand in the build folders. Sign-off's rebuilt check
# then holds the committed views to the next build's. Every view is looked
# for before any is copied, so that a missing one leaves views/ as it was.
COMMITTED_VIEWS ?= views
VIEW_REVISIONS := wagtail:build/wagtail wagtail_shrink:$(SHRINK_DIR)
views-commit:
	@for pass in check copy; do \
	  for revision in $(VIEW_REVISIONS); do \
	    name=$${revision%%:*}; built=$${revision#*:}/views; \
	    for view in lef $(VIEW_CORNERS); do \
	      file=$${name}_$$view.lib; [ $$view = lef ] && file=$$name.lef; \
	      if [ $$pass = check ]; then \
	        [ -s $$built/$$file ] || { echo "views-commit: no $$built/$$file, so make views has not run for $$name"; exit 1; }; \
	      else \
	        mkdir -p $(COMMITTED_VIEWS)/$$name; \
	        cp $$built/$$file $(COMMITTED_VIEWS)/$$name/$$file; \
	        echo "$(COMMITTED_VIEWS)/$$name/$$file from $$built"; \
	      fi; \
	    done; \
	  done; \
	done
