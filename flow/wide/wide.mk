# WIDE-BANK DERIVATIVE

WIDE_TOP := $(TOP)_wide
WIDE_DIR := build/wide
WIDE_PNR_DIR := $(WIDE_DIR)/pnr
WIDE_DEFINES := CPR_REV_B CPR_WIDE
WIDE_MACROS := fakeram_256x128 fakeram7_128x64
WIDE_THREADS := 8
WIDE_SETTINGS := flow/wide/settings.tcl
WIDE_PIN_LAYOUT := build/pnr/3_pins.def
WIDE_VARS = SYNTH_DIR=$(WIDE_DIR)/synth SYNTH_DEFINES='$(WIDE_DEFINES)' PNR_DIR=$(WIDE_PNR_DIR) \
    LEVEL_SETTINGS=$(WIDE_SETTINGS) PIN_ORDER_LAYOUT=$(WIDE_PIN_LAYOUT) PIN_PLACE_LAYOUT=$(WIDE_PIN_LAYOUT) \
    MACROS='$(WIDE_MACROS)' MACRO_VIEW_DIR=$(WIDE_DIR)/views NUM_THREADS=$(WIDE_THREADS)

# The level's pin script is read by the pins stage through its settings, so
# it enters the stamps of the level's stages with them.
ifeq ($(LEVEL_SETTINGS),$(WIDE_SETTINGS))
FLOW_COMMON += flow/wide/pins.tcl
endif

# make wide-TARGET runs TARGET of the base level with the level's defines,
# macros, settings and folders, after cpr_top's pins, whose east and south
# pins the level copies and whose west order it keeps.
wide-%:
	@$(MAKE) --no-print-directory $(WIDE_PIN_LAYOUT)
	@$(MAKE) --no-print-directory $* $(WIDE_VARS)

$(WIDE_PIN_LAYOUT): build/pnr/3_pins.odb

# SIGN-OFF AND CHECKS

WIDE_SIGNOFF_CONFIG := signoff/$(WIDE_TOP).toml
WIDE_SIGNOFF_OUT := build/signoff/$(WIDE_TOP)
WIDE_CHECKS := scan reset-x slvt clock-tree floorplan reset-start clock-gates spares
WIDE_CHECKS_ENV := LAYOUT_DB=$(WIDE_PNR_DIR)/final.odb SPEF_DIR=$(WIDE_SIGNOFF_OUT)/parasitics \
    CHECKS_RUN=$(CHECKS_DIR)/$(WIDE_TOP) SIM_DEFINES='$(WIDE_DEFINES)' CHECKS='$(WIDE_CHECKS)' \
    LEVEL_SETTINGS=$(WIDE_SETTINGS) PIN_ORDER_LAYOUT=$(WIDE_PIN_LAYOUT) PIN_PLACE_LAYOUT=$(WIDE_PIN_LAYOUT) \
    MACROS='$(WIDE_MACROS)' MACRO_VIEW_DIR=$(WIDE_DIR)/views

.PHONY: signoff-wide checks-wide path-classes-wide power-wide handoff-wide handoff-views-wide ci-function-wide ci-early-wide
signoff-wide:
	$(MAKE) --no-print-directory wide-gds wide-final-image
	$(MAKE) --no-print-directory handoff-views-wide
	signoff run $(WIDE_SIGNOFF_CONFIG) -j $(WIDE_THREADS) --out $(WIDE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

checks-wide:
	$(MAKE) --no-print-directory checks $(WIDE_CHECKS_ENV)

path-classes-wide:
	@$(MAKE) --no-print-directory path-classes CLASS_DB=$(WIDE_PNR_DIR)/final.odb \
	    CLASS_SPEF=$(WIDE_SIGNOFF_OUT)/parasitics/SS.spef MACROS='$(WIDE_MACROS)' MACRO_VIEW_DIR=$(WIDE_DIR)/views

# Power by class, unit and clock buffer size, from the sign-off run's table.
power-wide:
	@python3 scripts/power_breakdown.py $(WIDE_SIGNOFF_OUT)/power/instances.tsv $(WIDE_PNR_DIR)/final.v

# The views are written with the level's settings and macro views, which
# name the wide banks' LEF and timing.
handoff-views-wide: LEVEL_SETTINGS = $(WIDE_SETTINGS)
handoff-views-wide: MACRO_VIEWS = $(WIDE_MACROS:%=$(WIDE_DIR)/views/%.lib)
handoff-views-wide: $(WIDE_PNR_DIR)/final.odb
	$(call handoff_views,$(WIDE_PNR_DIR),$(HANDOFF_DIR)/wide,)

handoff-wide:
	@$(MAKE) --no-print-directory wide-gds
	@$(MAKE) --no-print-directory handoff-views-wide
	$(call handoff_gds,$(WIDE_PNR_DIR),$(HANDOFF_DIR)/wide)

# The wide banks' wrappers and bank selects are RTL of this level alone, so
# it gets its own function checks, mutants and coverage included.
ci-function-wide:
	signoff run $(WIDE_SIGNOFF_CONFIG) -j $(WIDE_THREADS) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/ci_function_wide

ci-early-wide:
	$(MAKE) --no-print-directory wide-place
	signoff run $(WIDE_SIGNOFF_CONFIG) -j $(WIDE_THREADS) --early $(WIDE_PNR_DIR)/5_place.def --out build/signoff/ci_early_wide

# BAD CASE

# One east pin moved by a track must be the one finding of the level's
# floorplan check, which compares the east and south pins with cpr_top's.
.PHONY: wide-pin-place-check-bad east-pin-place-check-bad
wide-pin-place-check-bad:
	@$(MAKE) --no-print-directory $(WIDE_PIN_LAYOUT)
	@$(MAKE) --no-print-directory east-pin-place-check-bad $(WIDE_VARS)

east-pin-place-check-bad: $(PNR_DIR)/5_place.odb
	@test -n "$(PIN_PLACE_LAYOUT)" || { echo "no layout gives the pin places"; exit 1; }
	! $(CHECK_ENV) LAYOUT_CASE=tests/cases/wide_pin_place_bad.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_east_pin_place_bad.log 2>&1
	@grep -E '^FAIL' $(PNR_DIR)/logs/check_east_pin_place_bad.log
	@test "$$(grep -c '^FAIL' $(PNR_DIR)/logs/check_east_pin_place_bad.log)" = 1
	@grep -q '^FAIL pin-place: m_res_tvalid ' $(PNR_DIR)/logs/check_east_pin_place_bad.log
	@grep 'Floorplan check failed' $(PNR_DIR)/logs/check_east_pin_place_bad.log

# A west port moved onto the west edge beside a bank must be found as a pin
# that faces a bank, with the order of the west edge broken by the move.
.PHONY: wide-west-pin-check-bad west-pin-check-bad
wide-west-pin-check-bad:
	@$(MAKE) --no-print-directory $(WIDE_PIN_LAYOUT)
	@$(MAKE) --no-print-directory west-pin-check-bad $(WIDE_VARS)

west-pin-check-bad: $(PNR_DIR)/5_place.odb
	! $(CHECK_ENV) LAYOUT_CASE=tests/cases/wide_west_pin_bad.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_west_pin_bad.log 2>&1
	@grep -E '^FAIL' $(PNR_DIR)/logs/check_west_pin_bad.log
	@grep -q '^FAIL pins: s_est_tvalid faces a bank$$' $(PNR_DIR)/logs/check_west_pin_bad.log
	@test "$$(grep -c '^FAIL' $(PNR_DIR)/logs/check_west_pin_bad.log)" = 2
	@grep 'Floorplan check failed' $(PNR_DIR)/logs/check_west_pin_bad.log

# The southmost west port moved back into the south-west corner must be the
# one finding, with its distance to the south edge.
.PHONY: wide-corner-pin-check-bad corner-pin-check-bad
wide-corner-pin-check-bad:
	@$(MAKE) --no-print-directory $(WIDE_PIN_LAYOUT)
	@$(MAKE) --no-print-directory corner-pin-check-bad $(WIDE_VARS)

corner-pin-check-bad: $(PNR_DIR)/5_place.odb
	! $(CHECK_ENV) LAYOUT_CASE=tests/cases/wide_corner_pin_bad.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_corner_pin_bad.log 2>&1
	@grep -E '^FAIL' $(PNR_DIR)/logs/check_corner_pin_bad.log
	@test "$$(grep -cE '^FAIL' $(PNR_DIR)/logs/check_corner_pin_bad.log)" = 1
	@grep -qE '^FAIL pin-corner: [^ ]+ is 0.048 um from the south edge, under 1.000 um$$' \
	    $(PNR_DIR)/logs/check_corner_pin_bad.log
	@grep 'Floorplan check failed' $(PNR_DIR)/logs/check_corner_pin_bad.log
