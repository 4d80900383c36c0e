Release 1.10 run, run release-1.10
==================================

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
4dd7057 beside the working checkout, so that the lock check ran, with an
empty build folder, at the thread counts of ``make signoff``. It started at
19:27 and ran every level from RTL to GDS, the ECO and revision B's patch
included, each tapeout's views, the command at all seven levels, the
project's checks on every final layout, the drop-in check, the released-file
check and the proofs, and ended after 121 minutes (7,241 s) with exit 2,
for the two misses below. All 19 proofs passed (773 s of proof time). A
clone of the same commit ran ``.ci/run`` beside it with an empty HOME.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - project's checks
   * - ``cpr_top``
     - SIGNOFF PASS, 29 checks
     - all pass
   * - ``cpr_top_eco``
     - SIGNOFF PASS, 31 checks
     - lane-buffers fails, the others pass
   * - ``cpr_top_rev_b``
     - SIGNOFF PASS, 31 checks
     - lane-buffers fails, the others pass
   * - ``cpr_top_fast``
     - SIGNOFF PASS, 30 checks
     - all pass; drop-in passes
   * - ``cpr_top_small``
     - SIGNOFF PASS, 30 checks
     - all pass
   * - ``cpr_top_lp``
     - SIGNOFF FAIL, 29 checks pass, goals fail on logic power
     - all pass
   * - ``cpr_top_wide``
     - SIGNOFF PASS, 30 checks
     - all pass

.. code-block:: text

   FAIL  goals        11 of 12 items passed, 0 s
           fail logic_power_mw: 13.625 (at most 13.55) [open: 13.625 mW of logic power ...
   SIGNOFF FAIL cpr_top_lp (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
   FAIL lane-buffers: 15 of 285 clock tree buffers inside the lane array (2059 lane registers), at most 7 allowed
   PASS released: 19 of 19 files as released

Lock, record and rebuilt passed at every level (the views rebuilt from each
final layout equal the committed ones at the six tapeouts), and every main
figure (setup, hold, drop, power, logic cells, wire length) equals that of
the recording runs of run layout-1.10 to the last digit. The layout
pictures the run wrote equal the committed ones. Mutants: 28 of 30 and 18
of 20 at six levels, 26 of 30 and 16 of 20 at ``cpr_top_wide``; coverage
99.775% to 99.781% of lines.

Two misses stand in ``signoff/pending`` with their figures:

- the power-recovery level's logic power, 13.625 mW against 13.55 mW
  (run layout-1.10 gives the attempts);
- the clock buffers left in the lane array after the IR-drop ECO, 15
  against the ECO's own limit of 7 (release 1.9: 1). The worst VDD tiles
  of this layout (x 70 to 80 um) straddle the array's west edge, and the
  ECO's hot-tile moves put 8 buffers beside M5 straps at x 75 to 77.4 um,
  inside the array's bins; 7 lane buffers found no open bin within 20 um.
  The hot-tile moves do not yet keep out of the array, which is the next
  change to the ECO's clock stage.

CI, on the clone of 4dd7057 beside the release run: 31 passed, 0 failed in
1,094 s.
