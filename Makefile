# CONSTRAINTS

# The grade file gives the core period and the stream budgets, and the mode
# files and the interfaces follow from it. The base grade is the default.
GRADE_SDC := constraints/base_grade.sdc
CONSTRAINT_FILES = $(GRADE_SDC) $(wildcard constraints/modes/*.sdc) constraints/interfaces.sdc

# A level may add flow settings of its own, read after the common ones.
LEVEL_SETTINGS :=
export LEVEL_SETTINGS

# A level may keep the order of the pins along each edge of another layout.
PIN_ORDER_LAYOUT :=
export PIN_ORDER_LAYOUT

# A level may copy every pin of another layout, layer, place and size.
PIN_PLACE_LAYOUT :=
export PIN_PLACE_LAYOUT

include tools/tools.mk
-include scripts/checks.mk
-include formal/formal.mk

.DEFAULT_GOAL := place

# LAYOUT

PNR_DIR := build/pnr
NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC := constraints/flow.sdc
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC) $(CONSTRAINT_FILES) $(LEVEL_SETTINGS) \
    $(SIGNOFF_DIR)/sdc.tcl tools/tools.mk
FLOW_TOOLS = $(shell $(PNR) --version) $(notdir $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS))

LAYOUT_OPTIONS := tools/layout_options.tcl
PNR_ENV = TOP=$(TOP) NETLIST=$(NETLIST) SDC=$(FLOW_SDC) RESULTS=$(PNR_DIR) LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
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
	$(call content_stamp,flow/pins.tcl $(FLOW_COMMON) $(PIN_ORDER_LAYOUT) $(PIN_PLACE_LAYOUT),$(FLOW_TOOLS))

$(PNR_DIR)/3_pins.odb: $(PNR_DIR)/pins.sha256 $(PNR_DIR)/2_grid.odb
	$(call run_stage,flow/pins.tcl)

$(PNR_DIR)/global.sha256: always_check
	$(call content_stamp,flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/clock_port.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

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

$(PNR_DIR)/cts.sha256: always_check
	$(call content_stamp,flow/cts.tcl $(LAYOUT_OPTIONS) $(FLOW_COMMON),$(FLOW_TOOLS))

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/cts.sha256 $(PNR_DIR)/5_place.odb
	$(call run_stage,flow/cts.tcl)

$(PNR_DIR)/route.sha256: always_check
	$(call content_stamp,flow/route.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/route.sha256 $(PNR_DIR)/6_cts.odb
	$(call run_stage,flow/route.tcl)

# A level may resize cells on the routed layout before the fill, in a stage
# of its own that writes 8_recover.odb. The fill then starts from it.
ROUTED_STAGE ?= 8_route
export ROUTED_STAGE

$(PNR_DIR)/recover.sha256: always_check
	$(call content_stamp,flow/lp/recover.tcl $(LAYOUT_OPTIONS) $(FLOW_COMMON),$(FLOW_TOOLS))

$(PNR_DIR)/8_recover.odb: $(PNR_DIR)/recover.sha256 $(PNR_DIR)/8_route.odb
	$(call run_stage,flow/lp/recover.tcl)

$(PNR_DIR)/finish.sha256: always_check
	$(call content_stamp,flow/finish.tcl $(FLOW_COMMON),$(FLOW_TOOLS) $(ROUTED_STAGE))

$(PNR_DIR)/final.odb: $(PNR_DIR)/finish.sha256 $(PNR_DIR)/$(ROUTED_STAGE).odb
	$(call run_stage,flow/finish.tcl)
	@cat $(PNR_DIR)/reports/final.txt

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb

.PHONY: floorplan grid pins global place cts route final
floorplan: $(PNR_DIR)/1_floorplan.odb
grid: $(PNR_DIR)/2_grid.odb
pins: $(PNR_DIR)/3_pins.odb
global: $(PNR_DIR)/4_global.odb
place: $(PNR_DIR)/reports/place.txt floorplan-check
cts: $(PNR_DIR)/6_cts.odb
route: $(PNR_DIR)/8_route.odb
final: $(PNR_DIR)/final.odb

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

# A level that keeps another layout's pin order must see two ports that trade
# places as its one finding.
.PHONY: pin-order-check-bad
pin-order-check-bad: $(PNR_DIR)/5_place.odb
	@test -n "$(PIN_ORDER_LAYOUT)" || { echo "no layout gives the pin order"; exit 1; }
	! $(CHECK_ENV) LAYOUT_CASE=tests/cases/pin_order_bad.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_pin_order_bad.log 2>&1
	@grep -E '^FAIL' $(PNR_DIR)/logs/check_pin_order_bad.log
	@test "$$(grep -c '^FAIL' $(PNR_DIR)/logs/check_pin_order_bad.log)" = "$$(grep -c '^FAIL pin-order:' $(PNR_DIR)/logs/check_pin_order_bad.log)"
	@grep -q '^FAIL pin-order:' $(PNR_DIR)/logs/check_pin_order_bad.log
	@grep 'Floorplan check failed' $(PNR_DIR)/logs/check_pin_order_bad.log

# A level that copies another layout's pins must see one pin moved by a track
# as its one finding.
.PHONY: pin-place-check-bad
pin-place-check-bad: $(PNR_DIR)/5_place.odb
	@test -n "$(PIN_PLACE_LAYOUT)" || { echo "no layout gives the pin places"; exit 1; }
	! $(CHECK_ENV) LAYOUT_CASE=tests/cases/pin_place_bad.tcl $(PNR) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/logs/check_pin_place_bad.log 2>&1
	@grep -E '^FAIL' $(PNR_DIR)/logs/check_pin_place_bad.log
	@test "$$(grep -c '^FAIL' $(PNR_DIR)/logs/check_pin_place_bad.log)" = 1
	@grep -q '^FAIL pin-place:' $(PNR_DIR)/logs/check_pin_place_bad.log
	@grep 'Floorplan check failed' $(PNR_DIR)/logs/check_pin_place_bad.log

# PATHS BY CLASS

# The worst setup path of each class at the slow corner, from a final layout
# and the parasitics that sign-off extracted from it.
CLASS_DB ?= $(PNR_DIR)/final.odb
CLASS_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
CLASS_SDC ?= constraints/func.sdc

.PHONY: path-classes
path-classes:
	@PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS)' MACRO_LIBS='$(MACRO_VIEWS)' LAYOUT_DB=$(CLASS_DB) \
	    SPEF=$(CLASS_SPEF) CLOCK_SDC=$(CLASS_SDC) $(PNR) scripts/path_classes.tcl > $(dir $(CLASS_DB))path_classes.log 2>&1 \
	    || { tail -20 $(dir $(CLASS_DB))path_classes.log; exit 1; }
	@sed -n '/^class /,$$p' $(dir $(CLASS_DB))path_classes.log

# ROUTABILITY

# A global route of the placed layout, with the flow's layers and the share
# held back, before any repair. It lists the crowded places and the edges
# that overflow, and changes nothing.
ROUTE_CHECK_DB ?= $(PNR_DIR)/5_place.odb

.PHONY: routability
routability: $(ROUTE_CHECK_DB)
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	$(PNR_ENV) ROUTE_CHECK_DB=$(ROUTE_CHECK_DB) $(PNR) tools/routability.tcl > $(PNR_DIR)/logs/routability.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/routability.log; exit 1; }
	@cat $(PNR_DIR)/reports/routability.txt

# The share of tracks that the routed wires of one layer fill, tile by tile,
# with the mean and worst tile of a box given as x0 y0 x1 y1 in um.
ROUTE_MAP_LAYER ?= M4
ROUTE_MAP_BOX ?=

.PHONY: route-map
route-map: $(PNR_DIR)/final.def
	@python3 scripts/route_map.py $(PNR_DIR)/final.def $(ROUTE_MAP_LAYER) 5 $(ROUTE_MAP_BOX)

# EARLY SIGN-OFF AND PICTURE

.PHONY: early image
early: $(PNR_DIR)/5_place.def
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/5_place.def

$(PNR_DIR)/5_place.def: $(PNR_DIR)/5_place.odb

image: $(PNR_DIR)/place.png

$(PNR_DIR)/image.sha256: always_check
	$(call content_stamp,scripts/layout_image.py flow/settings.tcl,)

$(PNR_DIR)/place.png: $(PNR_DIR)/image.sha256 $(PNR_DIR)/5_place.def
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd layout=$(PNR_DIR)/5_place.def -rd image=$@ -r scripts/layout_image.py

# GDS

# The GDS is the final DEF with the kit's cell layouts merged in. The SRAM
# macros have no layout in the kit and stay empty cells.
$(PNR_DIR)/stream.sha256: always_check
	$(call content_stamp,scripts/stream_gds.py,$(shell klayout -v))

$(PNR_DIR)/final.gds: $(PNR_DIR)/stream.sha256 $(PNR_DIR)/final.def $(PNR_DIR)/final.odb
	@echo "layout: GDS"
	@klayout -zz -rd platform=$(PLATFORM_DIR) -rd design=$(PNR_DIR)/final.def -rd top=$(TOP) \
	    -rd gds=$@.new -rd empty='fakeram.*' -r scripts/stream_gds.py > $(PNR_DIR)/logs/stream_gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/stream_gds.log; exit 1; }
	@mv -f $@.new $@
	@tail -1 $(PNR_DIR)/logs/stream_gds.log

$(PNR_DIR)/final.png: $(PNR_DIR)/image.sha256 $(PNR_DIR)/final.def $(PNR_DIR)/final.odb
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd layout=$(PNR_DIR)/final.def -rd image=$@ -rd routed=1 -r scripts/layout_image.py

.PHONY: gds final-image
gds: $(PNR_DIR)/final.gds
final-image: $(PNR_DIR)/final.png

include eco/eco.mk
include eco/rev_b/rev_b.mk
include flow/fast/fast.mk
include flow/small/small.mk
include flow/lp/lp.mk
include flow/wide/wide.mk

# SIGN-OFF

# The feed points of the supplies follow the bump grid over the placed
# layout's M9 straps. The generator rewrites the committed file only when
# the outline or the grid moves it.
POWER_SOURCES := signoff/$(TOP).power.toml
SIGNOFF_OUT := build/signoff/$(TOP)

.PHONY: power-sources signoff
power-sources: $(PNR_DIR)/reports/place.txt
	tclsh scripts/power_sources.tcl $(PNR_DIR)/reports $(POWER_SOURCES)

# make signoff rebuilds the layout to GDS and runs the sign-off command on it,
# followed by the project's own checks on it but the lane-array count, which
# is the ECO's target. The IR-drop ECO then starts from that run's drop map,
# and the command runs again on the ECO's layout, followed by the checks.
# Revision B starts from the ECO's final layout and is signed off and checked
# the same way. The 1.25 GHz grade and the cost-down derivative are built,
# signed off and checked, and so is the power-recovery level. The released
# levels' files are then compared with those of their releases, and the
# wide-bank derivative is built, signed off and checked. Each tapeout's
# hand-off views are written before its sign-off run, which compares them
# with the committed ones, and the grade's new abstract is held to revision
# B's. The formal proofs run last. Every step runs, and any one failing
# fails the target.
BASE_CHECKS_ENV := LAYOUT_DB=$(PNR_DIR)/final.odb SPEF_DIR=$(SIGNOFF_OUT)/parasitics CHECKS_RUN=$(CHECKS_DIR)/$(TOP) \
    CHECKS='scan reset-x slvt clock-tree floorplan reset-start clock-gates spares'
ECO_SIGNOFF_CONFIG := signoff/$(ECO_TOP).toml
ECO_SIGNOFF_OUT := build/signoff/$(ECO_TOP)
ECO_CHECKS_ENV := LAYOUT_DB=$(ECO_DIR)/final.odb SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
    CHECKS_RUN=$(CHECKS_DIR)/$(ECO_TOP) SPARES_REPORT=$(PNR_DIR)/reports/spares.txt
REV_B_SIGNOFF_CONFIG := signoff/$(REV_B_TOP).toml
REV_B_SIGNOFF_OUT := build/signoff/$(REV_B_TOP)
REV_B_CHECKS_ENV := LAYOUT_DB=$(REV_B_DIR)/final.odb SPEF_DIR=$(REV_B_SIGNOFF_OUT)/parasitics \
    CHECKS_RUN=$(CHECKS_DIR)/$(REV_B_TOP) SIM_DEFINES=$(REV_B_DEFINES) SPARES_REPORT=$(PNR_DIR)/reports/spares.txt

signoff: gds final-image power-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks $(BASE_CHECKS_ENV) || status=1; \
	$(MAKE) eco eco-image ECO_IR_DIR=$(SIGNOFF_OUT)/ir || status=1; \
	$(MAKE) handoff-views-rev-a || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks $(ECO_CHECKS_ENV) || status=1; \
	$(MAKE) revision-equivalence rev-b rev-b-image || status=1; \
	$(MAKE) handoff-views-rev-b || status=1; \
	signoff run $(REV_B_SIGNOFF_CONFIG) --out $(REV_B_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks $(REV_B_CHECKS_ENV) || status=1; \
	$(MAKE) signoff-fast || status=1; \
	$(MAKE) checks-fast || status=1; \
	$(MAKE) drop-in DROP_IN_REF=$(HANDOFF_DIR)/rev_b/$(TOP).lef DROP_IN_LEF=$(HANDOFF_DIR)/fast/$(TOP).lef || status=1; \
	$(MAKE) signoff-small || status=1; \
	$(MAKE) checks-small || status=1; \
	$(MAKE) signoff-lp || status=1; \
	$(MAKE) checks-lp || status=1; \
	$(MAKE) signoff-wide || status=1; \
	$(MAKE) checks-wide || status=1; \
	$(MAKE) released-files || status=1; \
	$(MAKE) proofs || status=1; \
	exit $$status

# BIST WALK BAD CASES

# The bench's BIST walk must fail when the models ignore the faults that it
# places, and when its own model predicts no flag. Each case changes one file
# of a copy of the models and the bench under build/bench_bad with its sed
# script, runs the walk at RTL, and passes only on the failure it names.
BENCH_BAD_DIR := build/bench_bad
BENCH_BAD_THREADS ?= 4
BENCH_BAD_COPY := models/cpr_mem_fault.svh $(MACROS:%=models/%.v) tb/cpr_model_pkg.sv tb/cpr_tb.sv
BIST_WALK_FILE_models := models/cpr_mem_fault.svh
BIST_WALK_FILE_predict := tb/cpr_tb.sv
BIST_WALK_FAILS_models := BENCH FAIL: BIST_RESULT after BIST misses flags [0-9a-f]+ of faulty macros
BIST_WALK_FAILS_predict := BENCH FAIL: BIST_RESULT (during|after) BIST sets flags [0-9a-f]+ of macros with no fault

.PHONY: bist-walk-bad-models bist-walk-bad-predict
bist-walk-bad-models bist-walk-bad-predict: bist-walk-bad-%:
	@dir=$(BENCH_BAD_DIR)/bist_walk_$*; \
	rm -rf $$dir && mkdir -p $$dir && cp --parents $(BENCH_BAD_COPY) $$dir/ \
	    && sed -f tests/cases/bist_walk_bad_$*.sed $(BIST_WALK_FILE_$*) > $$dir/$(BIST_WALK_FILE_$*) \
	    && ! cmp -s $(BIST_WALK_FILE_$*) $$dir/$(BIST_WALK_FILE_$*) \
	    || { echo "FAIL bist-walk-bad-$*: the copy in $$dir could not be made"; exit 1; }; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_BAD_THREADS) \
	    --Mdir $$dir/obj --top-module $(BENCH_TOP) -o bench -I$$dir \
	    $(addprefix $$dir/,$(MACROS:%=models/%.v)) $(wildcard tb/cells/*.v) $(RTL_FILES) \
	    $$dir/tb/cpr_model_pkg.sv $$dir/tb/cpr_tb.sv > $$dir/build.log 2>&1 \
	    || { tail -20 $$dir/build.log; echo "FAIL bist-walk-bad-$*: the bench did not build"; exit 1; }; \
	$$dir/obj/bench +test=bist > $$dir/run.log 2>&1; \
	status=$$?; \
	line=$$(grep -m1 -E '$(BIST_WALK_FAILS_$*)' $$dir/run.log); \
	if [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	    echo "PASS bist-walk-bad-$*: the walk fails with '$$line'"; \
	else \
	    grep -m3 -E 'BENCH|ERROR' $$dir/run.log; \
	    echo "FAIL bist-walk-bad-$*: status $$status, no '$(BIST_WALK_FAILS_$*)' (see $$dir/run.log)"; exit 1; \
	fi

# CONTINUOUS INTEGRATION

SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-function-rev-b ci-equivalence ci-early ci-early-eco ci-early-rev-b
ci:
	bash .ci/run

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_function

# Revision B differs from A in two register fields, so its bench runs in CI
# and its mutants and coverage are left to make signoff.
ci-function-rev-b:
	signoff run $(REV_B_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_function_rev_b

ci-equivalence: $(PNR_DIR)/5_place.v
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/5_place.v

$(PNR_DIR)/5_place.v: $(PNR_DIR)/5_place.odb

ci-early: $(PNR_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_place.def --out build/signoff/ci_early

# The ECO level has no placement of its own in CI, so its constraints and
# limits are judged on the placed layout of cpr_top, which it starts from.
ci-early-eco: $(PNR_DIR)/5_place.def
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(PNR_DIR)/5_place.def --out build/signoff/ci_early_eco

# Revision B is never placed in CI and has logic of its own, so its early
# checks read its synthesised netlist.
ci-early-rev-b: $(REV_B_SYNTH_NETLIST)
	signoff run $(REV_B_SIGNOFF_CONFIG) --early $(REV_B_SYNTH_NETLIST) --out build/signoff/ci_early_rev_b

include flow/handoff.mk
include scripts/lane_toggles.mk
