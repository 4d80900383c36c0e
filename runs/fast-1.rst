1.25 GHz grade: trial at 800 ps and the route
=============================================

The working tree before df23b0e: the grade's constraints, design file and
folders, revision B's RTL with ``CPR_FAST`` set but no change under it yet,
and the base level's flow settings. Synthesis, placement, tree, routing and
the sign-off command's timing checks alone, 8 threads.

Trial netlist
-------------

Synthesis at 800 ps gave 31,657 cells (5,729 registers, SLVT 12.6%) and
estimated the clock 14 ps short:

.. code-block:: text

   [FLOW-040] 31667 cells, 5729 of them registers, area 10758.0; the clock of 800 ps is missed by 14 ps, at clk, by an estimate of the layout

With scan flops, clock gates, OCV and uncertainty, placement ended at
+14.1 ps of setup at SS with ideal clocks (34,139 cells, 5,203 um2), and the
routed trial at +14.8 ps in the flow's own report. Sign-off timing of the
routed trial, ``--only timing``:

.. code-block:: text

   setup/func/SS 0.019772 ns, u_comb.reverse_word[42]$_DFFE_PP_/QN to u_comb.high_ii[1][17]$_DFFE_PP_/D
   hold/func/FF 0.009565 ns, u_cordic.packed_phases[17]$_DFFE_PP_/QN to u_cordic.packed_phases[21]$_DFFE_PP_/SI
   setup/shift/SS 0.076668 ns, u_ahb.req_addr_q[7]$_DFFE_PP_/QN to g_table[1].u_table.u_ram/ce_in
   fail target/clk: 0.8 ns (at most 0.799), the shortest period of any mode, against the design's target_ns

The one failure was the design file's ``target_ns``, which gave the bench's
0.799 ns. The file now gives ``target_ns`` 0.8 and ``period_ns`` 0.799.

Paths by class
--------------

``make path-classes`` on the trial's layout and sign-off's SS parasitics.
The project's own timing session reads about 2 ps below sign-off, so the
table ranks classes and does not replace sign-off's figure.

.. list-table::
   :header-rows: 1

   * - class
     - worst setup slack
     - worst path
   * - combiner after the bank read
     - +19.7 ps
     - ``u_comb.reverse_word[42]`` to ``u_comb.high_ii[1][17]``
   * - lane residual, square, accumulate
     - +21.5 ps
     - ``g_lane[3].low_square[7]`` to ``g_lane[3].square[22]``
   * - reduction and running best
     - +25.2 ps
     - ``g_lane[2].cost[2]`` to ``u_reduce.group_cost[0][27]``
   * - ``m_res_tready`` into the result queue
     - +27.4 ps
     - to ``u_result.out_beat[63]``
   * - estimate stream inputs
     - +27.6 ps
     - ``s_est_tvalid`` to ``u_writer.entry_data[0][44]``
   * - result unit
     - +35.7 ps
     - ``u_reduce.best_h[6]`` to ``u_result.scale_high[16]``
   * - CORDIC
     - +38.6 ps
     - ``u_cordic.back_valid`` to ``u_cordic.x_half_q[11]``
   * - ``RESULTS`` counter
     - +55.8 ps
     - ``m_res_tready`` to ``u_regs.results_q[13]``
   * - ``hclk`` to ``clk`` crossings
     - +69.7 ps
     - ``u_ahb.req_addr_q[7]`` to ``g_table[1]`` (``ce_in``)

No class was short, so no stage was cut and the CORDIC stays as it is. The
crossing that the plan expected 15 ps short kept +76.7 ps at sign-off: repair
made the decode from ``req_addr_q`` to the table's ``ce_in`` as much shorter
as the bound shrank (arrival 673 ps at an 800 ps bound).

The ``RESULTS`` counter was changed all the same, because at 889 ps its
margin came from which gates repair happened to remap (signoff-5), and its
+55.8 ps here has the same origin. df23b0e registers the handshake under
``CPR_FAST`` and counts it a cycle later.

The route after the change
--------------------------

With the counter's register added, synthesis gave 32,195 cells, and the
route stage stopped after repair:

.. code-block:: text

   Global route overflow: 0
   Global route overflow: 1
   Error: route.tcl, 64 global route ends with an overflow of 1, see build/fast/pnr/reports/congestion.rpt
   violation type: Horizontal congestion ... bbox = (48.4500, 66.1200) - (49.0200, 66.69) on Layer -
   M4  363372  108182  29.77%  1 / 0 / 1

The layout tool put the tightest area at x 102.6 to 104.9 and y 61.6 to
63.8 um, 105% of what detailed routing can fill, with 0.2% of the die above
100% (its line in ``tools/log_excerpts.rst``).

The one short edge is on M4 below the 4 um gap between banks 1 and 2, where
the combiner's registers take the read data of all four north banks. The
tightest area is in front of phase table 0's pins, where a 5 um window held
ten repair buffers (``rebuffer*``, ``hold*``) against two in ``cpr_top``.
``cpr_top``'s tightest area was 97%, with no part of the die above 100%.
Over the die the grade's second global route carried 3.9% more M4 demand
than ``cpr_top``'s (108,182 against 104,138) and 2.5% more wire (344,360
against 335,796 um). M4, the macros' pin layer and the main horizontal
layer, was 30% used overall, so the shortage is local. The grade's settings hold back
15% of each layer from global routing in place of 20%. Routed from the same
tree database in a scratch folder:

.. code-block:: text

   Global route overflow: 0
   Global route overflow: 0
   [INFO DRT-0199]   Number of violations = 0.

Global-route timing there was +1.8 ps of setup and +10.1 ps of hold. The
setting went into ``flow/fast/settings.tcl`` for run fast-2. It was not
tried on the released levels, which keep 20%.
