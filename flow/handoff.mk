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
	@echo "hand-off chains: $(notdir $(2))"
	@$(PNR_ENV) RESULTS=$(1) VIEWS=$(2) $(PNR) flow/handoff_chains.tcl > $(2)/logs/chains.log 2>&1 \
	    || { tail -20 $(2)/logs/chains.log; exit 1; }
	@grep '^scan chain' $(2)/logs/chains.log
	@sha256sum $(1)/final.def > $(2)/layout.sha256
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

handoff-views-rev-a: $(ECO_DIR)/final.odb
	$(call handoff_views,$(ECO_DIR),$(HANDOFF_DIR)/rev_a,)

handoff-rev-a: handoff-views-rev-a $(ECO_DIR)/final.gds
	$(call handoff_gds,$(ECO_DIR),$(HANDOFF_DIR)/rev_a)

handoff-views-rev-b: $(REV_B_DIR)/final.odb
	$(call handoff_views,$(REV_B_DIR),$(HANDOFF_DIR)/rev_b,)

handoff-rev-b: handoff-views-rev-b $(REV_B_DIR)/final.gds
	$(call handoff_gds,$(REV_B_DIR),$(HANDOFF_DIR)/rev_b)

handoff-views-fast: $(FAST_PNR_DIR)/final.odb
	$(call handoff_views,$(FAST_PNR_DIR),$(HANDOFF_DIR)/fast,fast_)

# The grade's layout is built by its own settings first.
handoff-fast:
	@$(MAKE) --no-print-directory fast-gds
	@$(MAKE) --no-print-directory handoff-views-fast
	$(call handoff_gds,$(FAST_PNR_DIR),$(HANDOFF_DIR)/fast)

# COMMITTED VIEWS

# The released netlist, final DEF and GDS of each tapeout, as the released
# sums name them.
HANDOFF_RELEASED_rev_a = build/synth/$(TOP).v $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
HANDOFF_RELEASED_rev_b = $(REV_B_SYNTH_NETLIST) $(REV_B_DIR)/final.def $(REV_B_DIR)/final.gds
HANDOFF_RELEASED_fast = $(FAST_DIR)/synth/$(TOP).v $(FAST_PNR_DIR)/final.def $(FAST_PNR_DIR)/final.gds
HANDOFF_RELEASED_small = $(REV_B_SYNTH_NETLIST) $(SMALL_PNR_DIR)/final.def $(SMALL_PNR_DIR)/final.gds
HANDOFF_RELEASED_lp = $(LP_DIR)/synth/$(TOP).v $(LP_PNR_DIR)/final.def $(LP_PNR_DIR)/final.gds
HANDOFF_RELEASED_wide = $(WIDE_DIR)/synth/$(TOP).v $(WIDE_PNR_DIR)/final.def $(WIDE_PNR_DIR)/final.gds
HANDOFF_RELEASED = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level):,$(HANDOFF_RELEASED_$(level))))

# make committed-views copies the built views of HANDOFF_LEVELS into
# handoff/. It is run by hand after a release's layouts change, and its
# output is committed. Sign-off then holds the views that each run writes to
# the committed ones. No view is copied unless every level's netlist, DEF
# and GDS in the build folder equal their released sums and each level's
# views were written from that DEF (layout.sha256, written with the views),
# since a trial in the same build folder can leave a layout that was never
# released.
.PHONY: committed-views committed-views-bad
committed-views:
	@status=0; \
	for entry in $(HANDOFF_RELEASED); do \
	    level=$${entry%%:*}; file=$${entry#*:}; \
	    released=$$(grep -v '^#' $(RELEASED_SUMS) | awk -v file="$$file" '$$2 == file {print $$1}'); \
	    if [ -z "$$released" ]; then \
	        echo "FAIL committed-views: $$level: $$file has no released sum in $(RELEASED_SUMS)"; status=1; continue; \
	    fi; \
	    if [ ! -f "$$file" ]; then \
	        echo "FAIL committed-views: $$level: $$file is missing"; status=1; continue; \
	    fi; \
	    if [ "$$(sha256sum < $$file | cut -d' ' -f1)" != "$$released" ]; then \
	        echo "FAIL committed-views: $$level: $$file differs from its released sum"; status=1; continue; \
	    fi; \
	    case $$file in *.def) \
	        written=$$(cat $(HANDOFF_DIR)/$$level/layout.sha256 2>/dev/null); \
	        if [ "$$written" != "$$released  $$file" ]; then \
	            echo "FAIL committed-views: $$level: $(HANDOFF_DIR)/$$level was not written from the released $$file"; status=1; \
	        fi;; \
	    esac; \
	done; \
	[ $$status = 0 ] || exit 1
	@for level in $(HANDOFF_LEVELS); do \
	    for view in $(HANDOFF_VIEWS); do \
	        test -f $(HANDOFF_DIR)/$$level/$$view \
	            || { echo "no $(HANDOFF_DIR)/$$level/$$view: write the level's views first"; exit 1; }; \
	    done; \
	done
	@for level in $(HANDOFF_LEVELS); do \
	    mkdir -p $(HANDOFF_COMMITTED)/$$level; \
	    for view in $(HANDOFF_VIEWS); do \
	        cp $(HANDOFF_DIR)/$$level/$$view $(HANDOFF_COMMITTED)/$$level/$$view; \
	        $(call drop_writer_line,$(HANDOFF_COMMITTED)/$$level/$$view); \
	    done; \
	    echo "committed views: $$level, $$(du -sk $(HANDOFF_COMMITTED)/$$level | cut -f1) kB"; \
	done

# Bad cases, on small stand-in files so that no layout is needed: a level
# whose files equal their sums is copied, and the same level is refused,
# with nothing copied, once its DEF changes and once its views were written
# from another DEF.
VIEWS_BAD_DIR := build/views_bad
VIEWS_BAD_FILES := $(addprefix $(VIEWS_BAD_DIR)/layout/,cpr_top.v final.def final.gds)
VIEWS_BAD_MAKE = $(MAKE) --no-print-directory committed-views HANDOFF_LEVELS=stand_in \
    HANDOFF_RELEASED_stand_in='$(VIEWS_BAD_FILES)' RELEASED_SUMS=$(VIEWS_BAD_DIR)/sums \
    HANDOFF_DIR=$(VIEWS_BAD_DIR)/built HANDOFF_COMMITTED=$(VIEWS_BAD_DIR)/committed

committed-views-bad:
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)/layout $(VIEWS_BAD_DIR)/built/stand_in
	@for file in $(VIEWS_BAD_FILES); do echo "stand-in $$(basename $$file)" > $$file; done
	@sha256sum $(VIEWS_BAD_FILES) > $(VIEWS_BAD_DIR)/sums
	@for view in $(HANDOFF_VIEWS); do echo "stand-in $$view" > $(VIEWS_BAD_DIR)/built/stand_in/$$view; done
	@sha256sum $(VIEWS_BAD_DIR)/layout/final.def > $(VIEWS_BAD_DIR)/built/stand_in/layout.sha256
	@$(VIEWS_BAD_MAKE) > $(VIEWS_BAD_DIR)/good.out 2>&1 \
	    || { echo "committed views refused a build equal to its sums"; cat $(VIEWS_BAD_DIR)/good.out; exit 1; }
	@test -f $(VIEWS_BAD_DIR)/committed/stand_in/$(TOP)_chains.tsv
	@rm -rf $(VIEWS_BAD_DIR)/committed
	@echo "- COMPONENTS 1 ;" >> $(VIEWS_BAD_DIR)/layout/final.def
	@! $(VIEWS_BAD_MAKE) > $(VIEWS_BAD_DIR)/def.out 2>&1
	@grep -qxF 'FAIL committed-views: stand_in: $(VIEWS_BAD_DIR)/layout/final.def differs from its released sum' $(VIEWS_BAD_DIR)/def.out \
	    || { echo "a changed DEF was not caught"; cat $(VIEWS_BAD_DIR)/def.out; exit 1; }
	@test ! -e $(VIEWS_BAD_DIR)/committed
	@echo "caught: $$(grep '^FAIL' $(VIEWS_BAD_DIR)/def.out)"
	@echo "stand-in final.def" > $(VIEWS_BAD_DIR)/layout/final.def
	@echo "0000000000000000000000000000000000000000000000000000000000000000  $(VIEWS_BAD_DIR)/layout/final.def" \
	    > $(VIEWS_BAD_DIR)/built/stand_in/layout.sha256
	@! $(VIEWS_BAD_MAKE) > $(VIEWS_BAD_DIR)/views.out 2>&1
	@grep -qxF 'FAIL committed-views: stand_in: $(VIEWS_BAD_DIR)/built/stand_in was not written from the released $(VIEWS_BAD_DIR)/layout/final.def' $(VIEWS_BAD_DIR)/views.out \
	    || { echo "views written from another DEF were not caught"; cat $(VIEWS_BAD_DIR)/views.out; exit 1; }
	@test ! -e $(VIEWS_BAD_DIR)/committed
	@echo "caught: $$(grep '^FAIL' $(VIEWS_BAD_DIR)/views.out)"
