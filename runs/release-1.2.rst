Release 1.2
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit ff150f8, with an empty build folder, 4 threads for the
released levels and 8 for the grade, 49 minutes (2,919 s) on this machine.
The checkout stood beside the working checkout, where the sign-off command's
lock check finds the locked limits and testbench, so lock ran at every level.
``make handoff`` followed from the same checkout (53 s).

.. code-block:: text

   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 7 passed
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   PASS released: 8 of 8 files as released
   SIGNOFF PASS cpr_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 7 passed
   Every proof passed

An earlier release run of 3b382ce (48 minutes) gave the same verdicts and
figures. Its ``make signoff`` did not yet run the project's checks on
``cpr_top``'s own layout, which ff150f8 adds (all 7 passed here: SLVT 9.9%,
``clk`` skew 26.2 ps).

At each level ``lock`` passed 3 of 3 items and ``record`` 23 of 23 (24 of 24
for the grade, whose goals include the peer rate). The figures equal those of
released-1 and fast-2 to the last digit printed:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - worst drop
     - power
   * - ``cpr_top``
     - +19.2 ps (0.019225 ns)
     - +10.3 ps
     - 1.59%
     - 70.129 mW
   * - ``cpr_top_eco``
     - +15.2 ps (0.015196 ns)
     - +5.5 ps
     - 1.41%
     - 70.163 mW
   * - ``cpr_top_rev_b``
     - +14.5 ps (0.014543 ns)
     - +5.5 ps
     - 1.41%
     - 70.165 mW
   * - ``cpr_top_fast``
     - +22.2 ps (0.022163 ns)
     - +10.8 ps
     - 1.93%
     - 78.357 mW

The grade's synthesised netlist, final DEF and GDS have the same sums as in
the working build of fast-2 (0bc85fc9, 64e03727, d665fe4c), so the grade too
rebuilds to the same files at its pinned thread count.

Hand-off
--------

``build/handoff`` holds ``rev_a``, ``rev_b`` and ``fast``, and each mode's
written SDC read back on its hand-off netlist:

.. code-block:: text

   read back func: clocks clk, hclk, setup 12.9 ps, hold 27.1 ps      (rev_a)
   read back shift: clocks clk, hclk, setup 67.0 ps, hold 27.1 ps     (rev_a)
   read back func: clocks clk, hclk, setup 10.3 ps, hold 27.1 ps      (rev_b)
   read back shift: clocks clk, hclk, setup 28.1 ps, hold 27.1 ps     (rev_b)
   read back func: clocks clk, hclk, setup 13.4 ps, hold 30.8 ps      (fast)
   read back shift: clocks clk, hclk, setup 75.0 ps, hold 30.8 ps     (fast)

These slacks come from the flow's own extraction at the slow corner alone
and are not sign-off figures.

The layout picture of the grade, ``doc/images/layout_fast.png``, is the same
file as this run's ``build/fast/pnr/final.png`` from ``make fast-final-image``
(``scripts/layout_image.py``).

Not run here: CI (``.ci/run``), which runs on clean clones of main (the
README gives its result).
