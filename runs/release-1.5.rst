Release 1.5
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit 69e4e29, with an empty build folder, 4 threads for the base
levels and 8 for the grade, the derivative, the power-recovery level and
the wide-bank derivative, 85 minutes (5,093 s) on this machine with no
other work beside it. The checkout stood beside the working checkout, where
the sign-off command's lock check finds the locked limits and testbench, so
lock ran at every level. ``make handoff`` followed from the same checkout
(107 s) and wrote the views of rev_a, rev_b, fast, small, lp and wide, each
corner's in a session of its own, each mode's SDC read back on the hand-off
netlist.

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
   SIGNOFF FAIL cpr_top_wide (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   Every proof passed

``make signoff`` therefore ended with exit status 2. The one failing item
is the wide-bank derivative's mutant score, which ``signoff/pending``
lists; at a release nothing may be open, so the row does not change the
verdict::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Its survivors in the new RTL are 6, 19 and 26, as in run wide-2. The
control draw caught 16 of 20 (at least 14). Lock and record passed at all
seven levels.

Figures
-------

Every figure in the six released levels' reports (108 to 113 each) equals
that of release 1.4's run, and every figure of the wide-bank derivative's
report that of run wide-2, but the bench's run time in seconds:

.. list-table::
   :header-rows: 1

   * - level
     - setup (SS)
     - hold (FF)
     - worst drop
     - power
     - logic cells
   * - ``cpr_top``
     - +19.2 ps
     - +10.3 ps
     - 1.59%
     - 70.13 mW
     - 31,017
   * - ``cpr_top_eco``
     - +15.2 ps
     - +5.5 ps
     - 1.41%
     - 70.16 mW
     - 31,017
   * - ``cpr_top_rev_b``
     - +14.5 ps
     - +5.5 ps
     - 1.41%
     - 70.16 mW
     - 30,982
   * - ``cpr_top_fast``
     - +22.2 ps
     - +10.8 ps
     - 1.93%
     - 78.36 mW
     - 32,186
   * - ``cpr_top_small``
     - +23.6 ps
     - +10.2 ps
     - 1.78%
     - 70.00 mW
     - 30,982
   * - ``cpr_top_lp``
     - +24.4 ps
     - +13.1 ps
     - 1.77%
     - 68.45 mW
     - 32,325
   * - ``cpr_top_wide``
     - +23.4 ps
     - +7.1 ps
     - 1.56%
     - 70.15 mW
     - 30,693

The wide-bank derivative's synthesised netlist, final DEF and GDS have the
same sums as in the working build of runs wide-1 and wide-2 (prefixes
8afea3cc, 3b75b912 and 55162ad1). The released-file check compared the 16
files of releases 1.1 to 1.4 with their sums and found every one equal.

Not run
-------

- A second release run with another seed of the DRC windows or the mutant
  draw.
