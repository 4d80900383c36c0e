Release 1.11 layouts, run layout-1.11
=====================================

Release 1.10's release run left two misses: the IR-drop ECO kept 15 of 285
clock buffers in the lane array against at most 7, at ``cpr_top_eco`` and
``cpr_top_rev_b``, and ``cpr_top_lp`` drew 13.625 mW of logic power against
at most 13.55 mW. Release 1.11 mends the ECO's clock stage and gives the
power-recovery level two more clock gates. ``cpr_top``, the grade and both
other derivatives keep release 1.10's netlists and layouts: their files
equal release 1.10's sums, and only the seven lines of the ECO, revision B
and the power-recovery level were renewed.

The ECO, revision B's patch and the power-recovery level were laid out in a
working build from commit 8f89eb7's inputs. The ECO and revision B then went
through the sign-off command without the function checks (``--only`` every
other check, ``--record``), and each through the project's checks on the
recorded parasitics. The power-recovery level was recorded the same way on
the same inputs in an earlier working build. A power check in this build
gave the same logic power, total power and cell area, and its record check
passed.

IR-drop ECO
-----------

In release 1.10 the hot-tile moves of the clock stage did not keep out of
the lane array. The worst VDD tiles (x 70 to 80 um) straddle the array's
west edge, so 8 buffers went beside M5 straps at x 75 to 77.4 um, inside
the array's bins, and 7 lane buffers found no open bin within 20 um,
because the lanes also fill the rows under phase table 1 and the channel
between reverse banks 6 and 7.

The stage now sorts the buffers first. A buffer in the array takes a lane
move even where its tile is hot, and the hot-tile moves take only the
buffers outside the array and never choose a site in an array bin. Trials
on release 1.10's ``cpr_top`` layout, which release 1.11 keeps:

.. list-table::
   :header-rows: 1

   * - clock stage
     - buffers left in the array
     - worse drop
     - outcome
   * - release 1.10
     - 15 of 285
     - 1.52%
     - over the limit of 7
   * - the sort above, 2 buffers a bin, lane moves up to 20 um
     - 8
     - not measured
     - over the limit
   * - 3 a bin, up to 25 um, a lane buffer in a hot tile may take an open bin of its own tile
     - 3
     - 1.62%
     - over the ECO's drop goal of 1.59%
   * - 3 a bin, up to 25 um, bins in hot tiles take no moved buffer (kept, commit ef9d624)
     - 6
     - 1.56%
     - both targets met
   * - as kept, and a strap inside the array is no target of a hot-tile move
     - 6
     - not read
     - set aside, since ``clkbuf_0_macro_clock3514`` and ``macro_clock3555``
       then keep their places beside the worst VDD pins
   * - as kept, with new straps allowed up to 3.0 um from a hot pin in
       place of 2.0 um
     - 6
     - 1.56%
     - set aside, since no tile gained a strap and the layout was the same

In the third trial two lane buffers of the hot tile at x 70 to 80 um,
y 0 to 10 um moved west within the tile (``macro_clock3556`` from x 77.7 to
74.7 um, ``clkbuf_leaf_22__06531_`` from 75.3 to 75.0 um), next to the
worst VDD pins and away from the strap at x 76.1 um, which raised the drop
there.

The kept stage moves 83 buffers, and the arrival at a moved buffer's sinks
changes by at most +16.0 ps on the mean and +17.9 ps at one sink. It adds
1 strap, 1 rail stack and 119 edge vias, reroutes 96 nets and needs no hold
buffer. The flow reads +13.7 ps of setup and +5.8 ps of hold afterwards.
Six buffers stay in the array:

.. code-block:: text

   stays clkbuf_leaf_8__06531_ at 74.142 19.305 (no open bin within 25.0 um)
   stays clkbuf_leaf_22__06531_ at 75.276 4.455 (no open bin within 25.0 um)
   stays clkbuf_leaf_26__06531_ at 74.466 11.475 (no open bin within 25.0 um)
   stays clkbuf_leaf_20__06531_ at 101.520 10.395 (its bin had no free site left)
   stays macro_clock3556 at 77.706 0.945 (no open bin within 25.0 um)
   stays clkbuf_0_macro_clock3515 at 77.544 0.675 (no open bin within 25.0 um)

Drop of each rail
-----------------

The specification's per-rail target for the ECO asks for 8% under the drop
map of ``cpr_top`` on each rail, so VDD at most 10.47 mV (11.38 mV) and VSS
at most 11.19 mV (12.16 mV). The kept ECO gives VSS 10.67 mV (x 21.0,
y 115.6 um) and VDD 10.92 mV, over its target:

.. list-table::
   :header-rows: 1

   * - VDD tile
     - ``cpr_top``
     - ECO
   * - x 70 to 80, y 0 to 10 um
     - 10.99 mV
     - 10.92 mV
   * - x 70 to 80, y 10 to 20 um
     - 10.74 mV
     - 10.51 mV
   * - x 70 to 80, y 20 to 30 um
     - 11.38 mV
     - 8.91 mV (new strap at x 73.98 um)

Both VDD tiles over the target lie in the channel between reverse banks 6
and 7. Its rows span only x 72.2 to 78.1 um between the banks' halos, and
one VDD strap feeds them, at x 76.09 um. The next one, at x 70.69 um, stands
over bank 6's halo, west of the rows' ends. The rail at y 1.35 um drops
from 9.06 mV at the strap to 10.90 mV at the rows' west end, because
``clkbuf_0_macro_clock3514`` (``BUFx12f``, 0.021 mW) and
``macro_clock3555`` (``BUFx8``) draw from it at x 73.7 and 74.3 um. The
rail at y 19.17 um drops from 9.22 to 10.51 mV with
``clkbuf_leaf_8__06531_`` (``BUFx12f``), one of the six buffers that stay in
the array. Release 1.10 reached 9.84 mV by moving macro clock buffers
beside the strap, inside the array, which the ECO may no longer do. Between
x 72 and 75 um the channel's M5 tracks are taken by long signal wires that
run north, and the strap stage found no free track within 2.0 or 3.0 um of
the worst pins, so no strap was added in either tile. The miss stands with its
figure in the results.

Revision B
----------

Revision B's metal patch ran on the new ECO layout with 25 spare cells,
0 router violations, and setup and hold at the ECO's figures. Its goals
were derived again from the ECO's recording run: setup +21.1 ps less
4.1 ps, so at least +16.9 ps, hold +4.91 ps less 1 ps, so at least
+3.9 ps, and the ECO's drop goal of 1.59%.

Power-recovery level
--------------------

The command's power by instance on release 1.10's layout showed the
statistics counters (``cpr_regs``, 96 flip-flops) and the result queue
(``cpr_result``, 130 flip-flops) clocked in every cycle. Synthesis gated
neither group: the counters have a synchronous clear and no enable, and the
queue's enables hang on ``m_res_tready``. Under ``CPR_LP`` both now run on
clock gates of their own, open in reset and in scan shift (commit
fa903df). The proofs ``lp_count`` and ``lp_queue`` show that the registers
change only in a cycle after their gate's enable is high, and each fails
on its bad case.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.10
     - release 1.11
   * - logic power at the virus workload
     - 13.625 mW
     - 13.249 mW (limit 13.55)
   * - ``cpr_result``, ``cpr_regs``
     - 0.330, 0.255 mW
     - 0.113, 0.061 mW
   * - clock network
     - 2.22 mW, 195 tree buffers
     - 2.20 mW, 289 tree buffers
   * - setup at SS, hold at FF
     - +21.5 ps, +12.8 ps
     - +24.3 ps, +13.0 ps
   * - worse drop
     - 1.61%
     - 1.74%
   * - synthesised cells
     - 32,767
     - 31,892

The tree of the new netlist has 289 buffers in place of 195 with the same
settings, which shows again how far the tree moves from one netlist to the
next. Its clock network still draws less than release 1.10's, and its
skew over all ``clk`` sinks is 58.7 ps (own check). The drop rose with
the new placement and stays within 2.4%.

Results
-------

The recording runs (figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - worse drop
     - power
   * - ``cpr_top_eco``
     - +21.1 ps
     - +4.9 ps
     - 1.56%
     - 70.38 mW
   * - ``cpr_top_rev_b``
     - +21.1 ps
     - +4.9 ps
     - 1.56%
     - 70.39 mW
   * - ``cpr_top_lp``
     - +24.3 ps
     - +13.0 ps
     - 1.74%
     - 68.33 mW (logic 13.249)

The project's checks passed on the ECO's and revision B's final layouts,
with 6 of 285 clock buffers in the lane array and ``clk`` skew 46.6 ps
(insertion 294 to 341 ps at SS). Not run in this record: the function
checks, which the release run makes, and the drop maps of revision B and
the power-recovery level.
