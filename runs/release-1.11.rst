Release 1.11 run, run release-1.11
==================================

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
8f89eb7 beside the working checkout, so that the lock check ran, with an
empty build folder, at the thread counts of ``make signoff``. It started at
00:44 and ran every level from RTL to GDS, the ECO and revision B's patch
included, each tapeout's views, the command at all seven levels, the
project's checks on every final layout, the drop-in check, the released-file
check and the proofs, and ended after 118 minutes (7,051 s) with exit 0.
All 21 proofs passed (386 s of proof time). A clone of the same
commit ran ``.ci/run`` beside it with an empty HOME.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - project's checks
   * - ``cpr_top``
     - SIGNOFF PASS, 29 checks
     - all 8 pass
   * - ``cpr_top_eco``
     - SIGNOFF PASS, 31 checks
     - all 9 pass
   * - ``cpr_top_rev_b``
     - SIGNOFF PASS, 31 checks
     - all 9 pass
   * - ``cpr_top_fast``
     - SIGNOFF PASS, 30 checks
     - all 8 pass; drop-in passes
   * - ``cpr_top_small``
     - SIGNOFF PASS, 30 checks
     - all 8 pass
   * - ``cpr_top_lp``
     - SIGNOFF PASS, 30 checks
     - all 8 pass
   * - ``cpr_top_wide``
     - SIGNOFF PASS, 30 checks
     - all 8 pass

.. code-block:: text

   SIGNOFF PASS cpr_top_eco: 31 passed; not applicable: antenna, levels, faults
   PASS lane-buffers: 6 of 285 clock tree buffers inside the lane array (2059 lane registers), at most 7 allowed
   SIGNOFF PASS cpr_top_rev_b: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS cpr_top_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS released: 19 of 19 files as released
   Every proof passed

The goals items of the reports read ``13.249 (at most 13.55)`` for the
power-recovery level's logic power, ``1.5596 (at most 1.59)`` for the drop
of the ECO and revision B, and ``0.021072 (at least 0.0169)`` and
``0.004913 (at least 0.0039)`` for revision B's setup and hold.

Lock, record and rebuilt passed at every level (the views rebuilt from each
final layout equal the committed ones at the six tapeouts). Every figure of
the sign-off record (setup, hold, power, cell area, logic cells, wire
length and the rest) equals the recording runs' to its last digit: run
layout-1.11 for the ECO, revision B and the power-recovery level, run
layout-1.10 for the four levels whose files release 1.11 keeps. The drop of
the ECO and revision B, 1.5596%, is that of their recording runs. The
layout pictures the run wrote equal the committed ones. Mutants: 28 of 30
and 18 of 20 at six levels, 26 of 30 and 16 of 20 at ``cpr_top_wide``;
coverage 99.775% to 99.781% of lines, 99.00% to 99.50% of branches.

No row stands in ``signoff/pending``. The ECO's own drop target of each
rail, which the command does not judge, is missed on VDD (10.92 mV against
at most 10.47 mV, run layout-1.11 gives the cause); the sign-off goal on
the worse rail, at most 1.59%, is met with 1.56%.

CI, on the clone of 8f89eb7 beside the release run: 31 passed, 0 failed in
1,102 s.
