# FORMAL PROOFS

# Each proof is a k-induction run of SymbiYosys on one unit. The invariant
# proofs check the unit's own assertions, and the mutant proofs compare the
# unit with a copy that carries a surviving mutant, made here from its patch.
# The power-recovery proofs compare a unit built with its define against the
# same source built without it, as revision B has it. The wide-bank proofs
# read their units with CPR_WIDE, after next_cycle.sed has turned the units'
# next-cycle checks into plain ones, because the frontend reads no SVA
# implication.
# Only a finished proof passes: a counterexample, an undecided induction or a
# run that ends in an error fails the target.
# Every proof runs on Z3, because the installed Yices can pass a false
# property on wide sums such as the search's cost accumulators.
FORMAL_DIR ?= build/formal
PROOFS := writer_flags cordic_group search_tables mutant_26 mutant_90 mutant_93 lp_reduce lp_bank
PROOFS += lp_count lp_queue
PROOFS += writer_flags_wide mutant_26_wide wide_word wide_reads wide_map wide_bist wide_no_hold wide_mutant_19
PROOFS += wide_mutant_26 wide_mutant_100 wide_mutant_105

UNIT_writer_flags := cpr_est_writer
UNIT_mutant_26 := cpr_est_writer
UNIT_cordic_group := cpr_cordic
UNIT_mutant_90 := cpr_cordic
UNIT_search_tables := cpr_search
UNIT_mutant_93 := cpr_search
UNIT_lp_reduce := cpr_reduce
UNIT_lp_bank := cpr_sram_256x64
UNIT_lp_count := cpr_regs
UNIT_lp_queue := cpr_result
UNIT_writer_flags_wide := cpr_est_writer
UNIT_mutant_26_wide := cpr_est_writer
UNIT_wide_word := cpr_est_writer
UNIT_wide_reads := cpr_combiner
UNIT_wide_map := cpr_est_writer
UNIT_wide_bist := cpr_mbist
UNIT_wide_no_hold := cpr_est_writer
UNIT_wide_mutant_19 := cpr_combiner
UNIT_wide_mutant_26 := cpr_combiner
UNIT_wide_mutant_100 := cpr_combiner
UNIT_wide_mutant_105 := cpr_combiner

# Bad case of each proof, and the assertion that it must break. A check in a
# bound helper is reported with its instance name escaped, and the rule's echo
# would turn \f or \n there into a control character, so helpers are bound as
# helpers.
CASE_writer_flags := writer_bad_end_keeps_f
CASE_mutant_26 := writer_bad_end_keeps_f
CASE_cordic_group := cordic_loop_no_reset
CASE_mutant_90 := cordic_loop_no_reset
CASE_search_tables := search_other_table
CASE_mutant_93 := search_other_table
CASE_lp_reduce := lp_reduce_isolation
CASE_lp_bank := lp_bank_gate
CASE_lp_count := lp_count_gate
CASE_lp_queue := lp_queue_gate
CASE_writer_flags_wide := writer_bad_end_keeps_f
CASE_mutant_26_wide := writer_bad_end_keeps_f
CASE_wide_word := wide_word_loaded_early
CASE_wide_reads := wide_reads_back_to_back
CASE_wide_map := wide_map_peer_bits_swapped
CASE_wide_bist := wide_bist_bit_96_unread
CASE_wide_no_hold := wide_no_hold_take_unguarded
CASE_wide_mutant_19 := wide_request_after_open_group
CASE_wide_mutant_26 := wide_first_read_late
CASE_wide_mutant_100 := wide_read_after_group_late
CASE_wide_mutant_105 := wide_first_read_late
BROKEN_writer_flags := cpr_est_writer.forward_flag_unmarked
BROKEN_cordic_group := cpr_cordic.group_clear_at_start
BROKEN_search_tables := cpr_search.phase_word_after_read
BROKEN_mutant_26 := miter_check.copies_equal
BROKEN_mutant_90 := miter_check.copies_equal
BROKEN_mutant_93 := miter_check.copies_equal
BROKEN_lp_reduce := reduce_check.builds_equal
BROKEN_lp_bank := bank_check.same_write_data
BROKEN_lp_count := cpr_regs.\helpers.counts_held_while_shut
BROKEN_lp_queue := cpr_result.\helpers.queue_held_while_shut
BROKEN_writer_flags_wide := cpr_est_writer.forward_flag_unmarked
BROKEN_mutant_26_wide := miter_check.copies_equal
BROKEN_wide_word := cpr_est_writer.word_never_overwritten
BROKEN_wide_reads := cpr_combiner.reads_every_other_cycle
BROKEN_wide_map := cpr_est_writer.\helpers.word_place_decodes
BROKEN_wide_bist := cpr_mbist.\helpers.differing_read_sets_both_flags
BROKEN_wide_no_hold := cpr_est_writer.\helpers.read_never_held
BROKEN_wide_mutant_19 := miter_check.copies_equal
BROKEN_wide_mutant_26 := miter_check.copies_equal
BROKEN_wide_mutant_100 := miter_check.copies_equal
BROKEN_wide_mutant_105 := miter_check.copies_equal

# $(call unit_copy,DIR,UNIT,SED,PATCH) writes the unit into DIR/rtl, changed by
# the sed script and the patch where they are given, and fails when either
# leaves the unit as it was.
define unit_copy
rm -rf $(1) && mkdir -p $(1)/rtl && cp rtl/$(2).sv $(1)/rtl/ \
    $(if $(3),&& sed -f $(3) rtl/$(2).sv > $(1)/rtl/$(2).sv && ! cmp -s rtl/$(2).sv $(1)/rtl/$(2).sv) \
    $(if $(4),&& patch -s -p1 --fuzz=0 -d $(1) < $(4)) \
    || { echo "FAIL $(2): the copy in $(1) could not be made"; exit 1; }
endef

# $(call run_sby,PROOF,TASK,WORKDIR) runs one task and leaves its status word
# in verdict and its summary in summary.
define run_sby
start=$$(date +%s); \
sby -f -d $(3) formal/$(1).sby $(2) > $(3).log 2>&1; \
verdict=$$(cut -d' ' -f1 $(3)/status 2>/dev/null); \
summary=$$(grep -E 'summary: +(successful proof|failed assertion)' $(3).log | head -1 | sed 's/.*summary: *//'); \
seconds=$$(( $$(date +%s) - start ))
endef

.PHONY: proofs proofs-bad $(PROOFS:%=proof-%) $(PROOFS:%=proof-bad-%)

proofs: $(PROOFS:%=proof-%)
	@echo "Every proof passed"

proofs-bad: $(PROOFS:%=proof-bad-%)
	@echo "Every proof failed on its bad case"

$(PROOFS:%=proof-%): proof-%:
	@mkdir -p $(FORMAL_DIR)
	$(if $(wildcard formal/$*.patch),@$(call unit_copy,$(FORMAL_DIR)/$*_copy,$(UNIT_$*),,formal/$*.patch))
	@$(if $(wildcard formal/$*.patch),export FORMAL_MUTANT=$(FORMAL_DIR)/$*_copy;) \
	$(call run_sby,$*,proof,$(FORMAL_DIR)/$*); \
	if [ "$$verdict" = PASS ] && [ "$$summary" = "successful proof by k-induction." ]; then \
	    echo "PASS $*: proved by k-induction in $$seconds s"; \
	else \
	    echo "FAIL $*: $${verdict:-no status}, $${summary:-no summary} (see $(FORMAL_DIR)/$*.log)"; exit 1; \
	fi

# The bad case goes into both copies of a mutant proof, so that the mutant
# then really changes the outputs.
$(PROOFS:%=proof-bad-%): proof-bad-%:
	@mkdir -p $(FORMAL_DIR)
	@$(call unit_copy,$(FORMAL_DIR)/$*_bad_case,$(UNIT_$*),tests/cases/$(CASE_$*).sed,)
	$(if $(wildcard formal/$*.patch),@$(call unit_copy,$(FORMAL_DIR)/$*_bad_copy,$(UNIT_$*),tests/cases/$(CASE_$*).sed,formal/$*.patch))
	@export FORMAL_CASE=$(FORMAL_DIR)/$*_bad_case FORMAL_MUTANT=$(FORMAL_DIR)/$*_bad_copy; \
	$(call run_sby,$*,bad,$(FORMAL_DIR)/$*_bad); \
	if [ "$$verdict" = FAIL ] && echo "$$summary" | grep -qF "failed assertion $(BROKEN_$*) "; then \
	    echo "caught: $*: $$summary, in $$seconds s"; \
	else \
	    echo "FAIL $*: the bad case $(CASE_$*) was not caught, $${verdict:-no status} (see $(FORMAL_DIR)/$*_bad.log)"; exit 1; \
	fi
