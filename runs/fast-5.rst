1.25 GHz grade: guidance of the writer's input side, tried at placement
=======================================================================

The plan expected ``cpr_top``'s pins to bring the estimate stream's input
class to about -11 ps and asked for guidance of the writer's input side.
Run fast-4 showed no such cost, and its record left the guidance untried.
This run tried it at placement, where we judge layout ideas, to learn what
it gains.

Where the writer's input side stands in fast-4
----------------------------------------------

Read from the final layout of fast-4 and its sign-off parasitics at the
slow corner:

* The estimate pins stand on the west edge from y 48.7 to 59.7 um, and
  ``s_est_tvalid`` at y 58.4 um.
* The two entries (128 data, 10 user and 2 last registers) already sit
  against those pins, at x 0.1 to 8.0 um.
* The port's control registers do not. ``ready_q`` stands at x 51.1 um,
  ``count`` at x 81.9 um, ``write_entry`` at 4.4 um and ``read_entry`` at
  7.9 um. Their other loads (the store decision, BIST's hold and the
  ``s_est_tready`` gate) pull them east.
* ``s_est_tvalid`` has one load, its port buffer (BUFx3). The accept gate
  drives four loads, and each entry's enable is a buffer driving 43 to 47
  register muxes (50.2 and 63.7 ps), which the flow's repair put in.

The worst input path, ``s_est_tvalid`` to ``ready_q``, has +95.2 ps, and
the worst path into an entry register has +143.8 ps.

Change tried
------------

A trial patch of the global placement stage, not kept, gave a level an
inclusive region beside a group of ports, reaching 12 um into the core
from their edge and a quarter of that beyond their ends (x 0 to 12 um, y
45.7 to 62.7 um here). ``ready_q``, both bits of ``count``,
``write_entry`` and ``read_entry`` were its members, and other cells could
still use it. The region was removed after global placement, as the lane
array's blockage is, so the legaliser saw none. Everything else was the
flow of commit 7204779 with 8 threads, from the same pins stage.

Buffering of ``s_est_tvalid`` and the entry enables was not tried beyond
the flow's own repair, since the paths through the enables have 48.6 ps
more than the worst input path and the port already has a single load.

Result
------

``make path-classes CLASS_SPEF=placement`` on both placements (estimated
wires, ideal clocks, the grade's ``func`` constraints at the slow corner):

.. list-table::
   :header-rows: 1

   * - class or budget
     - fast-4's flow (as fast-3)
     - with the guide
   * - estimate stream in (worst path)
     - +149.0 ps, to ``ready_q``
     - +173.7 ps, to ``entry_data[1][57]``
   * - estimate stream out
     - +192.5 ps
     - +59.8 ps, ``ready_q`` to ``s_est_tready``
   * - sequencer and BIST
     - +177.8 ps
     - +58.0 ps, ``count[1]`` to ``u_mbist.element[1]``
   * - estimate writer
     - +37.9 ps
     - +35.1 ps
   * - combiner
     - +32.7 ps
     - +22.2 ps
   * - lane arithmetic
     - +28.9 ps
     - +24.3 ps
   * - CORDIC
     - +28.8 ps
     - +25.7 ps
   * - result stream in (``m_res_tready``)
     - +115.8 ps
     - +82.0 ps
   * - flow's setup after placement
     - +28.8 ps
     - +22.2 ps
   * - placed cells, cell area
     - 35,030, 5,304.0 um2
     - 34,854, 5,284.2 um2

The guide gained 24.7 ps on the input paths it was meant for. It cost
132.7 ps on the port's output, because ``ready_q`` now sits at the pins
while the gate that masks ready during reset stays with the reset tree, so
its output crosses the block and back through seven buffers. It cost
119.8 ps from ``count`` to BIST's address counter. The rest of the block
was placed anew around the region, and every core class read 3 to 11 ps
lower, the flow's setup 6.6 ps lower.

Decision
--------

The guide was not kept and was not routed. The input class it serves is the
one with most margin in the grade (+95.2 ps signed off), and the change
costs the block's worst classes more than one placement differs from the
next. A region that also held the ready gate would need that gate found by
its connections to the port and the reset, for a class that needs nothing.
The grade's layout stays that of run fast-4.

Not run: a route or sign-off of the guided placement; buffering of the
entry enables beyond the flow's repair; guides of other members.
