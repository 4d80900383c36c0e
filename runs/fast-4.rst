1.25 GHz grade re-spun with cpr_top's pins: recorded sign-off run
=================================================================

The grade's layout was rebuilt from its released synthesised netlist
(release 1.2, unchanged, since no path asked for an RTL change) with every
one of its 246 pins on the layer, place and size of ``cpr_top``'s pin
placement. The flow gained two level settings: setup repair aims 13 ps over
zero, because the flow reads setup about 6.6 ps under sign-off and repair
stops near zero, and hold repair takes its own margin at the fast corner.
Each run took the flow from the floorplan to the GDS with 8 threads and
``make signoff-fast`` signed it off.

First trial
-----------

The first trial kept hold repair at 11.5 ps, as planned. Sign-off passed
every check but one goal:

.. code-block:: text

   figures: ... setup_slack_ns=0.032136 hold_slack_ns=0.009952 ...
   SIGNOFF FAIL cpr_top_fast (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The worst hold path ran from ``u_comb.high_qi[0][13]`` to the scan input of
``u_comb.product_qi[0][21]`` at the fast corner, +9.95 ps against the
+10 ps goal. The flow had repaired hold to 11.5 ps on the global routes,
read +10.4 ps after the second global route and +10.6 ps on the detailed
routes, so the routes took about 0.9 ps after the last repair, and
sign-off read another 0.65 ps less. The margin now covers both, with
1.5 ps to spare, at 13 ps (commit fb785b8). Nothing else changed.

Recorded run
------------

Commit fb785b8 with the views of commit e417edb. ``make signoff-fast
SIGNOFF_FLAGS="--record -j 8"`` wrote the grade's hand-off views from the
new layout and signed off:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   figures: ... cell_area_um2=5533.2 wire_length_um=2.6679e+05 power_mw=78.398 period_ns=0.8 setup_slack_ns=0.03361 hold_slack_ns=0.011463 ...
   SIGNOFF PASS cpr_top_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make checks-fast`` passed all eight of the project's checks on the final
layout, the floorplan check with ``pin place: 246 ports as in
build/pnr/3_pins.def``. ``make drop-in`` found the grade's abstract equal
to revision B's: 248 pins (supplies included) with 1,556 shapes, the size
and 15 obstruction layers. The moved-pin bad cases of both checks fail as
they must (``FAIL pin-place: s_est_tvalid is on M4 (0.000 58.416) ...``
and one drop-in finding for ``m_res_tvalid``).

Paths by class
--------------

``make path-classes-fast`` on sign-off's parasitics, beside run fast-2's
layout read the same way:

.. list-table::
   :header-rows: 1

   * - class
     - fast-2
     - fast-4
   * - combiner
     - +23.0 ps
     - +29.9 ps
   * - lane residual, square, accumulate
     - +22.0 ps
     - +33.4 ps
   * - estimate writer
     - +35.4 ps
     - +39.7 ps
   * - reduction and running best
     - +20.0 ps
     - +40.3 ps
   * - memories
     - +26.6 ps
     - +51.7 ps
   * - CORDIC
     - +31.7 ps
     - +55.6 ps
   * - result unit
     - +24.6 ps
     - +56.0 ps
   * - ``RESULTS`` counter
     - +59.3 ps
     - +61.7 ps
   * - ``m_res_tready`` into the result unit
     - +22.4 ps
     - +68.1 ps
   * - ``hclk`` to ``clk`` crossings
     - +86.6 ps
     - +75.2 ps
   * - estimate stream inputs
     - +23.7 ps
     - +124.7 ps
   * - bank reads to combiner
     - +282.0 ps
     - +269.1 ps

Port budgets, worst path of each:

.. list-table::
   :header-rows: 1

   * - port budget
     - fast-2
     - fast-4
   * - estimate stream in
     - +23.7 ps, ``s_est_tvalid`` to ``u_writer.entry_data[0][25]``
     - +95.2 ps, ``s_est_tvalid`` to ``u_writer.ready_q``
   * - estimate stream out (``s_est_tready``)
     - +82.9 ps
     - +98.9 ps
   * - result stream in (``m_res_tready``)
     - +22.4 ps
     - +68.1 ps
   * - result stream out
     - +76.5 ps
     - +88.6 ps
   * - AHB-Lite in, out
     - +513.4 ps, +502.3 ps
     - +507.5 ps, +472.9 ps
   * - ``hresetn``
     - +500.5 ps
     - +483.5 ps

The estimate stream was to be the pins' cost (about -11 ps when scaled
from ``cpr_top``). It is the class that gained most. ``s_est_tvalid``
stands within 1 um of its place in the released grade, and the writer's
entry registers sit as close to it as before, so the pins did not move
this path. What moved it is the setup margin: in fast-2 repair had left
this path and the result stream's near zero in the flow, and now every
path is repaired to 13 ps there. No placement guidance of the writer's
input side, no buffering of ``s_est_tvalid`` beyond the flow's and no RTL
change was made, because no path came near the +19 ps floor; the closest
class is the combiner at +29.9 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - fast-2 (release 1.2)
     - fast-4 (release 1.7)
   * - pins
     - by wire length, 240 of 246 away from ``cpr_top``'s places
     - all 246 at ``cpr_top``'s places, layers and sizes
   * - setup, func at SS, TT, FF
     - +22.2, +137.4, +197.0 ps
     - +33.6, +163.2, +209.7 ps
   * - setup, shift at SS
     - +90.5 ps
     - +76.2 ps
   * - hold, func at SS, TT, FF
     - +29.9, +18.2, +10.8 ps
     - +26.2, +20.4, +11.5 ps
   * - hold, shift at FF
     - +10.8 ps
     - +11.5 ps
   * - ``clk`` skew and insertion at SS (own check)
     - 25.5 ps, 298 to 324 ps
     - 37.5 ps, 298 to 336 ps
   * - ``clk`` skew, port-register skew (sign-off)
     - 24.0 ps, 7.2 ps
     - 34.3 ps, 12.4 ps
   * - ``hclk`` insertion at SS (own check)
     - 159 to 166 ps
     - 194 to 198 ps
   * - drop VDD, worst tile
     - 1.79%, x 60-80 um, y 0-20 um
     - 1.70%, x 60-80 um, y 0-20 um
   * - drop VSS, worst tile
     - 1.93%, x 20-40 um, y 0-20 um
     - 1.92%, x 20-40 um, y 0-20 um
   * - power on the virus window
     - 78.36 mW (macros 61.22, clock 2.96)
     - 78.40 mW (macros 61.22, clock 2.94)
   * - SLVT share
     - 12.3%
     - 14.6%
   * - placed cells, cell area
     - 36,542, 5,489.2 um2
     - 36,892, 5,533.2 um2
   * - utilisation
     - 58.94%
     - 59.16%
   * - wire length, vias
     - 267,740 um, 365,523
     - 266,794 um, 366,644
   * - spare reach (own check)
     - 17.93 um, 41 clusters
     - 18.09 um, 44 clusters
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - mutants, coverage
     - 28 of 30, 18 of 20; 99.77%, 99.48%
     - the same

The two margins cost 350 cells (44 um2) and 2.3 points of SLVT against
fast-2, for 11.4 ps more setup at SS and 0.7 ps more hold at FF. The
tree's insertion grew by 12 ps at its late end and the skew from 25.5 to
37.5 ps, within the 80 ps limit. The shift mode lost 14 ps of setup at SS
and keeps 76 ps.

Fabric clock insertion
----------------------

The ``hclk`` insertion at SS rose from 159 to 166 ps (fast-2) to 194 to
198 ps. The rise was already in the tree as first built, before routing
(153.6 to 159.7 ps against 189.2 to 194.3 ps in the tree builder's log),
so it comes from where the sinks were placed and not from the routes. Both
trees have 84 sinks and a ``BUFx12f`` root. The ``hclk`` pin moved 14.8 um
south with the AHB-Lite pins, and the AHB registers moved with it, so the
distance from the pin to the sinks' centre stayed 37 to 38 um.

What changed is the spread of the leaves. Eight write-data registers
(``u_ahb.req_wdata_q`` bits 17, 18, 19, 21, 27, 28, 30 and 31) were placed
at x 90.6 to 99.4 um, part of the way toward their ``clk`` loads
(``u_regs.base_q``, x about 135 um), where fast-2 and fast-3's placement
with the grade's own pins had them at x 57 to 59 um. The tree builder
answered the wider spread with a root buffer 42 um from the pin in place of
21 um, and one more buffer level for 10 sinks. The first three stages
account for 27.8 ps of the 33.7 ps mean rise, 12 ps of it on the longer
wire from the pin, which the interface constraints drive with a weak
buffer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``hclk`` tree
     - fast-2
     - fast-4
   * - insertion at SS, extracted (mean)
     - 158.9 to 165.7 ps (162.6)
     - 194.1 to 198.3 ps (196.3)
   * - sinks, their span in x
     - 84, 75.8 um
     - 84, 99.0 um
   * - root buffer's distance from the pin
     - 20.7 um
     - 42.2 um
   * - root net wire, loads
     - 58.4 um, 4
     - 84.1 um, 6
   * - buffers, leaf buffers
     - 21, 15
     - 18, 11
   * - cells from pin to sink
     - 4 for all sinks
     - 4 for 74 sinks, 5 for 10
   * - mean stage delay, pin to root, root, first level
     - 21.0, 44.4, 35.6 ps
     - 33.2, 52.6, 43.0 ps

The tree stage was repeated in memory on each placement, where unchanged
it gives the flow's log lines exactly. Moving the eight registers to the
other layout's places changed the tree by -48.7 ps (fast-4) and +18.4 ps
(fast-2), while moving the pin alone changed it by -20.4 and +2.2 ps, so
the leaf spread is the cause. These trial trees were neither legalised nor
routed, and their figures are estimates. Why placement took the eight
registers east with ``cpr_top``'s pins cannot be told from one placement
per pin set. ``hclk`` has no insertion or skew limit, and the AHB-Lite
budgets count from its mean arrival (+507.5 ps in and +472.9 ps out,
against +513.4 and +502.3 ps in fast-2).

Drop map
--------

``python3 scripts/ir_map.py 0.7 20 ir/VDD.voltage.csv ir/VSS.voltage.csv``
on the sign-off output, worst drop in mV per 20 um tile, north up:

.. code-block:: text

   VDD: worst drop 11.87 mV (1.70% of 0.70 V) in the tile at x 60-80 um, y 0-20 um
      .  5.5    . 10.0    .  6.3  6.1  6.2  6.2
    4.9  8.7  9.5 11.6  8.6  7.9  7.6  6.6  6.0
    7.7  7.1  6.3  6.9  7.7  9.0  7.9  6.3  5.4
    8.4  7.4  6.9  7.4  8.5  9.0  6.8  5.8  3.9
    5.6  9.2 10.1  8.5  9.1  7.2  6.8  6.1  5.0
      .  6.5    . 11.9    .  5.9  6.2  5.7  6.1

   VSS: worst drop 13.47 mV (1.92% of 0.70 V) in the tile at x 20-40 um, y 0-20 um
      . 12.4    .  7.2    . 10.0  8.0  5.3  3.1
   10.4  9.6  7.1 10.5  8.5 13.4 10.4  5.9  5.3
    5.6  7.7  7.3  6.9  6.3  6.7  7.2  6.0  5.6
    6.6  7.5  7.9  8.2  6.9  6.5  6.0  6.2  5.2
   10.9 10.3  7.6  7.5  8.7  8.3  7.0  4.9  4.2
      . 13.5    .  9.8    .  8.4  7.5  5.2  3.4

The worst tiles stay in the bank pin channels at the south edge, as in
fast-2. One VSS tile north of the centre (x 100-120 um, y 80-100 um, beside
the phase tables) rose from 10.2 to 13.4 mV. Both rails keep 0.48 points
or more under the 2.4% limit, so the map calls for neither the ECO's
straps nor its clock spreading, and the grade's flow has neither.

Files
-----

Final DEF ``d9526c2a``, GDS ``8b43ba34``; the synthesised netlist is
release 1.2's (``0bc85fc9``). A second build into another folder gave the
same DEF and GDS byte for byte. ``doc/images/layout_fast.png`` is drawn from
this layout.

Not run
-------

- Placement guidance of the writer's input side and the
  ``s_est_tvalid`` restructuring that the plan held ready, since no path
  asked for them (above). The guidance was later tried at placement in run
  fast-5 and not kept.
- A gate-level comparison of the new layout's netlist with the released
  grade's beyond what sign-off runs: both come from the same synthesised
  netlist, and sign-off's equivalence check passed on this one.
