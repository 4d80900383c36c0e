Release 1.9
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 6df2bba, with an empty build folder, 4 threads for the base levels
and 8 for the grade, the derivative, the power-recovery level and the
wide-bank derivative, took 111 minutes (6,632 s). The checkout stood
beside the working checkout, where the sign-off command's lock check finds
the locked limits, so lock ran at every level. A CI run of the same commit
on a clean clone ran beside it for its first 21 minutes. Release 1.9 changes
the sequencer's order of service, so every level was synthesised, laid out
and signed off anew; run layout-1.9 records the flow changes that this
needed.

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

``make signoff`` ended with exit status 0, and all 19 proofs passed (437 s
of proof time). Lock, record and rebuilt (7 of 7 items at each tapeout)
passed at all seven levels. The sign-off reports
were written at 10, 23, 35, 49, 65, 80 and 101 minutes; gatesim took 380 to
449 s at the levels with eight banks and 778 s at the wide-bank derivative,
against 393 s at ``cpr_top`` in release 1.8's run.

Figures
-------

Every figure that the recording runs of the working build gave (84 to 89 a
level, run layout-1.9) is equal in this run, to the last digit. This run
adds the function figures:

.. list-table::
   :header-rows: 1

   * - level
     - setup (SS)
     - hold (FF)
     - worst drop
     - power
     - mutants
     - lines, branches
     - bench at RTL
   * - ``cpr_top``
     - +26.2 ps
     - +9.7 ps
     - 1.66%
     - 70.43 mW
     - 28 of 30, 18 of 20
     - 99.77%, 99.49%
     - 6.3 s
   * - ``cpr_top_eco``
     - +29.1 ps
     - +8.9 ps
     - 1.50%
     - 70.55 mW
     - 28 of 30, 18 of 20
     - 99.77%, 99.49%
     - 6.2 s
   * - ``cpr_top_rev_b``
     - +27.4 ps
     - +8.9 ps
     - 1.50%
     - 70.55 mW
     - 28 of 30, 18 of 20
     - 99.77%, 99.49%
     - 6.6 s
   * - ``cpr_top_fast``
     - +27.1 ps
     - +10.5 ps
     - 1.73%
     - 78.58 mW
     - 28 of 30, 18 of 20
     - 99.77%, 99.49%
     - 6.1 s
   * - ``cpr_top_small``
     - +25.2 ps
     - +9.9 ps
     - 1.76%
     - 70.40 mW
     - 28 of 30, 18 of 20
     - 99.77%, 99.49%
     - 7.4 s
   * - ``cpr_top_lp``
     - +21.6 ps
     - +12.9 ps
     - 1.73%
     - 68.60 mW
     - 28 of 30, 18 of 20
     - 99.77%, 99.49%
     - 6.7 s
   * - ``cpr_top_wide``
     - +16.2 ps
     - +7.4 ps
     - 1.55%
     - 70.36 mW
     - 26 of 30, 16 of 20
     - 99.78%, 99.49%
     - 8.9 s

The survivors are those of release 1.8 at every level with eight banks (12,
26, 90, 93). At the wide-bank derivative they are 12, 19, 26, 27 and 90,
94, 100 and 106, where 106 is the inversion of the read counter's bit 6
that was drawn as 105 before and that the proof ``wide_mutant_105`` closes.

Hand-off views and released files
---------------------------------

Each tapeout's views were written from its final layout just before its
sign-off run, and the command's rebuilt check found them equal to the
views committed under ``handoff/`` from the working build. The released
netlists, final DEFs and GDS files of all six tapeouts equal the sums
written from the working build (19 of 19), so the release checkout
rebuilt every released file byte for byte.

Not run
-------

- ``make handoff`` in the release checkout; the views of its sign-off
  runs are the ones compared.

CI
--

On a clean clone of commit 2d9e408 (this run's commit and the run records
and documents after it) with an empty HOME on an otherwise idle machine,
``.ci/run`` gave 31 passed, 0 failed in 918 s. On a clean clone of 6df2bba
beside this run it gave the same in 1,268 s.
