Wide-bank derivative: west pins off the corners, recorded sign-off run
=====================================================================

Two things changed against run wide-2. The level's west pins kept
``cpr_top``'s order in the two strips on M4 and M6, but the southmost and
northmost stood in the block's corners, where the chip's router meets the
neighbouring edge (``hresetn`` 0.048 um from the south edge to its shape,
``s_ahb_htrans[0]`` 0.060 um from the north edge). The pin script now
stops both strips 1 um short of the edges, counted to the widest pin
shape, and the floorplan check's new pin-corner item holds every west pin
to it. The layout was rebuilt from the pins stage. The bench gained the
BIST fault walk of run bench-1, which made the level's mutant score
26 of 30, so ``signoff/pending`` lost its row.

We signed off with ``make signoff-wide SIGNOFF_FLAGS=--record`` from the
tree of commit b8fc6da, which renewed the level's row in
``runs/signoff.csv``, then ran ``make checks-wide``, ``make
path-classes-wide`` and ``make power-wide``::

   SIGNOFF PASS cpr_top_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 768 s

   PASS clock-tree: clk skew 35.7 ps at slow (insertion 306 to 342 ps, latest u_writer.entry_data[0][19]$_DFFE_PP_/CLK); hclk skew 8.6 ps at slow (insertion 182 to 191 ps, latest u_ahb.hrdata_q[19]$_SDFFE_PP0P_/CLK); limit 80.0 ps on clk; extracted parasitics
   PASS floorplan: utilisation 58.74%, outline 174.150 x 116.100 um, 6098 scan flops
   PASS spares: farthest register u_search.g_lane[19].u_lane.low_square[2]$_DFF_P_ is 17.77 um from a spare cell, reach 20.00 um, 40 clusters
   Project checks: all 8 passed

The floorplan check's log on the placed and final layouts reads::

   pin corners: west pins at least 1.104 um from the south edge (hresetn) and 1.068 um from the north edge (s_ahb_htrans[0])

and ``make wide-corner-pin-check-bad``, which puts ``hresetn`` back at
y 0.060 um, gives its one expected line::

   FAIL pin-corner: hresetn is 0.048 um from the south edge, under 1.000 um

Pins, placement and the clock
-----------------------------

The pins moved by about 1 um at the ends of each strip and less inside
them. The order, the split of 81 and 81 and the strips' layers stayed,
and the south strip now spans y 1.116 to 13.980 um and the north one
102.096 to 115.020 um (pin centres). The placed layout's global route is
tightest at 97% (at x 23.9, y 82.1 um, in the forward pair's pin
channel), against 103% in the north strip in run wide-2, and routed M4 in
the strips averages 38% south and 45% north. The clock tree changed with the placement: the own check's skew
rose from 26.3 to 35.7 ps over all ``clk`` sinks, within 80 ps, with
insertion 306 to 342 ps against 315 to 341 ps. The latest sink is now a
port register of the estimate stream, and the port-register skew is
14.7 ps against 9.8 ps, within the 44.45 ps limit.

Port budgets
------------

Worst slack at SS in ``func`` from each interface's inputs and into its
outputs, from the port budget part of ``scripts/path_classes.tcl`` on the
sign-off parasitics. The wide-2 column is the same session run on run
wide-2's final layout and parasitics before they were replaced. The
project's session reads the result stream's output 12 ps below sign-off's
own figure (+153.9 ps in this run).

.. list-table::
   :header-rows: 1

   * - port budget
     - wide-2
     - wide-3
     - worst path of wide-3
   * - estimate stream in (356 ps)
     - +57.5 ps
     - +60.3 ps
     - ``s_est_tvalid`` to ``entry_data[1][27]``
   * - estimate stream out
     - +111.0 ps
     - +204.3 ps
     - reset synchroniser to ``s_est_tready``
   * - AHB-Lite in (1.1 ns)
     - +459.2 ps
     - +511.8 ps
     - ``s_ahb_hsize[2]`` to ``u_ahb.state[0]``
   * - AHB-Lite out
     - +470.0 ps
     - +451.2 ps
     - ``u_ahb.state[0]`` to ``s_ahb_hreadyout``
   * - result stream in (445 ps)
     - +59.6 ps
     - +39.8 ps
     - ``m_res_tready`` to ``results_q[31]``
   * - result stream out
     - +108.5 ps
     - +141.9 ps
     - ``out_valid`` to ``m_res_tvalid``
   * - ``hresetn`` (1.1 ns)
     - +513.9 ps
     - +532.2 ps
     - ``hresetn`` to a clock gate enable

The result stream's input lost 19.8 ps although its east pin did not move:
the ``RESULTS`` counter, which counts ``m_res_tready`` in the cycle it
arrives, was placed anew and now decides the class. It keeps +39.8 ps.

Paths by class
--------------

The report gained a class named by both ends, bank reads into the
combiner, searched between its own cells, since the worst path into an
operand register starts at another operand register and a report of
worst paths by endpoint never meets the bank's. Its worst path keeps
+406.5 ps on this layout (+382.1 ps on run wide-2's, the figure of run
wide-1) and +373.9 ps on revision B's released layout. The other classes
of revision B read as in run wide-2.

.. list-table::
   :header-rows: 1

   * - class
     - wide-2
     - wide-3
     - worst path of wide-3
   * - combiner
     - +24.8 ps
     - +19.9 ps
     - ``reverse_word[9]`` to ``high_ii[0][19]``
   * - lane arithmetic
     - +23.4 ps
     - +20.6 ps
     - ``broadcast_slope[1]`` to lane 15's ``residual[10]``
   * - CORDIC
     - +25.4 ps
     - +25.0 ps
     - ``back_valid`` to ``z_half_q[15]``
   * - reduction and best
     - +25.8 ps
     - +34.5 ps
     - ``product_low[7]`` to ``broadcast_psi[15]``
   * - ``RESULTS`` counter
     - +78.8 ps
     - +39.8 ps
     - ``m_res_tready`` to ``results_q[31]``
   * - result unit
     - +41.2 ps
     - +45.1 ps
     - ``best_h[3]`` to ``scale_low[15]``
   * - estimate writer
     - +53.7 ps
     - +49.0 ps
     - ``flag_f[14]`` to ``ready_q``
   * - bank reads (other endpoints)
     - +115.5 ps
     - +98.5 ps
     - bank 0 to ``u_mbist.fail[1]``
   * - bank reads to combiner
     - +382.1 ps
     - +406.5 ps
     - bank 3 to ``reverse_word[58]``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - wide-2
     - wide-3
   * - setup at SS, ``func`` and ``shift``
     - +23.4 ps, +106.6 ps
     - +19.9 ps, +106.2 ps
   * - hold, worst corner (FF)
     - +7.1 ps
     - +7.0 ps
   * - ``clk`` skew own check, sign-off port registers
     - 26.3 ps, 9.8 ps
     - 35.7 ps, 14.7 ps
   * - ``clk`` insertion at SS
     - 315 to 341 ps
     - 306 to 342 ps
   * - drop ``VDD``, ``VSS`` at the virus power
     - 1.56%, 1.53%
     - 1.33%, 1.38%
   * - power at the virus workload
     - 70.15 mW
     - 70.09 mW
   * - logic cells after layout, cell area
     - 35,419, 5,478.9 um2
     - 35,166, 5,454.2 um2
   * - wire
     - 257,855 um
     - 257,729 um
   * - SLVT share
     - 8.5%
     - 10.2%
   * - spare clusters, farthest register
     - 41, 18.0 um
     - 40, 17.8 um
   * - DRC, LVS, router violations, overflow
     - pass, pass, 0, 0
     - pass, pass, 0, 0
   * - mutants, control mutants
     - 25 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage lines, branches
     - 99.77%, 99.48%
     - 99.77%, 99.48%

The worst drop moved from the reverse pair's pin channel to clock leaf
buffers (``VDD`` 9.32 mV at ``clkbuf_leaf_0_clk`` at x 77.5, y 80.2 um, the
top of the reverse pair's channel, and ``VSS`` 9.67 mV at
``clkbuf_leaf_11_clk`` at x 14.9, y 106.9 um, in the north strip), 1.0
points under the limit, so the level still needs neither ECO straps nor
clock spreading. One spare cluster fewer fits after the new placement;
the farthest register stays within the 20 um reach.

The bench's ``bist`` run with the fault walk takes 126 s of the gate-level
runs on the synthesised netlist (at most 34.6 s a start) and 563 s on the
final one (at most 146.7 s a start), within the command's time-out, and
8.1 s of RTL simulation for all runs.

Not run in this record: the hand-off views, the lane toggle count and the
drop map's tiles (``scripts/ir_map.py``); the release run rebuilds the
hand-off views.
