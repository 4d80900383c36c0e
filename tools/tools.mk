# SETTINGS

NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TOP := cpr_top
RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's/#.*//' -e 's://.*::' $(RTL_LIST))
SIGNOFF_DIR := /opt/signoff
empty :=
space := $(empty) $(empty)
comma := ,
export NUM_THREADS PLATFORM_DIR

# LIBRARIES

# Logic takes the flavours in LIB_VTS, RVT among them. Flip-flops and clock
# gates come from the RVT set alone, so the registers have one flavour.
LIB_VTS ?= RVT LVT SLVT
kit_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
    $(foreach vt,$(LIB_VTS),$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
        $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
SLOW_LIBS := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS := $(call kit_libs,FF)

# No scan twin: DFFHQx4, falling-edge flops, latches and the asynchronous
# flop. Scan flops are swapped in after the floorplan. The fractional drive
# strengths are barred as in the platform.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*

# CONTENT STAMPS

# $(call content_stamp,FILES,TEXT) rewrites $@ only when the files' contents or
# the text change, so a fresh checkout with new dates rebuilds nothing.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: always_check
always_check:

include scripts/macro_views.mk

# SYNTHESIS

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/flow.sdc
SYNTH_EFFORT := medium
SYNTH_DEFINES :=
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) $(CONSTRAINT_FILES) \
    $(SIGNOFF_DIR)/sdc.tcl tools/synth.tcl

$(SYNTH_DIR)/inputs.sha256: always_check
	$(call content_stamp,$(SYNTH_INPUTS),$(shell gatesyn --version) $(SYNTH_EFFORT) $(SLOW_LIBS) $(DONT_USE_CELLS) $(SYNTH_DEFINES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(TOP) $(SYNTH_DEFINES)"
	@SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILES=$(RTL_LIST) SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS='$(SLOW_LIBS) $(KIT_MACRO_LIBS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' SYNTH_DEFINES='$(SYNTH_DEFINES)' \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Revision B is the same source with its define, synthesised into a folder of
# its own.
REV_B_DEFINES := CPR_REV_B
REV_B_SYNTH_DIR := build/synth_rev_b
REV_B_SYNTH_NETLIST := $(REV_B_SYNTH_DIR)/$(TOP).v

$(REV_B_SYNTH_DIR)/inputs.sha256: always_check
	$(call content_stamp,$(SYNTH_INPUTS),$(shell gatesyn --version) $(SYNTH_EFFORT) $(SLOW_LIBS) $(DONT_USE_CELLS) $(REV_B_DEFINES))

$(REV_B_SYNTH_NETLIST): $(REV_B_SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(TOP), revision B"
	@SYNTH_TOP=$(TOP) SYNTH_DIR=$(REV_B_SYNTH_DIR) SYNTH_FILES=$(RTL_LIST) SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS='$(SLOW_LIBS) $(KIT_MACRO_LIBS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' SYNTH_DEFINES='$(REV_B_DEFINES)' \
	gatesyn --run-record $(REV_B_SYNTH_DIR)/run.json tools/synth.tcl > $(REV_B_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(REV_B_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(REV_B_SYNTH_DIR)/summary.txt

.PHONY: synth-rev-b
synth-rev-b: $(REV_B_SYNTH_NETLIST)

# PLACE AND ROUTE

# $(PNR) SCRIPT runs one Tcl stage of the layout.
PNR := laypnr -exit -no_init -no_splash -threads $(NUM_THREADS)

# EQUIVALENCE

# make equivalence EQ_NETLIST=FILE proves FILE equal to the RTL. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_NAME ?= $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR = build/eqcheck/$(EQ_NAME)
EQ_REF_DIR := build/eqcheck/reference
EQ_WALL_S ?= 3600

$(EQ_REF_DIR)/inputs.sha256: always_check
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES),$(shell gatesyn --version) $(SLOW_LIBS))

$(EQ_REF_DIR)/$(TOP).v: $(EQ_REF_DIR)/inputs.sha256
	@echo "equivalence: reference from the RTL"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(KIT_MACRO_LIBS)) --remove-port scan_out \
	    --findings $(EQ_REF_DIR)/findings.txt -o $@ -f $(RTL_LIST) > $(EQ_REF_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_REF_DIR)/ref.log; exit 1; }

.PHONY: equivalence
equivalence: $(EQ_REF_DIR)/$(TOP).v $(EQ_NETLIST)
	@echo "equivalence: $(EQ_NETLIST) against the RTL"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	@cp $(EQ_REF_DIR)/$(TOP).v $(EQ_DIR)/in/reference.v
	@cp $(EQ_REF_DIR)/$(TOP).v.boxes $(EQ_DIR)/in/reference.v.boxes
	@tclsh tools/cut_output.tcl scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	@cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQ_WALL_S)|g' -e 's|@THREADS@|$(NUM_THREADS)|g' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(KIT_MACRO_LIBS)))|g' \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -1 eqcheck.log; exit $$status

# The two revisions' syntheses must agree at every register but the read-data
# bits that revision B changes, whose D inputs are cut in both. The stall
# register of revision B then drives nothing that is compared.
REV_B_REGISTERS := u_regs.rsp_rdata_q[6] u_regs.rsp_rdata_q[8] u_regs.rsp_rdata_q[9]
REV_EQ_DIR := build/eqcheck/revisions

.PHONY: revision-equivalence
revision-equivalence: $(SYNTH_NETLIST) $(REV_B_SYNTH_NETLIST)
	@echo "equivalence: revision A against revision B but $(REV_B_REGISTERS)"
	@rm -rf $(REV_EQ_DIR)
	@mkdir -p $(REV_EQ_DIR)/in
	@tclsh tools/cut_registers.tcl $(SYNTH_NETLIST) $(REV_EQ_DIR)/in/revision_a.v $(REV_B_REGISTERS)
	@tclsh tools/cut_registers.tcl $(REV_B_SYNTH_NETLIST) $(REV_EQ_DIR)/in/revision_b.v $(REV_B_REGISTERS)
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQ_WALL_S)|g' -e 's|@THREADS@|$(NUM_THREADS)|g' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(KIT_MACRO_LIBS)))|g' \
	    tools/eqcheck_revisions.yaml > $(REV_EQ_DIR)/job.yaml
	@cd $$(realpath $(REV_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -1 eqcheck.log; exit $$status

# With bit 9 left uncut the job must find that register's difference.
.PHONY: revision-equivalence-bad
revision-equivalence-bad:
	! $(MAKE) --no-print-directory revision-equivalence REV_B_REGISTERS="u_regs.rsp_rdata_q[6] u_regs.rsp_rdata_q[8]"
	@grep 'Found difference for PO: u_regs.rsp_rdata_q\[9\]' $(REV_EQ_DIR)/eqcheck.log

# SIMULATION

# make sim TEST=NAME runs one test of the top-level testbench from the RTL.
# SIM_DEFINES=CPR_REV_B builds RTL and testbench as revision B.
BENCH_TOP ?= cpr_tb
BENCH_FILES ?= $(MACROS:%=models/%.v) $(wildcard tb/cells/*.v) \
    $(RTL_FILES) tb/cpr_model_pkg.sv tb/cpr_tb.sv
TEST ?= workload
SEED ?= 1
SIM_DEFINES ?=
SIM = poppy sim --threads $(NUM_THREADS) $(addprefix -D ,$(SIM_DEFINES))

.PHONY: sim
sim:
	$(SIM) --top $(BENCH_TOP) --seed $(SEED) $(BENCH_FILES) +test=$(TEST)

# PRESENCE

# CI asks for these before it starts, so that a missing tool fails at once.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@missing=""; \
	for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null 2>&1 || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi; \
	echo "tools present: $(TOOL_COMMANDS)"

# START STATES

# $(call sim_random_start,SEED,INSTANCE) starts INSTANCE in two states from
# values drawn with SEED, and $(call sim_ones_start,INSTANCE) from all ones.
# Without either, every variable of the simulation starts at X.
sim_random_start = --two-state=random:$(1) --two-state-scope $(2)
sim_ones_start = --two-state=1 --two-state-scope $(1)
