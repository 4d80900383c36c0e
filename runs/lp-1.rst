Power-recovery level: first passes and the levers that stood
============================================================

The working runs of ``cpr_top_lp`` ahead of its sign-off run lp-2, each a
full layout (``make final`` with the level's stages, 4 to 8 threads) and a
``signoff run --only power`` on it, or a whole sign-off run where said. Logic
power is the command's ``power_mw`` less ``macro_power_mw`` (55.07 mW), at
the virus workload in ``func`` at TT. The breakdown of ``cpr_top`` and
revision B is in run power-1.

Clock tree and placement density, on revision B's netlist
----------------------------------------------------------

Three layouts of revision B's netlist with ``cpr_top``'s floorplan told the
clock tree and the density apart before any RTL changed:

=====================================  ===========  =====  ==============  =========
layout                                 logic (mW)   clock  clock buffers   wire (um)
=====================================  ===========  =====  ==============  =========
``cpr_top_rev_b`` (release 1.3)        15.092       2.682  254             261,994
density 0.65, tree as ``cpr_top``      15.081       2.687  (as cpr_top)    258,534
density 0.65, BUFx4-BUFx8 at 80 ps     14.674       2.305  262             253,810
density 0.65, BUFx4-BUFx6f at 110 ps   14.445       2.086  241             252,079
=====================================  ===========  =====  ==============  =========

The density alone gained 0.01 mW. The tree without BUFx12f at 80 ps gained
0.41 mW, almost all of it the buffers' own internal power (0.91 to 0.68 mW)
and the smaller input load of the leaves. The flip-flops drew the same
6.28 mW with either tree. The 110 ps tree gained more on this netlist, but
on the level's netlist the same settings built 381 buffers in one layout
and 273 in another (2.69 and 2.22 mW), and cost up to 8 ps of setup. The
level keeps the 80 ps aim with BUFx4 to BUFx8.

The lane pipeline (lever 1), and why it was dropped
----------------------------------------------------

The first RTL change took the square register and its adder out of each
lane and added the three partials into the accumulator, with one shared
stage of broadcast registers in the search unit, so that the costs kept
their cycle (20 x 24 flip-flops fewer, 33 more). With the 80 ps tree it
gave 13.47 mW: the lanes' flip-flops fell from 4.79 to 3.62 mW, while the
accumulator's logic rose from 0.86 to 1.19 mW, as much as the square adder
had drawn.

The level's rule admits a lever that removes a register ahead of logic only
where a delay-annotated count of one lane shows fewer toggles than revision
B's. ``make lane-toggles`` counts lane 7 over the whole virus window (16,061
cycles) with the routed layout's typical-corner delays and at zero delay:

=============================================  =================  =============  =========
lane 7                                         toggles per cycle  at zero delay  registers
=============================================  =================  =============  =========
revision B (``build/rev_b``)                   389.72             301.99         41.52
partials added into the accumulator            451.18             321.50         31.49
the same with the square sum kept to 23 bits   431.03             300.31         31.49
=============================================  =================  =============  =========

Ten fewer register toggles a cycle are outweighed by the carry-save tree in
front of the accumulator, whose logic toggles 1.45 times as often with its
delays as without (revision B's lane: 1.34). A second form, with the three
partials summed to 23 bits inside the accumulator's cycle, still counted
431. The lever therefore does not stand, and the level keeps revision B's
lane and search unit. Its sign-off run had passed every goal (12.68 mW,
setup +25.7 ps, hold +12.8 ps), so the figure that the command reports
would have hidden about 16% more lane toggles.

The reduction's isolation (lever 5)
-----------------------------------

The reduction's first tree stage compares the lane costs in groups of four
in every cycle, while it takes them in one cycle of 32. Under ``CPR_LP`` the
comparators see zeros outside the valid cycle. Synthesis removed the first
form of this gating, which is unread outside the valid cycle, so the gated
costs carry a ``keep`` attribute. The reduction's logic fell from 0.71 to
0.13 mW. ``make tree-toggles`` counts the stage over the virus window in the
same way as the lane:

====================  =================  =============
first tree stage      toggles per cycle  at zero delay
====================  =================  =============
revision B            895.72             764.46
``cpr_top_lp``        135.91             92.15
====================  =================  =============

The gate in front of the comparators deepens their cone by one level, and
the count falls 6.6 times, so the lever stands.

Bank pin gating (lever 6)
-------------------------

The write data and the address are shared by the eight banks, and every
data and address pin of a bank macro loads its net with 5 fF: 2.56 pF of
write data alone, toggling with every write, drawn by 175 drivers at
0.67 mW. Under ``CPR_LP`` a bank wrapper passes the write data only when
its bank writes and the address only when it is enabled. With revision B's
lanes, the isolation and a 110 ps tree, the writer's logic fell from 1.22 to
0.79 mW, and the drivers on the macro pins to 0.07 mW (13.56 mW in all).

Sizing after routing (lever 3)
------------------------------

The stage ``flow/lp/recover.tcl`` first repaired hold on the extracted
wires. The stock repair padded every end near the margin (803 buffers for
three ends that missed), so it repairs only the ends under the margin (3
buffers). Downsizing then takes each logic cell to the next smaller drive
where the paths through it keep the setup margin and the design keeps the
hold margin, checked after every change; the changed cells' nets are routed
again, hold is repaired once more and the wires are extracted. The first
form checked only the paths through the changed cell and ended at -11.6 ps
after extraction, so every change is now held to the whole design's
margins. On the lane-pipeline netlist it changed 2,314 cells and gained
0.08 mW against the same layout without it (12.68 against 12.76 mW).
It acts only where the routed layout keeps more than its margin of 20 ps
(flow timing) in every path that a cell lies on, so it gains nothing on a
layout that routes tighter.

A compact lane array (lever 4)
-----------------------------

The lane array's blockage held it to the block's average of 44% of its
sites. Held to 58% (under the 60.6% at which the cells fill the rest of the
placeable sites), the level's netlist drew 13.38 mW against 13.66 mW: the
lanes' logic fell from 3.67 to 3.51 mW and their clock from 1.00 to
0.98 mW, and the worst drop stayed beside the banks (VDD 1.51%, VSS
1.77%). The level's netlist routes at 58% without overflow (run lp-2).

Four builds at 58%, 55% and 52% ended the route stage's second global
route, after repair, with one M6 edge in the strip between the bank rows a
track short (x 48.5 or 39.3 um, y 46.2 um, 17 nets on 16 tracks), also with
300 rounds of global routing. They took a netlist that still held the
dropped lane pipeline's RTL (5,282 flip-flops), which had come back into the
working tree, so they say nothing of the level's own netlist; we found this
only afterwards, from the netlist's register count. A region adjustment of
M6 over that strip takes capacity away and does not add it, and raised the
overflow to 6 on the same netlist.

Not taken
---------

- Synthesis with a price on power and the workload's port activity built
  375 clock gates and 3.2% SLVT, missed the clock by 52 ps in its own
  estimate, and its layout overflowed one edge in global routing.
- Leaf clusters bounded by size and span (24 or 30 sinks, 45 or 60 um)
  built 324 and 409 buffers where the tree builder's own choice built 350
  on the same placement.
