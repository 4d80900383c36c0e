Release 1.8
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 59a2d19, with an empty build folder, 4 threads for the base levels
and 8 for the grade, the derivative, the power-recovery level and the
wide-bank derivative, took 129 minutes (7,717 s) on an otherwise idle
machine. The checkout stood beside the working checkout, where the sign-off
command's lock check finds the locked limits, so lock ran at every level.
Release 1.8 changes no RTL, constraint, flow setting or layout. It changes
how two hand-off rules work: each tapeout's chain table is traced from its
final database, and ``make committed-views`` copies only from a build
whose released files equal their sums.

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
seven levels. The sign-off reports were written at 13, 31, 46, 61, 77, 94
and 117 minutes, and the wide-bank derivative's checks, the released-file
check and the 19 proofs (534 s of proof time) took the last 12 minutes.

Hand-off views
--------------

Each tapeout's views were written from its final layout just before its
sign-off run, the chain table now traced in the final database. The
command's rebuilt check found them equal to the views committed under
``handoff/`` at all six tapeouts (7 of 7 items each: the LEF, three Liberty
files, two SDC files and the chain table), so every chain, its order and
its length are those of release 1.7. ``make handoff`` from the same
checkout then wrote the views of rev_a, rev_b, fast, small, lp and wide with
their GDS files in 160 s, each mode's SDC read back on the hand-off netlist
(12 of 12), and every committed view is byte for byte the one that it
wrote. ``make committed-views`` in that checkout found the netlist, final
DEF and GDS of all six tapeouts equal to the released sums and the views
written from those DEFs, and copied them with no change to any committed
file.

Figures
-------

Every figure in the seven levels' reports (108 to 113 each) equals that of
release 1.7's run but the bench's run time in seconds (6.1 to 7.7 s at the
levels with eight banks and 10.0 s at the wide level, against the 40 s
limit).

.. list-table::
   :header-rows: 1

   * - level
     - setup (SS)
     - hold (FF)
     - worst drop
     - power
     - logic cells
     - mutants
   * - ``cpr_top``
     - +19.2 ps
     - +10.3 ps
     - 1.59%
     - 70.13 mW
     - 31,017
     - 28 of 30, 18 of 20
   * - ``cpr_top_eco``
     - +15.2 ps
     - +5.5 ps
     - 1.41%
     - 70.16 mW
     - 31,017
     - 28 of 30, 18 of 20
   * - ``cpr_top_rev_b``
     - +14.5 ps
     - +5.5 ps
     - 1.41%
     - 70.16 mW
     - 30,982
     - 28 of 30, 18 of 20
   * - ``cpr_top_fast``
     - +33.6 ps
     - +11.5 ps
     - 1.92%
     - 78.40 mW
     - 32,186
     - 28 of 30, 18 of 20
   * - ``cpr_top_small``
     - +23.6 ps
     - +10.2 ps
     - 1.78%
     - 70.00 mW
     - 30,982
     - 28 of 30, 18 of 20
   * - ``cpr_top_lp``
     - +24.4 ps
     - +13.1 ps
     - 1.77%
     - 68.45 mW
     - 32,325
     - 28 of 30, 18 of 20
   * - ``cpr_top_wide``
     - +19.9 ps
     - +7.0 ps
     - 1.38%
     - 70.09 mW
     - 30,693
     - 26 of 30, 16 of 20

Released files
--------------

The released-file check compared 19 files with their sums and found every
one equal: the netlists, final DEFs and GDS files of every tapeout, as in
release 1.7.

Not run
-------

- A second release run with another seed of the DRC windows or the mutant
  draw.
- CI on the release commit itself: CI ran on a clean clone of the final
  main, whose later commits change only documents and run records (see
  the README).
- No recording run: every level's record row is that of its deciding run,
  and record passed against it at all seven levels.
