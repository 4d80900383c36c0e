# METAL-ONLY REVISION B

# Revision B starts from the final, filled layout of the IR-drop ECO, whose
# base masks it reuses. It rewires spare cells and routes only the nets whose
# pins changed, with every other wire held.
REV_B_DIR := build/rev_b
REV_B_TOP := $(TOP)_rev_b
REV_B_START := $(ECO_DIR)/final.odb
REV_B_ENV = $(PNR_ENV) RESULTS=$(REV_B_DIR) REV_B_RESULTS=$(REV_B_DIR) REV_B_START=$(REV_B_START) \
    ECO_ROUTE_INPUT=$(REV_B_DIR)/patched.def ECO_ROUTE_NETS=$(REV_B_DIR)/patch_nets.txt \
    ECO_ROUTE_OUTPUT=$(REV_B_DIR)/final.def ECO_ROUTE_REPORT=$(REV_B_DIR)/reports/route.txt

# $(call run_rev_b_stage,SCRIPT) runs one stage of revision B and keeps its log.
define run_rev_b_stage
	@mkdir -p $(REV_B_DIR)/logs $(REV_B_DIR)/reports
	@echo "revision B: $(1)"
	@start=$$(date +%s); \
	$(REV_B_ENV) $(PNR) $(1) > $(REV_B_DIR)/logs/$(notdir $(basename $(1))).log 2>&1 \
	    || { tail -20 $(REV_B_DIR)/logs/$(notdir $(basename $(1))).log; exit 1; }; \
	echo "revision B: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(REV_B_DIR)/patch.sha256: always_check
	$(call content_stamp,eco/rev_b/patch.tcl eco/rev_b/settings.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(REV_B_DIR)/patched.def: $(REV_B_DIR)/patch.sha256 $(REV_B_START)
	$(call run_rev_b_stage,eco/rev_b/patch.tcl)
	@tail -4 $(REV_B_DIR)/reports/patch.txt

$(REV_B_DIR)/route.sha256: always_check
	$(call content_stamp,eco/rev_b/route_held.tcl eco/rev_b/held_nets.py flow/settings.tcl,$(FLOW_TOOLS))

$(REV_B_DIR)/final.def: $(REV_B_DIR)/route.sha256 $(REV_B_DIR)/patched.def
	$(call run_rev_b_stage,eco/rev_b/route_held.tcl)
	@cat $(REV_B_DIR)/reports/route.txt

$(REV_B_DIR)/final.sha256: always_check
	$(call content_stamp,eco/rev_b/final.tcl flow/final_timing.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(REV_B_DIR)/final.odb: $(REV_B_DIR)/final.sha256 $(REV_B_DIR)/final.def
	$(call run_rev_b_stage,eco/rev_b/final.tcl)
	@cat $(REV_B_DIR)/reports/final.txt

$(REV_B_DIR)/final.v: $(REV_B_DIR)/final.odb

$(REV_B_DIR)/final.gds: $(PNR_DIR)/stream.sha256 $(REV_B_DIR)/final.def
	@echo "revision B: GDS"
	@klayout -zz -rd platform=$(PLATFORM_DIR) -rd design=$(REV_B_DIR)/final.def -rd top=$(TOP) \
	    -rd gds=$@.new -rd empty='fakeram.*' -r scripts/stream_gds.py > $(REV_B_DIR)/logs/stream_gds.log 2>&1 \
	    || { tail -20 $(REV_B_DIR)/logs/stream_gds.log; exit 1; }
	@mv -f $@.new $@
	@tail -1 $(REV_B_DIR)/logs/stream_gds.log

$(REV_B_DIR)/final.png: $(PNR_DIR)/image.sha256 $(REV_B_DIR)/final.def
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd layout=$(REV_B_DIR)/final.def -rd image=$@ -rd routed=1 -r scripts/layout_image.py

# The patch rewires no scan pin, so the chains are those of the ECO.
$(REV_B_DIR)/scan_chains.tsv: $(ECO_DIR)/scan_chains.tsv
	cp $< $@

# The frozen table of revision B's sign-off holds every layer that the
# patch's nets leave alone, before and after.
REV_B_FROZEN := signoff/$(REV_B_TOP).frozen.toml
REV_B_START_DEF := $(ECO_DIR)/final.def

.PHONY: rev-b rev-b-image rev-b-frozen
rev-b: $(REV_B_DIR)/final.gds $(REV_B_DIR)/final.odb $(REV_B_DIR)/scan_chains.tsv $(REV_B_SYNTH_NETLIST) rev-b-frozen
rev-b-frozen: $(REV_B_DIR)/final.def
	python3 eco/rev_b/held_nets.py frozen $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(REV_B_START_DEF) \
	    $(REV_B_DIR)/final.def $(REV_B_DIR)/patch_nets.txt $(REV_B_FROZEN)
rev-b-image: $(REV_B_DIR)/final.png
