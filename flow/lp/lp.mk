# POWER RECOVERY LEVEL

LP_TOP := $(TOP)_lp
LP_DIR := build/lp
LP_PNR_DIR := $(LP_DIR)/pnr
LP_DEFINES := CPR_REV_B CPR_LP
LP_THREADS := 8
LP_PIN_LAYOUT := build/pnr/3_pins.def
LP_VARS = SYNTH_DIR=$(LP_DIR)/synth SYNTH_DEFINES='$(LP_DEFINES)' PNR_DIR=$(LP_PNR_DIR) \
    LEVEL_SETTINGS=flow/lp/settings.tcl PIN_PLACE_LAYOUT=$(LP_PIN_LAYOUT) ROUTED_STAGE=8_recover \
    NUM_THREADS=$(LP_THREADS)

# make lp-TARGET runs TARGET of the base level with the level's define,
# settings and folders, after cpr_top's pins, which the level takes over.
lp-%:
	@$(MAKE) --no-print-directory $(LP_PIN_LAYOUT)
	@$(MAKE) --no-print-directory $* $(LP_VARS)

$(LP_PIN_LAYOUT): build/pnr/3_pins.odb

# SIGN-OFF AND CHECKS

LP_SIGNOFF_CONFIG := signoff/$(LP_TOP).toml
LP_SIGNOFF_OUT := build/signoff/$(LP_TOP)
LP_CHECKS := scan reset-x slvt clock-tree floorplan reset-start clock-gates spares
LP_CHECKS_ENV := LAYOUT_DB=$(LP_PNR_DIR)/final.odb SPEF_DIR=$(LP_SIGNOFF_OUT)/parasitics \
    CHECKS_RUN=$(CHECKS_DIR)/$(LP_TOP) SIM_DEFINES='$(LP_DEFINES)' CHECKS='$(LP_CHECKS)' \
    LEVEL_SETTINGS=flow/lp/settings.tcl PIN_PLACE_LAYOUT=$(LP_PIN_LAYOUT)

.PHONY: signoff-lp checks-lp path-classes-lp power-lp handoff-lp handoff-views-lp ci-function-lp ci-early-lp
signoff-lp:
	$(MAKE) --no-print-directory lp-gds lp-final-image
	$(MAKE) --no-print-directory handoff-views-lp
	signoff run $(LP_SIGNOFF_CONFIG) --out $(LP_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

checks-lp:
	$(MAKE) --no-print-directory checks $(LP_CHECKS_ENV)

path-classes-lp:
	@$(MAKE) --no-print-directory path-classes CLASS_DB=$(LP_PNR_DIR)/final.odb \
	    CLASS_SPEF=$(LP_SIGNOFF_OUT)/parasitics/SS.spef

# Power by class, unit and clock buffer size, from the sign-off run's table.
power-lp:
	@python3 scripts/power_breakdown.py $(LP_SIGNOFF_OUT)/power/instances.tsv $(LP_PNR_DIR)/final.v

handoff-views-lp: $(LP_PNR_DIR)/final.odb
	$(call handoff_views,$(LP_PNR_DIR),$(HANDOFF_DIR)/lp,)

handoff-lp:
	@$(MAKE) --no-print-directory lp-gds
	@$(MAKE) --no-print-directory handoff-views-lp
	$(call handoff_gds,$(LP_PNR_DIR),$(HANDOFF_DIR)/lp)

# The level's changed RTL gets its own function checks, mutants and coverage
# included, since those of cpr_top compile none of it.
ci-function-lp:
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_lp

ci-early-lp:
	$(MAKE) --no-print-directory lp-place
	signoff run $(LP_SIGNOFF_CONFIG) --early $(LP_PNR_DIR)/5_place.def --out build/signoff/ci_early_lp
