# LANE TOGGLES

# The bench runs from the RTL with a probe as a second top.
LANE_RTL_SIM = poppy sim --threads $(NUM_THREADS) $(addprefix -D ,$(LANE_RTL_DEFINES) LANE_INDEX=$(LANE_INDEX)) \
    --top $(BENCH_TOP) --top lane_input_probe --seed $(SEED)
TREE_RTL_SIM = poppy sim --threads $(NUM_THREADS) $(addprefix -D ,$(TREE_RTL_DEFINES)) \
    --top $(BENCH_TOP) --top tree_input_probe --seed $(SEED)
BANK_RTL_SIM = poppy sim --threads $(NUM_THREADS) $(addprefix -D ,$(BANK_RTL_DEFINES)) \
    --top $(BENCH_TOP) --top bank_input_probe --seed $(SEED)

# $(call lane_gate_sim,WIDTH,CELL_LIST) runs the bench of the cut cone. The
# cone runs at the late values of the SDF, and at zero delay with the specify
# blocks off.
lane_gate_sim = poppy sim --threads $(NUM_THREADS) --top lane_toggle_tb -G WIDTH=$(1) -f $(2)
lane_timed_options = -sdf_mtm max -sdf lane_toggle_tb.dut=$(1)
LANE_ZERO_OPTIONS = +nospecify

# $(call lane_sdf_applied,LOG,CHECK) fails unless the simulator matched every
# cell of the SDF and applied every delay row, at least one of them a cell
# delay.
define lane_sdf_applied
line=$$(grep -m1 '^\[sdf\] ' $(1)); \
if [ -z "$$line" ]; then echo "FAIL $(2): the simulator reports no SDF annotation (see $(1))"; exit 1; fi; \
echo "$$line" | grep -Eq 'cells ([0-9]+)/\1 matched' \
    && echo "$$line" | grep -Eq 'IOPATH ([1-9][0-9]*) \(\1 applied\)' \
    && echo "$$line" | grep -Eq 'INTERCONNECT/PORT ([0-9]+) \(\1 applied, 0 unresolved\)' \
    || { echo "$$line"; echo "FAIL $(2): the SDF was not applied in full (see $(1))"; exit 1; }; \
echo "$$line" | sed -E 's/.*(cells [0-9/]+ matched).*(IOPATH [0-9]+ \([0-9]+ applied\)).*(INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied).*/annotated: \1, \2, \3)/'; \
grep -m1 '^\[tchk\] ' $(1) | sed 's/^\[tchk\] /annotated: /'
endef
