include tools/tools.mk

.DEFAULT_GOAL := place

# LAYOUT

PNR_DIR := build/pnr
NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC := constraints/flow.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC) constraints/interfaces.sdc \
    $(SIGNOFF_DIR)/sdc.tcl tools/tools.mk
FLOW_TOOLS = $(shell $(PNR) --version) $(notdir $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

PNR_ENV = TOP=$(TOP) NETLIST=$(NETLIST) SDC=$(FLOW_SDC) RESULTS=$(PNR_DIR) \
    SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)' \
    MACRO_LIBS='$(MACRO_VIEWS)' DONT_USE_CELLS='$(DONT_USE_CELLS)'

# $(call run_stage,SCRIPT) runs one stage of the layout and keeps its log.
define run_stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	$(PNR_ENV) $(PNR) $(1) > $(PNR_DIR)/logs/$(notdir $(basename $(1))).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/$(notdir $(basename $(1))).log; exit 1; }; \
	echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Each stage reads the database of the one before. Its stamp follows the
# contents of its own scripts and inputs, so a stage is redone from the first
# one whose inputs changed.
$(PNR_DIR)/floorplan.sha256: always_check | $(NETLIST) $(MACRO_VIEWS)
	$(call content_stamp,flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST) $(MACRO_VIEWS),$(FLOW_TOOLS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call run_stage,flow/floorplan.tcl)

$(PNR_DIR)/grid.sha256: always_check
	$(call content_stamp,flow/grid.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(PNR_DIR)/2_grid.odb: $(PNR_DIR)/grid.sha256 $(PNR_DIR)/1_floorplan.odb
	$(call run_stage,flow/grid.tcl)

$(PNR_DIR)/pins.sha256: always_check
	$(call content_stamp,flow/pins.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/pins.sha256 $(PNR_DIR)/2_grid.odb
	$(call run_stage,flow/pins.tcl)

$(PNR_DIR)/global.sha256: always_check
	$(call content_stamp,flow/global_place.tcl flow/scan_stitch.tcl flow/clock_port.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(PNR_DIR)/4_global.odb: $(PNR_DIR)/global.sha256 $(PNR_DIR)/3_pins.odb
	$(call run_stage,flow/global_place.tcl)

$(PNR_DIR)/place.sha256: always_check
	$(call content_stamp,flow/detail_place.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(PNR_DIR)/5_place.odb: $(PNR_DIR)/place.sha256 $(PNR_DIR)/4_global.odb
	$(call run_stage,flow/detail_place.tcl)

$(PNR_DIR)/report.sha256: always_check
	$(call content_stamp,flow/report_place.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(PNR_DIR)/reports/place.txt: $(PNR_DIR)/report.sha256 $(PNR_DIR)/5_place.odb
	$(call run_stage,flow/report_place.tcl)
	@cat $@

.PHONY: floorplan grid pins global place
floorplan: $(PNR_DIR)/1_floorplan.odb
grid: $(PNR_DIR)/2_grid.odb
pins: $(PNR_DIR)/3_pins.odb
global: $(PNR_DIR)/4_global.odb
place: $(PNR_DIR)/reports/place.txt floorplan-check

# LAYOUT CHECKS

# The floorplan check holds the placed design and the flow settings to the
# floorplan and scan targets. It must fail on the deliberately bad case.
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(PNR_DIR)/5_place.odb

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(PNR_DIR)/5_place.odb
	$(CHECK_ENV) $(PNR) scripts/check_floorplan.tcl > $(PNR_DIR)/logs/check_floorplan.log 2>&1 \
	    || { grep -E '^FAIL' $(PNR_DIR)/logs/check_floorplan.log | head -40; tail -3 $(PNR_DIR)/logs/check_floorplan.log; exit 1; }
	@tail -1 $(PNR_DIR)/logs/check_floorplan.log

# The bad case must end in the check's own verdict, with a finding of each
# kind that it plants, and not in a crash.
floorplan-check-bad: $(PNR_DIR)/5_place.odb
	! $(CHECK_ENV) LAYOUT_CASE=tests/cases/floorplan_bad.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_floorplan_bad.log 2>&1
	@grep -E '^FAIL' $(PNR_DIR)/logs/check_floorplan_bad.log | cut -d: -f1 | sort | uniq -c
	@for item in settings macros orientation pins keep-out chains; do \
	    grep -q "^FAIL $$item:" $(PNR_DIR)/logs/check_floorplan_bad.log || { echo "no $$item finding"; exit 1; }; \
	done
	@grep 'Floorplan check failed' $(PNR_DIR)/logs/check_floorplan_bad.log

# EARLY SIGN-OFF AND PICTURE

.PHONY: early image
early: $(PNR_DIR)/5_place.def
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/5_place.def

$(PNR_DIR)/5_place.def: $(PNR_DIR)/5_place.odb

image: $(PNR_DIR)/place.png

$(PNR_DIR)/image.sha256: always_check
	$(call content_stamp,scripts/layout_image.py,)

$(PNR_DIR)/place.png: $(PNR_DIR)/image.sha256 $(PNR_DIR)/5_place.def
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd layout=$(PNR_DIR)/5_place.def -rd image=$@ -r scripts/layout_image.py

# CONTINUOUS INTEGRATION

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: ci ci-function ci-eqcheck ci-early
ci:
	bash .ci/run

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_function

ci-eqcheck: $(PNR_DIR)/5_place.v
	$(MAKE) eqcheck EQ_NETLIST=$(PNR_DIR)/5_place.v

$(PNR_DIR)/5_place.v: $(PNR_DIR)/5_place.odb

ci-early: $(PNR_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_place.def --out build/signoff/ci_early
