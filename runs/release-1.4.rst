Release 1.4
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit 6c35b62, with an empty build folder, 4 threads for the base
levels and 8 for the grade, the derivative and the power-recovery level,
91 minutes (5,458 s) on this machine while other work ran beside it. The
checkout stood beside the working checkout, where the sign-off command's
lock check finds the locked limits and testbench, so lock ran at every
level. ``make handoff`` followed from the same checkout (106 s) and wrote
the views of rev_a, rev_b, fast, small and lp, each corner's in a session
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
   PASS released: 13 of 13 files as released
   SIGNOFF PASS cpr_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   Every proof passed

At each level ``lock`` passed 3 of 3 items and ``record`` 23 of 23 (24 of 24
for the grade and the power-recovery level). The five released levels'
figures equal those of release 1.3 to the last digit printed, and their
thirteen released files are those of their releases. The power-recovery
level's final DEF is byte for byte the one of its sign-off run (lp-2,
sha256 d6ac508b), and its figures are those of lp-2:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - worst drop
     - power (logic)
   * - ``cpr_top``
     - +19.2 ps
     - +10.3 ps
     - 1.59%
     - 70.13 mW (15.06)
   * - ``cpr_top_eco``
     - +15.2 ps
     - +5.5 ps
     - 1.41%
     - 70.16 mW
   * - ``cpr_top_rev_b``
     - +14.5 ps
     - +5.5 ps
     - 1.41%
     - 70.16 mW (15.09)
   * - ``cpr_top_fast``
     - +22.2 ps
     - +10.8 ps
     - 1.93%
     - 78.36 mW
   * - ``cpr_top_small``
     - +23.6 ps
     - +10.2 ps
     - 1.78%
     - 70.00 mW
   * - ``cpr_top_lp``
     - +24.4 ps
     - +13.1 ps
     - 1.77%
     - 68.45 mW (13.38, limit 13.55)

The power-recovery level's own checks on its final layout::

   PASS slvt: SLVT is 9.4% of 36497 logic cells, limit 32%
   PASS clock-tree: clk skew 36.0 ps at slow (insertion 302 to 338 ps); limit 80.0 ps on clk
   PASS floorplan: utilisation 58.43%, outline 174.150 x 116.100 um, 5768 scan flops
   PASS spares: farthest register ... is 17.71 um from a spare cell, reach 20.00 um, 41 clusters

with the floorplan check reading all 246 pins in ``cpr_top``'s places, and
scan shift, reset-x, reset-start and clock-gates passing. ``make proofs``
passed all eight proofs, the reduction's and the bank wrapper's among them.
``make proofs-bad`` was run from the working checkout ahead of the release
commit, with the same proofs, and every proof failed on its bad case.
