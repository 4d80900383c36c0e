Release 1.3
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit 0c1c485, with an empty build folder, 4 threads for the base
levels and 8 for the grade and the derivative, 57 minutes (3,424 s) on this
machine. The checkout stood beside the working checkout, where the sign-off
command's lock check finds the locked limits and testbench, so lock ran at
every level. ``make handoff`` followed from the same checkout (about 80 s).

.. code-block:: text

   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Project checks: all 9 passed
   SIGNOFF PASS cpr_top_rev_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Project checks: all 9 passed
   SIGNOFF PASS cpr_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   PASS released: 11 of 11 files as released
   SIGNOFF PASS cpr_top_small: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   Every proof passed

At each level ``lock`` passed 3 of 3 items and ``record`` 23 of 23 (24 of 24
for the grade). The figures equal those of release-1.2 and small-2 to the
last digit printed:

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - worst drop
     - power
     - ``clk`` skew (own check)
     - SLVT
   * - ``cpr_top``
     - +19.2 ps (0.019225 ns)
     - +10.3 ps
     - 1.59%
     - 70.129 mW
     - 26.2 ps
     - 9.9%
   * - ``cpr_top_eco``
     - +15.2 ps (0.015196 ns)
     - +5.5 ps
     - 1.41%
     - 70.163 mW
     - 29.7 ps
     - 9.9%
   * - ``cpr_top_rev_b``
     - +14.5 ps (0.014543 ns)
     - +5.5 ps
     - 1.41%
     - 70.165 mW
     - 29.6 ps
     - 9.9%
   * - ``cpr_top_fast``
     - +22.2 ps (0.022163 ns)
     - +10.8 ps
     - 1.93%
     - 78.357 mW
     - 25.5 ps
     - 12.3%
   * - ``cpr_top_small``
     - +23.6 ps (0.023618 ns)
     - +10.2 ps
     - 1.78%
     - 70.000 mW
     - 32.4 ps
     - 11.0%

The derivative's final DEF and GDS have the same sums as in the working
build of small-2 (e17de23c and 644e7e78), so it rebuilds to the same files
at its pinned thread count. The new spare-reach check passed at every level
(farthest register 17.87 um on the three base levels, 17.93 um on the grade,
18.09 um on the derivative), and the derivative's floorplan check read the
pin order of all three edges as in ``cpr_top``.

The same floorplan check, run by hand on the grade's final layout with
``cpr_top``'s pins as the reference, shows the order that release 1.2 left
(design review L11)::

   FAIL pin-order: west edge: place 1 holds rst_n, not hresetn
   FAIL pin-order: east edge: place 1 holds m_res_tdata[34], not m_res_tdata[2]
   FAIL pin-order: south edge: place 1 holds scan_in[0], not test_mode

Hand-off
--------

``build/handoff`` holds ``rev_a``, ``rev_b``, ``fast`` and ``small``, and each
mode's written SDC read back on its hand-off netlist:

.. code-block:: text

   read back func: clocks clk, hclk, setup 12.9 ps, hold 27.1 ps      (rev_a)
   read back shift: clocks clk, hclk, setup 67.0 ps, hold 27.1 ps     (rev_a)
   read back func: clocks clk, hclk, setup 10.3 ps, hold 27.1 ps      (rev_b)
   read back shift: clocks clk, hclk, setup 28.1 ps, hold 27.1 ps     (rev_b)
   read back func: clocks clk, hclk, setup 13.4 ps, hold 30.8 ps      (fast)
   read back shift: clocks clk, hclk, setup 75.0 ps, hold 30.8 ps     (fast)
   read back func: clocks clk, hclk, setup 16.5 ps, hold 32.7 ps      (small)
   read back shift: clocks clk, hclk, setup 96.7 ps, hold 32.7 ps     (small)

Not run in this checkout: ``make checks-bad``, ``make released-files-bad``,
``make small-pin-order-check-bad`` and ``make proofs-bad``. The first ran in
the working build of aab5519, whose checks are those of 0c1c485, and every
check failed on its bad input, the spare-reach case among them. The second
is in run released-2 and the third runs in CI. ``make proofs-bad`` was not
run in this release; the proofs and their inputs are unchanged since
release 1.2.
