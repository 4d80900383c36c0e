1.25 GHz grade: sign-off
========================

Commit b873f88: the ``RESULTS`` change (df23b0e) and the grade's routing
setting from fast-1. ``make signoff-fast`` built the level from synthesis to
GDS with 8 threads and signed it off. That first run failed only the record
check, which needs the level's row in ``runs/signoff.csv``. A second run of
the same build with ``--record`` wrote the row:

.. code-block:: text

   SIGNOFF FAIL cpr_top_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs gave the same figures. ``make checks-fast`` then ran the
project's checks on the final layout:

.. code-block:: text

   PASS scan: 8 chains, 5769 flops, 941 cycles shifted
   PASS reset-x: 4 control outputs known in 577 samples over 400 clk cycles after reset
   PASS slvt: SLVT is 12.3% of 36542 logic cells, limit 32%
   PASS clock-tree: clk skew 25.5 ps at slow (insertion 298 to 324 ps, latest u_comb.word_valid$_SDFF_PP0_/CLK); hclk skew 6.8 ps at slow (insertion 159 to 166 ps, ...); limit 80.0 ps on clk; extracted parasitics
   PASS floorplan: utilisation 58.94%, outline 174.150 x 116.100 um, 5769 scan flops
   PASS reset-start: 15 runs (core_reset, fabric_reset, reset_both from random seeds 3026734269, 4273755109, 1844506799; all ones; X)
   PASS clock-gates: no edge while idle in bist, ahb_access, few_peers, core_reset (...)
   Project checks: all 7 passed

The lane-array buffer count belongs to the IR-drop ECO and is not run on the
grade, which has no ECO. The constraints set no slew limit on clock paths,
so the project has no clock-slew check of its own. Sign-off's clock check
read 38.0 ps at the worst clock pin at TT against 60 ps, and port-register
skew of 7.2 ps on ``clk`` against 40 ps.

Timing
------

.. code-block:: text

   setup/func/SS 0.022163 ns, u_search.broadcast_slope[2]$_DFF_P_/QN to u_search.g_lane[11].u_lane.residual[11]$_DFF_P_/D
   hold/func/FF 0.010804 ns, u_search.u_reduce.winner_cost[1]$_DFFE_PP_/QN to u_search.g_lane[19].u_lane.cost[18]$_DFF_P_/SI
   setup/shift/SS 0.090548 ns, u_ahb.req_addr_q[11]$_DFFE_PP_/QN to g_table[1].u_table.u_ram/ce_in

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func
     - hold, func
     - setup, shift
     - hold, shift
   * - SS
     - +22.2 ps
     - +29.9 ps
     - +90.5 ps
     - +29.9 ps
   * - TT
     - +137.4 ps
     - +18.2 ps
     - +295.4 ps
     - +18.2 ps
   * - FF
     - +197.0 ps
     - +10.8 ps
     - +405.9 ps
     - +10.8 ps

Worst path of each class from ``make path-classes-fast`` (the project's own
session, about 2 ps below sign-off), beside ``cpr_top`` at 889 ps from
``make path-classes`` on its sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - class
     - ``cpr_top``, 889 ps
     - ``cpr_top_fast``, 800 ps
   * - reduction and running best
     - +30.3 ps
     - +20.0 ps
   * - lane residual, square, accumulate
     - +20.7 ps
     - +22.0 ps
   * - ``m_res_tready`` into the result queue
     - +71.4 ps
     - +22.4 ps
   * - combiner after the bank read
     - +21.2 ps
     - +23.0 ps
   * - estimate stream inputs
     - +42.1 ps
     - +23.7 ps
   * - result unit
     - +25.8 ps
     - +24.6 ps
   * - CORDIC
     - +31.3 ps
     - +31.7 ps
   * - ``RESULTS`` counter
     - +16.9 ps, from ``m_res_tready``
     - +59.3 ps, ``results_q[0]`` to ``results_q[31]``
   * - ``hclk`` to ``clk`` crossings
     - +75.5 ps
     - +86.6 ps

The RTL change moved the counter's path. In the trial the worst counter path
ran from ``m_res_tready`` with +55.8 ps. Now the port's leg ends at
``u_regs.res_taken_q`` with +151.2 ps of setup, and the counter's own worst
path is its carry chain, +59.3 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpr_top`` (released-1)
     - ``cpr_top_fast``
   * - ``clk`` period
     - 889 ps
     - 800 ps
   * - setup, func SS
     - +19.2 ps
     - +22.2 ps
   * - hold, FF
     - +10.3 ps
     - +10.8 ps
   * - setup, shift SS
     - +75.5 ps
     - +90.5 ps
   * - synthesised cells
     - 31,026
     - 32,195
   * - placed cells, cell area
     - 35,212, 5,301 um2
     - 36,542, 5,489 um2
   * - utilisation
     - 58.01%
     - 58.94%
   * - SLVT share
     - 9.9%
     - 12.3%
   * - ``clk`` skew, insertion at SS
     - 26.2 ps, 304 to 331 ps
     - 25.5 ps, 298 to 324 ps
   * - wire length
     - 261,251 um
     - 267,740 um
   * - power on the virus window
     - 70.13 mW (macros 55.07)
     - 78.36 mW (macros 61.22)
   * - worst drop VDD, VSS
     - 1.36%, 1.59%
     - 1.79%, 1.93%
   * - peer rate at 20 lanes
     - 0.676 a microsecond
     - 0.751 a microsecond

``cpr_top``'s SLVT share and skew come from the project's checks run on its
own final layout for this table. Both levels use the same Vt rules, and the
grade's repair took 2.4 points more SLVT, far from 32%.

Drop map
--------

``python3 scripts/ir_map.py 0.7 20 ir/VDD.voltage.csv ir/VSS.voltage.csv`` on
the sign-off output, worst drop in mV per 20 um tile, north up:

.. code-block:: text

   VDD: worst drop 12.53 mV (1.79% of 0.70 V) in the tile at x 60-80 um, y 0-20 um
      .  6.3    . 11.8    .  4.5  5.1  5.8  6.4
    5.0  8.7  9.5  7.9  8.6  6.7  7.1  6.0  5.7
    9.4  7.0  6.3  7.2  8.3  9.0  7.0  5.9  4.4
    8.0  6.9  6.5  7.4  8.4  9.2  7.3  6.6  4.9
    5.6  9.2 10.1  9.3  9.2  8.1  8.0  6.7  6.3
      .  8.2    . 12.5    .  6.7  7.0  6.5  6.3

   VSS: worst drop 13.49 mV (1.93% of 0.70 V) in the tile at x 20-40 um, y 0-20 um
      . 13.0    .  8.7    .  8.5  7.4  5.0  3.6
   10.5  9.6  7.1  6.7  8.4 10.2 10.2  5.2  4.4
    6.9  7.3  8.2  8.5  6.7  6.5  5.7  5.8  5.4
    5.7  7.2  7.4  7.7  6.3  5.9  6.2  6.3  5.8
   10.9 10.3  7.6  8.4  8.8  8.8  8.0  6.4  4.8
      . 13.5    .  9.6    .  8.9  8.7  5.9  3.8

The worst tiles are the north and south bank pin channels, as in ``cpr_top``;
the lane array in the east third stays under 7.5 mV. With 0.47 points under
the 2.4% limit, the grade needs neither the ECO's straps nor its clock
spreading, and its flow has neither.

Hand-off
--------

``make handoff-fast`` wrote the grade's views into ``build/handoff/fast`` and
read each mode's written SDC back on the hand-off netlist:

.. code-block:: text

   read back func: clocks clk, hclk, setup 13.4 ps, hold 30.8 ps
   read back shift: clocks clk, hclk, setup 75.0 ps, hold 30.8 ps

The written SDC has ``create_clock -period 800`` on ``clk`` and the bounds
``set_max_delay 800`` from ``hclk`` to ``clk`` and from ``rst_n``. The
read-back session's slacks are the flow's extraction with ideal port
drivers, not sign-off's figures.
