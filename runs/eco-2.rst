Second ECO run: the recorded IR-drop ECO
========================================

Commit 426dbec, in the same ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout as signoff-4. The ECO read the hot spots from signoff-4's
voltage files and ran its three stages, then the sign-off command ran on its
layout: ``SIGNOFF PASS cpr_top_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. The project's own checks ran on the same
layout.

Hot spots treated
-----------------

Tiles of 10 um whose worst drop reaches 80% of the rail's worst
(``build/eco/hotspots.tsv``):

.. code-block:: text

   tile VDD 70.0 0.0 80.0 10.0 10.19
   tile VDD 70.0 110.0 80.0 120.0 9.43
   tile VDD 50.0 20.0 60.0 30.0 9.00
   tile VDD 70.0 100.0 80.0 110.0 8.75
   tile VDD 0.0 60.0 10.0 70.0 8.61
   tile VDD 50.0 90.0 60.0 100.0 8.52
   tile VDD 30.0 20.0 40.0 30.0 8.21
   tile VDD 90.0 20.0 100.0 30.0 8.18
   tile VSS 20.0 0.0 30.0 10.0 11.05
   tile VSS 20.0 110.0 30.0 120.0 10.80
   tile VSS 0.0 20.0 10.0 30.0 9.83
   tile VSS 0.0 90.0 10.0 100.0 9.39
   tile VSS 30.0 20.0 40.0 30.0 9.23
   tile VSS 20.0 10.0 30.0 20.0 9.02

Six of them are the supply points of bank macros at the die edges. The rest
are rows of the pin channels between facing banks, where a bank's clock
buffer stands at the far end of a rail from its only via stack.

What was added and moved
------------------------

From ``reports/straps.txt`` and ``reports/clock_moves.txt``:

.. code-block:: text

   strap VDD x 4.572 y 60.137-62.530: 2 rail stacks, fed from M6 at y 60.297, for the pin at 3.780 62.370 (8.61 mV)
   strap VSS x 24.252 y 0.353-2.320: 2 rail stacks, fed from M6 at y 0.513, for the pin at 24.354 2.160 (11.05 mV)
   strap VSS x 25.596 y 0.353-2.320: 2 rail stacks, fed from M6 at y 0.513, for the pin at 25.650 2.160 (11.03 mV)
   strap VSS x 25.788 y 113.753-115.720: 1 rail stacks, fed from M6 at y 113.913, for the pin at 25.785 115.560 (10.72 mV)
   edge south: M8 strap for VSS from 0.000 to 49.500 um, 1.250 um wide, 27 vias
   edge south: M8 strap for VDD from 50.500 to 174.150 um, 1.250 um wide, 69 vias
   edge north: 0.400 um between the edge and the first M8 strap, no room
   edge west: M9 strap for VSS from 0.000 to 44.500 um, 1.250 um wide, 9 vias
   edge west: M9 strap for VDD from 45.500 to 79.500 um, 1.250 um wide, 6 vias
   edge west: M9 strap for VSS from 80.500 to 116.100 um, 1.250 um wide, 7 vias
   edge east: 1.250 um between the edge and the first M9 strap, no room
   straps 4
   rail_stacks 7
   m5_m6_vias 4
   edge_straps 5
   edge_vias 118
   tree_buffers 238
   in_lane_array_before 74
   in_lane_array_after 5
   nets_rerouted 454
   hold_buffers 179
   hold_before_repair_ps 5.9
   hold_after_repair_ps 11.0

- Four M5 straps with seven rail via stacks found room in the hot tiles. The
  other hot pins had no free place within 2 um: in the pin channels the
  bank pins' M4 wires take every track next to the rails, and the via
  stack's M4 pad would short them. The macros' own supply points need no
  strap of this kind.
- Five edge straps: VSS and VDD on M8 in the band between the south edge and
  the first M8 strap, and three on M9 between the west edge and the first M9
  strap, with 118 vias. The north and east bands are narrower than the
  spacing to the first strap allows.
- 83 clock tree buffers moved: 69 out of the lane array (up to 24 um), and
  14 in hot tiles beside a via stack of their rail (up to 5 um). Five stay
  in lane-array bins, where the placer found no free site nearer.
- The hold repair after the moves added 179 delay buffers; no cell of the
  start was resized, moved or removed (frozen: ``cells_added 179,
  cells_removed 0, cells_resized 0, cells_moved 83, nets_rerouted 473``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - cpr_top (signoff-4)
     - cpr_top_eco (this run)
     - target
   * - worst drop, VDD
     - 10.19 mV (1.46%)
     - 9.09 mV (1.30%)
     - at most 9.37 mV
   * - worst drop, VSS
     - 11.05 mV (1.58%)
     - 9.93 mV (1.42%)
     - at most 10.16 mV
   * - ir_drop_pct (sign-off goal)
     - 1.58%
     - 1.42%
     - at most 1.45%
   * - worst tile, VDD / VSS
     - x 70-80, y 0-10 / x 20-30, y 0-10
     - the same tiles
     -
   * - setup slack, func SS / TT / FF
     - +26.5 / +143.1 / +199.8 ps
     - +20.9 / +139.6 / +196.0 ps
     - not negative
   * - setup slack, shift SS
     - +70.7 ps
     - +70.7 ps
     - not negative
   * - hold slack, SS / TT / FF
     - +23.2 / +19.3 / +10.0 ps
     - +28.8 / +19.3 / +9.7 ps
     - not negative
   * - clock skew, sign-off / own check over all clk sinks (SS)
     - 22.0 / 22.5 ps
     - 33.2 / 33.8 ps
     - within 80 ps
   * - clock latency, clock-pin slew at TT
     - 277 ps, 39.1 ps
     - 281 ps, 39.1 ps
     -
   * - clock buffers in the lane array (own check)
     - 74 of 238
     - 5 of 238
     - at most 7
   * - power in the virus window
     - 69.92 mW
     - 69.97 mW
     -
   * - placed cells, utilisation
     - 34,512, 57.64%
     - 34,691, 57.70%
     -
   * - router violations, DRC, LVS, frozen
     - 0, pass, pass, not applicable
     - 0, pass, pass, pass
     - clean

The worst setup path is now inside a lane accumulator,
``u_search.g_lane[13].u_lane.cost[0]`` to ``cost[27]``, launched through
``clkbuf_leaf_79__06372_``, which moved 22.5 um out of the array, so its
registers are clocked about 58 ps later than the capturing ones:

.. code-block:: text

   0.3098 ^ clkbuf_leaf_79__06372_/Y  (launch leaf)
   1.1406 ^ clkbuf_leaf_71__06372_/Y  (capture leaf, one period later)
   0.0209   slack (MET)

That is the 5.6 ps of setup that the ECO costs. The worst hold path at FF
(+9.7 ps) runs from the writer, ``u_writer.entry_user[1][0]``, to the
register file, ``u_regs.offset_q[21][0]``; the hold repair had brought every
path to the flow's 10 ps margin on its own estimate.

Map of the static drop after the ECO
------------------------------------

``python3 scripts/ir_map.py 0.7 10 ir/VDD.voltage.csv ir/VSS.voltage.csv``
on this run's voltage files.

.. code-block:: text

   VDD: worst drop 9.09 mV (1.30% of 0.70 V) in the tile at x 70-80 um, y 0-10 um, 243668 points
   worst drop per 10 um tile in mV, north up, west left
      .    .  4.2    .    .    .    .  8.8    .    .  3.9  2.4  4.0  4.8  5.0  4.7  5.2  5.3
      .    .  3.3    .    .    .    .  8.7    .    .  4.8  4.5  3.9  4.4  5.3  5.4  5.1  4.9
    4.4    .  4.5  7.8    .  8.5    .  7.2    .  7.7  5.5  5.1  5.2  4.8  4.7  5.2  4.7  4.7
      .    .  5.7    .    .    .    .  7.4    .    .  6.5  6.4  6.3  6.2  4.9  4.6  4.7  4.3
    5.4  5.7  5.6  5.7  5.6  5.2  5.2  6.4  6.9  6.9  6.7  8.0  6.6  6.7  5.5  4.5  4.1  3.7
    7.3  6.2  5.9  5.9  5.6  5.9  5.2  6.4  6.8  7.3  6.9    .  5.9  6.2  5.5  4.5  3.4  2.8
    7.3  6.7  6.1  5.8  5.5  4.9  5.0  6.4  7.9  7.6  7.6    .  6.3  5.9  5.2  3.7  2.9  2.3
    6.7  6.6  6.4  5.8  5.8  5.5  5.7  6.3  6.5  6.7  6.7  8.1  6.5  6.0  5.7  3.8  3.5  3.4
      .    .  6.2    .    .    .    .  6.8    .    .  6.3  5.9  6.1  5.5  4.7  4.7  4.8  3.8
    5.0    .  5.3  8.1    .  8.8    .  7.1    .  8.0  6.8  6.1  6.0  5.1  5.5  5.0  4.6  4.5
      .    .  4.6    .    .    .    .  7.2    .    .  5.4  5.3  4.8  4.8  4.8  5.2  5.0  4.5
      .    .  4.7    .    .    .    .  9.1    .    .  3.8  3.1  4.1  4.5  4.6  4.7  4.7  4.6
   
   VSS: worst drop 9.93 mV (1.42% of 0.70 V) in the tile at x 20-30 um, y 0-10 um, 243668 points
   worst drop per 10 um tile in mV, north up, west left
      .    .  9.7    .    .    .    .  6.2    .    .  7.3  6.9  6.5  5.3  4.3  2.9  2.0  2.1
      .    .  8.7    .    .    .    .  6.3    .    .  7.2  7.3  6.6  5.1  4.3  3.8  2.7  2.4
    9.4    .  8.0  8.6    .  6.3    .  5.8    .  7.6  6.9  6.6  6.1  5.2  4.6  4.0  3.5  3.2
      .    .  7.7    .    .    .    .  6.3    .    .  6.7  6.7  6.4  6.3  4.8  4.2  4.0  3.8
    4.9  5.3  6.5  6.3  6.4  6.4  6.2  6.1  5.9  5.9  5.3  5.9  5.7  6.1  5.1  4.8  4.6  4.4
    4.6  5.2  5.8  6.3  6.7  7.2  6.9  6.6  6.6  5.5  4.9    .  4.8  5.1  5.4  5.1  4.7  4.4
    4.4  4.5  5.6  6.2  6.4  6.5  6.3  6.8  7.3  5.3  5.3    .  4.6  5.7  5.0  4.9  4.6  4.4
    4.7  5.4  6.2  6.4  6.7  6.6  6.3  6.0  5.6  5.0  4.5  5.1  5.4  5.4  5.2  3.9  4.4  4.4
      .    .  7.7    .    .    .    .  6.0    .    .  6.3  6.0  6.2  5.3  4.4  4.6  4.3  3.8
    9.6    .  8.1  9.2    .  6.8    .  5.8    .  7.8  7.1  6.8  6.4  5.1  5.2  4.6  3.7  3.5
      .    .  8.8    .    .    .    .  5.5    .    .  7.1  6.8  6.0  5.8  4.4  4.1  3.2  2.5
      .    .  9.9    .    .    .    .  7.1    .    .  7.2  7.3  6.4  5.7  4.3  3.3  2.4  2.0
   
The worst tiles are still the south pin channels, now 1 mV lower. What
remains there is the drop of the M8 and M9 mesh between these tiles and the
nearest bumps of each rail (35 to 50 um away), which no free track near the
tile can shorten. A further step would need wider M8 and M9 straps over the
bank rows, for which the first grid, packed at the least spacing, leaves no
room.

Unchecked here
--------------

The drop and power rest on the given SRAM power figures and typical-only
SRAM views, so they are estimates. The DRC deck ran on 44 of 216 windows.
