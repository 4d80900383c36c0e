Revision A with spare cells: sign-off of cpr_top
================================================

Commit 1970ff7 (spare clusters 10 um off the edges), whole sign-off run of
``cpr_top``: ``SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. The function checks ran on the RTL of
that commit.

Revision A's synthesised netlist is the same file as release 1.0's:

.. code-block:: text

   7ef7a9f83f3123774ec2943a4b51040c6f8aa438e39c80dee679b5ce5702244e  release 1.0 (81902e3) build/synth/cpr_top.v
   7ef7a9f83f3123774ec2943a4b51040c6f8aa438e39c80dee679b5ce5702244e  this run build/synth/cpr_top.v

Spares
------

From ``build/pnr/reports/spares.txt``: 41 clusters, 32 on the 20 um grid and
9 added for registers that the grid did not reach, 586 cells, and the
farthest register 19.82 um from a cluster. All 41 spare flops are in the
scan chains (5,767 scan flops, against 5,726 before).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - signoff-4 (release 1.0)
     - signoff-5
   * - setup, func SS / TT / FF
     - +26.5 / +143.1 / +199.8 ps
     - +19.2 / +136.1 / +197.7 ps
   * - setup, shift SS
     - +70.7 ps
     - +75.5 ps
   * - hold, func SS / TT / FF (shift the same)
     - +23.2 / +19.2 / +10.0 ps
     - +27.1 / +18.5 / +10.3 ps
   * - clock skew
     - 22.0 ps
     - 22.7 ps
   * - drop VDD / VSS
     - 10.19 / 11.05 mV (1.58%)
     - 9.50 / 11.10 mV (1.59%)
   * - placed cells, cell area
     - 34,512, 5,225.7 um2
     - 35,212, 5,301.2 um2
   * - utilisation
     - 57.64%
     - 58.01%
   * - power at the virus workload
     - 69.9 mW
     - 70.1 mW

The spares bring 0.37 points of utilisation: 586 cells and 67 um2 of their
own, and 114 more buffers from repair.

Setup lost at SS
----------------

Release 1.0's worst path ran inside the combiner at +26.5 ps. Here the worst
is the RESULTS counter, which counts taken beats from ``m_res_tready``:

.. code-block:: text

   slack max setup 0.019225 u_regs.results_q[10]$_SDFF_PP0_/D m_res_tready
   slack max setup 0.020381 u_regs.results_q[9]$_SDFF_PP0_/D  m_res_tready

Release 1.0 had this path at +37.1 ps. Timed with the flow's extraction on
both layouts, it splits as follows (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - release 1.0
     - signoff-5
     - change
   * - mean clk arrival, which the port's 445 ps counts from
     - 300.7
     - 317.7
     - +17.0
   * - data path, port to D
     - 301.3
     - 320.6
     - +19.3
   * - capture clock at ``results_q[10]``
     - 251.8
     - 270.9
     - +19.1

The 41 spare flops are sinks of the tree at every cluster, so the tree is
deeper where they stand and its mean arrival is 17 ps later. The capture
register moved with it, so only the port's reference point counts against
the path.

The data path was then taken apart cell by cell, with release 1.0's layout
rebuilt from its commit (81902e3) and both timed by the same script on their
own extraction at SS. The cells are those of the layout's timing repair,
which stops once a path meets the flow's margin, so the two placements left
it different cells (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - release 1.0
     - signoff-5
     - change
   * - port buffer, repeaters and hold buffer up to the counter
     - 90.3 (BUFx3, BUFx2, INVx4, INVx1)
     - 71.4 (BUFx6f, INVx4, INVx2, BUFx2)
     - -18.9
   * - first carry gate (AND2)
     - 24.7
     - 21.9
     - -2.8
   * - carry of the low bits
     - 28.6 (one AND3 that repair remapped)
     - 54.2 (NAND2, NOR2, AND2 as synthesised)
     - +25.6
   * - upper carry, increment and reset gates
     - 129.6
     - 135.8
     - +6.2
   * - hold buffer at D
     - 28.1 (BUFx2)
     - 37.3 (BUFx4)
     - +9.2
   * - total, port to D
     - 301.3
     - 320.6
     - +19.3

Release 1.0's repair remapped the counter's low carry into one AND3 and
buffered the port twice for hold. In signoff-5 the path met the margin
without the remap, so it kept the synthesised gates (+25.6 ps) and a larger
hold buffer at D (+9.2 ps), and the input side came out faster (-18.9 ps).
The slower gates above account for the rest. No spare cell is on the path.
Together with the reference point the two parts take 17 to 20 ps from this
path and leave it the worst of the block at +19.2 ps, still inside its
limit. The lane accumulator paths come next at +20.4 ps.

Hold at FF gained 0.3 ps. Its worst path is ``u_reduce.group_cost[3][0]`` to
``g_lane[14].square[16]`` at +10.3 ps.

Map of the static drop
----------------------

``python3 scripts/ir_map.py 0.7 10 ir/VDD.voltage.csv ir/VSS.voltage.csv``
on the voltage files of ``cpr_top`` from run record-1.1, which repeated
this run at the same inputs with the same figures.

.. code-block:: text

   VDD: worst drop 9.50 mV (1.36% of 0.70 V) in the tile at x 70-80 um, y 110-120 um, 242280 points
   worst drop per 10 um tile in mV, north up, west left
      .    .  4.3    .    .    .    .  9.5    .    .  3.2  3.6  4.3  4.8  4.9  4.7  4.9  4.9
      .    .  3.3    .    .    .    .  7.5    .    .  3.8  4.5  4.3  5.2  4.6  5.6  5.9  5.1
    4.4    .  4.6  7.8    .  8.5    .  7.2    .  7.7  6.9  5.7  5.6  5.4  5.6  5.6  5.5  5.3
      .    .  5.9    .    .    .    .  7.0    .    .  6.2  5.8  6.3  6.2  5.5  5.6  5.0  4.3
    5.5  5.8  5.6  5.7  5.7  5.3  5.3  6.4  6.7  7.1  7.1  8.1  6.8  6.3  5.7  5.4  4.2  3.8
    8.7  6.4  6.8  5.9  5.8  5.9  5.3  6.7  7.3  7.7  7.8    .  6.4  6.1  5.6  4.1  3.3  2.7
    7.2  6.8  6.3  5.8  5.6  5.0  5.0  6.0  6.6  7.3  7.3    .  5.6  6.1  5.5  4.0  2.8  2.2
    6.7  6.7  6.2  6.0  6.3  5.7  5.8  6.4  6.8  7.6  7.6  8.1  6.4  6.2  5.4  4.5  3.8  3.7
      .    .  5.8    .    .    .    .  7.0    .    .  7.3  5.9  6.2  6.4  4.8  4.3  4.1  3.9
    5.0    .  5.4  8.2    .  9.0    .  7.3    .  8.2  6.2  6.2  5.3  5.9  5.6  5.7  4.7  4.4
      .    .  4.7    .    .    .    .  7.6    .    .  5.6  5.7  5.3  5.0  5.2  4.7  5.7  4.8
      .    .  4.6    .    .    .    .  9.2    .    .  4.1  3.8  3.9  4.7  5.3  5.6  5.4  4.9

   VSS: worst drop 11.10 mV (1.59% of 0.70 V) in the tile at x 20-30 um, y 0-10 um, 242280 points
   worst drop per 10 um tile in mV, north up, west left
      .    . 11.1    .    .    .    .  7.3    .    .  7.7  7.7  6.6  5.3  4.7  2.7  2.6  1.7
      .    .  8.4    .    .    .    .  5.4    .    .  7.2  7.7  6.2  5.6  4.5  3.3  2.7  2.5
    9.4    .  8.2  8.7    .  6.4    .  5.9    .  7.6  7.9  7.5  6.9  5.9  5.0  4.2  4.0  3.8
      .    .  8.1    .    .    .    .  6.1    .    .  6.7  6.2  6.4  5.8  5.1  5.2  4.8  4.0
    4.9  5.4  6.5  6.4  6.5  6.4  6.3  6.2  5.7  5.6  5.5  5.9  5.6  5.9  5.2  5.4  4.7  4.1
    5.4  5.1  5.9  6.5  6.8  7.3  7.1  6.7  6.6  6.0  5.4    .  4.6  5.0  5.4  4.4  4.5  4.3
    3.8  4.7  5.8  6.4  6.6  7.0  6.4  5.9  5.6  5.1  4.9    .  4.1  5.5  4.9  5.2  4.5  4.4
    4.9  5.9  6.2  6.6  7.1  6.7  6.4  6.0  5.6  5.8  5.8  5.1  4.5  5.1  5.2  5.1  4.9  4.3
      .    .  7.6    .    .    .    .  6.0    .    .  7.2  5.9  5.9  5.6  4.4  4.2  3.9  3.7
    9.8    .  8.2  9.2    .  6.9    .  5.8    .  7.8  6.8  6.9  5.8  6.4  5.0  4.5  3.7  3.5
      .    .  8.8    .    .    .    .  5.5    .    .  7.8  7.5  6.7  6.0  5.0  3.6  3.1  2.5
      .    . 11.1    .    .    .    .  7.0    .    .  7.9  7.9  7.2  5.2  4.9  3.9  2.4  2.1

Unchecked here
--------------

The SRAM views are typical only, so paths through the macros and the macro
power are estimates; the DRC deck ran on 44 of 216 windows.
