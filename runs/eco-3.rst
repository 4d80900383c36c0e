Third ECO run: clock moves by arrival, hold by extracted timing
===============================================================

Commit e6e9ebf, on the layout of signoff-5. The ECO read the hot spots from
signoff-5's voltage files and ran its three stages, then the sign-off
command ran on its layout: ``SIGNOFF PASS cpr_top_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults``. The project's eight checks
passed on the same layout.

Changes against eco-2
---------------------

The review of release 1.0 found that the moved lane buffers cost 5.6 ps of
setup (a leaf moved 22.5 um launched the worst path 58 ps after its
capture) and that 179 hold buffers were added to restore a 10 ps margin on a
global-route estimate. The clock stage now times up to eight free places
for each buffer and takes the one where its latest sink moves least, needs a
via stack within 3 um on both rails at the new place, and repairs hold only
below 1 ps on the extracted ECO.

A trial on release 1.0's own base (the layout of signoff-4) came first:
setup +25.2 ps, hold +7.6 ps, skew 26.5 ps, 1.418% drop, all 74 lane
buffers out of the array and no hold buffer, against eco-2's +20.9 ps,
+9.7 ps, 33.2 ps, 1.42%, 5 and 179. A version without the rail rule put a
leaf on a VSS rail segment with no stack between x 75.9 and 124.5 um and
read 13.0 mV (1.86%), which is why the rule is there.

Hot spots and straps
--------------------

21 tiles, 16 of VDD and 5 of VSS. The VSS tiles are the pin channels at the
south and north edges and bank supply points at the west edge. From
``reports/straps.txt``:

.. code-block:: text

   tile VSS 20-30 0-10 um (11.10 mV): 1 new straps
   tile VSS 20-30 110-120 um (11.09 mV): 1 new straps
   edge south: M8 strap for VSS from 0.000 to 49.500 um, 1.250 um wide, 27 vias
   edge south: M8 strap for VDD from 50.500 to 174.150 um, 1.250 um wide, 69 vias
   edge west: M9 strap for VSS from 0.000 to 44.500 um, 1.250 um wide, 9 vias
   straps 4
   rail_stacks 10
   edge_vias 118

Clock moves
-----------

From ``reports/clock_moves.txt``: 64 lane buffers and 23 hot-tile buffers
moved, two of them upsized from BUFx6f to BUFx12f for the longer wire, and
none of the 254 tree buffers is left in the lane array. The lane moves have
a median of 7.8 um and a largest of 20.1 um. Mean sink arrival at SS on
placement parasitics: 13 earlier, 13 within 2 ps, 16 within 5 ps, 22 within
10 ps, none later than that. The worst is clkbuf_leaf_56__06372_:

.. code-block:: text

   moved clkbuf_leaf_56__06372_ BUFx12f_ASAP7_75t_R from 157.572 89.775 to 157.734 79.515 (10.42 um, lane array) sinks 43 arrival 326.7 to 335.3 ps (+8.6, worst sink +9.8)
   stays clkbuf_leaf_27_clk at 1.944 68.445 (no free site in its tile nearer the strap)
   in_lane_array_after 0
   hold_before_repair_ps 5.9
   hold_buffers 0

Four hot-tile buffers stay, since no free site in their tile lies nearer the
strap.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - eco-2 (release 1.0)
     - signoff-5 (start)
     - eco-3
   * - setup, func SS / TT / FF
     - +20.9 / +139.6 / +196.0 ps
     - +19.2 / +136.1 / +197.7 ps
     - +15.2 / +135.3 / +198.0 ps
   * - setup, shift SS
     - +70.7 ps
     - +75.5 ps
     - +75.7 ps
   * - hold, func SS / TT / FF (shift the same)
     - +28.8 / +19.3 / +9.7 ps
     - +27.1 / +18.5 / +10.3 ps
     - +27.1 / +18.5 / +5.5 ps
   * - clock skew (sign-off; own check)
     - 33.2 ps
     - 22.7 ps
     - 26.0 ps; 29.7 ps
   * - drop VDD / VSS
     - 9.09 / 9.93 mV (1.42%)
     - 9.50 / 11.10 mV (1.59%)
     - 8.86 / 9.90 mV (1.41%)
   * - lane buffers in the array
     - 5
     - 64
     - 0
   * - cells moved, resized, added
     - 83, 0, 179
     - 
     - 87, 2, 0

Setup and hold lost
-------------------

- Setup at SS: the worst path is the same as in signoff-5,
  ``m_res_tready`` to ``u_regs.results_q[10]``, now +15.2 ps. Its data
  path and capture clock are the same to 0.4 ps. The port's 445 ps counts
  from the register that the constraints take as the mean clock arrival,
  ``u_result.out_beat[16]`` at 316.8 ps in signoff-5 and
  ``u_comb.high_ii[0][11]`` at 320.5 ps here, after the moves made the lane
  array's clock 3.2 ps later on average. That reference is the 4.0 ps.
  Against release 1.0's eco-2 the other 1.7 ps of the 5.7 ps lost come from
  signoff-5, whose record explains them.
- Hold at FF: ``u_reduce.group_cost[3][0]`` to ``g_lane[14].square[16]``
  went from +10.3 to +5.5 ps, because lane 14's leaf moved and its clock
  arrives about 5 ps later. The ECO repairs hold only below 1 ps on its
  extracted timing, which read +5.9 ps, so it added no buffer. Release 1.0
  held +9.7 ps only through its 179 buffers.

Map of the static drop
----------------------

``python3 scripts/ir_map.py 0.7 10 ir/VDD.voltage.csv ir/VSS.voltage.csv``
on the voltage files of ``cpr_top_eco`` from run record-1.1, which repeated
this run at the same inputs with the same figures.

.. code-block:: text

   VDD: worst drop 8.86 mV (1.27% of 0.70 V) in the tile at x 50-60 um, y 20-30 um, 242270 points
   worst drop per 10 um tile in mV, north up, west left
      .    .  4.3    .    .    .    .  8.6    .    .  4.0  2.4  4.0  5.3  4.7  5.7  4.8  4.8
      .    .  3.3    .    .    .    .  7.5    .    .  5.0  4.6  4.1  4.4  5.6  5.8  5.5  5.3
    4.4    .  4.6  7.8    .  8.5    .  7.2    .  7.7  5.6  5.2  5.1  4.9  4.8  4.6  5.8  5.5
      .    .  5.9    .    .    .    .  7.0    .    .  6.2  6.5  6.4  6.0  5.0  4.6  4.5  4.2
    5.5  5.8  5.6  5.7  5.7  5.3  5.2  6.4  6.6  7.1  7.1  8.0  5.9  6.1  6.0  5.0  4.7  3.7
    8.7  6.3  6.7  5.8  5.8  5.9  5.2  6.7  7.2  7.4  7.4    .  6.8  6.1  5.6  4.7  3.7  3.0
    7.1  6.7  6.3  5.8  5.5  4.9  5.0  5.9  6.5  7.2  7.2    .  5.6  6.0  5.4  3.9  2.7  2.2
    6.6  6.6  6.2  6.0  6.3  5.6  5.7  6.3  6.7  7.6  7.5  8.1  6.4  6.1  5.4  4.5  3.7  3.6
      .    .  5.8    .    .    .    .  6.9    .    .  7.3  6.0  6.1  6.7  5.4  4.3  4.0  4.0
    5.0    .  5.3  8.1    .  8.9    .  7.1    .  8.0  7.3  7.4  5.2  5.2  5.6  5.4  4.8  4.3
      .    .  4.7    .    .    .    .  7.4    .    .  5.5  5.4  5.0  4.7  4.7  6.6  5.4  4.6
      .    .  4.6    .    .    .    .  8.6    .    .  3.8  3.1  3.5  4.3  4.6  4.8  4.7  4.6

   VSS: worst drop 9.90 mV (1.41% of 0.70 V) in the tile at x 20-30 um, y 0-10 um, 242270 points
   worst drop per 10 um tile in mV, north up, west left
      .    .  9.9    .    .    .    .  6.1    .    .  7.8  7.0  6.8  5.6  4.5  3.2  2.6  2.4
      .    .  8.3    .    .    .    .  5.4    .    .  7.7  7.2  6.1  5.1  4.6  4.2  2.9  2.5
    9.4    .  8.2  8.6    .  6.3    .  5.9    .  7.6  7.3  7.5  6.1  5.5  4.5  3.9  4.2  4.1
      .    .  8.1    .    .    .    .  6.1    .    .  6.8  6.8  6.5  5.6  4.8  4.3  4.2  3.9
    4.9  5.3  6.5  6.4  6.5  6.4  6.3  6.2  5.7  5.6  5.5  5.9  5.0  5.6  5.4  5.2  5.3  4.4
    5.4  5.1  5.9  6.5  6.8  7.3  7.1  6.7  6.6  5.5  5.4    .  5.7  5.1  5.4  5.4  5.0  4.4
    3.8  4.7  5.7  6.3  6.6  7.0  6.3  5.9  5.6  5.1  4.9    .  4.1  5.4  4.9  5.3  4.5  4.4
    4.9  5.9  6.2  6.5  7.1  6.7  6.4  6.0  5.6  5.9  5.8  5.1  4.5  5.2  5.3  5.1  4.9  4.3
      .    .  7.6    .    .    .    .  6.0    .    .  7.3  6.3  5.9  6.3  5.2  4.9  3.9  3.7
    9.7    .  8.1  9.2    .  6.9    .  5.8    .  7.8  7.6  7.5  5.9  5.2  5.2  3.9  3.7  3.5
      .    .  8.7    .    .    .    .  5.5    .    .  7.1  6.8  6.7  6.0  4.4  4.3  3.2  2.5
      .    .  9.9    .    .    .    .  6.5    .    .  7.2  7.1  6.3  5.1  4.3  3.3  2.4  2.1

Unchecked here
--------------

The SRAM views are typical only, so paths through the macros and the macro
power are estimates; the DRC deck ran on 44 of 216 windows.
