Llanrwst-CPR integration notes
==============================

``cpr_top`` is handed to chip integration as one hard block with a single
supply, two unrelated clocks and flip-chip bumps over its whole area. It sits
between the channel estimator on its west side and the positioning DSP on its
east side, and software reaches it over AHB-Lite. Port functions, registers
and reset behaviour are specified in Llanrwst-CPR interface. These notes give
what the chip must provide around the block.

The block comes in two revisions on the same base masks. Revision A is the
function of release 1.0 with release 1.10's order of service, which is the
one given in Llanrwst-CPR interface, section Order of service. Revision B
differs in two register fields and was made in metal only on revision A's
layout. Both have the same ports, pins, bumps, outline and interface timing,
so the chip sees no difference but the register values described under
Revisions.

From release 1.2 revision B also comes in a 1.25 GHz speed grade with masks
of its own. Since release 1.7 it has the same outline, ports, pins, bumps
and registers as revision B and takes its place in the chip, and it differs
in its core clock, its stream budgets and its power (see Speed grades).

From release 1.3 revision B also comes as a cost-down derivative,
``cpr_top_small``, in a smaller outline with masks of its own. It has the
ports, pin order, registers and budgets of revisions A and B, and differs in
its outline and in its pin and bump coordinates (see Cost-down derivative).

From release 1.4 revision B also comes as a power-recovery level,
``cpr_top_lp``, with masks of its own. It has the outline, ports, pins,
bumps, registers and budgets of revision B, and differs in its power at the
virus workload (see Power-recovery level).

From release 1.5 revision B also comes as a wide-bank derivative,
``cpr_top_wide``, with four 256 x 128 banks in place of the eight 256 x 64
banks and masks of its own. It has the outline, ports, bumps, registers and
budgets of revision B, the east and south pins in their places, and the west
pins in their order but in other places (see Wide-bank derivative).

Ports and budgets
-----------------

A budget is the part of the clock period that the chip may use outside the
block, counted from the mean clock arrival at the block's port registers. The
block's Liberty view includes its insertion delay in the arcs, so chip timing
sees the budgets directly. Minimum delays are 0, and the block repairs hold on
its inputs.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - ports
     - clock
     - edge
     - budget outside the block
   * - ``s_est_*``
     - ``clk``
     - west
     - 356 ps (320 ps in the 1.25 GHz grade), inputs and ``s_est_tready``
   * - ``m_res_*``
     - ``clk``
     - east
     - 445 ps (400 ps in the 1.25 GHz grade), outputs and ``m_res_tready``
   * - ``s_ahb_*``, ``hresetn``
     - ``hclk``
     - west
     - 1.1 ns, inputs and outputs
   * - ``clk``, ``hclk``, ``rst_n``
     -
     - west
     - ``rst_n`` is asynchronous and has no budget
   * - ``test_mode``
     - static
     - south
     - none, held by case analysis
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - shift clocks
     - south
     - 30% of the 10 ns shift period, 3 ns

The block was timed with each input driven by ``BUFx2_ASAP7_75t_R`` and each
output loaded with 10 fF. Longer chip wires need a buffer next to the pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 889 ps (1.125 GHz), 800 ps (1.25 GHz) in the 1.25 GHz grade
     - 10 ns
     - 27 ps
     - 8 ps
   * - ``hclk``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps
     - 8 ps

``clk`` and ``hclk`` are unrelated, and the chip needs no phase or frequency
relation between them, since each crossing inside the block is synchronised.
The uncertainties cover the jitter of the clock sources, so the chip's clocks
must stay within them. Inside the block, ``clk`` skew is held within
80 ps over all sinks. In the final layouts of both revisions the insertion delay of
``clk`` is 294 to 341 ps at SS over all sinks (run release-1.11), and the
Liberty views include it in their arcs.

Timing margins
~~~~~~~~~~~~~~

The final layouts have these least slacks in ``func``, with extracted
parasitics, 5% OCV and the uncertainties above, both revisions in run
release-1.11. Shift has more setup slack: +78.3 ps at SS in revision A and
+55.5 ps in revision B, whose new address decode is a crossing bounded at
889 ps in both modes. The Llanrwst-CPR results, section
The released levels, give every target of both revisions beside its
figure.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, A
     - hold, A
     - setup, B
     - hold, B
   * - SS (0.63 V, 100 C)
     - +21.1 ps
     - +26.9 ps
     - +21.1 ps
     - +26.9 ps
   * - TT
     - +153.8 ps
     - +17.4 ps
     - +137.6 ps
     - +17.4 ps
   * - FF
     - +205.4 ps
     - +4.9 ps
     - +193.5 ps
     - +4.9 ps

Paths through the SRAM macros rest on typical-only views and are
estimates.

The 1.25 GHz grade's final layout (run layout-1.10) has +26.6 ps of setup
at SS and +11.9 ps of hold at FF in ``func`` (+130.0 and +181.8 ps of setup
at TT and FF, +28.4 and +19.3 ps of hold at SS and TT), and +82.8 ps of
setup in shift. Its ``clk`` insertion delay is 282 to 316 ps at SS (run
release-1.11). The Llanrwst-CPR results, section The 1.25 GHz grade, give
every target of the grade beside its figure.

Both clocks must run while a reset is asserted, because every flip-flop has a
synchronous reset.

Resets
------

- ``rst_n`` may fall and rise at any point of the ``clk`` cycle. The block
  synchronises both edges, so the core reset begins and ends two ``clk`` edges
  later.
- ``hresetn`` must be asserted and released on ``hclk`` edges, as the AHB-Lite
  bus reset is, and is timed as an ``hclk`` input with the AHB budget.
- The minimum low times are in Llanrwst-CPR interface, section Resets:
  ``rst_n`` at least 24 ``clk`` and 12 ``hclk`` cycles, ``hresetn`` at least
  12 ``hclk`` and 24 ``clk`` cycles, whichever is longer. At the functional
  clocks both come to 24 ns, and in shift to 240 ns.
- Either reset may be asserted alone, or both together and released in either
  order.

After ``rst_n`` rises, ``s_est_tready`` is high by the 4th ``clk`` edge, and
every AHB transfer that starts 8 ``hclk`` cycles or more later gets OKAY.
Earlier transfers may end with ERROR. The AHB slave
takes the first transfer after ``hresetn`` rises.

Test mode and scan
------------------

The TAP on the modem die drives ``test_mode`` as a static input and
``scan_en``. In functional operation both are 0.

- With ``scan_en`` at 1, every clock gate is open and the flip-flops shift from
  ``scan_in[i]`` to ``scan_out[i]`` in 8 chains. One chain holds the ``hclk``
  flip-flops and the other seven the ``clk`` flip-flops.
- The chains invert at each stage, since the scan flip-flops have only an
  inverted output.
- Both clocks come from the tester at 10 ns in shift.
- With ``test_mode`` at 1, the core reset follows ``rst_n`` directly, so the
  tester controls it.
- The two flip-flops of the ``rst_n`` synchroniser are not scanned.

The block is signed off in functional mode and in shift. Capture with
``test_mode`` at 1 and ``scan_en`` at 0 is not a signed-off mode, so the chip's
test program must time it from the netlist and SPEF.

Memory BIST needs no pins. Software starts it over AHB-Lite and reads the
result from the ``BIST_RESULT`` register.

Power and bumps
---------------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.7 V (TT) and
0.77 V (FF), with no power switching or retention.

- Bumps lie on a 50 um grid centred on the block, alternating ``VDD`` and
  ``VSS`` in both directions, 6 of each, as below. Each is taken as a 16 um
  square pad fed onto every M9 strap of its net under it. The LEF gives the
  supply pins as the M9 straps themselves, which run over the whole height
  of the block at a 5.2 um pitch for each net.

  .. list-table::
     :header-rows: 1

     * - y (um)
       - x = 12.075
       - x = 62.075
       - x = 112.075
       - x = 162.075
     * - 108.05
       - ``VDD``
       - ``VSS``
       - ``VDD``
       - ``VSS``
     * - 58.05
       - ``VSS``
       - ``VDD``
       - ``VSS``
       - ``VDD``
     * - 8.05
       - ``VDD``
       - ``VSS``
       - ``VDD``
       - ``VSS``

- The block's static drop limit is 3% per rail, from the bumps down to the
  cells, at TT with 1.25 times the power-virus power, which the sign-off run
  checks as 2.4% at the virus power itself. Drop in the bumps and above them
  is the chip's share.
- The power at the power-virus workload is 70.4 mW at TT in the sign-off
  run of revision A's final layout (run release-1.11), of which 55 mW are the
  SRAM figures given for the analysis, themselves estimates. That is about
  17 mA a ``VDD`` bump on average. The worst static drop is 10.9 mV
  (1.56%) on the worse rail. Revision B draws the same to within 0.01 mW,
  with the same drop.
- The 1.25 GHz grade draws 78.8 mW on the same workload (run release-1.10),
  61.2 mW of it in the SRAM figures scaled to its access rate (6.67 mW a
  bank, 3.89 mW a table), about 19 mA a ``VDD`` bump. Its worst static drop
  is 11.7 mV (1.67%) on the worse rail, on the same bumps and grid layers.
- M8 and M9 carry only power over the block, and signals use M1 to M7 inside
  it, so no layer is left for chip routing over the block.

Hand-off views
--------------

The Makefile builds the views of every tapeout from a clean checkout
(target ``handoff``), each from its signed-off layout and into its own
folder under ``build/handoff``. The files have the same names in all six
folders. Each Liberty view is written in a session that loads only its own
corner, from the constraints of its grade.

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - folder
     - tapeout
     - sign-off level
   * - ``rev_a``
     - revision A, from the IR-drop ECO's database
     - ``cpr_top_eco``
   * - ``rev_b``
     - revision B, from its metal-only ECO
     - ``cpr_top_rev_b``
   * - ``fast``
     - 1.25 GHz grade
     - ``cpr_top_fast``
   * - ``small``
     - cost-down derivative
     - ``cpr_top_small``
   * - ``lp``
     - power-recovery level
     - ``cpr_top_lp``
   * - ``wide``
     - wide-bank derivative
     - ``cpr_top_wide``

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``cpr_top.gds``
     - final layout; the SRAM macros stay empty cells of their names, since
       the kit has no layout for them
   * - ``cpr_top.lef``
     - abstract with the signal pins and the supply nets, and obstructions
   * - ``cpr_top_slow.lib``, ``cpr_top_typical.lib``, ``cpr_top_fast.lib``
     - timing views in ``func`` at the kit's SS, TT and FF corners, each
       written in a separate session and without driving cells
   * - ``cpr_top.v``
     - final netlist with scan and the spare cells
   * - ``cpr_top_slow.spef`` and the same for each corner
     - parasitics of the final layout (the kit has one set of extraction
       rules, so the three are alike)
   * - ``cpr_top_func.sdc``, ``cpr_top_shift.sdc``
     - the block's constraints for the two modes as the timer read them on
       the final layout, with periods, bounds and reference pins as numbers
       and names, so that they need no file of this repository. Each is read
       back on the hand-off netlist when it is written. The written reasons
       of the exceptions are in the repository's constraints.
   * - ``cpr_top_chains.tsv``
     - scan chains in shift order: chain, position, instance, clock; the
       same for both revisions

Release 1.10's signal pins differ from release 1.9's at every level,
because ``cpr_top``'s pins stage places them for its new netlist and the
other levels take their pins, or their order, from ``cpr_top``'s layout.
Within release 1.11 the 1.25 GHz grade and the power-recovery level still
take revision B's place unchanged. Their abstracts hold revision B's pins,
and the drop-in check passes on the committed views.

For gate-level simulation the netlist needs the kit's cell models and
behavioural models of the SRAM macros, which the repository holds.

Committed views
~~~~~~~~~~~~~~~

The abstract LEF, the three Liberty views, the two SDC files and the scan
chain table of every tapeout are also committed, under ``handoff/`` in
folders of the same names. With the note ``handoff/README.rst`` that is
25,523,890 bytes in 43 files, 4.0 to 4.5 MB a tapeout. The views carry no
date and no line naming the program that wrote them, so a committed view
changes only with the design. Every sign-off run of a tapeout writes its
views again from the final layout and compares them with the committed
ones. The LEF, the SDC and the chain table must be equal, and the Liberty
figures may differ by 1% or 0.5 ps. The netlist, the SPEF and the GDS are
not committed. ``make handoff`` builds them, and the released-file check
holds the synthesised netlists and the GDS files by their sums.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have typical timing views only, and the kit gives no
  layout, netlist or power model for them. Paths through them carry a 10%
  derate at every corner and are estimates. Their power in the analysis is
  the figure given for it (6 mW a bank, 3.5 mW a table), 55 mW in all, also
  an estimate.
- The Liberty views are timing models of the ``func`` mode at one corner
  each. They hold no power, no scan mode and no internal paths, so the chip
  times scan shift and capture from the netlist and the SPEF.
- Hold inside the block was signed off with the margin given under Timing
  margins. Flat timing of a chip that reads the block as a netlist can show
  a few picoseconds less.
- The abstract LEF has the pins, the supply shapes and obstructions on every
  layer up to M9, so nothing can be routed over the block.
- The GDS has no metal fill and no seal ring.

Revisions
---------

Revision B was made on revision A's final layout by rewiring spare cells. No
cell was moved, added or removed, and the base layers, the ports, the pins
and their order, the outline, the power grid and layers V0, V7, M8, V8, M9
and V9 are those of revision A. M1 to M7 and V1 to V6 carry the new wiring,
so a revision B die needs new masks for those layers only.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - revision A
     - revision B
   * - ``ID`` bits [15:8], version
     - 1
     - 2
   * - ``STATUS`` bit 6, ``RES_STALL``
     - 0
     - 1 when ``m_res_tvalid`` was high and ``m_res_tready`` low at the
       ``clk`` edge sampled by the read
   * - netlist
     - revision A synthesis with the spare cells unused
     - the same cells, 25 spare cells connected
   * - views
     - ``handoff/rev_a``, built in ``build/handoff/rev_a``
     - ``handoff/rev_b``, built in ``build/handoff/rev_b``

Software tells the revisions apart by the version field. ``RES_STALL`` is
sampled at one ``clk`` edge within the read, so it reads either value while
the result stream changes between stalled and flowing during the access. The
interface note gives the exact rule.

Speed grades
------------

Revision B is built in two grades with masks of their own. Since release
1.7 the 1.25 GHz grade is a drop-in for ``cpr_top_rev_b``. The chip
floorplan takes either in the same slot with no change to its routing or
bumps, and software sees the same registers.

The following are the same in both grades:

- the pin names, directions, layers, shapes and places, all 246 signal pins
  and the supply shapes
- the block's size and the layers of its obstructions
- the outline, the 50 um bump grid with its ``VDD`` and ``VSS`` pattern,
  and M8 and M9 as power only
- ``hclk`` and its AHB-Lite budget, the shift timing, the register map and
  values, the reset lengths in cycles, and the number of scan chains and
  their ports

The drop-in check compares the grade's abstract LEF with revision B's, pin
by pin and shape by shape, in every ``make signoff`` and in CI on the
committed views. It fails on one moved pin.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - what differs
     - base grade (``cpr_top_rev_b``)
     - 1.25 GHz grade (``cpr_top_fast``)
   * - ``clk`` in ``func``
     - 889 ps
     - 800 ps
   * - estimate stream budget
     - 356 ps
     - 320 ps
   * - result stream budget
     - 445 ps
     - 400 ps
   * - ``rst_n`` and crossing bounds inside the block
     - 889 ps
     - 800 ps
   * - timing models
     - Liberty views at 889 ps
     - Liberty views of its own at 800 ps
   * - power on the virus workload (TT), run release-1.11
     - 70.4 mW
     - 78.8 mW
   * - worst static drop, run release-1.11
     - 1.56%
     - 1.67%
   * - ``RESULTS`` counts a taken beat
     - at the next ``clk`` edge
     - one ``clk`` cycle later
   * - spare clusters
     - 41
     - 41
   * - views
     - ``handoff/rev_b``
     - ``handoff/fast``

The grade's netlist is its own synthesis and layout, so cell and net names
and the order of registers in each chain differ, and each views folder has
its own chains file. The grade carries 40 spare clusters of the same mix,
where revision B has 42 (run release-1.11). The 32 grid clusters stand at
the same places, two of them with the extra decode gates, and 8 more stand
for reach where its own registers need them (10 in revision B). Every latency and rate that the
interface note gives in cycles holds in both, so the grade searches 11% more
peers a second.

Release 1.2's layout of the grade had pins of its own, placed by wire
length along each edge, and the chip took them from that grade's own LEF.
Release 1.7 replaces that layout.

Cost-down derivative
--------------------

``cpr_top_small`` is revision B at 1.125 GHz in an outline of 164.862 x
109.890 um (18,116.7 um2), 89.6% of the area of revisions A and B. It is
built from revision B's synthesised netlist and has masks of its own.

The following are the same as in revisions A and B:

- the function and the registers of revision B, with ``ID`` version 2 and
  ``RES_STALL``
- the ports and their order along every edge
- the clocks, their uncertainties and the budgets given under Ports and
  budgets, with the same input driver and output load
- the minimum reset lengths (24 ``clk`` and 12 ``hclk`` cycles) and the
  reset behaviour
- the 8 scan chains, one of them on ``hclk``, on the same scan ports
- the single supply, the drop limit, the 50 um bump grid with its ``VDD``
  and ``VSS`` pattern, and M8 and M9 as power only

What differs:

- the outline
- the pin coordinates on every edge, and the layers on the west edge, where
  69 of the 162 ports are on M6 (``clk`` and ``hresetn`` among them) and
  the rest on M4
- the bump coordinates, because the grid is centred on the smaller block
- the cells that the layout adds (repair buffers, clock tree and spare
  clusters) and the order of registers in each chain, which come from the
  derivative's own layout

Pins
~~~~

The table gives each port group's edge, layers and span, which is the first
and last pin centre along the edge, in um from the block's lower left
corner (y on the west and east edges, x on the south edge). The groups
interleave along an edge, so their spans overlap. Every pin is centred
0.042 um inside its edge. An M4 pin is 0.084 x 0.024 um, an M6 pin
0.084 x 0.032 um and an M5 pin 0.024 x 0.084 um. The derivative spreads
the ports of each edge evenly over its span, where those of revisions A and
B lie in tighter clusters.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 28 28

   * - ports
     - edge
     - count
     - revisions A and B
     - ``cpr_top_small``
   * - ``s_est_tdata[63:0]``
     - west
     - 64
     - M4, 57.420 to 67.884
     - M4 (37) and M6 (27), 45.328 to 59.772
   * - ``s_est_tuser[4:0]``
     - west
     - 5
     - M4, 59.052 to 62.220
     - M4 (2) and M6 (3), 47.484 to 51.984
   * - ``s_est_tvalid``, ``s_est_tready``, ``s_est_tlast``
     - west
     - 3
     - M4, 58.956 to 62.892
     - M4, 47.340 to 52.860
   * - ``s_ahb_haddr[11:0]``
     - west
     - 12
     - M4, 60.780 to 72.012
     - M4 (8) and M6 (4), 50.076 to 65.772
   * - ``s_ahb_hwdata[31:0]``
     - west
     - 32
     - M4, 53.964 to 69.996
     - M4 (18) and M6 (14), 44.460 to 62.844
   * - ``s_ahb_hrdata[31:0]``
     - west
     - 32
     - M4, 60.396 to 71.148
     - M4 (17) and M6 (15), 49.500 to 64.336
   * - AHB-Lite controls (``s_ahb_hsel``, ``htrans``, ``hwrite``,
       ``hsize``, ``hready``, ``hreadyout``, ``hresp``)
     - west
     - 10
     - M4, 44.172 to 68.076
     - M4 (6) and M6 (4), 44.316 to 60.204
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - west
     - 4
     - M4, 44.076 to 65.772
     - M4 (2) and M6 (2), 44.124 to 56.976
   * - ``m_res_tdata[63:0]``
     - east
     - 64
     - M4, 57.708 to 77.004
     - M4, 33.132 to 54.780
   * - ``m_res_tvalid``, ``m_res_tready``
     - east
     - 2
     - M4, 72.684 to 74.604
     - M4, 49.788 to 52.428
   * - ``test_mode``, ``scan_en``
     - south
     - 2
     - M5, 103.116 to 114.252
     - M5, 105.180 to 134.172
   * - ``scan_in[7:0]``
     - south
     - 8
     - M5, 103.212 to 171.564
     - M5, 109.548 to 163.404
   * - ``scan_out[7:0]``
     - south
     - 8
     - M5, 126.348 to 127.500
     - M5, 137.532 to 159.996

Bumps
~~~~~

The derivative's bumps follow the same 50 um grid, centred on its own
outline, with ``VDD`` at the south-west bump and the nets alternating in
both directions, 6 of each.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - revisions A and B
     - ``cpr_top_small``
   * - x of the four columns
     - 12.075, 62.075, 112.075, 162.075 um
     - 7.431, 57.431, 107.431, 157.431 um
   * - y of the three rows
     - 8.05, 58.05, 108.05 um
     - 4.945, 54.945, 104.945 um
   * - M9 straps fed by a bump
     - 3
     - 3, but 2 at ``VSS`` (7.431, 54.945) and ``VDD`` (157.431, 54.945)
   * - 16 um pad beyond the block's edge
     - none
     - 0.57 um on the west and east, 3.06 um on the north and south

The outer pads of the derivative reach past the block's edge, which the
chip's bump plan must allow for. Only straps on the block are fed, so the
two bumps in the middle row at the west and east edges feed 2 straps each.

In run layout-1.10 the derivative has +22.3 ps of setup at SS in ``func``
and +99.5 ps in ``shift``, +10.4 ps of hold at FF, ``clk`` insertion delay
of 299 to 324 ps at SS (run release-1.11) and 70.1 mW on the virus
workload. Its worst static drop in release 1.10's layout is 1.67% on the
worse rail. The Llanrwst-CPR results, section The cost-down derivative,
give every target beside its figure.

Power-recovery level
--------------------

``cpr_top_lp`` is revision B at 1.125 GHz with less logic power at the
virus workload, in ``cpr_top``'s outline. It has masks of its own and takes
the place of ``cpr_top_rev_b`` in the chip without a change.

A replacement of ``cpr_top_rev_b`` keeps:

- the function and the registers of revision B, with ``ID`` version 2 and
  ``RES_STALL``, cycle for cycle at every port
- the outline, 174.150 x 116.100 um
- every pin, with the layer, position and size that it has in
  ``cpr_top``'s layout (and so in revision B's)
- the 50 um bump grid with its ``VDD`` and ``VSS`` pattern, and M8 and M9
  as power only
- the clocks, their uncertainties and the budgets given under Ports and
  budgets, with the same input driver and output load
- the minimum reset lengths and the reset behaviour
- the 8 scan chains on the same scan ports, one of them on ``hclk``

What differs:

- the masks: the level is placed and routed anew
- the power: 13.25 mW of logic power at the virus workload against
  revision B's 15.31 mW (run release-1.11), with the macros' figures
  unchanged
- the cells that the layout adds and the order of registers in each chain,
  which come from the level's own layout, and so the tester's scan
  patterns
- the bank macros' address and write-data pins, which hold zero while the
  bank is not enabled or not written; no chip net reaches them

In run release-1.11 the level has +24.3 ps of setup at SS in ``func`` and
+67.3 ps in ``shift``, +13.0 ps of hold at FF, ``clk`` insertion delay of
294 to 352 ps at SS and a worst static drop of 1.74% on the worse rail,
against revision B's +21.1 ps, +4.9 ps and 1.56%. The
Llanrwst-CPR results, section The power-recovery level, give every target
beside its figure.

Wide-bank derivative
--------------------

``cpr_top_wide`` is revision B at 1.125 GHz in ``cpr_top``'s outline, built
with four single-port macros of 256 x 128 bits (``fakeram_256x128``) in
place of the eight of 256 x 64 bits. The two 128 x 64 phase tables stay. It
has masks of its own.

The following are the same as in revision B:

- the function and the registers, with ``ID`` version 2 and ``RES_STALL``,
  and the throughput (20 lanes, 1,664 cycles between result beats)
- the outline, 174.150 x 116.100 um, and the 50 um bump grid with its
  ``VDD`` and ``VSS`` pattern, with M8 and M9 as power only
- the east and south pins, with the layer, position and size that they have
  in ``cpr_top``'s layout
- the order of the west pins from south to north
- the clocks, their uncertainties and the budgets given under Ports and
  budgets, with the same input driver and output load
- the minimum reset lengths and the reset behaviour
- the 8 scan chains on the same scan ports, one of them on ``hclk``
- ``BIST_RESULT``: its ten fail flags keep their meaning by peer, so a
  failing wide bank sets the flags of both 256 x 64 banks whose peers it
  holds (flags 0 and 1 for wide bank 0, up to 6 and 7 for wide bank 3), and
  BIST keeps ``s_est_tready`` low for the same 2,562 cycles

What differs for the chip:

- the masks and the macro list: four ``fakeram_256x128`` and two
  ``fakeram7_128x64``
- the places of the west pins, which no longer lie in one group at
  mid-height but in two strips, below and above the bank row (table below)
- the cells that the layout adds and the order of registers in each chain,
  and so the tester's scan patterns
- the drop map, 1.52% on the worse rail in its layout against revision B's
  1.56%

What differs for software: nothing at the registers. ``s_est_tready`` no
longer falls for a write that meets a combiner read (the read wins and the
write follows a cycle later from a word register), which the interface
allowed and software never saw. A failing wide bank reads as a failing pair
in ``BIST_RESULT``.

West pins
~~~~~~~~~

The west ports keep ``cpr_top``'s order from south to north. The first 81
lie in the strip below the bank row (y 1.116 to 13.980 um) and the other
81 in the strip above it (y 102.096 to 115.020 um), 50 on M4 and 31 on M6
in the south strip and 49 and 32 in the north one, so that no port wire
crosses a bank below M5. Every west pin shape keeps at least 1 um (about
20 M4 tracks) from the north and south edges, so the block's corners are
left to the chip's routing along the neighbouring edges. Every pin is centred
0.042 um inside the west edge, with the sizes given under Cost-down
derivative. Pin centres in um from the block's lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 34 8 29 29

   * - ports
     - count
     - south strip
     - north strip
   * - ``s_est_tdata[63:0]``
     - 64
     - 38 (M4 23, M6 15), 2.508 to 13.980
     - 26 (M4 18, M6 8), 102.096 to 107.920
   * - ``s_est_tuser[4:0]``
     - 5
     - 5 (M4 3, M6 2), 5.072 to 10.448
     -
   * - ``s_est_tvalid``, ``s_est_tready``, ``s_est_tlast``
     - 3
     - 3 (M4 2, M6 1), 4.944 to 11.772
     -
   * - ``s_ahb_haddr[11:0]``
     - 12
     - 1 (M4), 8.172
     - 11 (M4 6, M6 5), 104.976 to 115.020
   * - ``s_ahb_hwdata[31:0]``
     - 32
     - 16 (M4 9, M6 7), 1.424 to 12.304
     - 16 (M4 11, M6 5), 108.444 to 111.564
   * - ``s_ahb_hrdata[31:0]``
     - 32
     - 14 (M4 9, M6 5), 7.568 to 10.764
     - 18 (M4 9, M6 9), 107.772 to 113.296
   * - AHB-Lite controls
     - 10
     - 1 (M6), 1.296
     - 9 (M4 5, M6 4), 104.080 to 108.240
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - 4
     - ``rst_n`` M4 1.116, ``clk`` M4 2.028, ``hclk`` M4 4.764
     - ``hresetn`` M6 104.656

The southmost and northmost west pins, ``rst_n`` and ``s_ahb_haddr[10]``,
keep 1.104 and 1.068 um from the south and north edges to their shapes.
The floorplan check holds every west pin to the 1 um on the placed and
final layouts.

In run layout-1.10 the derivative has +18.6 ps of setup at SS in ``func``
and +109.7 ps in ``shift``, +5.5 ps of hold at FF, ``clk`` insertion delay
of 317 to 352 ps at SS (run release-1.11) and 70.38 mW at the virus
workload, with the macros counted at 12 mW a wide bank and 3.5 mW a table
(55 mW). The Llanrwst-CPR results, section The wide-bank derivative, give
every target beside its figure.

Spare cells for a later fix
---------------------------

Both revisions carry 41 clusters of spare cells on a 20 um grid over the
standard-cell area, so that a later fix can again be made in metal only. Every
register lies within 20 um of a cluster.

- A cluster holds two NAND2, two NOR2, two inverters, an AO21, an OA21, an
  XOR2, a BUFx4, a BUFx12f, a tie-high and a tie-low cell, and one scan
  flip-flop (``SDFHx1``) that is clocked by ``clk`` and sits in a scan chain
  with D on its tie-low cell. The two clusters nearest the register read data
  hold three more NOR2, two more NAND2 and another AO21.
- The cells are named ``spare_<cluster>_<index>``, with the tie-low cell
  ``spare_<cluster>_tie``. The gates carry ``dont_touch`` and the flip-flop
  does not, because the clock tree builder stops on a ``dont_touch``
  register. An unused gate has every input on its cluster's tie-low cell.
- Revision B uses 25 of the 586 cells, in the clusters near the register
  file and the result unit (run release-1.11). It never takes
  ``spare_19_18``, ``spare_20_6`` or ``spare_18_7``, whose tied-low B pins
  can only be reached from the tracks that their A2 pins need. The stage
  ``eco/rev_b`` lists them in its report ``patch.txt``.

A further fix follows revision B's stage. A script on the final database of
the revision to be changed finds the nets and the nearest free spares by
query, moves only the pins of the patch, and marks the changed nets. The held
routing of ``eco/rev_b`` then routes those nets alone with every other net
fixed, splices the new wiring into the DEF and checks that nothing else
changed. A new sign-off level with a ``[frozen]`` table on the previous
revision's layout proves that no cell moved and which layers changed. A spare
flip-flop takes a new D and drives a new load from QN; its clock and scan
connections stay. A new function in the RTL goes under a define of its own,
and the equivalence job proves the new synthesis equal to the old one at
every register but the changed ones.

What the chip provides
----------------------

- ``clk`` at 1.125 GHz, or 1.25 GHz for the 1.25 GHz grade, and ``hclk`` at
  500 MHz, within the uncertainties above, running during reset.
- ``rst_n`` from the chip's reset controller, low for at least the minimum
  length, and ``hresetn`` from the AHB bus on ``hclk`` edges.
- The channel estimator within the 356 ps budget on the west edge, the
  positioning DSP within 445 ps on the east edge (320 and 400 ps for the
  1.25 GHz grade), and the AHB-Lite fabric within 1.1 ns.
- ``test_mode``, ``scan_en``, the scan chains and 10 ns tester clocks from the
  TAP and the test logic.
- The ``VDD`` and ``VSS`` bumps at the LEF's positions and the supply above
  them.
- No routing over the block.
