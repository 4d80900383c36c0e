Recorded run of the three levels
================================

Commit 889988f, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder, 38 minutes on this machine (15 cores, layout at 4 threads). It
rebuilt both syntheses, the layout with its spares, the IR-drop ECO and the
revision B stage, and wrote the figures of each level to
``runs/signoff.csv``, against which the release run's ``record`` check
compares.

.. code-block:: text

   SIGNOFF PASS cpr_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Project checks: all 8 passed                      (on the layout of cpr_top_eco)
   SIGNOFF PASS cpr_top_rev_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Project checks: all 8 passed                      (on the layout of cpr_top_rev_b, revision B bench)
   Every proof passed

``record`` is not applicable while it writes. Every figure equals that of
the runs that decided the release, signoff-5, eco-3 and rev-b-1, so the
layout stages repeat exactly at this thread count:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpr_top``
     - ``cpr_top_eco``
     - ``cpr_top_rev_b``
   * - setup slack (ns)
     - 0.019225
     - 0.015196
     - 0.014543
   * - hold slack (ns)
     - 0.010302
     - 0.005527
     - 0.005528
   * - power (mW)
     - 70.129
     - 70.163
     - 70.165
   * - cell area (um2)
     - 5301.2
     - 5301.4
     - 5301.4
   * - synthesised cells
     - 31026
     - 31026
     - 30991

The own checks on the two final layouts, from the log:

.. code-block:: text

   PASS scan: 8 chains, 5767 flops, 940 cycles shifted
   PASS slvt: SLVT is 9.9% of 35212 logic cells, limit 32%
   PASS clock-tree: clk skew 29.7 ps at slow (insertion 301 to 331 ps, ...); limit 80.0 ps on clk; extracted parasitics
   PASS floorplan: utilisation 58.01%, outline 174.150 x 116.100 um, 5767 scan flops
   PASS lane-buffers: 0 of 254 clock tree buffers inside the lane array (2059 lane registers), at most 7 allowed
   revision B: the same, but clk skew 29.6 ps

Revision A's synthesised netlist hashes again to
``7ef7a9f83f3123774ec2943a4b51040c6f8aa438e39c80dee679b5ce5702244e``, the
file of release 1.0.

Nothing failed. The SRAM views are typical only, so paths through the
macros and the macro power are estimates; the DRC deck ran on 44 of 216
windows.
