First ECO run: a trial on the signoff-3 database
================================================

The three ECO stages (hot spots, straps and vias, clock buffers) ran on the
routed database of signoff-3, with the hot spots taken from that run's
voltage files, and the sign-off command ran on the result with the ECO's
configuration (``signoff run signoff/cpr_top_eco.toml``, uncommitted state
that became commit 49caf7e). The testbench was being edited at the time, and
its reset runs hung in two of the twelve runs, so bench, gatesim and mutants
failed and are not judged here. Everything else passed, frozen included.

Cause and fixes before the trial
--------------------------------

A first pass of the strap stage placed its via stacks with the M3 pads of
two vias overlapping in an L, which the router reported as 14 RECTONLY
violations on M3. Each stack now gets an M3 patch over both pads. A first
pass of the clock stage moved 74 leaf buffers into the few bins next to the
lane array and made a new hot tile there (VSS 5.4 to 8.2 mV at x 130-140 um,
y 10-20 um, drop-analysis copy of the sign-off run). Each bin now takes at
most one buffer and none in a hot tile.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - trial
   * - worst drop, VDD / VSS
     - 10.19 / 11.05 mV
     - 9.05 / 9.92 mV (1.42%)
   * - setup slack, func SS
     - +26.5 ps
     - +20.4 ps
   * - hold slack, FF
     - +10.0 ps
     - +5.8 ps
   * - clock skew (sign-off), clock latency
     - 22.0 ps, 277 ps
     - 33.1 ps, 281 ps
   * - clock buffers in the lane array
     - 74 of 238
     - 5 of 238
   * - router violations, DRC, LVS, frozen
     - 0, pass, pass, not applicable
     - 0, pass, pass, pass

The worst hold path after the trial was a scan path between lanes,
``u_search.g_lane[6].u_lane.low_square[2]`` to the scan input of
``u_search.g_lane[4].u_lane.cost[13]``, whose capture leaf buffer
``clkbuf_leaf_50__06372_`` had moved out of the array and now arrives
later:

.. code-block:: text

   0.1760   data required time
  -0.1818   data arrival time
   0.0058   slack (MET)

Decision
--------

Hold stayed positive, but 5.8 ps leaves less than the 4 to 6 ps that flat
chip timing can take from a block. The clock stage now repairs hold on the
new global routes to the flow's 10 ps margin after the moves, with every
cell of the start held as it is so that only new delay buffers appear. A
first try without that hold let the repair resize and shift 20 of the
flow's own hold buffers, which the frozen check failed; with it, 179 buffers
were added and frozen passed. The next run (eco-2) is the recorded one.
