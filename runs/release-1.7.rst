Release 1.7
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 8199460, with an empty build folder, 4 threads for the base levels
and 8 for the grade, the derivative, the power-recovery level and the
wide-bank derivative, took 115 minutes (6,906 s). The checkout stood beside
the working checkout, where the sign-off command's lock check finds the
locked limits, so lock ran at every level. ``make handoff`` followed from
the same checkout and wrote the views of rev_a, rev_b, fast, small, lp and
wide with their GDS files in 2 minutes, each mode's SDC read back on the
hand-off netlist. Every committed view is byte for byte the one that it
wrote.

.. code-block:: text

   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_eco: 31 passed; not applicable: antenna, levels, faults
   Project checks: all 9 passed
   SIGNOFF PASS cpr_top_rev_b: 31 passed; not applicable: antenna, levels, faults
   Project checks: all 9 passed
   SIGNOFF PASS cpr_top_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   Project checks: all 8 passed
   PASS drop-in: build/handoff/fast/cpr_top.lef as build/handoff/rev_b/cpr_top.lef: 248 pins with 1556 shapes, size and 15 obstruction layers
   SIGNOFF PASS cpr_top_small: 30 passed; not applicable: frozen, antenna, levels, faults
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_lp: 30 passed; not applicable: frozen, antenna, levels, faults
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_wide: 30 passed; not applicable: frozen, antenna, levels, faults
   Project checks: all 8 passed
   PASS released: 19 of 19 files as released
   Every proof passed

``make signoff`` ended with exit status 0. Lock and record passed at all
seven levels. Each tapeout's views were written from its final layout just
before its sign-off run, and the command's rebuilt check found them equal
to the committed views under ``handoff/`` at all six tapeouts (7 of 7 items
each: the LEF, three Liberty files, two SDC files and the chain table). The
grade's new abstract equals revision B's. All 19 proofs passed, the new
``wide_mutant_100`` in 92 s and ``wide_mutant_105`` in 85 s.

First attempt
-------------

The first release run, of commit 2727dad, passed ``cpr_top``, the ECO,
revision B, the grade and the derivative, and then failed the rebuilt
check at ``cpr_top_lp``:

.. code-block:: text

   FAIL  rebuilt      6 of 7 items passed, 1 s
           fail handoff/lp/cpr_top_chains.tsv: differs from build/handoff/lp/cpr_top_chains.tsv

The committed chain table had been copied from the working build, where a
later trial placement of the power-recovery level had rewritten
``scan_chains.tsv`` after its final layout was built (global placement at
04:23 against the final DEF at 03:43). The release build's DEF, GDS and
netlist of the level equal the released sums, so its chain table, written
by the same placement, is the released layout's. That table was committed
(8199460), the run was stopped, and the whole release run was started again
from the new commit. The other levels' chain tables had passed, and the
wide-bank derivative's working build was consistent (its chain table and
final layout from the same run).

Figures
-------

Every figure in the seven levels' reports (108 to 113 each) equals that of
the working build but the bench's run time in seconds: release 1.6's
reports for the five levels that did not change, run
fast-4's for the grade and run wide-3's for the wide-bank derivative.

.. list-table::
   :header-rows: 1

   * - level
     - setup (SS)
     - hold (FF)
     - worst drop
     - power
     - logic cells
     - mutants, coverage lines and branches
   * - ``cpr_top``
     - +19.2 ps
     - +10.3 ps
     - 1.59%
     - 70.13 mW
     - 31,017
     - 28 of 30, 18 of 20; 99.764%, 99.474%
   * - ``cpr_top_eco``
     - +15.2 ps
     - +5.5 ps
     - 1.41%
     - 70.16 mW
     - 31,017
     - the same
   * - ``cpr_top_rev_b``
     - +14.5 ps
     - +5.5 ps
     - 1.41%
     - 70.16 mW
     - 30,982
     - the same
   * - ``cpr_top_fast``
     - +33.6 ps
     - +11.5 ps
     - 1.92%
     - 78.40 mW
     - 32,186
     - 28 of 30, 18 of 20; 99.766%, 99.476%
   * - ``cpr_top_small``
     - +23.6 ps
     - +10.2 ps
     - 1.78%
     - 70.00 mW
     - 30,982
     - 28 of 30, 18 of 20; 99.764%, 99.474%
   * - ``cpr_top_lp``
     - +24.4 ps
     - +13.1 ps
     - 1.77%
     - 68.45 mW
     - 32,325
     - 28 of 30, 18 of 20; 99.765%, 99.482%
   * - ``cpr_top_wide``
     - +19.9 ps
     - +7.0 ps
     - 1.38%
     - 70.09 mW
     - 30,693
     - 26 of 30, 16 of 20; 99.770%, 99.482%

The grade meets its two new goals, setup at SS at least +19 ps and hold at
FF at least +10 ps. The bench's twelve runs took 6.1 to 7.8 s of RTL
simulation at the levels with eight banks and 10.3 s at the wide level,
against the 40 s limit.

Released files
--------------

The released-file check compared 19 files with their sums and found every
one equal: the netlists, final DEFs and GDS files of releases 1.1 to 1.4,
the wide-bank derivative's three of release 1.6 (8afea3cc, 06cfd283,
51fe5c16) and the grade's new DEF and GDS of run fast-4 (d9526c2a,
8b43ba34) with its release 1.2 netlist (0bc85fc9). The check ran after the
wide-bank derivative was built.

Not run
-------

- A second release run with another seed of the DRC windows or the mutant
  draw.
- CI on the release commit itself: CI passed on a clean clone of 00f1f08
  (30 steps, 1,406 s), whose code the later commits leave as it was, and
  again on the final main (see the README).
