Release 1.6
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit 396ec35, with an empty build folder, 4 threads for the base
levels and 8 for the grade, the derivative, the power-recovery level and
the wide-bank derivative, 106 minutes (6,341 s) on this machine with no
other work beside it. The checkout stood beside the working checkout, where
the sign-off command's lock check finds the locked limits, so lock ran at
every level. ``make handoff`` followed from the same checkout and wrote the
views of rev_a, rev_b, fast, small, lp and wide, each corner's in a session
of its own, each mode's SDC read back on the hand-off netlist.

.. code-block:: text

   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Project checks: all 9 passed
   SIGNOFF PASS cpr_top_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Project checks: all 9 passed
   SIGNOFF PASS cpr_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   PASS released: 16 of 16 files as released
   SIGNOFF PASS cpr_top_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   Every proof passed

``make signoff`` ended with exit status 0, and all 17 proofs passed, the
new ``wide_mutant_26`` among them (57 s). Lock and record passed at all
seven levels, so every recorded figure lies within its tolerance of
``runs/signoff.csv``.

Figures
-------

Every figure in the seven levels' reports (108 to 113 each) equals that of
the working build, but the bench's run time in seconds: release 1.5's
reports for the six released levels, whose function figures the fault walk
left as they were, and run wide-3's for the wide-bank derivative.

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
     - +22.2 ps
     - +10.8 ps
     - 1.93%
     - 78.36 mW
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

The bench's twelve runs took 6.9 to 7.7 s of RTL simulation at the levels
with eight banks and 10.9 s at the wide level, against the 40 s limit, and
the gate-level checks 416 to 518 s and 788 s with every run passing from
all four starts on both netlists.

The wide-bank derivative's synthesised netlist, final DEF and GDS have the
same sums as in the working build of run wide-3 (prefixes 8afea3cc,
06cfd283 and 51fe5c16); the netlist is that of release 1.5, since no RTL
changed. The released-file check compared the 16 files of releases 1.1 to
1.4 with their sums and found every one equal.

Not run
-------

- A second release run with another seed of the DRC windows or the mutant
  draw.
