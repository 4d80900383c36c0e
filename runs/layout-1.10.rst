Release 1.10 layouts, run layout-1.10
=====================================

The order of service changed the sequencer, so every level was synthesised,
placed and routed again, and the IR-drop ECO and revision B's metal patch
ran again on the new layouts. No ECO script or patch was set aside. Each
level then went through the sign-off command without its function checks
(``--only`` every other check, ``--record``), in a working build beside the
checkout, while the testbench was brought to the new rule; the layouts come
from commit 451f2f5's RTL with the flow changes below. What each trial
showed decided the next change.

Global routing
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - level
     - global route
     - change
   * - ``cpr_top``
     - overflow 2 at a fifth and at a sixth held back, in a column of gcells
       at x 37.6 to 38.2 um, y 60.4 to 62.7 um, where the combiner between
       the bank rows crowds M2 and M4 (capacity 18, usage 20)
     - a tenth held back (0.10), as the cost-down level already did
   * - ``cpr_top_lp``
     - overflow 3 at a sixth, at x 37.6 to 39.3 um, y 54.7 to 58.7 um
     - a tenth held back
   * - ``cpr_top_wide``
     - overflow 1 at a sixth, in the south gcell row at x 70.1 um
     - a tenth held back

Revision B's patch
------------------

On the first ECO of release 1.10 the router, with every other wire held,
left end-of-line faults where the patch put ``is_status`` on the AO21
``spare_20_6`` and ``read_9`` on the OA21 ``spare_18_7``:

.. code-block:: text

   violation type: Lef58EolKeepOut
     srcs: net:rev_b_word_2 net:spare_20_low
     bbox = (88.9790, 68.1840) - (89.0050, 68.1840) on Layer M2
   violation type: Lef58SpacingEndOfLine
     srcs: net:_22952_ net:spare_18_11_out
   Error: route_held.tcl, 97 the router leaves 6 violations

Both are the fault of ``spare_19_18`` in run rev-b-2: the B pin, which stays
on the cluster's tie, is reached from the track that A2 needs. The patch now
never takes the three. With them set aside the patch routed clean, but the
flow read the patched bit 8 at -32.5 ps against the 889 ps crossing bound:

.. code-block:: text

   Startpoint: u_ahb.req_addr_q[2]$_DFFE_PP_ (clocked by hclk)
   Endpoint: u_regs.rsp_rdata_q[8]$_DFFE_PP_ (clocked by clk)
     758.00 v _48843_/Y (NAND2x1_ASAP7_75t_R)
     821.48 v _48844_/Y (OR3x1_ASAP7_75t_SL)
     894.35 v spare_18_6/Y (AO21x1_ASAP7_75t_R)
     -32.46   slack (VIOLATED)

The read multiplexer's last gate stood at x 86.5 um and the register at
x 55.5 um, so the base layout had only 68 ps left for a gate and its detour
to a cluster (release 1.9's had 118 ps). The base layout's stages now time
the three patched bits against the bound less 120 ps (a flow setting, 0 at
the levels that carry revision B in their netlist, and not in the final
reports, the views, the ECO or the patch). The patch then read +11.6 ps in
the flow with the rest of the layout, and its read paths were no longer the
worst.

IR-drop ECO
-----------

The worst tiles of revision A's release 1.10 layout lie on the north and
south die edges. Three faults of the ECO's own scripts showed there:

- a hot-tile clock buffer whose own place lay between cells one site away
  found no free site and stopped the stage (``no free site for
  macro_clock3715``); it now keeps its place;
- a strap fed from a rail on the die edge ran 0.16 um past the die, which
  revision B's router reported as three Outside Die faults; it now ends at
  the edge;
- a lane-array buffer whose timed sites had gone to buffers placed before it
  stopped the stage on an empty orientation; it now keeps its place.

The ECO's own drop goal is 8% under the drop of the layout it starts from
(1.74% in the final layout, so 1.59%), and revision B's goals follow from the
ECO's recording run (setup +23.4 ps less 4.1 ps, hold +4.77 ps less 1 ps, the
ECO's drop goal).

Power-recovery level
--------------------

The first layout with the new sequencer drew 13.91 mW of logic power at the
virus workload against the 13.55 mW limit (release 1.9: 13.527 mW). The
command's power by instance, against release 1.9's:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.9
     - first layout
   * - clock buffers
     - 2.066 mW (260)
     - 2.387 mW (243)
   * - sequencer registers
     - 0.047 mW (44)
     - 0.214 mW (173)
   * - repair buffers
     - 0.851 mW
     - 1.004 mW
   * - other logic
     - 4.107 mW
     - 3.816 mW

The 120 flip-flops of the order of service had a synchronous clear, and
synthesis left every flop of that kind ungated (its report counted them
nowhere among the 1,812 gated bits). Without the clear, and with the order
moved a cycle after each start from registers, they share 20 clock gates
(commits 83b7c4c and 451f2f5; after reset the peers are moved to the end one
by one in 16 cycles).

The tree of BUFx4 and BUFx6f at 110 ps came out between 195 and 345 buffers
from one netlist to the next, and the leaf count decided it. Trials on the
same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - leaves
     - depth
     - clock buffers' power
   * - BUFx4, BUFx6f, 110 ps (release 1.9's settings)
     - 207 to 336
     - 175 to 241
     - 5 to 8
     - 2.11 to 2.61 mW
   * - BUFx12f allowed, 90 ps
     - 192 to 243
     - 163
     - 5 to 7
     - 2.39 mW (94 BUFx12f)
   * - skew limit 70 or 90 ps in place of 50
     - 316
     - 275
     - 5 to 7
     - not measured (same tree)
   * - leaf span 60, 100, 150, 250 um
     - 331, 242, 195, 195
     - 276, 214, 170, 170
     - 5 to 8
     - see below

At 110 ps two routed leaves of 28 and 52 registers read 61 and 65 ps at the
typical corner against sign-off's 60 ps, so the level's routed-setup stage
now gives the next size to a clock buffer whose pins read over 57 ps there.

With a leaf span of 150 um the tree of the final netlist has 195 buffers and
170 leaves, and 46 of its clock buffers take the next size after routing.
The command's power check gave, on the level's layouts:

.. list-table::
   :header-rows: 1

   * - layout
     - logic power
     - clock slew at TT
   * - first layout (order flops ungated, release 1.9's tree settings)
     - 13.911 mW
     - 70.8 ps, 895 pins over
   * - order flops gated, release 1.9's tree settings
     - 13.516 mW
     - 64.8 ps, 80 pins over
   * - order flops gated, BUFx12f allowed, 90 ps
     - 13.821 mW
     - 44.2 ps
   * - leaf span 100 um, clock buffers sized at TT
     - 13.740 mW
     - not measured
   * - leaf span 150 um, clock buffers sized at TT (kept)
     - 13.625 mW
     - 54.4 ps

The level misses its logic power limit by 0.075 mW, and the miss stands in
``signoff/pending``. The tree's leaf count moves it by about 0.5 mW from one
netlist to the next, more than the margin the level had in release 1.9, so
a layout that meets the limit once would not hold it against the next
change. The layouts with a leaf span of 100 um and with the typical-corner
aim at 59 ps (13.625 mW as well) were measured for power only.

Results
-------

The recording runs of the final layouts (commit 4dd7057's inputs, every
check but the function checks; figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - worse drop
     - power
     - logic cells
   * - ``cpr_top``
     - +32.7 ps
     - +9.2 ps
     - 1.74%
     - 70.34 mW
     - 30,697
   * - ``cpr_top_eco``
     - +23.4 ps
     - +4.8 ps
     - 1.52%
     - 70.39 mW
     - 30,697
   * - ``cpr_top_rev_b``
     - +23.4 ps
     - +4.8 ps
     - 1.52%
     - 70.39 mW
     - 30,913
   * - ``cpr_top_fast``
     - +26.6 ps
     - +11.9 ps
     - 1.67%
     - 78.83 mW
     - 31,467
   * - ``cpr_top_small``
     - +22.3 ps
     - +10.4 ps
     - 1.67%
     - 70.14 mW
     - 30,913
   * - ``cpr_top_lp``
     - +21.5 ps
     - +12.8 ps
     - 1.61%
     - 68.70 mW (logic 13.625)
     - 32,758
   * - ``cpr_top_wide``
     - +18.6 ps
     - +5.5 ps
     - 1.52%
     - 70.38 mW
     - 31,969

Every check ran passes at every level but the power-recovery level's logic
power goal. The ECO's and the wide-bank level's hold is lower than in
release 1.9 (+8.9 and +7.4 ps), within their limits of 0. Not run in this
record: the function checks (run in the release), and the lane, tree and
bank toggle counts of the power-recovery level, whose bank probe now names
the target in place of the pointer.
