Wide-bank derivative: first layout and sign-off
===============================================

The first build of ``cpr_top_wide`` from the working tree after commit
013831c: the RTL under ``CPR_REV_B`` and ``CPR_WIDE`` with four 256 x 128
banks, the level's settings and pin script in ``flow/wide/``, and
``cpr_top``'s pins as reference. We ran ``make wide-place``,
``wide-routability``, ``wide-image``, ``wide-final`` and ``wide-gds`` at the
level's 8 threads, then one run of the sign-off command with ``--only
slack,electrical``, one whole run, ``make checks-wide``, ``make
path-classes-wide`` and ``make power-wide``.

Floorplan
---------

The four banks (16.72 x 84 um) stand upright in one row at y 16.032 um, in
the x columns of ``cpr_top``'s north row (0, 30.726, 51.462 and 82.188 um)
and its orientations (MY, R0, MY, R0). Forward banks 0 and 1 face each other
across the west pin channel and reverse banks 2 and 3 across the east one,
each channel 14 um wide. The row leaves a strip of 14.03 um between the core
edge and the keep-out below it and 14.07 um above it. The phase tables stand
at ``cpr_top``'s places (x 102.924, y 60.096 and 34.488 um), so the lane
array's region still starts at x 123.644 um.

.. list-table::
   :header-rows: 1

   * - floorplan report
     - ``cpr_top``
     - ``cpr_top_wide``
   * - cells with their scan flip-flops
     - 4,895.2 um2
     - 5,032.1 um2
   * - scan flip-flops
     - 5,726
     - 6,058
   * - taps
     - 88.0 um2
     - 82.2 um2
   * - macros
     - 6,340.2 um2
     - 6,340.2 um2
   * - utilisation at the floorplan
     - 56.00%
     - 56.65%
   * - rows after keep-outs
     - 11,165.2 um2
     - 11,190.7 um2
   * - cell density in the rows
     - 44.63%
     - 45.70%

Supply rails beside the macros
------------------------------

The first floorplan put a VSS rail 0.03 um outside the row's north
keep-out, where the core straps end. The grid stage warned that it had no
via up along all four banks (``tools/log_excerpts.rst``, run wide-1), and
the early drop estimate read 4.19% on VSS, 29.3 mV on that rail beside bank
0. Moving the row three M4 tracks up fed that rail, but left the one above
phase table 0, which ``cpr_top`` has too (0.004 um outside the keep-out).
With the wide level's placement more repair buffers stood on it, and it
carried 16 to 17 mV (VSS 2.29% and 2.46% in two placements).

We therefore stop the core straps 0.1 um nearer every macro than the row
keep-outs (``macro_grid_halo`` of 1.9 um against the 2 um halo) and keep
the row in the middle of the height. The grid stage then reports no
unconnected rail, and the early estimate read 1.80% on VDD and 1.94% on
VSS (``cpr_top``: 1.52% and 1.81%). The layers, strap widths and pitches are
``cpr_top``'s. The M9 straps are the same 66 shapes, and the feed points
written from the wide level's placed layout are those of
``signoff/cpr_top.power.toml`` to the last digit.

Pins
----

The east and south pins are ``cpr_top``'s, layer, place and size. The 162
west ports keep ``cpr_top``'s order from south to north. The first 81 take
the south strip (y 0.060 to 13.980 um) and the other 81 the north strip
(y 102.096 to 116.028 um), each spread evenly over the free M4 and M6 tracks
of its strip, 50 on M4 and 31 on M6 in each. Most AHB-Lite ports come in the
south strip and 52 of the 64 estimate data bits in the north one. ``clk``
lands on M6 at y 114.896 um and ``hclk`` on M4 at y 13.164 um. The floorplan
check read, on the placed and on the final layout::

   pin order: 162 ports on the west edge as in build/pnr/3_pins.def
   pin order: 66 ports on the east edge as in build/pnr/3_pins.def
   pin order: 18 ports on the south edge as in build/pnr/3_pins.def
   pin place: 84 ports as in build/pnr/3_pins.def
   Floorplan check passed

With ``m_res_tvalid`` moved up by one track (``make
wide-pin-place-check-bad``) it gave its one finding::

   FAIL pin-place: m_res_tvalid is on M4 (174.066 35.568) (174.150 35.592), not M4 (174.066 35.520) (174.150 35.544) as in build/pnr/3_pins.def
   Floorplan check failed: 1 findings

A west port moved by hand to y 50 um, facing bank 0, gave ``FAIL pins:
s_est_tvalid faces a bank`` and a pin-order finding. The same case was then
kept as ``make wide-west-pin-check-bad`` (the port at y 58 um), with the
same two findings.

Placement and global route
--------------------------

Global placement took the level's 0.67 as given::

   [INFO GPL-0019] Utilization:                    63.224 %
   [INFO GPL-0110] Timing-driven: new target density: 0.6700
   [INFO GPL-1004] Minimum Feasible Density        0.6536 (cell_area / free_area)

Setup at SS with ideal clocks was +12.3 ps (``cpr_top``: +19.9 ps), 33,556
cells, 57.85% utilisation. ``make wide-routability`` found the placed layout
routable, with the tightest area at x 51.3 to 53.6 and y 103.7 to 106.0 um
(the north strip above the gap between the pairs) asking for 103% and no
part of the die over 100% (``cpr_top``: 106%).

We took the halos, the channels and the west pin split from a global route
of the placed layout with the flow's layers and 20% held back. It ended
without overflow, and its route guides gave these shares of the tracks in
5 um tiles (computed once by hand, not kept in the repository):

.. list-table::
   :header-rows: 1

   * - area
     - M4 mean, worst tile
     - M6 mean, worst tile
   * - south strip (x 0 to 100, y 0 to 15 um)
     - 68%, 98%
     - 38%, 59%
   * - north strip (x 0 to 100, y 100 to 115 um)
     - 69%, 92%
     - 39%, 64%
   * - west pin channel (x 15 to 30 um)
     - 30%, 63%
     - 13%, 23%
   * - east pin channel (x 65 to 80 um)
     - 28%, 55%
     - 16%, 36%

- The two strips carry the same load with 81 ports each, so the split
  stays even.
- The pin channels use under a third of M4, so neither needs more width.
  A narrower one would move the tables and the lane array.
- No area overflows, so the halos stay at 2 um and 4 um on pin edges.

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - stage (flow timing)
     - setup WNS, TNS at SS
     - hold WNS at FF
     - overflow, violations
   * - placement, ideal clocks
     - +12.3 ps, 0
     - -10.3 ps
     -
   * - clock tree and repair
     - +17.3 ps, 0
     - +10.0 ps
     -
   * - global route after repair
     - +9.8 ps, 0
     - +11.3 ps
     - 0
   * - detailed route, extracted
     - +17.6 ps, 0
     - +8.0 ps
     - 0 violations

The route stage's two global routes put their tightest areas at the north
end of the west pin channel (99%) and in the north strip above the pair gap
(98%). In the routed M4 wiring the south strip fills 39% of its tracks on
average (worst tile 50%) and the north strip 42% (worst tile 71%, x 50 to
55, y 105 to 110 um, the fullest M4 tile of the die). The pin channels fill
18 to 19%.

Sign-off
--------

The slack and electrical run passed (setup +23.4 ps, hold +7.1 ps). The
whole run took 13 minutes::

   SIGNOFF FAIL cpr_top_wide (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

- ``mutants``: 25 of 30 caught, 83.3% against at least 85%. The survivors
  lie in the level's RTL and bench (the combiner's read word and group
  control, the BIST compare of the wide banks, the writer's bad end, the
  combiner clock gate). No layout change can mend this.
- ``record``: the level has no row in ``runs/signoff.csv`` yet.

Every layout check passed: timing, clocks, electrical, routing, placement,
grid, DRC, LVS, IR drop and power. ``make checks-wide`` passed all 8::

   PASS scan: 8 chains, 6099 flops, 988 cycles shifted
   PASS slvt: SLVT is 8.5% of 35419 logic cells, limit 32%
   PASS clock-tree: clk skew 26.3 ps at slow (insertion 315 to 341 ps, latest g_bank[1].u_bank.u_ram/clk); hclk skew 6.8 ps at slow
   PASS floorplan: utilisation 58.86%, outline 174.150 x 116.100 um, 6099 scan flops
   PASS spares: farthest register u_search.g_lane[10].u_lane.square[1]$_DFF_P_ is 18.04 um from a spare cell, reach 20.00 um, 41 clusters

The reset-x, reset-start and clock-gates checks passed as at every level.

The read path is not short. The worst path from a bank into the combiner,
``g_bank[3]`` through the 2:1 select to ``u_comb.reverse_word[54]``, keeps
+382.1 ps at SS, and the worst from any bank +115.5 ps (into
``u_mbist.fail[3]``). The combiner class as a whole keeps +24.8 ps, on its
operand-to-product paths (``cpr_top``: +21.2 ps).

Before and after
----------------

``cpr_top``'s figures are those of its release runs, as in run lp-2.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpr_top``
     - ``cpr_top_wide``
   * - setup at SS (func, shift)
     - +19.2 ps, +75.5 ps
     - +23.4 ps, +106.6 ps
   * - hold at FF
     - +10.3 ps
     - +7.1 ps
   * - clk skew (own check), insertion at SS
     - 26.2 ps
     - 26.3 ps, 315 to 341 ps
   * - drop VDD, VSS
     - 1.36%, 1.59%
     - 1.56%, 1.53%
   * - worst drop
     - VSS in the pin channels of pair 0
     - both rails at ``clkbuf_leaf_0_clk`` (72.8, 69.9 um), in the east pin channel
   * - power at the virus workload, logic
     - 70.13 mW, 15.06 mW
     - 70.15 mW, 15.07 mW
   * - SLVT share (own check)
     - 9.9%
     - 8.5%
   * - logic cells (synthesis), flip-flops
     - 31,017, 5,728
     - 30,693, 6,060
   * - cell area, utilisation routed
     - 5,301.2 um2, 58.01%
     - 5,478.9 um2, 58.86%
   * - wire
     - 261,251 um
     - 257,855 um
   * - spare clusters, cells, farthest register
     - 41, 586, 19.8 um
     - 41, 586, 18.0 um

Not done
--------

- The mutant score is below the bar, so the level is not signed off.
- The level has no ``--record`` run.
- Equivalence of the level's placed netlist with its RTL was left to the
  sign-off command's equiv and rtl checks, which passed.
  ``make equivalence`` was not run for this level, since its reference
  folder is shared with ``cpr_top``.
- ``handoff-wide`` and ``ci-function-wide`` were written but not run.

The recorded sign-off run of the same layout, with the level's figures
against revision B, is run wide-2.
