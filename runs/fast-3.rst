1.25 GHz grade: placement with cpr_top's pins against the grade's own
======================================================================

The re-spin gives the grade ``cpr_top``'s pins. To read what the pins cost
apart from what routing and the clock tree add, we took the grade's flow to
placement twice from the released synthesised netlist, once with the
grade's own pins (placed by wire length, as in release 1.2) and once with
``cpr_top``'s, and compared the two placements class by class. Both runs
used the flow of commit 637095f with 8 threads, including the new setup
repair margin of 13 ps, so that only the pins differ. The placement of
run fast-2, built without that margin, is given beside them.

``make path-classes CLASS_SPEF=placement`` read each placement's
``5_place.odb`` with wires estimated as the placement stages estimate them,
ideal clocks and the grade's ``func`` constraints at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - fast-2's placement
     - own pins, margin 13 ps
     - ``cpr_top``'s pins, margin 13 ps
   * - combiner
     - +23.0 ps
     - +22.7 ps
     - +32.7 ps
   * - lane arithmetic
     - +27.8 ps
     - +25.4 ps
     - +28.9 ps
   * - CORDIC
     - +33.4 ps
     - +32.0 ps
     - +28.8 ps
   * - reduction and running best
     - +48.3 ps
     - +33.4 ps
     - +34.6 ps
   * - estimate writer
     - +53.5 ps
     - +25.5 ps
     - +37.9 ps
   * - result unit
     - +47.0 ps
     - +27.6 ps
     - +47.5 ps
   * - ``RESULTS`` counter
     - +51.8 ps
     - +67.7 ps
     - +65.1 ps
   * - ``hclk`` to ``clk`` crossings
     - +41.8 ps
     - +40.8 ps
     - +79.6 ps
   * - ``m_res_tready`` into the result unit
     - +103.6 ps
     - +72.9 ps
     - +115.8 ps
   * - estimate stream inputs
     - +178.6 ps
     - +166.2 ps
     - +198.5 ps
   * - bank reads to combiner
     - +316.1 ps
     - +277.9 ps
     - +291.8 ps
   * - AHB-Lite inputs
     - +566.4 ps
     - +566.8 ps
     - +533.3 ps

Worst path of each port budget:

.. list-table::
   :header-rows: 1

   * - port budget
     - own pins
     - ``cpr_top``'s pins
   * - estimate stream in (``s_est_tvalid``)
     - +129.4 ps
     - +149.0 ps
   * - estimate stream out (``s_est_tready``)
     - +168.6 ps
     - +192.5 ps
   * - result stream in (``m_res_tready``)
     - +72.9 ps
     - +115.8 ps
   * - result stream out
     - +160.4 ps
     - +153.2 ps
   * - AHB-Lite in, out
     - +566.8 ps, +526.1 ps
     - +565.4 ps, +536.8 ps
   * - ``hresetn``
     - +578.2 ps
     - +533.3 ps

The placements held 34,648 and 35,030 cells (5,276.5 and 5,304.0 um2),
with the flow's setup at +22.7 and +28.8 ps.

What it showed
--------------

With ideal clocks and estimated wires, ``cpr_top``'s pins cost nothing that
placement can see. The estimate stream's worst input path, which the plan
expected to be the cost, gained 20 ps, and ``s_est_tvalid`` stands within
1 um of its place in the released grade (y 58.38 against 57.42 um). The
result stream's pins moved 25 um south, closer to the result unit, and its
input gained 43 ps. Every other class moved by what one placement differs
from the next. So the pins' cost, if any, had to come from the clock tree,
the hold buffers at the ports and the routes, and the comparison after
route against run fast-2 (run fast-4) decides. No placement guidance was
set from this run, since no class pointed at the writer's input side.

Not run: a placement of the re-spin with guidance of the writer's skid and
entry registers, because no path asked for it.
