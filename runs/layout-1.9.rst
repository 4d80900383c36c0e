Release 1.9 layouts, run layout-1.9
===================================

The order of service changed the sequencer, so every level was synthesised,
placed and routed again, the IR-drop ECO and revision B's metal patch ran
again on the new layouts, and every level went through the sign-off command
without its function checks (``--only`` all other checks, ``--record``).
The layouts come from commit 3109fa9's RTL with the flow changes below, at
the thread counts of ``make signoff`` (4 for the base levels, 8 for the
others). What each trial showed decided the next change.

Sequencer start path at the 1.25 GHz grade
------------------------------------------

With the first form of the new rule (commit 5243221) the grade signed off at
+16.1 ps setup against its +19 ps floor:

.. code-block:: text

   Startpoint: u_seq.pointer_q[3]$_SDFFE_PP0P_
   Endpoint: u_cg_comb.u_icg (rising clock gating-check end-point clocked by clk)
   0.0161   slack (MET)

The start path ran from the pointer through two priority searches and their
compare to the clock gates of the combiner and the lanes. Commit 32137ee
registers the target, so a start tests one ready flag; the grade then read
+26.8 ps in the flow.

Global routing
--------------

Each new netlist moved the congestion, and the flow stops before detailed
routing on any overflow.

.. list-table::
   :header-rows: 1
   :widths: 16 18 40 26

   * - level
     - netlist
     - global route
     - change
   * - ``cpr_top_wide``
     - 5243221
     - overflow 1 then 2, north strip above the gap between the bank pairs
       (18 wires on 17 tracks), M4 at 31%
     - a sixth held back (0.15)
   * - ``cpr_top_small``
     - 1ae0668
     - overflow 0 then 1, M6 over the east edge of phase table 1 (9 on 8)
     - a sixth held back
   * - ``cpr_top_small``
     - 3109fa9
     - overflow 6 in both routes at 0.15, a column of gcells at x 37.6 to
       38.2 um where the combiner crowds a core strap pair; 300 rounds of
       global routing gave the same
     - a tenth held back (0.10)
   * - ``cpr_top_lp``
     - 3109fa9
     - overflow 0 then 1, under the north bank row at x 57.0 um; 300 rounds
       gave the same
     - a sixth held back

Power-recovery level
--------------------

On the netlist of 32137ee the detailed routes took the worst setup paths of
the level from +9.7 ps on the global routes to +0.3 ps in the flow, and
sign-off read +6.9 ps against the level's +19 ps floor. The stage
``flow/lp/recover.tcl`` now repairs setup on the extracted wires first
(+0.3 to +16.4 ps at a 16 ps margin; the margin is now 19 ps). On the
netlist of 3109fa9, with the 80 ps clock tree, sign-off gave +23.1 ps setup
and +12.9 ps hold but 13.645 mW of logic power against the 13.55 mW limit.
The 110 ps tree of BUFx4 and BUFx6f gave 13.527 mW with +21.6 ps setup and
+12.9 ps hold.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.8 (lp-2)
     - 80 ps tree
     - 110 ps tree
   * - clock network
     - 2.173 mW
     - 2.277 mW
     - 2.189 mW
   * - flip-flops
     - 6.152 mW
     - 6.173 mW
     - 6.168 mW
   * - combinational
     - 5.052 mW
     - 5.195 mW
     - 5.171 mW
   * - logic in all
     - 13.377 mW
     - 13.645 mW
     - 13.527 mW

``cpr_top``'s own logic power rose from 15.06 to 15.35 mW with the new
sequencer (clock +0.14, combinational +0.15 mW). Where exactly that comes
from was not traced.

Drop at the 1.25 GHz grade
--------------------------

The grade's first sign-off on the netlist of 3109fa9 read 2.73% on VSS:

.. code-block:: text

   fail drop/VSS: 2.7337 % (at most 2.4), 19.1 mV at clockgate$_57 (102.816, 83.7)

The whole rail segment from x 101 to 103.5 um at y 83.7 um stood at
19.1 mV: that row starts exactly at phase table 0's 2 um keep-out, where the
core straps stopped, so its rail had no via up, and a clock gate sat on it.
With the straps stopped 1.9 um from the macros, as at the wide-bank
derivative, the grade reads 1.73%.

The ECO
-------

The ECO's goal is a drop at least 8% under that of the layout it starts
from, now 1.66%, so at most 1.52%; it reaches 1.50%. Its own check of clock
buffers left in the lane array then failed with 25 against its 7: the new
tree held 112 buffers in the array, and at one moved buffer a 5 um bin, 25
found every open bin within 20 um taken. At two a bin 111 move and one
stays (136 moves in all). Revision B's patch is recorded in run rev-b-2.

Figures
-------

Sign-off figures of the recording runs, against release 1.8's.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - worse drop
     - power
     - synthesised cells
   * - ``cpr_top``
     - +19.2 to +26.2 ps
     - +10.3 to +9.7 ps
     - 1.59 to 1.66%
     - 70.13 to 70.43 mW
     - 31,026 to 30,832
   * - ``cpr_top_eco``
     - +15.2 to +29.1 ps
     - +5.5 to +8.9 ps
     - 1.41 to 1.50%
     - 70.16 to 70.55 mW
     - 31,026 to 30,832
   * - ``cpr_top_rev_b``
     - +14.5 to +27.4 ps
     - +5.5 to +8.9 ps
     - 1.41 to 1.50%
     - 70.16 to 70.55 mW
     - 30,991 to 30,294
   * - ``cpr_top_fast``
     - +33.6 to +27.1 ps
     - +11.5 to +10.5 ps
     - 1.92 to 1.73%
     - 78.40 to 78.58 mW
     - 32,195 to 31,337
   * - ``cpr_top_small``
     - +23.6 to +25.2 ps
     - +10.2 to +9.9 ps
     - 1.78 to 1.76%
     - 70.00 to 70.40 mW
     - 30,991 to 30,294
   * - ``cpr_top_lp``
     - +24.4 to +21.6 ps
     - +13.1 to +12.9 ps
     - 1.77 to 1.73%
     - 68.45 to 68.60 mW
     - 32,334 to 31,101
   * - ``cpr_top_wide``
     - +19.9 to +16.2 ps
     - +7.0 to +7.4 ps
     - 1.38 to 1.55%
     - 70.09 to 70.36 mW
     - 30,702 to 31,127

Every check that these runs made passed at every level, except the goals
that need the bench's figures, which the runs left out. The own checks
passed on every final layout (scan, four-state reset, resets from any
start, clock gates, SLVT share, clock tree, floorplan, spare reach, and the
ECO's lane buffers, 1 of 335). No placement was repeated at another seed,
and the hold margins of the ECO and revision B rest on one layout each.
