# SPEED GRADE 1.25 GHZ

FAST_TOP := $(TOP)_fast
FAST_DIR := build/fast
FAST_DEFINES := CPR_REV_B CPR_FAST
FAST_THREADS := 8
FAST_PIN_LAYOUT := build/pnr/3_pins.def
FAST_VARS = SYNTH_DIR=$(FAST_DIR)/synth SYNTH_SDC=constraints/fast_flow.sdc SYNTH_DEFINES='$(FAST_DEFINES)' \
    GRADE_SDC=constraints/fast_grade.sdc FLOW_SDC=constraints/fast_flow.sdc PNR_DIR=$(FAST_DIR)/pnr \
    LEVEL_SETTINGS=flow/fast/settings.tcl PIN_PLACE_LAYOUT=$(FAST_PIN_LAYOUT) NUM_THREADS=$(FAST_THREADS)
FAST_PNR_DIR := $(FAST_DIR)/pnr

# make fast-TARGET runs TARGET of the base level with the grade's
# constraints, defines, settings and folders, after cpr_top's pins, which
# the grade takes over so that either grade fits the same place in the chip.
fast-%:
	@$(MAKE) --no-print-directory $(FAST_PIN_LAYOUT)
	@$(MAKE) --no-print-directory $* $(FAST_VARS)

# SIGN-OFF AND CHECKS

FAST_SIGNOFF_CONFIG := signoff/$(FAST_TOP).toml
FAST_SIGNOFF_OUT := build/signoff/$(FAST_TOP)
FAST_CHECKS := scan reset-x slvt clock-tree floorplan reset-start clock-gates spares
FAST_CHECKS_ENV := LAYOUT_DB=$(FAST_PNR_DIR)/final.odb SPEF_DIR=$(FAST_SIGNOFF_OUT)/parasitics \
    CHECKS_RUN=$(CHECKS_DIR)/$(FAST_TOP) SIM_DEFINES='$(FAST_DEFINES)' CLOCK_SDC=constraints/fast_func.sdc \
    CHECKS='$(FAST_CHECKS)' LEVEL_SETTINGS=flow/fast/settings.tcl PIN_PLACE_LAYOUT=$(FAST_PIN_LAYOUT)

.PHONY: signoff-fast checks-fast path-classes-fast ci-function-fast ci-early-fast
signoff-fast:
	$(MAKE) --no-print-directory fast-gds fast-final-image
	$(MAKE) --no-print-directory handoff-views-fast
	signoff run $(FAST_SIGNOFF_CONFIG) --out $(FAST_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

checks-fast:
	$(MAKE) --no-print-directory checks $(FAST_CHECKS_ENV)

path-classes-fast:
	@$(MAKE) --no-print-directory path-classes CLASS_DB=$(FAST_PNR_DIR)/final.odb \
	    CLASS_SPEF=$(FAST_SIGNOFF_OUT)/parasitics/SS.spef CLASS_SDC=constraints/fast_func.sdc

ci-function-fast:
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_function_fast

ci-early-fast:
	$(MAKE) --no-print-directory fast-place
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST_PNR_DIR)/5_place.def --out build/signoff/ci_early_fast
