Wide-bank derivative: recorded sign-off run
===========================================

The layout of run wide-1, unchanged, signed off with ``make signoff-wide
SIGNOFF_FLAGS=--record`` from the tree of commit 1fe783c, which wrote the
level's row in ``runs/signoff.csv``. After it we ran ``make checks-wide``,
``make path-classes-wide``, ``make power-wide``, the lane toggle count of
lane 7 (``make lane-toggles`` with this level's layout, parasitics, defines
and macros) and ``scripts/ir_map.py`` on the run's drop files. The same
scripts read revision B's final layout and sign-off files of the release
1.4 build, which are the released files.

::

   SIGNOFF FAIL cpr_top_wide (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but ``mutants`` passed, and the record check wrote 21 figures.
The mutant score is 25 of 30 over all modules (at least 26) and 16 of 20
in control logic (at least 14). Three survivors lie in the level's new
RTL: a stuck read bit in the BIST zero check of wide bank 2 (6), the
combiner's group-open hold (19) and the top bit of its read counter (26).
The locked bench has no run that shows any of them, and the command
simulates mutants without the RTL's assertions. Proofs with ``CPR_WIDE``
set close 6 (``wide_bist``) and 19 (``wide_no_hold`` with
``wide_mutant_19``); 26 has neither. The miss stands in
``signoff/pending`` with these figures, so the level is not signed off.
The project's eight checks passed on the final layout::

   PASS scan: 8 chains, 6099 flops, 988 cycles shifted
   PASS slvt: SLVT is 8.5% of 35419 logic cells, limit 32%
   PASS clock-tree: clk skew 26.3 ps at slow (insertion 315 to 341 ps, latest g_bank[1].u_bank.u_ram/clk); hclk skew 6.8 ps at slow
   PASS floorplan: utilisation 58.86%, outline 174.150 x 116.100 um, 6099 scan flops
   PASS spares: farthest register u_search.g_lane[10].u_lane.square[1]$_DFF_P_ is 18.04 um from a spare cell, reach 20.00 um, 41 clusters

Worst paths by class
--------------------

Setup slack at SS in ``func`` of the worst path into each endpoint, sorted
into classes (``scripts/path_classes.tcl``, which now names the bank reads
by their startpoint). R34 expected the tone select in the combiner's
tightest stage; with the holding registers in front of the operand
registers that stage reads +24.8 ps against revision B's +21.3 ps, on the
same operand-to-partial-product paths. The bank reads themselves are far
from critical: the worst path from a bank through the 2:1 select into an
operand register kept +382.1 ps in run wide-1, and the worst endpoint that
a bank read decides is a BIST fail flag (+115.5 ps).

.. list-table::
   :header-rows: 1

   * - class
     - ``cpr_top_rev_b``
     - ``cpr_top_wide``
     - worst path of the wide level
   * - lane arithmetic
     - +21.1 ps
     - +23.4 ps
     - ``broadcast_slope[1]`` to lane 11's ``residual[10]``
   * - combiner (after the bank read)
     - +21.3 ps
     - +24.8 ps
     - ``u_comb.reverse_word[2]`` to ``low_qi[0][23]``
   * - CORDIC
     - +31.3 ps
     - +25.4 ps
     - ``step_half[1]`` to ``packed_phases[47]``
   * - reduction and best
     - +25.3 ps
     - +25.8 ps
     - ``load_base[2]`` to ``product_low[15]``
   * - result unit
     - +25.9 ps
     - +41.2 ps
     - ``best_h[6]`` to ``scale_high[20]``
   * - estimate writer
     - +48.3 ps
     - +53.7 ps
     - ``flag_f[15]`` to ``count[1]``
   * - estimate stream ports
     - +41.0 ps
     - +57.5 ps
     - ``s_est_tvalid`` to ``entry_data[0][1]``
   * - ``RESULTS`` counter
     - +12.2 ps
     - +78.8 ps
     - ``m_res_tready`` to ``results_q[22]``
   * - ``hclk`` to ``clk`` crossings
     - +43.5 ps
     - +103.0 ps
     - ``req_addr_q[7]`` to table 1
   * - bank reads
     - +195.8 ps
     - +115.5 ps
     - bank 1 to ``u_mbist.fail[3]``

Before and after
----------------

Revision B is the metal-only revision on ``cpr_top_eco``'s layout, so its
margins are those of that layout with the patch. Cells and flip-flops by
unit come from ``make power-wide`` (each logic cell counted once, with the
unit of the nearest register that it feeds).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpr_top_rev_b``
     - ``cpr_top_wide``
   * - setup at SS, ``func`` and ``shift``
     - +14.5 ps, +43.5 ps
     - +23.4 ps, +106.6 ps
   * - hold at FF
     - +5.5 ps
     - +7.1 ps
   * - ``clk`` skew and insertion (own check, SS)
     - 29.6 ps, 301 to 331 ps
     - 26.3 ps, 315 to 341 ps
   * - ``clk`` skew (sign-off), port-register skew
     - 25.9 ps, 11.4 ps
     - 28.5 ps, 9.8 ps
   * - logic cells (synthesis), placed cells
     - 30,982, 35,212
     - 30,693, 35,419
   * - cell area, utilisation routed
     - 5,301.4 um2, 58.01%
     - 5,478.9 um2, 58.86%
   * - wire
     - 261,994 um
     - 257,855 um
   * - power at the virus workload, macros, logic
     - 70.16 mW, 55.07 mW, 15.09 mW
     - 70.15 mW, 55.08 mW, 15.07 mW
   * - clock network, flip-flops, combinational, leakage
     - 2.68, 6.29, 6.12, 0.04 mW
     - 2.68, 6.55, 5.84, 0.04 mW
   * - drop VDD, VSS at the virus power
     - 1.27%, 1.41%
     - 1.56%, 1.53%
   * - SLVT share (own check)
     - 9.9%
     - 8.5%
   * - BIST cycles with ``s_est_tready`` low (bench)
     - 2,562
     - 2,562
   * - spares: clusters, farthest register
     - 41, 17.9 um
     - 41, 18.0 um

.. list-table::
   :header-rows: 1

   * - unit
     - cells, flip-flops (revision B)
     - cells, flip-flops (wide)
     - logic power (revision B, wide)
   * - lanes
     - 9,773, 2,020
     - 9,977, 2,020
     - 9.55, 9.59 mW
   * - estimate writer
     - 1,582, 217
     - 2,121, 420
     - 1.78, 1.87 mW
   * - combiner
     - 7,936, 993
     - 8,070, 1,121
     - 0.43, 0.47 mW
   * - reduction
     - 3,233, 243
     - 3,158, 243
     - 0.96, 0.91 mW
   * - search
     - 1,541, 274
     - 1,545, 274
     - 0.96, 0.98 mW
   * - register file
     - 4,974, 1,208
     - 4,141, 1,208
     - 0.29, 0.28 mW
   * - CORDIC
     - 2,148, 351
     - 2,007, 351
     - 0.23, 0.21 mW
   * - result
     - 1,311, 270
     - 1,441, 271
     - 0.36, 0.38 mW
   * - BIST
     - 590, 42
     - 612, 42
     - 0.02, 0.01 mW
   * - macro clock pins
     - 
     - 
     - 0.27, 0.14 mW

The writer gains the half register (64 bits), the word register with its
bank, address and peer (142 bits) and loses the meeting flags (4 bits).
The combiner gains the two 64-bit holding registers.

Drop map after the tree
-----------------------

The three worst tiles of 10 um of each rail at the virus power, from the
sign-off drop files of the final layouts (``cpr_top`` and revision B from
the release 1.4 build; the worst tile of each from ``scripts/ir_map.py``,
the next two from the same files sorted once by hand):

.. list-table::
   :header-rows: 1

   * - rail
     - ``cpr_top``
     - ``cpr_top_rev_b``
     - ``cpr_top_wide``
   * - VDD
     - 9.50 mV at x 70-80, y 110-120 um; 9.17 mV at x 70-80, y 0-10; 9.02 mV at x 50-60, y 20-30
     - 8.86 mV at x 50-60, y 20-30 um; 8.68 mV at x 0-10, y 60-70; 8.59 mV at x 70-80, y 110-120
     - 10.93 mV at x 70-80, y 60-70 um; 8.95 mV at x 20-30, y 60-70; 8.75 mV at x 70-80, y 90-100
   * - VSS
     - 11.10 mV at x 20-30, y 0-10 um; 11.09 mV at x 20-30, y 110-120; 9.84 mV at x 0-10, y 20-30
     - 9.90 mV at x 20-30, y 0-10 um; 9.88 mV at x 20-30, y 110-120; 9.66 mV at x 0-10, y 20-30
     - 10.74 mV at x 70-80, y 70-80 um; 9.42 mV at x 0-10, y 110-120; 9.19 mV at x 10-20, y 100-110

The banks no longer lie along the north and south edges, and the worst
tiles of both rails moved to the reverse pair's pin channel at mid-height
(x 68 to 82 um), where the read select, the channel's clock leaf
(``clkbuf_leaf_0_clk`` at 72.8, 69.9 um) and the banks' own feed meet. The
worst is 1.56% against the 2.4% limit, so the map calls for no ECO straps
and no clock spreading, and the level has none.

Lane 7
------

``cpr_top_wide`` compiles no isolation in the reduction, and its lane 7 has
revision B's form (run lp-lanes: 565 cells after synthesis against 577).
Counted over the virus window with the routed layout's typical-corner
delays (``make lane-toggles``, 16,079 cycles):

.. list-table::
   :header-rows: 1

   * - lane 7
     - cells routed
     - toggles per cycle with glitches
     - at zero delay
   * - revision B
     - 638
     - 389.72
     - 301.99
   * - ``cpr_top_wide``
     - 656
     - 388.41
     - 302.49

``make handoff-wide`` then wrote the level's views into
``build/handoff/wide``, and each mode's SDC read back (``func``: setup
+17.6 ps, hold +20.4 ps in the layout tool's reading of the slow views).

Not run
-------

- No ECO stage was built, since the drop map calls for none.
- Survivor 26 has no test and no proof.
