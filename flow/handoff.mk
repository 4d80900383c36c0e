# HAND-OFF VIEWS

# GDS, abstract LEF, Liberty at each corner, netlist, SPEF and the SDC of each
# mode, written from the final layout of the IR-drop ECO into build/handoff.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff
handoff: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "hand-off views: $$corner"; \
	    $(PNR_ENV) RESULTS=$(ECO_DIR) SDC=constraints/views.sdc VIEWS=$(HANDOFF_DIR) VIEW_CORNER=$$corner \
	        $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/logs/$$corner.log; exit 1; }; \
	done
	cp $(ECO_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cat constraints/func.sdc constraints/interfaces.sdc > $(HANDOFF_DIR)/$(TOP)_func.sdc
	cat constraints/shift.sdc constraints/interfaces.sdc > $(HANDOFF_DIR)/$(TOP)_shift.sdc
	cp $(PNR_DIR)/scan_chains.tsv $(HANDOFF_DIR)/$(TOP)_chains.tsv
	@ls $(HANDOFF_DIR)
