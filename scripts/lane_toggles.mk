# LANE TOGGLES

LANE_LEVEL_DB ?= $(REV_B_DIR)/final.odb
LANE_LEVEL_SPEF ?= build/signoff/$(REV_B_TOP)/parasitics/TT.spef
LANE_OUT ?= build/glitch/rev_b
LANE_INDEX ?= 7
LANE_RTL_DEFINES ?= $(REV_B_DEFINES)
LANE_RTL_DIR = build/glitch/rtl_lane$(LANE_INDEX)
LANE_CELLS_DIR := build/glitch/cells

# Cycles counted from the start of the window (0 counts all of it), and the
# cycles before it that flush the unknown start state out of the lane.
LANE_CYCLES ?= 0
LANE_WARM_UP ?= 64

# Each boundary net is named after the register or port that drives it, and
# FIELD=COLUMN gives the column of the recorded inputs that it carries.
LANE_INPUT_RULES ?= psi=psi slope=slope first=first_group stage2_q=reset_stage rst_n=rst_n test_mode=test_mode

# Sed scripts applied to the layout's netlist and SDF before the cut. They are
# empty but for the bad cases.
LANE_NETLIST_EDIT ?=
LANE_SDF_EDIT ?=

# TREE TOGGLES

# The first stage of the reduction tree is cut the same way, from the group
# registers back to the lane cost registers and the batch fields. A rule
# PATH=COLUMN matches the end of a register's path, and the text in place of
# its * names the column.
TREE_LEVEL_DB ?= $(REV_B_DIR)/final.odb
TREE_LEVEL_SPEF ?= build/signoff/$(REV_B_TOP)/parasitics/TT.spef
TREE_OUT ?= build/glitch/tree_rev_b
TREE_REGISTERS ?= u_search.u_reduce.group_*
TREE_RTL_DEFINES ?= $(REV_B_DEFINES)
TREE_RTL_DIR = build/glitch/rtl_tree_$(subst $() $(),_,$(strip $(TREE_RTL_DEFINES)))
TREE_CYCLES ?= 0
TREE_WARM_UP ?= 64
TREE_INPUT_RULES ?= g_lane[*].u_lane.cost=cost* done_delay=done_delay batch_last=last_batch \
    stage2_q=reset_stage rst_n=rst_n test_mode=test_mode
TREE_NETLIST_EDIT ?=
TREE_SDF_EDIT ?=

# BANK TOGGLES

# The cells in front of the address and write-data pins of the eight bank macros are cut back to the
# first register. A rule INSTANCE/PIN=COLUMN:ENABLE names the recorded value of each pin and the
# column that tells when the macro takes it.
BANK_LEVEL_DB ?= $(REV_B_DIR)/final.odb
BANK_LEVEL_SPEF ?= build/signoff/$(REV_B_TOP)/parasitics/TT.spef
BANK_OUT ?= build/glitch/bank_rev_b
BANK_PINS ?= g_bank[*].u_bank.u_ram/addr_in=ram_addr*:ram_ce* g_bank[*].u_bank.u_ram/wd_in=ram_wdata*:ram_we*
BANK_RTL_DEFINES ?= $(REV_B_DEFINES)
BANK_RTL_DIR = build/glitch/rtl_bank_$(subst $() $(),_,$(strip $(BANK_RTL_DEFINES)))
BANK_CYCLES ?= 0
BANK_WARM_UP ?= 64
BANK_INPUT_RULES ?= u_writer.entry_data[*]=entry_data* u_writer.entry_user[*]=entry_user* \
    u_writer.entry_last[*]=entry_last* u_writer.count=count u_writer.read_entry=read_entry \
    u_writer.write_entry=write_entry u_writer.ready_q=ready_q u_writer.bist_hold=bist_hold \
    u_writer.in_packet=in_packet u_writer.beat=beat u_writer.packet_peer=packet_peer \
    u_writer.packet_dir=packet_dir u_writer.discard=discard u_writer.combine_peer=combine_peer \
    u_writer.read_lost=read_lost u_comb.peer_q=comb_peer_q u_comb.rd_req=rd_req u_comb.read_word=read_word \
    u_comb.busy=comb_busy_q u_seq.combining_q=combining_q u_seq.comb_peer_q=seq_peer_q \
    u_mbist.running=bist_running u_mbist.issuing=bist_issuing u_mbist.bist_bank_ce=bist_bank_ce \
    u_mbist.bist_we=bist_we u_mbist.bist_addr=bist_addr u_mbist.write_bit=write_bit \
    stage2_q=reset_stage rst_n=rst_n test_mode=test_mode u_writer.flag_f=flag_f u_writer.flag_r=flag_r \
    u_seq.target_q=seq_target u_seq.table_state_q[*]=table_state* u_seq.write_table_q=write_table u_regs.run_q=run_q
BANK_NETLIST_EDIT ?=
BANK_SDF_EDIT ?=

LANE_SCRIPTS := scripts/lane_toggles
LANE_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

include tools/lane_toggles.mk

# RTL INPUTS

$(LANE_RTL_DIR)/inputs.sha256: always_check
	$(call content_stamp,$(BENCH_FILES) $(LANE_SCRIPTS)/lane_input_probe.sv tools/lane_toggles.mk,$(LANE_RTL_DEFINES) $(LANE_INDEX) $(SEED))

$(LANE_RTL_DIR)/lane_inputs.txt: $(LANE_RTL_DIR)/inputs.sha256
	@echo "lane toggles: inputs of lane $(LANE_INDEX) from the RTL workload test"
	@$(LANE_RTL_SIM) $(BENCH_FILES) $(LANE_SCRIPTS)/lane_input_probe.sv +test=workload +lane_inputs=$@.new \
	    > $(LANE_RTL_DIR)/bench.log 2>&1 \
	    || { tail -20 $(LANE_RTL_DIR)/bench.log; echo "FAIL lane-toggles: the RTL run failed"; exit 1; }
	@mv -f $@.new $@
	@grep '^FIGURE virus_' $(LANE_RTL_DIR)/bench.log

# Revision B and the power-recovery level give the tree the same lane costs in
# every cycle, but each recording is made with the defines of the level whose
# layout is cut.
$(TREE_RTL_DIR)/inputs.sha256: always_check
	$(call content_stamp,$(BENCH_FILES) $(LANE_SCRIPTS)/tree_input_probe.sv tools/lane_toggles.mk,$(TREE_RTL_DEFINES) $(SEED))

$(TREE_RTL_DIR)/tree_inputs.txt: $(TREE_RTL_DIR)/inputs.sha256
	@echo "tree toggles: inputs of the first tree stage from the RTL workload test ($(TREE_RTL_DEFINES))"
	@$(TREE_RTL_SIM) $(BENCH_FILES) $(LANE_SCRIPTS)/tree_input_probe.sv +test=workload +tree_inputs=$@.new \
	    > $(TREE_RTL_DIR)/bench.log 2>&1 \
	    || { tail -20 $(TREE_RTL_DIR)/bench.log; echo "FAIL tree-toggles: the RTL run failed"; exit 1; }
	@mv -f $@.new $@
	@grep '^FIGURE virus_' $(TREE_RTL_DIR)/bench.log

# Each level is recorded with its own defines, since the gated macro inputs differ outside the
# cycles that enable a bank.
$(BANK_RTL_DIR)/inputs.sha256: always_check
	$(call content_stamp,$(BENCH_FILES) $(LANE_SCRIPTS)/bank_input_probe.sv tools/lane_toggles.mk,$(BANK_RTL_DEFINES) $(SEED))

$(BANK_RTL_DIR)/bank_inputs.txt: $(BANK_RTL_DIR)/inputs.sha256
	@echo "bank toggles: inputs of the bank macros from the RTL workload test ($(BANK_RTL_DEFINES))"
	@$(BANK_RTL_SIM) $(BENCH_FILES) $(LANE_SCRIPTS)/bank_input_probe.sv +test=workload +bank_inputs=$@.new \
	    > $(BANK_RTL_DIR)/bench.log 2>&1 \
	    || { tail -20 $(BANK_RTL_DIR)/bench.log; echo "FAIL bank-toggles: the RTL run failed"; exit 1; }
	@mv -f $@.new $@
	@grep '^FIGURE virus_' $(BANK_RTL_DIR)/bench.log

# CELL MODELS

# The kit's models are RVT only. The copies take the layout's LVT and SLVT
# names, and a femtosecond precision so that the SDF's sub-picosecond wire
# delays are not rounded away.
$(LANE_CELLS_DIR)/models.sha256: always_check
	$(call content_stamp,$(LANE_MODELS),)

$(LANE_CELLS_DIR)/cells.f: $(LANE_CELLS_DIR)/models.sha256
	@test -n "$(LANE_MODELS)" || { echo "FAIL lane-toggles: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@rm -f $(LANE_CELLS_DIR)/*.v
	@for model in $(LANE_MODELS); do \
	    for flavour in R L SL; do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's:^`timescale.*:`timescale 1ns/1fs:' $$model \
	            > $(LANE_CELLS_DIR)/$$(basename $$model .v)_$$flavour.v || exit 1; \
	    done; \
	done
	@ls $(LANE_CELLS_DIR)/*.v > $@

# LAYOUT VIEWS

# The stamp is kept, or every count would write the views again.
.PRECIOUS: %/views.sha256

%/views.sha256: always_check
	$(call content_stamp,$(COUNT_DB) $(COUNT_SPEF) $(LANE_SCRIPTS)/write_views.tcl,$(TYPICAL_LIBS))

%/layout.sdf: %/views.sha256
	@echo "$(subst -, ,$(COUNT_CHECK)): netlist and typical-corner SDF of $(COUNT_DB)"
	@TYPICAL_LIBS='$(TYPICAL_LIBS)' MACRO_LIBS='$(MACRO_VIEWS)' LANE_LEVEL_DB=$(COUNT_DB) \
	    LANE_LEVEL_SPEF=$(COUNT_SPEF) LANE_OUT=$* $(PNR) $(LANE_SCRIPTS)/write_views.tcl \
	    > $*/views.log 2>&1 \
	    || { tail -20 $*/views.log; echo "FAIL $(COUNT_CHECK): no views of $(COUNT_DB)"; exit 1; }

# COUNT

# make lane-toggles counts the value changes of one search lane of a routed
# layout over the power-virus window, once with the layout's delays at the
# typical corner and once at zero delay. The difference is the glitches.
# make tree-toggles counts the first stage of the reduction tree the same way, and make bank-toggles
# the cells that drive the bank macros' address and write-data pins.
lane-toggles: COUNT_CHECK = lane-toggles
lane-toggles: COUNT_DB = $(LANE_LEVEL_DB)
lane-toggles: COUNT_SPEF = $(LANE_LEVEL_SPEF)
lane-toggles: COUNT_OUT = $(LANE_OUT)
lane-toggles: COUNT_RTL_DIR = $(LANE_RTL_DIR)
lane-toggles: COUNT_INPUTS = $(LANE_RTL_DIR)/lane_inputs.txt
lane-toggles: COUNT_REGISTERS = u_search.g_lane[$(LANE_INDEX)].u_lane.*
lane-toggles: COUNT_LABEL = lane $(LANE_INDEX)
lane-toggles: COUNT_RULES = $(LANE_INPUT_RULES)
lane-toggles: COUNT_CYCLES = $(LANE_CYCLES)
lane-toggles: COUNT_WARM_UP = $(LANE_WARM_UP)
lane-toggles: COUNT_NETLIST_EDIT = $(LANE_NETLIST_EDIT)
lane-toggles: COUNT_SDF_EDIT = $(LANE_SDF_EDIT)
lane-toggles: COUNT_TITLE = Lane $(LANE_INDEX) of $(LANE_LEVEL_DB) with $(LANE_LEVEL_SPEF)

tree-toggles: COUNT_CHECK = tree-toggles
tree-toggles: COUNT_DB = $(TREE_LEVEL_DB)
tree-toggles: COUNT_SPEF = $(TREE_LEVEL_SPEF)
tree-toggles: COUNT_OUT = $(TREE_OUT)
tree-toggles: COUNT_RTL_DIR = $(TREE_RTL_DIR)
tree-toggles: COUNT_INPUTS = $(TREE_RTL_DIR)/tree_inputs.txt
tree-toggles: COUNT_REGISTERS = $(TREE_REGISTERS)
tree-toggles: COUNT_LABEL = registers $(TREE_REGISTERS)
tree-toggles: COUNT_RULES = $(TREE_INPUT_RULES)
tree-toggles: COUNT_CYCLES = $(TREE_CYCLES)
tree-toggles: COUNT_WARM_UP = $(TREE_WARM_UP)
tree-toggles: COUNT_NETLIST_EDIT = $(TREE_NETLIST_EDIT)
tree-toggles: COUNT_SDF_EDIT = $(TREE_SDF_EDIT)
tree-toggles: COUNT_TITLE = First tree stage ($(TREE_REGISTERS)) of $(TREE_LEVEL_DB) with $(TREE_LEVEL_SPEF)

bank-toggles: COUNT_CHECK = bank-toggles
bank-toggles: COUNT_DB = $(BANK_LEVEL_DB)
bank-toggles: COUNT_SPEF = $(BANK_LEVEL_SPEF)
bank-toggles: COUNT_OUT = $(BANK_OUT)
bank-toggles: COUNT_RTL_DIR = $(BANK_RTL_DIR)
bank-toggles: COUNT_INPUTS = $(BANK_RTL_DIR)/bank_inputs.txt
bank-toggles: COUNT_PINS = $(BANK_PINS)
bank-toggles: COUNT_LABEL = pins addr_in and wd_in of the bank macros
bank-toggles: COUNT_RULES = $(BANK_INPUT_RULES)
bank-toggles: COUNT_CYCLES = $(BANK_CYCLES)
bank-toggles: COUNT_WARM_UP = $(BANK_WARM_UP)
bank-toggles: COUNT_NETLIST_EDIT = $(BANK_NETLIST_EDIT)
bank-toggles: COUNT_SDF_EDIT = $(BANK_SDF_EDIT)
bank-toggles: COUNT_TITLE = Cells ahead of the bank macros' addr_in and wd_in pins in $(BANK_LEVEL_DB) with $(BANK_LEVEL_SPEF)

COUNT_NETLIST = $(if $(COUNT_NETLIST_EDIT),$(COUNT_OUT)/edited.v,$(COUNT_OUT)/layout.v)
COUNT_SDF = $(if $(COUNT_SDF_EDIT),$(COUNT_OUT)/edited.sdf,$(COUNT_OUT)/layout.sdf)

.PHONY: lane-toggles tree-toggles bank-toggles
lane-toggles tree-toggles bank-toggles:
	@for input in $(COUNT_DB) $(COUNT_SPEF) $(COUNT_NETLIST_EDIT) $(COUNT_SDF_EDIT); do \
	    test -f $$input || { echo "FAIL $(COUNT_CHECK): $$input is missing"; exit 1; }; \
	done
	@mkdir -p $(COUNT_OUT) $(COUNT_RTL_DIR) $(LANE_CELLS_DIR)
	@$(MAKE) --no-print-directory $(COUNT_INPUTS) $(LANE_CELLS_DIR)/cells.f $(COUNT_OUT)/layout.sdf \
	    COUNT_CHECK=$(COUNT_CHECK) COUNT_DB=$(COUNT_DB) COUNT_SPEF=$(COUNT_SPEF)
	$(if $(COUNT_NETLIST_EDIT),@sed -f $(COUNT_NETLIST_EDIT) $(COUNT_OUT)/layout.v > $(COUNT_NETLIST))
	$(if $(COUNT_SDF_EDIT),@sed -f $(COUNT_SDF_EDIT) $(COUNT_OUT)/layout.sdf > $(COUNT_SDF))
	@python3 $(LANE_SCRIPTS)/extract_cut.py --check $(COUNT_CHECK) --netlist $(COUNT_NETLIST) --sdf $(COUNT_SDF) \
	    $(if $(COUNT_PINS),--pins '$(COUNT_PINS)',--registers '$(COUNT_REGISTERS)') --label '$(COUNT_LABEL)' --models $(LANE_MODELS) --rules '$(COUNT_RULES)' \
	    --out $(COUNT_OUT)
	@python3 $(LANE_SCRIPTS)/make_stimulus.py --check $(COUNT_CHECK) --inputs $(COUNT_INPUTS) \
	    --bench-log $(COUNT_RTL_DIR)/bench.log --cut $(COUNT_OUT)/cone.json --warm-up $(COUNT_WARM_UP) \
	    --cycles $(COUNT_CYCLES) --out $(COUNT_OUT)
	@width=$$(python3 -c "import json; print(len(json.load(open('$(COUNT_OUT)/cone.json'))['boundary']))"); \
	period=$$(python3 -c "import json; print(json.load(open('$(COUNT_OUT)/window.json'))['period_ps'])"); \
	run() { \
	    $(call lane_gate_sim,$$width,$(LANE_CELLS_DIR)/cells.f) "$$@" $(COUNT_OUT)/cone.v \
	        $(LANE_SCRIPTS)/lane_toggle_tb.sv +stimulus=$(COUNT_OUT)/stimulus.txt +delays=$(COUNT_OUT)/delays.txt \
	        +period_ps=$$period; \
	}; \
	echo "$(subst -, ,$(COUNT_CHECK)): $(COUNT_LABEL) with the SDF"; \
	run $(call lane_timed_options,$(COUNT_OUT)/cone.sdf) +dump=$(COUNT_OUT)/timed.vcd > $(COUNT_OUT)/timed.log 2>&1 \
	    || { tail -20 $(COUNT_OUT)/timed.log; echo "FAIL $(COUNT_CHECK): the run with delays failed"; exit 1; }; \
	$(call lane_sdf_applied,$(COUNT_OUT)/timed.log,$(COUNT_CHECK)); \
	echo "$(subst -, ,$(COUNT_CHECK)): at zero delay"; \
	run $(LANE_ZERO_OPTIONS) +ideal +dump=$(COUNT_OUT)/zero.vcd > $(COUNT_OUT)/zero.log 2>&1 \
	    || { tail -20 $(COUNT_OUT)/zero.log; echo "FAIL $(COUNT_CHECK): the run at zero delay failed"; exit 1; }
	@python3 $(LANE_SCRIPTS)/count_toggles.py --check $(COUNT_CHECK) --cut $(COUNT_OUT)/cone.json \
	    --window $(COUNT_OUT)/window.json --inputs $(COUNT_INPUTS) --timed $(COUNT_OUT)/timed.vcd \
	    --zero $(COUNT_OUT)/zero.vcd --title "$(COUNT_TITLE)" --out $(COUNT_OUT)

# BAD CASES

# The counts must fail on a netlist without the cut registers or macro pins, on an SDF that holds
# no delays and on macro pins that disagree with the RTL, each with its own finding.
.PHONY: lane-toggles-bad
lane-toggles-bad:
	@mkdir -p build/glitch
	! $(MAKE) --no-print-directory lane-toggles LANE_OUT=build/glitch/bad_netlist \
	    LANE_NETLIST_EDIT=tests/cases/lane_toggles_no_lane.sed > build/glitch/bad_netlist.log 2>&1
	@grep '^FAIL lane-toggles: no registers named' build/glitch/bad_netlist.log
	! $(MAKE) --no-print-directory lane-toggles LANE_OUT=build/glitch/bad_sdf \
	    LANE_SDF_EDIT=tests/cases/lane_toggles_no_delays.sed > build/glitch/bad_sdf.log 2>&1
	@grep '^FAIL lane-toggles: the SDF .* holds no delays of lane' build/glitch/bad_sdf.log
	! $(MAKE) --no-print-directory tree-toggles TREE_OUT=build/glitch/bad_tree_netlist \
	    TREE_NETLIST_EDIT=tests/cases/lane_toggles_no_tree.sed > build/glitch/bad_tree_netlist.log 2>&1
	@grep '^FAIL tree-toggles: no registers named' build/glitch/bad_tree_netlist.log
	! $(MAKE) --no-print-directory tree-toggles TREE_OUT=build/glitch/bad_tree_sdf \
	    TREE_SDF_EDIT=tests/cases/lane_toggles_no_delays.sed > build/glitch/bad_tree_sdf.log 2>&1
	@grep '^FAIL tree-toggles: the SDF .* holds no delays of registers' build/glitch/bad_tree_sdf.log
	! $(MAKE) --no-print-directory bank-toggles BANK_OUT=build/glitch/bad_bank_netlist \
	    BANK_NETLIST_EDIT=tests/cases/lane_toggles_no_bank_pins.sed > build/glitch/bad_bank_netlist.log 2>&1
	@grep '^FAIL bank-toggles: .* has no pin addr_in in' build/glitch/bad_bank_netlist.log
	! $(MAKE) --no-print-directory bank-toggles BANK_OUT=build/glitch/bad_bank_sdf \
	    BANK_SDF_EDIT=tests/cases/lane_toggles_no_delays.sed > build/glitch/bad_bank_sdf.log 2>&1
	@grep '^FAIL bank-toggles: the SDF .* holds no delays of pins' build/glitch/bad_bank_sdf.log
	! $(MAKE) --no-print-directory bank-toggles BANK_OUT=build/glitch/bad_bank_swap \
	    BANK_NETLIST_EDIT=tests/cases/lane_toggles_bank_bits_swapped.sed > build/glitch/bad_bank_swap.log 2>&1
	@grep '^FAIL bank-toggles: g_bank\[0\]\.u_bank\.u_ram/wd_in\[6[23]\] is . in cycle .* where the RTL gives' \
	    build/glitch/bad_bank_swap.log
