# COST-DOWN DERIVATIVE

SMALL_TOP := $(TOP)_small
SMALL_DIR := build/small
SMALL_PNR_DIR := $(SMALL_DIR)/pnr
SMALL_DEFINES := CPR_REV_B
SMALL_THREADS := 8
SMALL_PIN_ORDER := build/pnr/3_pins.def
SMALL_VARS = NETLIST=$(REV_B_SYNTH_NETLIST) PNR_DIR=$(SMALL_PNR_DIR) LEVEL_SETTINGS=flow/small/settings.tcl \
    PIN_ORDER_LAYOUT=$(SMALL_PIN_ORDER) POWER_SOURCES=signoff/$(SMALL_TOP).power.toml NUM_THREADS=$(SMALL_THREADS)

# make small-TARGET runs TARGET of the base level for the derivative, after the
# base level's pins, whose order along each edge the derivative keeps.
small-%:
	@$(MAKE) --no-print-directory $(SMALL_PIN_ORDER) $(REV_B_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory $* $(SMALL_VARS)

$(SMALL_PIN_ORDER): build/pnr/3_pins.odb

# SIGN-OFF AND CHECKS

SMALL_SIGNOFF_CONFIG := signoff/$(SMALL_TOP).toml
SMALL_SIGNOFF_OUT := build/signoff/$(SMALL_TOP)
SMALL_CHECKS := scan reset-x slvt clock-tree floorplan reset-start clock-gates spares
SMALL_CHECKS_ENV := LAYOUT_DB=$(SMALL_PNR_DIR)/final.odb SPEF_DIR=$(SMALL_SIGNOFF_OUT)/parasitics \
    CHECKS_RUN=$(CHECKS_DIR)/$(SMALL_TOP) SIM_DEFINES='$(SMALL_DEFINES)' CHECKS='$(SMALL_CHECKS)' \
    LEVEL_SETTINGS=flow/small/settings.tcl PIN_ORDER_LAYOUT=$(SMALL_PIN_ORDER)

.PHONY: signoff-small checks-small path-classes-small handoff-small handoff-views-small ci-early-small
signoff-small:
	$(MAKE) --no-print-directory small-gds small-final-image small-power-sources
	$(MAKE) --no-print-directory handoff-views-small
	signoff run $(SMALL_SIGNOFF_CONFIG) --out $(SMALL_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

checks-small:
	$(MAKE) --no-print-directory checks $(SMALL_CHECKS_ENV)

path-classes-small:
	@$(MAKE) --no-print-directory path-classes CLASS_DB=$(SMALL_PNR_DIR)/final.odb \
	    CLASS_SPEF=$(SMALL_SIGNOFF_OUT)/parasitics/SS.spef

handoff-views-small: $(SMALL_PNR_DIR)/final.odb
	$(call handoff_views,$(SMALL_PNR_DIR),$(HANDOFF_DIR)/small,)

handoff-small:
	@$(MAKE) --no-print-directory small-gds
	@$(MAKE) --no-print-directory handoff-views-small
	$(call handoff_gds,$(SMALL_PNR_DIR),$(HANDOFF_DIR)/small)

ci-early-small:
	$(MAKE) --no-print-directory small-place
	signoff run $(SMALL_SIGNOFF_CONFIG) --early $(SMALL_PNR_DIR)/5_place.def --out build/signoff/ci_early_small
