# HAND-OFF VIEWS

# GDS, abstract LEF, Liberty at each corner, netlist, SPEF, the SDC of each
# mode and the scan chains, for each tapeout from its final layout: revision
# A from the IR-drop ECO into build/handoff/rev_a, revision B into
# build/handoff/rev_b, the 1.25 GHz grade into build/handoff/fast, the
# cost-down derivative into build/handoff/small, the power-recovery level
# into build/handoff/lp and the wide-bank derivative into build/handoff/wide.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_LEVELS := rev_a rev_b fast small lp wide

# The views that are also committed, under handoff/LEVEL. The netlist, SPEF
# and GDS stay in the build folder.
HANDOFF_COMMITTED := handoff
HANDOFF_VIEWS := $(TOP).lef $(HANDOFF_CORNERS:%=$(TOP)_%.lib) $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_chains.tsv

# The writer puts its name and version on the first line of the LEF, the
# Liberty and the SDC. That line is taken off as each view is written, so
# that a view changes with the design alone and the committed copies can
# equal the built ones.
drop_writer_line = sed -i '1{/generated-by: /d}' $(1)

# $(call handoff_views,LAYOUT_DIR,VIEWS_DIR,GRADE) writes one level's views,
# with the constraints of its grade (empty for the base grade, fast_ for the
# 1.25 GHz grade). The netlist and SPEF are written with them, since the SDC
# is timed on them.
define handoff_views
	@mkdir -p $(2)/logs
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "hand-off views: $(notdir $(2)) $$corner"; \
	    $(PNR_ENV) RESULTS=$(1) SDC=constraints/$(3)views.sdc VIEWS=$(2) VIEW_CORNER=$$corner \
	        $(PNR) flow/handoff.tcl > $(2)/logs/$$corner.log 2>&1 \
	        || { tail -20 $(2)/logs/$$corner.log; exit 1; }; \
	    $(call drop_writer_line,$(2)/$(TOP)_$$corner.lib); \
	done
	@$(call drop_writer_line,$(2)/$(TOP).lef)
	@for mode in func shift; do \
	    echo "hand-off constraints: $(notdir $(2)) $$mode"; \
	    $(PNR_ENV) VIEWS=$(2) VIEW_MODE=$$mode VIEW_SDC=constraints/$(3)$$mode.sdc \
	        $(PNR) flow/handoff_sdc.tcl > $(2)/logs/sdc_$$mode.log 2>&1 \
	        || { tail -20 $(2)/logs/sdc_$$mode.log; exit 1; }; \
	    $(call drop_writer_line,$(2)/$(TOP)_$$mode.sdc); \
	    $(PNR_ENV) VIEWS=$(2) VIEW_MODE=$$mode $(PNR) flow/handoff_read.tcl > $(2)/logs/read_$$mode.log 2>&1 \
	        || { tail -20 $(2)/logs/read_$$mode.log; exit 1; }; \
	    grep '^read back' $(2)/logs/read_$$mode.log; \
	done
	cp $(1)/scan_chains.tsv $(2)/$(TOP)_chains.tsv
endef

# $(call handoff_gds,LAYOUT_DIR,VIEWS_DIR)
define handoff_gds
	cp $(1)/final.gds $(2)/$(TOP).gds
	@ls $(2)
endef

# make handoff builds each level's layout where needed and writes all its
# views with the GDS. make handoff-views-LEVEL writes a level's views from
# its final layout as it stands, without the GDS, and is what each sign-off
# step runs before the command compares the views with the committed ones.
.PHONY: handoff handoff-rev-a handoff-rev-b handoff-fast handoff-views-rev-a handoff-views-rev-b handoff-views-fast
handoff: handoff-rev-a handoff-rev-b handoff-fast handoff-small handoff-lp handoff-wide

handoff-views-rev-a: $(ECO_DIR)/final.odb $(ECO_DIR)/scan_chains.tsv
	$(call handoff_views,$(ECO_DIR),$(HANDOFF_DIR)/rev_a,)

handoff-rev-a: handoff-views-rev-a $(ECO_DIR)/final.gds
	$(call handoff_gds,$(ECO_DIR),$(HANDOFF_DIR)/rev_a)

handoff-views-rev-b: $(REV_B_DIR)/final.odb $(REV_B_DIR)/scan_chains.tsv
	$(call handoff_views,$(REV_B_DIR),$(HANDOFF_DIR)/rev_b,)

handoff-rev-b: handoff-views-rev-b $(REV_B_DIR)/final.gds
	$(call handoff_gds,$(REV_B_DIR),$(HANDOFF_DIR)/rev_b)

handoff-views-fast: $(FAST_PNR_DIR)/final.odb $(FAST_PNR_DIR)/scan_chains.tsv
	$(call handoff_views,$(FAST_PNR_DIR),$(HANDOFF_DIR)/fast,fast_)

# The grade's layout is built by its own settings first.
handoff-fast:
	@$(MAKE) --no-print-directory fast-gds
	@$(MAKE) --no-print-directory handoff-views-fast
	$(call handoff_gds,$(FAST_PNR_DIR),$(HANDOFF_DIR)/fast)

# COMMITTED VIEWS

# make committed-views copies the built views of HANDOFF_LEVELS into
# handoff/. It is run by hand after a release's layouts change, and its
# output is committed. Sign-off then holds the views that each run writes to
# the committed ones.
.PHONY: committed-views
committed-views:
	@for level in $(HANDOFF_LEVELS); do \
	    for view in $(HANDOFF_VIEWS); do \
	        test -f $(HANDOFF_DIR)/$$level/$$view \
	            || { echo "no $(HANDOFF_DIR)/$$level/$$view: write the level's views first"; exit 1; }; \
	    done; \
	    mkdir -p $(HANDOFF_COMMITTED)/$$level; \
	    for view in $(HANDOFF_VIEWS); do \
	        cp $(HANDOFF_DIR)/$$level/$$view $(HANDOFF_COMMITTED)/$$level/$$view; \
	        $(call drop_writer_line,$(HANDOFF_COMMITTED)/$$level/$$view); \
	    done; \
	    echo "committed views: $$level, $$(du -sk $(HANDOFF_COMMITTED)/$$level | cut -f1) kB"; \
	done
