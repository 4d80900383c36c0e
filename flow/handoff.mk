# HAND-OFF VIEWS

# GDS, abstract LEF, Liberty at each corner, netlist, SPEF and the SDC of each
# mode, for each revision from its final layout: revision A from the IR-drop
# ECO into build/handoff/rev_a, revision B into build/handoff/rev_b.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast

# $(call handoff_views,LAYOUT_DIR,VIEWS_DIR) writes one revision's views.
define handoff_views
	@mkdir -p $(2)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "hand-off views: $(notdir $(2)) $$corner"; \
	    $(PNR_ENV) RESULTS=$(1) SDC=constraints/views.sdc VIEWS=$(2) VIEW_CORNER=$$corner \
	        $(PNR) flow/handoff.tcl > $(2)/logs/$$corner.log 2>&1 \
	        || { tail -20 $(2)/logs/$$corner.log; exit 1; }; \
	done
	cp $(1)/final.gds $(2)/$(TOP).gds
	cat constraints/func.sdc constraints/interfaces.sdc > $(2)/$(TOP)_func.sdc
	cat constraints/shift.sdc constraints/interfaces.sdc > $(2)/$(TOP)_shift.sdc
	cp $(1)/scan_chains.tsv $(2)/$(TOP)_chains.tsv
	@ls $(2)
endef

.PHONY: handoff handoff-rev-a handoff-rev-b
handoff: handoff-rev-a handoff-rev-b

handoff-rev-a: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/scan_chains.tsv
	$(call handoff_views,$(ECO_DIR),$(HANDOFF_DIR)/rev_a)

handoff-rev-b: $(REV_B_DIR)/final.odb $(REV_B_DIR)/final.gds $(REV_B_DIR)/scan_chains.tsv
	$(call handoff_views,$(REV_B_DIR),$(HANDOFF_DIR)/rev_b)
