Cost-down derivative: sign-off
==============================

Commit 38830e5: the level as in run small-1 with the placement density of
0.73, which global placement now takes as given. ``make small-place``,
``small-route`` and ``small-gds`` rebuilt the level with 8 threads, and the
sign-off command ran on it. That first run failed only the record check; a
second run of the same build with ``--record`` wrote the level's row into
``runs/signoff.csv`` (commit 496a391)::

   SIGNOFF FAIL cpr_top_small (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top_small: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs gave the same figures. ``make checks-small`` then ran the
project's checks on the final layout::

   PASS scan: 8 chains, 5764 flops, 940 cycles shifted
   PASS reset-x: 4 control outputs known in 577 samples over 400 clk cycles after reset
   PASS slvt: SLVT is 11.0% of 35008 logic cells, limit 32%
   PASS clock-tree: clk skew 32.4 ps at slow (insertion 288 to 321 ps, latest u_comb.high_iq[0][23]$_DFFE_PP_/CLK); hclk skew 5.8 ps at slow (...); limit 80.0 ps on clk; extracted parasitics
   PASS floorplan: utilisation 64.63%, outline 164.862 x 109.890 um, 5764 scan flops
   PASS reset-start: 15 runs (core_reset, fabric_reset, reset_both from random seeds 3682043175, 3675445242, 2115228936; all ones; X)
   PASS clock-gates: no edge while idle in bist, ahb_access, few_peers, core_reset (...)
   PASS spares: farthest register u_search.g_lane[15].u_lane.residual[5]$_DFF_P_ is 18.09 um from a spare cell, reach 20.00 um, 37 clusters
   Project checks: all 8 passed

The floorplan check on the final layout read the pin order of all three
edges as in ``cpr_top``'s pin placement. The constraints set no slew limit
on clock paths; sign-off's clocks check read 39.1 ps at the worst clock pin
at TT against 60 ps, and port-register skew of 9.1 ps on ``clk`` against
44.5 ps.

Placement and routes
--------------------

Global placement ran at 0.73 without raising it. Setup at SS by the flow's
own estimates was +17.1 ps after placement with ideal clocks, +2.2 ps after
the tree and its repair on placement wires (``cpr_top``: +22.7 ps) and
+16.5 ps on the routed and extracted layout (``cpr_top``: +12.6 ps). The
route stage's first global route put its tightest area in
the strip below the gap between north banks 1 and 2, the place that the
plan named (x 46.7 to 49.0, y 58.1 to 60.4 um), and after repair at phase
table 0's west edge (x 102.6 to 104.9, y 58.1 to 60.4 um). Both asked for
102% of what detailed routing can fill, no part of the die was over 100%
(the layout tool's lines in ``tools/log_excerpts.rst``), and the stage
printed::

   Global route overflow: 0
   Global route overflow: 0

``cpr_top``'s route stage read 97% at both routes. Detailed routing ended
with 0 violations. M4 carried 97,822 of 308,104 tracks of the global
route (31.8%, against 28.7% in ``cpr_top``). In the routed M4 wiring the
strip below the pair gap fills 59% of its tracks on average and 65% in its
worst tile (x 45 to 50, y 55 to 60 um), the fullest M4 tile of the die,
against 46% and 54% in ``cpr_top``. The denser placement moved more of the
combiner into the strip than in run small-1 (53% and 61%), and the router
still had room. The read select's first 2:1 level was not moved into the
pin channels, and no pin channel or halo was widened.

The final global route, per layer (``cpr_top``'s M4 demand was 104,138 of
363,372 tracks)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              289467         52665           18.19%             0 /  0 /  0
   M3              415396        109480           26.36%             0 /  0 /  0
   M4              308104         97822           31.75%             0 /  0 /  0
   M5              421385         68599           16.28%             0 /  0 /  0
   M6              319104         78535           24.61%             0 /  0 /  0
   M7              168462         17827           10.58%             0 /  0 /  0
   Total          1921918        424928           22.11%             0 /  0 /  0

The routed M4 map in 10 um tiles (``make small-route-map``, share of the
tracks filled, north up). The strip between the bank rows is the band of
three rows in the middle of the west part, and its middle row, the band
the combiner's registers occupy, holds the fullest tiles::

     0   3  11   1   2   1   2  11   1   0  11  16  13  13  14  10   9
     0   4  12   1   1   1   2  12   1   0  13  17  16  20  17  10   4
     0   4  15   1   0   0   1  11   3   0  17  26  22  14  13  10   6
     0   6  25   2   0   0   2  16   4   0   1   3  13  11  17  13   6
    25  32  26  31  36  47  38  33  18  22   1   1  19  11  17  14   7
    47  57  41  54  60  57  47  45  45  55  19  16  40  25  15  14  10
    25  38  35  36  47  49  41  41  31  31   4   1  18  16  18  17  23
     0   6  23   1   0   0   2  21   3   0   1   1  13  19  13  13  18
     0   4  20   1   0   0   2  17   3   0  24  22  21  13  12  10   7
     0   3  11   1   1   1   1  15   3   0  22  18  16  21  10  11   8
     0   3  10   1   1   1   1  15   3   0  26  18  15  15  15   9   7

``cpr_top``'s strip spreads the same wiring over four rows of tiles, with
its fullest tile at 51%. The placement picture (``make small-image``) shows
the strip, the pair channels and the rows beside the tables filled evenly,
with no cell in a keep-out; it is not committed, and the routed picture is
``doc/images/layout_small.png``.

Repair and hold buffers stand in front of the tables' pin faces as in
``cpr_top``: within 9 um east of the pin faces of tables 0 and 1 there are
89 and 26 ``rebuffer`` and ``hold`` cells, against 96 and 63 in
``cpr_top`` and 136 and 83 in the 1.25 GHz grade. No keep-out or padding
was added there.

Timing
------

.. code-block:: text

   setup/func/SS 0.023618 ns, u_search.g_lane[3].u_lane.cost[0]$_DFF_P_/QN to u_search.g_lane[3].u_lane.cost[27]$_DFF_P_/D
   hold/func/FF 0.010211 ns, u_search.u_reduce.group_cost[4][4]$_DFFE_PP_/QN to u_search.u_reduce.group_lane[4][1]$_DFFE_PP_/SI
   setup/shift/SS 0.10947 ns, u_ahb.req_addr_q[10]$_DFFE_PP_/QN to g_table[1].u_table.u_ram/ce_in

The worst path of each class at SS, from ``make path-classes-small`` and
``make path-classes`` on each level's sign-off parasitics (the project's own
timing session, about 2 ps below sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - ``cpr_top``
     - ``cpr_top_small``
   * - lane arithmetic
     - +20.7 ps
     - +22.9 ps
   * - reduction and best
     - +30.3 ps
     - +24.2 ps
   * - combiner
     - +21.2 ps
     - +27.1 ps
   * - ``RESULTS`` counter
     - +16.9 ps
     - +29.2 ps
   * - estimate writer
     - +44.7 ps
     - +29.5 ps
   * - result unit
     - +25.8 ps
     - +35.8 ps
   * - CORDIC
     - +31.3 ps
     - +36.2 ps
   * - ``m_res_tready`` into the result queue
     - +71.4 ps
     - +50.1 ps
   * - memories
     - +63.9 ps
     - +50.3 ps
   * - estimate stream ports
     - +42.1 ps
     - +87.4 ps
   * - ``hclk`` to ``clk`` crossings
     - +75.5 ps
     - +109.4 ps

The ``RESULTS`` counter, whose margin in ``cpr_top`` rests on which gates
repair remapped, kept +29.2 ps from ``m_res_tready``. No area recovery was
run, so the netlist is revision B's released file and the counter path is
as repair left it.

Drop
----

The sign-off drop map after the tree (``scripts/ir_map.py``, 10 um
tiles)::

   VDD: worst drop 10.74 mV (1.53% of 0.70 V) in the tile at x 100-110 um, y 60-70 um
   VSS: worst drop 12.45 mV (1.78% of 0.70 V) in the tile at x 20-30 um, y 0-10 um

The worst ``VSS`` tiles are the pin channel of the south pair 0 (12.4 mV)
and its north twin (11.4 mV), as in ``cpr_top``, and the worst ``VDD`` tile
is beside phase table 0 (10.7 mV). The lane array stays under 8 mV. The
plan expected 1.8 to 1.95%; the worst rail is 0.62 points under the 2.4%
limit, so neither the ECO's straps nor its clock spreading was moved into
the level's flow.

Before and after
----------------

``cpr_top`` from its sign-off in release 1.2 (run release-1.2, the same
figures as signoff-5); the derivative from this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``cpr_top``
     - ``cpr_top_small``
   * - die
     - 174.150 x 116.100 um, 20,218.8 um2
     - 164.862 x 109.890 um, 18,116.7 um2
   * - utilisation at the floorplan, routed
     - 56.00%, 58.01%
     - 62.47%, 64.63%
   * - rows after keep-outs, cell density in them
     - 11,165.2 um2, 44.63%
     - 9,057.2 um2, 54.95%
   * - cell area, cells (sign-off count)
     - 5,301.2 um2, 35,212
     - 5,288.0 um2, 35,008
   * - spare clusters, cells
     - 41, 586
     - 37, 530
   * - wire length
     - 261,251 um
     - 241,995 um
   * - tightest global-route area
     - 97%
     - 102% (strip below the pair gap; table 0's west edge after repair)
   * - setup at SS, func and shift
     - +19.2 ps, +75.5 ps
     - +23.6 ps, +109.5 ps
   * - hold at FF
     - +10.3 ps
     - +10.2 ps
   * - ``clk`` skew, sign-off and own check
     - 22.7 ps, 26.2 ps
     - 30.7 ps, 32.4 ps
   * - drop, ``VDD`` and ``VSS``
     - 1.36%, 1.59%
     - 1.53%, 1.78%
   * - power at the virus workload
     - 70.13 mW
     - 70.00 mW
   * - SLVT share
     - 9.9%
     - 11.0%

Hand-off
--------

``make handoff-small`` wrote the views into ``build/handoff/small`` from
this layout, and both modes' SDC read back on the hand-off netlist::

   read back func: clocks clk, hclk, setup 16.5 ps, hold 32.7 ps
   read back shift: clocks clk, hclk, setup 96.7 ps, hold 32.7 ps

Not run here: the release's clean build of all five levels, which is run
release-1.3.
