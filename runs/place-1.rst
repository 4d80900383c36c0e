First placement at 889 ps
=========================

Commit 1fe2408, ``make place`` (synthesis, floorplan, grid, pins, global
placement with scan stitching, detailed placement with repair), 45 s on four
threads.

Floorplan
---------

The outline follows from the measured netlist: 4,888 um2 of cells after the
scan swap, 88 um2 of taps and 6,340 um2 of macros at 56% give a core of
174.096 x 116.100 um (20,212 um2, 3:2). After repair the placed utilisation is
56.75%. Eight chains hold 7 x 806 clk flops and 84 hclk flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, slow corner, ideal clocks
     - +27.2 ps / 0
   * - hold WNS / TNS, fast corner, before the tree
     - -10.9 ps / -17.6 ps
   * - early IR estimate VDD / VSS (6 + 6 bumps, 86.8 mW)
     - 1.49% / 2.03% (limit 2.4%)
   * - ``signoff run --early`` on the placed DEF
     - PARTIAL, lock, placement, constrained, exceptions and sdc pass
   * - equivalence of the placed netlist with the RTL
     - EQUIVALENT

The worst setup path is a bounded crossing, ``u_ahb.req_addr_q[5]`` (hclk) to
``u_regs.rsp_rdata_q[1]`` (clk) through the register decode, 780 ps against
the 889 ps bound. The worst clk-to-clk paths lie in the combiner's partial
products and the lane broadcast.

Before the clock gates' test pins were tied, synthesis had left them on an
undriven net of their own; 313 gates now take ``scan_en`` in the floorplan
stage, so that shift opens every gate.

Hold before the tree is only indicative (ideal clocks): the worst is a scan
input straight into a CORDIC flop. The tree and hold repair come next.
The early drop estimate uses an activity of 0.4 on the logic and the
specification's macro figures; it is not the sign-off analysis.
