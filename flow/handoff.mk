# HAND-OFF VIEWS

# GDS, abstract LEF, Liberty at each corner, netlist, SPEF and the SDC of each
# mode, for each tapeout from its final layout: revision A from the IR-drop
# ECO into build/handoff/rev_a, revision B into build/handoff/rev_b, the
# 1.25 GHz grade into build/handoff/fast, the cost-down derivative into
# build/handoff/small, the power-recovery level into build/handoff/lp and the
# wide-bank derivative into build/handoff/wide.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast

# $(call handoff_views,LAYOUT_DIR,VIEWS_DIR,GRADE) writes one level's views,
# with the constraints of its grade (empty for the base grade, fast_ for the
# 1.25 GHz grade).
define handoff_views
	@mkdir -p $(2)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "hand-off views: $(notdir $(2)) $$corner"; \
	    $(PNR_ENV) RESULTS=$(1) SDC=constraints/$(3)views.sdc VIEWS=$(2) VIEW_CORNER=$$corner \
	        $(PNR) flow/handoff.tcl > $(2)/logs/$$corner.log 2>&1 \
	        || { tail -20 $(2)/logs/$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	    echo "hand-off constraints: $(notdir $(2)) $$mode"; \
	    $(PNR_ENV) VIEWS=$(2) VIEW_MODE=$$mode VIEW_SDC=constraints/$(3)$$mode.sdc \
	        $(PNR) flow/handoff_sdc.tcl > $(2)/logs/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(2)/logs/sdc_$$mode.log; exit 1; }; \
	    $(PNR_ENV) VIEWS=$(2) VIEW_MODE=$$mode $(PNR) flow/handoff_read.tcl > $(2)/logs/read_$$mode.log 2>&1 \
	        || { tail -20 $(2)/logs/read_$$mode.log; exit 1; }; \
	    grep '^read back' $(2)/logs/read_$$mode.log; \
	done
	cp $(1)/final.gds $(2)/$(TOP).gds
	cp $(1)/scan_chains.tsv $(2)/$(TOP)_chains.tsv
	@ls $(2)
endef

.PHONY: handoff handoff-rev-a handoff-rev-b handoff-fast
handoff: handoff-rev-a handoff-rev-b handoff-fast handoff-small handoff-lp handoff-wide

handoff-rev-a: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/scan_chains.tsv
	$(call handoff_views,$(ECO_DIR),$(HANDOFF_DIR)/rev_a,)

handoff-rev-b: $(REV_B_DIR)/final.odb $(REV_B_DIR)/final.gds $(REV_B_DIR)/scan_chains.tsv
	$(call handoff_views,$(REV_B_DIR),$(HANDOFF_DIR)/rev_b,)

# The grade's layout is built by its own settings first.
handoff-fast:
	@$(MAKE) --no-print-directory fast-gds
	$(call handoff_views,$(FAST_PNR_DIR),$(HANDOFF_DIR)/fast,fast_)
