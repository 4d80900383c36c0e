# IR-DROP ECO

# The ECO works on a copy of the routed database of cpr_top, before its fill,
# and writes everything under build/eco. The hot spots come from the static
# drop of that layout: from its whole sign-off run where one exists, else
# from a drop-only sign-off run of its own.
ECO_DIR := build/eco
ECO_TOP := $(TOP)_eco
ECO_START := $(PNR_DIR)/8_route.odb
ECO_IR_OUT := build/signoff/$(TOP)_drop
ECO_IR_DIR ?= $(if $(wildcard build/signoff/$(TOP)/ir/VDD.voltage.csv),build/signoff/$(TOP)/ir,$(ECO_IR_OUT)/ir)
ECO_ENV = $(PNR_ENV) RESULTS=$(ECO_DIR) ECO_RESULTS=$(ECO_DIR) ECO_START=$(ECO_START) \
    ECO_HOTSPOTS=$(ECO_DIR)/hotspots.tsv

# $(call run_eco_stage,SCRIPT) runs one stage of the ECO and keeps its log.
define run_eco_stage
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	$(ECO_ENV) $(PNR) $(1) > $(ECO_DIR)/logs/$(notdir $(basename $(1))).log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/$(notdir $(basename $(1))).log; exit 1; }; \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(ECO_IR_OUT)/ir/VDD.voltage.csv $(ECO_IR_OUT)/ir/VSS.voltage.csv &: $(PNR_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(ECO_IR_OUT)

$(ECO_DIR)/hotspots.tsv: $(ECO_IR_DIR)/VDD.voltage.csv $(ECO_IR_DIR)/VSS.voltage.csv eco/hotspots.tcl eco/settings.tcl
	@mkdir -p $(ECO_DIR)
	tclsh eco/hotspots.tcl $(ECO_IR_DIR)/VDD.voltage.csv $(ECO_IR_DIR)/VSS.voltage.csv $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_DIR)/start.sha256: always_check
	$(call content_stamp,eco/start.tcl,$(FLOW_TOOLS))

$(ECO_DIR)/start.def: $(ECO_DIR)/start.sha256 $(ECO_START)
	$(call run_eco_stage,eco/start.tcl)

$(ECO_DIR)/straps.sha256: always_check
	$(call content_stamp,eco/straps.tcl eco/settings.tcl flow/settings.tcl,$(FLOW_TOOLS))

$(ECO_DIR)/1_straps.odb: $(ECO_DIR)/straps.sha256 $(ECO_DIR)/hotspots.tsv $(ECO_START)
	$(call run_eco_stage,eco/straps.tcl)
	@tail -3 $(ECO_DIR)/reports/straps.txt

$(ECO_DIR)/clock.sha256: always_check
	$(call content_stamp,eco/clock.tcl eco/settings.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(ECO_DIR)/8_route.odb: $(ECO_DIR)/clock.sha256 $(ECO_DIR)/1_straps.odb
	$(call run_eco_stage,eco/clock.tcl)
	@tail -4 $(ECO_DIR)/reports/clock_moves.txt
	@cat $(ECO_DIR)/reports/route.txt

# Fill, the final views and the timing on extracted wires are the flow's own
# last stage, run on the ECO's database.
$(ECO_DIR)/finish.sha256: always_check
	$(call content_stamp,flow/finish.tcl $(FLOW_COMMON),$(FLOW_TOOLS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/finish.sha256 $(ECO_DIR)/8_route.odb
	$(call run_eco_stage,flow/finish.tcl)
	@cat $(ECO_DIR)/reports/final.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(PNR_DIR)/stream.sha256 $(ECO_DIR)/final.def $(ECO_DIR)/final.odb
	@echo "eco: GDS"
	@klayout -zz -rd platform=$(PLATFORM_DIR) -rd design=$(ECO_DIR)/final.def -rd top=$(TOP) \
	    -rd gds=$@.new -rd empty='fakeram.*' -r scripts/stream_gds.py > $(ECO_DIR)/logs/stream_gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/stream_gds.log; exit 1; }
	@mv -f $@.new $@
	@tail -1 $(ECO_DIR)/logs/stream_gds.log

$(ECO_DIR)/final.png: $(PNR_DIR)/image.sha256 $(ECO_DIR)/final.def $(ECO_DIR)/final.odb
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd layout=$(ECO_DIR)/final.def -rd image=$@ -rd routed=1 -r scripts/layout_image.py

# The ECO leaves the scan chains as they are.
$(ECO_DIR)/scan_chains.tsv: $(PNR_DIR)/scan_chains.tsv
	cp $< $@

# The frozen table of the ECO's sign-off names the buffers that it moved.
ECO_FROZEN := signoff/$(ECO_TOP).frozen.toml

.PHONY: eco eco-image eco-frozen
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/start.def $(ECO_DIR)/scan_chains.tsv eco-frozen
eco-frozen: $(ECO_DIR)/8_route.odb
	tclsh eco/frozen.tcl $(ECO_DIR)/reports/clock_moves.txt $(ECO_FROZEN)
eco-image: $(ECO_DIR)/final.png
