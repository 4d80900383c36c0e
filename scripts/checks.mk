# PROJECT CHECKS

# make checks runs the project's own checks on one layout, the final one of
# the IR-drop ECO unless LAYOUT_DB names another. Each check prints one PASS or FAIL line
# with its figure, and a missing input is a FAIL. The checks reset-x,
# reset-start and clock-gates simulate the RTL and need no layout.
LAYOUT_DB ?= build/eco/final.odb
LAYOUT_DEF ?= $(LAYOUT_DB:.odb=.def)
LAYOUT_NETLIST ?= $(LAYOUT_DB:.odb=.v)
SCAN_CHAINS ?= $(dir $(LAYOUT_DB))scan_chains.tsv
SPEF_DIR ?= build/signoff/$(TOP)_eco/parasitics
CHECKS_DIR := build/checks
CHECKS_RUN ?= $(CHECKS_DIR)/run
CHECKS := scan reset-x slvt clock-tree floorplan reset-start clock-gates lane-buffers spares

OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
MACRO_MODELS = $(MACROS:%=models/%.v)
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
    $(PLATFORM_DIR)/verilog/stdcell/empty.v

# $(call verdict,NAME,LOG,STATUS) repeats the check's own verdict line. A run
# that ends badly after a PASS, or with no verdict at all, fails.
define verdict
line=$$(grep -E '^(PASS|FAIL) $(1):' $(2) | tail -1); \
case "$(3):$${line%% *}" in \
    0:PASS) echo "$$line" ;; \
    *:FAIL) echo "$$line"; exit 1 ;; \
    *:PASS) grep -m 8 -E '^(ERROR|FATAL|Error)' $(2); \
        echo "FAIL $(1): the run ended with status $(3) after its own pass (see $(2))"; exit 1 ;; \
    *) tail -5 $(2); echo "FAIL $(1): no verdict, status $(3) (see $(2))"; exit 1 ;; \
esac
endef

.PHONY: checks checks-bad $(CHECKS:%=checks-%)
checks:
	@failed=0; \
	for check in $(CHECKS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory checks-$$check || failed=$$((failed + 1)); \
	    echo "    $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "Project checks: $$failed of $(words $(CHECKS)) failed"; exit 1; fi; \
	echo "Project checks: all $(words $(CHECKS)) passed"

# SCAN SHIFT

# Every chain of the layout netlist shifts a random pattern in shift mode,
# with the kit's cell models and no delays.
checks-scan:
	@mkdir -p $(CHECKS_RUN)/scan
	@tclsh scripts/checks/scan_prepare.tcl $(SCAN_CHAINS) $(LAYOUT_NETLIST) $(CHECKS_RUN)/scan \
	    > $(CHECKS_RUN)/scan/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	    $(SIM) --top scan_shift_tb +nospecify $$(cat $(CHECKS_RUN)/scan/plusargs) \
	        $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_RUN)/scan/netlist.v scripts/checks/scan_shift_tb.sv \
	        >> $(CHECKS_RUN)/scan/run.log 2>&1; \
	    status=$$?; \
	fi; \
	$(call verdict,scan,$(CHECKS_RUN)/scan/run.log,$$status)

# CONTROL OUTPUTS AFTER RESET

RESET_X_LIST ?= $(RTL_LIST)

checks-reset-x:
	@mkdir -p $(CHECKS_RUN)/reset-x
	@$(SIM) --top reset_known_tb -f $(RESET_X_LIST) $(MACRO_MODELS) $(wildcard tb/cells/*.v) \
	    scripts/checks/reset_known_tb.sv > $(CHECKS_RUN)/reset-x/run.log 2>&1; \
	status=$$?; \
	$(call verdict,reset-x,$(CHECKS_RUN)/reset-x/run.log,$$status)

# RESETS FROM ANY START STATE

# The bench's reset runs start the core from random values, from all ones and
# from X. The seeds are drawn afresh unless RESET_START_SEEDS lists them, and
# the verdict names them, so that RESET_START_SEEDS='...' repeats a run.
RESET_START_LIST ?= $(RTL_LIST)
RESET_START_TESTS ?= core_reset fabric_reset reset_both
RESET_START_SEEDS ?=
RESET_START_FILES = $(MACRO_MODELS) $(wildcard tb/cells/*.v) -f $(RESET_START_LIST) \
    tb/cpr_model_pkg.sv tb/cpr_tb.sv scripts/checks/reset_start_probe.sv

checks-reset-start:
	@rm -rf $(CHECKS_RUN)/reset-start
	@mkdir -p $(CHECKS_RUN)/reset-start
	@dir=$(CHECKS_RUN)/reset-start; \
	seeds='$(RESET_START_SEEDS)'; \
	[ -n "$$seeds" ] || seeds=$$(od -An -N12 -tu4 /dev/urandom); \
	bench_run() { \
	    start=$$1; shift; \
	    log=$$dir/$$bench_test.$$start.log; \
	    $(SIM) --top $(BENCH_TOP) --top reset_start_probe "$$@" $(RESET_START_FILES) +test=$$bench_test \
	        > $$log 2>&1; \
	    printf '%s\t%s\t%s\t%s\n' $$bench_test $$start $$? $$log >> $$dir/runs.tsv; \
	}; \
	for bench_test in $(RESET_START_TESTS); do \
	    for seed in $$seeds; do \
	        bench_run seed-$$seed $(call sim_random_start,$$seed,$(BENCH_TOP).dut); \
	    done; \
	    bench_run ones $(call sim_ones_start,$(BENCH_TOP).dut); \
	    bench_run x; \
	done; \
	tclsh scripts/checks/reset_start_verdict.tcl $$dir/runs.tsv > $$dir/run.log 2>&1; \
	status=$$?; \
	grep '^failed: ' $$dir/run.log; \
	$(call verdict,reset-start,$$dir/run.log,$$status)

# CLOCK GATES WHILE IDLE

# A wrapper around the bench counts the edges of the four gated clocks while
# their units are idle, over a few of the bench's runs.
CLOCK_GATES_LIST ?= $(RTL_LIST)
CLOCK_GATES_TESTS ?= bist ahb_access few_peers core_reset
CLOCK_GATES_FILES = $(MACRO_MODELS) $(wildcard tb/cells/*.v) -f $(CLOCK_GATES_LIST) \
    tb/cpr_model_pkg.sv tb/cpr_tb.sv scripts/checks/clock_gate_tb.sv

checks-clock-gates:
	@rm -rf $(CHECKS_RUN)/clock-gates
	@mkdir -p $(CHECKS_RUN)/clock-gates
	@dir=$(CHECKS_RUN)/clock-gates; \
	for bench_test in $(CLOCK_GATES_TESTS); do \
	    $(SIM) --top clock_gate_tb $(CLOCK_GATES_FILES) +test=$$bench_test > $$dir/$$bench_test.log 2>&1; \
	    printf '%s\t%s\t%s\n' $$bench_test $$? $$dir/$$bench_test.log >> $$dir/runs.tsv; \
	done; \
	tclsh scripts/checks/clock_gate_verdict.tcl $$dir/runs.tsv > $$dir/run.log 2>&1; \
	status=$$?; \
	$(call verdict,clock-gates,$$dir/run.log,$$status)

# CLOCK BUFFERS IN THE LANE ARRAY

# The ECO moves the clock tree's buffers out of the lane array. At most a
# tenth of the 74 that stood in it before may be left there.
LANE_BUFFER_LIMIT ?= 7

checks-lane-buffers:
	@mkdir -p $(CHECKS_RUN)/lane-buffers
	@LAYOUT_DB=$(LAYOUT_DB) LANE_BUFFER_LIMIT=$(LANE_BUFFER_LIMIT) $(PNR) scripts/checks/lane_buffers.tcl \
	    > $(CHECKS_RUN)/lane-buffers/run.log 2>&1; \
	status=$$?; \
	$(call verdict,lane-buffers,$(CHECKS_RUN)/lane-buffers/run.log,$$status)

# SLVT SHARE

checks-slvt:
	@mkdir -p $(CHECKS_RUN)/slvt
	@LAYOUT_DB=$(LAYOUT_DB) $(PNR) scripts/checks/slvt_share.tcl > $(CHECKS_RUN)/slvt/run.log 2>&1; \
	status=$$?; \
	$(call verdict,slvt,$(CHECKS_RUN)/slvt/run.log,$$status)

# SPARE CELLS WITHIN REACH

# Every register must still lie within the reach of a spare cluster on the
# final layout. The clusters are counted against the spares report of the run
# that placed them, by default the one beside LAYOUT_DB; a level that starts
# from another level's layout names that level's report in SPARES_REPORT.
SPARES_REPORT ?= $(dir $(LAYOUT_DB))reports/spares.txt

.PHONY: checks-spares
checks-spares:
	@mkdir -p $(CHECKS_RUN)/spares
	@LAYOUT_DB=$(LAYOUT_DB) SPARES_REPORT=$(SPARES_REPORT) $(PNR) scripts/checks/spare_reach.tcl \
	    > $(CHECKS_RUN)/spares/run.log 2>&1; \
	status=$$?; \
	$(call verdict,spares,$(CHECKS_RUN)/spares/run.log,$$status)

# CLOCK SKEW AND INSERTION DELAY

# One timing session a corner, each with its own libraries.
CLOCK_CORNERS ?= slow typical fast
CLOCK_SDC ?= constraints/func.sdc
CLOCK_ENV = LAYOUT_DEF=$(LAYOUT_DEF) CLOCK_SDC=$(CLOCK_SDC) SPEF_DIR=$(SPEF_DIR) \
    SLOW_LIBS='$(SLOW_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)' FAST_LIBS='$(FAST_LIBS)' MACRO_LIBS='$(MACRO_VIEWS)'

checks-clock-tree: $(MACRO_VIEWS)
	@rm -rf $(CHECKS_RUN)/clock-tree
	@mkdir -p $(CHECKS_RUN)/clock-tree
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    $(CLOCK_ENV) CORNER=$$corner CLOCK_RESULT=$(CHECKS_RUN)/clock-tree/$$corner.tsv \
	        $(OPENROAD) scripts/checks/clock_tree.tcl > $(CHECKS_RUN)/clock-tree/$$corner.log 2>&1 \
	        || { status=$$?; cp $(CHECKS_RUN)/clock-tree/$$corner.log $(CHECKS_RUN)/clock-tree/run.log; break; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	    tclsh scripts/checks/clock_verdict.tcl $(CHECKS_RUN)/clock-tree $(CLOCK_CORNERS) \
	        > $(CHECKS_RUN)/clock-tree/run.log 2>&1; \
	    status=$$?; \
	fi; \
	$(call verdict,clock-tree,$(CHECKS_RUN)/clock-tree/run.log,$$status)

# FLOORPLAN ON THE FINAL LAYOUT

# The placed design's floorplan check, run again on this layout. It prints
# findings of its own, so its last lines become the verdict here.
checks-floorplan:
	@mkdir -p $(CHECKS_RUN)/floorplan
	@log=$(CHECKS_RUN)/floorplan/run.log; \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CASE=scripts/checks/without_fill.tcl \
	    $(PNR) scripts/check_floorplan.tcl > $$log 2>&1; \
	status=$$?; \
	figure=$$(grep -E '^utilisation' $$log | tail -1); \
	if [ $$status -eq 0 ] && grep -q '^Floorplan check passed' $$log; then \
	    echo "PASS floorplan: $$figure" >> $$log; \
	elif grep -q '^Floorplan check failed' $$log; then \
	    grep -E '^FAIL' $$log | head -20; \
	    echo "FAIL floorplan: $$(grep '^Floorplan check failed' $$log | cut -d: -f2 | sed "s/^ //"), $$figure" >> $$log; \
	fi; \
	$(call verdict,floorplan,$(CHECKS_RUN)/floorplan/run.log,$$status)

# BAD INPUTS

# Each check runs once on a bad input from tests/cases and must end in its own
# FAIL line for the fault planted there, not in a crash or a pass.
BAD_RUN := $(CHECKS_DIR)/bad

# $(call expect_fail,NAME,TEXT) passes when the bad run's verdict is a FAIL
# line that contains TEXT.
define expect_fail
grep -E '^FAIL $(1):' $(BAD_RUN)/$(1).out | tail -1 | grep -qF "$(2)" \
    || { echo "bad input for $(1) was not caught"; cat $(BAD_RUN)/$(1).out; exit 1; }; \
echo "caught: $$(grep -E '^FAIL $(1):' $(BAD_RUN)/$(1).out | tail -1)"
endef

checks-bad: $(MACRO_VIEWS)
	@rm -rf $(BAD_RUN)
	@mkdir -p $(BAD_RUN)/rtl

	@tclsh tests/cases/scan_broken_chain.tcl $(SCAN_CHAINS) $(LAYOUT_NETLIST) $(BAD_RUN)/broken_chain.v
	@! $(MAKE) --no-print-directory checks-scan CHECKS_RUN=$(BAD_RUN) LAYOUT_NETLIST=$(BAD_RUN)/broken_chain.v \
	    > $(BAD_RUN)/scan.out 2>&1
	@$(call expect_fail,scan,1 of 8 chains broken)

	@sed -f tests/cases/reset_x_bus_state.sed rtl/cpr_ahb_slave.sv > $(BAD_RUN)/rtl/cpr_ahb_slave.sv
	@sed 's|^rtl/cpr_ahb_slave.sv$$|$(BAD_RUN)/rtl/cpr_ahb_slave.sv|' $(RTL_LIST) > $(BAD_RUN)/rtl/files.f
	@grep -q '^$(BAD_RUN)/rtl/cpr_ahb_slave.sv$$' $(BAD_RUN)/rtl/files.f
	@! $(MAKE) --no-print-directory checks-reset-x CHECKS_RUN=$(BAD_RUN) RESET_X_LIST=$(BAD_RUN)/rtl/files.f \
	    > $(BAD_RUN)/reset-x.out 2>&1
	@$(call expect_fail,reset-x,samples after reset hold an unknown control output)

	@sed -f tests/cases/reset_start_base.sed rtl/cpr_regs.sv > $(BAD_RUN)/rtl/cpr_regs.sv
	@! cmp -s rtl/cpr_regs.sv $(BAD_RUN)/rtl/cpr_regs.sv
	@sed 's|^rtl/cpr_regs.sv$$|$(BAD_RUN)/rtl/cpr_regs.sv|' $(RTL_LIST) > $(BAD_RUN)/rtl/base_files.f
	@grep -q '^$(BAD_RUN)/rtl/cpr_regs.sv$$' $(BAD_RUN)/rtl/base_files.f
	@! $(MAKE) --no-print-directory checks-reset-start CHECKS_RUN=$(BAD_RUN) RESET_START_LIST=$(BAD_RUN)/rtl/base_files.f \
	    RESET_START_SEEDS='1 2 3' > $(BAD_RUN)/reset-start.out 2>&1
	@grep -q '^failed: .* from random seed .*register 00c reads' $(BAD_RUN)/reset-start.out \
	    || { echo "no run from a random start caught the lost BASE reset"; cat $(BAD_RUN)/reset-start.out; exit 1; }
	@$(call expect_fail,reset-start,runs failed)

	@sed -f tests/cases/clock_gate_comb_open.sed rtl/cpr_top.sv > $(BAD_RUN)/rtl/cpr_top.sv
	@! cmp -s rtl/cpr_top.sv $(BAD_RUN)/rtl/cpr_top.sv
	@sed 's|^rtl/cpr_top.sv$$|$(BAD_RUN)/rtl/cpr_top.sv|' $(RTL_LIST) > $(BAD_RUN)/rtl/gate_files.f
	@grep -q '^$(BAD_RUN)/rtl/cpr_top.sv$$' $(BAD_RUN)/rtl/gate_files.f
	@! $(MAKE) --no-print-directory checks-clock-gates CHECKS_RUN=$(BAD_RUN) CLOCK_GATES_LIST=$(BAD_RUN)/rtl/gate_files.f \
	    > $(BAD_RUN)/clock-gates.out 2>&1
	@$(call expect_fail,clock-gates,comb_clk toggled)

	@! $(MAKE) --no-print-directory checks-slvt CHECKS_RUN=$(BAD_RUN) LAYOUT_CASE=tests/cases/slvt_swap.tcl \
	    > $(BAD_RUN)/slvt.out 2>&1
	@$(call expect_fail,slvt,limit 32%)

	@! $(MAKE) --no-print-directory checks-clock-tree CHECKS_RUN=$(BAD_RUN) CLOCK_CORNERS=fast \
	    LAYOUT_CASE=tests/cases/clock_late_sink.tcl > $(BAD_RUN)/clock-tree.out 2>&1
	@sink=$$(grep -h '^late sink: ' $(BAD_RUN)/clock-tree/fast.log | cut -d' ' -f3); \
	    test -n "$$sink" || { echo "the late sink was not planted"; exit 1; }; \
	    $(call expect_fail,clock-tree,latest $$sink)
	@! $(MAKE) --no-print-directory checks-lane-buffers CHECKS_RUN=$(BAD_RUN) LAYOUT_DB=$(PNR_DIR)/final.odb \
	    > $(BAD_RUN)/lane-buffers.out 2>&1
	@$(call expect_fail,lane-buffers,inside the lane array)
	@! $(MAKE) --no-print-directory checks-spares CHECKS_RUN=$(BAD_RUN) LAYOUT_DB=$(PNR_DIR)/final.odb \
	    SPARES_REPORT=$(PNR_DIR)/reports/spares.txt LAYOUT_CASE=tests/cases/spare_reach_bad.tcl \
	    > $(BAD_RUN)/spares.out 2>&1
	@$(call expect_fail,spares,over the reach)
	@echo "Every check failed on its bad input"

# DROP-IN ABSTRACT

# The 1.25 GHz grade must take revision B's place in the chip, so its
# abstract must have the same pins with the same directions, uses, layers,
# shapes and places, the same size and the same obstruction layers. The
# check reads the committed views unless DROP_IN_LEF and DROP_IN_REF name
# others, and prints one FAIL line a finding.
DROP_IN_REF ?= handoff/rev_b/$(TOP).lef
DROP_IN_LEF ?= handoff/fast/$(TOP).lef
DROP_IN_RUN ?= $(CHECKS_DIR)/drop-in

.PHONY: drop-in drop-in-bad
drop-in:
	@mkdir -p $(DROP_IN_RUN)
	@python3 scripts/drop_in.py $(DROP_IN_REF) $(DROP_IN_LEF) > $(DROP_IN_RUN)/run.log 2>&1; \
	status=$$?; \
	grep -E '^FAIL ' $(DROP_IN_RUN)/run.log | grep -v '^FAIL drop-in:' | head -20; \
	$(call verdict,drop-in,$(DROP_IN_RUN)/run.log,$$status)

# A copy of DROP_IN_LEF with one east pin moved up by one M4 track must give
# exactly one finding, which names that pin. The copy is held to the file
# it was made from, so the result does not depend on how the grade's pins
# compare with revision B's.
DROP_IN_BAD_PIN := m_res_tvalid
DROP_IN_BAD_TRACK := 0.048

drop-in-bad:
	@mkdir -p $(BAD_RUN)/drop-in
	@awk -v pin=$(DROP_IN_BAD_PIN) -v track=$(DROP_IN_BAD_TRACK) -f tests/cases/drop_in_pin_moved.awk $(DROP_IN_LEF) \
	    > $(BAD_RUN)/drop-in/$(TOP).lef \
	    || { echo "FAIL drop-in-bad: $(DROP_IN_BAD_PIN) could not be moved in a copy of $(DROP_IN_LEF)"; exit 1; }
	@if $(MAKE) --no-print-directory drop-in DROP_IN_REF=$(DROP_IN_LEF) DROP_IN_LEF=$(BAD_RUN)/drop-in/$(TOP).lef \
	    DROP_IN_RUN=$(BAD_RUN)/drop-in > $(BAD_RUN)/drop-in.out 2>&1; then \
	    cat $(BAD_RUN)/drop-in.out; echo "FAIL drop-in-bad: the check passed the copy with $(DROP_IN_BAD_PIN) moved"; exit 1; \
	fi
	@log=$(BAD_RUN)/drop-in/run.log; \
	findings=$$(grep -E '^FAIL ' $$log | grep -cv '^FAIL drop-in:'); \
	if [ "$$findings" = 1 ] && grep -q '^FAIL pin-place: $(DROP_IN_BAD_PIN) ' $$log && grep -q '^FAIL drop-in: 1 finding ' $$log; then \
	    echo "PASS drop-in-bad: the one finding is '$$(grep -E '^FAIL pin-place:' $$log)'"; \
	else \
	    cat $(BAD_RUN)/drop-in.out; \
	    echo "FAIL drop-in-bad: $$findings findings, not one that names $(DROP_IN_BAD_PIN) (see $$log)"; exit 1; \
	fi

# RELEASED FILES

# The released levels keep the synthesised netlists and final layouts of
# their release, release 1.9 for every level. Every make signoff compares the
# files with the sums file. A line changes only by hand, for a tapeout that is
# released anew, so that drift in any other file is still found.
RELEASED_SUMS ?= scripts/checks/released.sha256
RELEASED_FILES := $(SYNTH_NETLIST) $(REV_B_SYNTH_NETLIST) build/pnr/final.def build/pnr/final.gds \
    build/eco/final.def build/eco/final.gds build/rev_b/final.def build/rev_b/final.gds \
    build/fast/synth/$(TOP).v build/fast/pnr/final.def build/fast/pnr/final.gds \
    build/small/pnr/final.def build/small/pnr/final.gds \
    build/lp/synth/$(TOP).v build/lp/pnr/final.def build/lp/pnr/final.gds \
    build/wide/synth/$(TOP).v build/wide/pnr/final.def build/wide/pnr/final.gds
RELEASED_RUN ?= $(CHECKS_DIR)/released

.PHONY: released-files released-files-bad released-sums
released-files:
	@mkdir -p $(RELEASED_RUN)
	@log=$(RELEASED_RUN)/run.log; \
	grep -v '^#' $(RELEASED_SUMS) | sha256sum --check --strict - > $$log 2>&1; \
	status=$$?; \
	total=$$(grep -vc '^#' $(RELEASED_SUMS)); \
	same=$$(grep -c ': OK$$' $$log); \
	if [ $$status -eq 0 ] && [ $$same -eq $$total ] && [ $$total -gt 0 ]; then \
	    echo "PASS released: $$same of $$total files as released" >> $$log; \
	else \
	    echo "FAIL released: $$(( total - same )) of $$total files differ or are missing:" \
	        $$(grep ': FAILED' $$log | sed 's/: FAILED.*//' | sort -u) >> $$log; \
	fi; \
	$(call verdict,released,$$log,$$status)

# A copy of one released DEF with one cell moved by a database unit must be
# found, by default the power-recovery level's.
RELEASED_BAD_DEF ?= build/lp/pnr/final.def

released-files-bad:
	@mkdir -p $(BAD_RUN)/released
	@awk '/^COMPONENTS/ {on = 1} on && !done && match($$0, /PLACED \( [0-9]+ /) { \
	    x = substr($$0, RSTART + 9, RLENGTH - 10); \
	    $$0 = substr($$0, 1, RSTART + 8) (x + 1) substr($$0, RSTART + RLENGTH - 1); done = 1 } {print}' \
	    $(RELEASED_BAD_DEF) > $(BAD_RUN)/released/final.def
	@! cmp -s $(RELEASED_BAD_DEF) $(BAD_RUN)/released/final.def
	@sed 's|  $(RELEASED_BAD_DEF)$$|  $(BAD_RUN)/released/final.def|' $(RELEASED_SUMS) > $(BAD_RUN)/released/sums
	@grep -q '$(BAD_RUN)/released/final.def$$' $(BAD_RUN)/released/sums
	@! $(MAKE) --no-print-directory released-files RELEASED_SUMS=$(BAD_RUN)/released/sums RELEASED_RUN=$(BAD_RUN)/released \
	    > $(BAD_RUN)/released.out 2>&1
	@$(call expect_fail,released,$(BAD_RUN)/released/final.def)

# The current build's sums go into the build folder beside the released
# ones, to be read by hand. The sums file is never written from them.
released-sums:
	@mkdir -p $(RELEASED_RUN)
	@sha256sum $(RELEASED_FILES) > $(RELEASED_RUN)/current.sha256
	@diff $(RELEASED_SUMS) $(RELEASED_RUN)/current.sha256 || true
