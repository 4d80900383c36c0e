Llanrwst-CPR results
====================

Llanrwst-CPR (``cpr_top``) is built at seven levels: ``cpr_top`` at
1.125 GHz, its IR-drop ECO ``cpr_top_eco`` (revision A), the metal-only
revision B ``cpr_top_rev_b``, the 1.25 GHz grade ``cpr_top_fast``, the
cost-down derivative ``cpr_top_small``, the power-recovery level
``cpr_top_lp`` and the wide-bank derivative ``cpr_top_wide``. Each
level's targets stand beside the specification's limits and the level's
figures, with the run and commit that made them. Drop is the static drop of the worse rail at the virus power
against the 2.4% limit, and power is taken over the virus window at TT.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the
release commit 8f89eb7 with an empty build folder (release-1.11,
`runs/release-1.11.rst <../runs/release-1.11.rst>`_) ran for 118 minutes. The command gave
**SIGNOFF PASS** at all seven levels. Lock and record passed at each level,
the views rebuilt from each final layout equal the committed ones at the
six tapeouts, and the drop-in check, the released-file check (19 of 19) and
all 21 proofs passed. The project's checks passed on every final layout,
with 6 of 285 clock buffers in the lane array after the ECO. Its figures
equal those of the recording runs of the working builds, which ran every
check but the function checks (run layout-1.11, `runs/layout-1.11.rst
<../runs/layout-1.11.rst>`_, for the ECO, revision B and the power-recovery
level, and run layout-1.10 for the four levels whose files release 1.11
keeps), so every table below gives run release-1.11 or the run that made
the same files.

All seven levels are signed off in release 1.11. The ECO misses one target
of its own, the drop of each rail on its drop maps, on VDD (10.92 mV
against at most 10.47 mV), while its sign-off goal on the worse rail is met
(section Misses and weaknesses).

.. list-table::
   :header-rows: 1

   * - level
     - function
     - outline
     - ``clk``
     - setup at SS
     - hold at FF
     - worse drop
     - power
     - logic cells
     - mutants
     - release, run
   * - ``cpr_top``
     - revision A
     - 174.150 x 116.100 um
     - 889 ps
     - +32.7 ps
     - +9.2 ps
     - 1.74%
     - 70.34 mW
     - 30,697
     - 28 of 30, 18 of 20
     - 1.10, release-1.11
   * - ``cpr_top_eco``
     - revision A after the IR-drop ECO
     - the same
     - 889 ps
     - +21.1 ps
     - +4.9 ps
     - 1.56%
     - 70.38 mW
     - 30,697
     - 28 of 30, 18 of 20
     - 1.11, release-1.11
   * - ``cpr_top_rev_b``
     - revision B, metal-only
     - the same
     - 889 ps
     - +21.1 ps
     - +4.9 ps
     - 1.56%
     - 70.39 mW
     - 30,913
     - 28 of 30, 18 of 20
     - 1.11, release-1.11
   * - ``cpr_top_fast``
     - revision B, 1.25 GHz grade
     - the same, ``cpr_top``'s pins
     - 800 ps
     - +26.6 ps
     - +11.9 ps
     - 1.67%
     - 78.83 mW
     - 31,467
     - 28 of 30, 18 of 20
     - 1.10, release-1.11
   * - ``cpr_top_small``
     - revision B, cost-down
     - 164.862 x 109.890 um
     - 889 ps
     - +22.3 ps
     - +10.4 ps
     - 1.67%
     - 70.14 mW
     - 30,913
     - 28 of 30, 18 of 20
     - 1.10, release-1.11
   * - ``cpr_top_lp``
     - revision B, power recovery
     - 174.150 x 116.100 um
     - 889 ps
     - +24.3 ps
     - +13.0 ps
     - 1.74%
     - 68.33 mW
     - 31,883
     - 28 of 30, 18 of 20
     - 1.11, release-1.11
   * - ``cpr_top_wide``
     - revision B, four 256 x 128 banks
     - the same
     - 889 ps
     - +18.6 ps
     - +5.5 ps
     - 1.52%
     - 70.38 mW
     - 31,969
     - 26 of 30, 16 of 20
     - 1.10, release-1.11

The released levels
-------------------

Figures of run release-1.11 (commit 8f89eb7), equal to those of the
recording runs (`runs/layout-1.11.rst <../runs/layout-1.11.rst>`_).
``cpr_top``'s layout is release 1.10's, which brought the new order of
service. Release 1.11 ran the IR-drop ECO again on it with the mended
clock stage, which moves no clock buffer into the lane array, and
revision B's metal patch on the new ECO layout. Global routing holds back 10% of each layer in place of 20%,
and the base layout's stages keep 120 ps of the crossing bound free on the
three read-data bits that revision B patches (6, 8 and 9), while the final
reports, the views, the ECO and the patch time them against the whole bound.
The levels that carry revision B in their netlist keep no such reserve. The
ECO's clock stage keeps a buffer in its own place when no other site is
free, and a strap from a rail on the die edge ends at the edge. Revision B's
patch never takes ``spare_19_18``, ``spare_20_6`` or ``spare_18_7``
(`runs/rev-b-2.rst <../runs/rev-b-2.rst>`_, layout-1.10). Revision B's own
goals were derived again from the new ECO layout. The
layouts of releases 1.0 and 1.1 are recorded in `runs/release-1.0.rst
<../runs/release-1.0.rst>`_ and in runs signoff-5, eco-3 and rev-b-1.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - ``cpr_top``
     - ``cpr_top_eco`` (revision A)
     - ``cpr_top_rev_b``
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 889 ps
     - setup +32.7 ps (func), +78.2 ps (shift)
     - setup +21.1 ps (func), +78.3 ps (shift)
     - setup +21.1 ps (func), +55.5 ps (shift)
   * - hold at SS, TT and FF
     - >= 0
     - +9.2 ps worst (FF)
     - +4.9 ps worst (FF)
     - +4.9 ps worst (FF)
   * - fabric clock
     - 2.0 ns
     - met in the same run
     - met in the same run
     - met in the same run
   * - clock skew
     - within 80 ps
     - 33.8 ps; 34.7 ps over all clk sinks with the macro pins (own check)
     - 44.3 ps; 46.6 ps (own check)
     - 44.3 ps; 46.6 ps (own check)
   * - outline
     - 3:2 at 56%, fixed at RTL freeze
     - 174.150 x 116.100 um (20,218.8 um2); 56.00% at the floorplan, 58.60% routed
     - the same; 58.60% routed
     - the same; 58.60% routed
   * - spare cells
     - a cluster within about 20 um of every register
     - 42 clusters, 600 cells, farthest register 18.3 um
     - the same cells
     - 25 of them in use
   * - layers
     - signals M1-M7, M8-M9 power
     - signal wire on M2-M7 only
     - the same
     - the same; the patch on M2-M7, with V0, V7, M8, V8, M9 and V9 unchanged
   * - SLVT share
     - at most 32%
     - 12.0% (own check)
     - 12.0% (own check)
     - 12.0% (own check)
   * - static IR drop, 1.25 x virus power at TT
     - 3%, so 2.4% at the virus power
     - VDD 1.63%, VSS 1.74%
     - VDD 1.56%, VSS 1.52%
     - VDD 1.56%, VSS 1.52%
   * - ECO's own drop target
     - 8% under the drop of the layout it starts from: at most 1.59%
     -
     - 1.56% (10.92 mV), within the goal of at most 1.59%, 8% under ``cpr_top``'s 1.74%
     -
   * - ECO's drop target of each rail (drop maps)
     - 8% under ``cpr_top``'s on each rail: VDD at most 10.47 mV, VSS at most 11.19 mV
     - VDD 11.38 mV, VSS 12.16 mV
     - VDD 10.92 mV, over the target (section Misses and weaknesses); VSS 10.67 mV
     -
   * - clock buffers in the lane array (ECO's own target)
     - at most 7
     - 76 of 285
     - 6 of 285 (own check)
     - 6 of 285 (own check)
   * - revision B's own goals
     - the ECO's drop goal, its setup less 4.1 ps and its hold less 1 ps: at most 1.59%, at least +16.9 ps, at least +3.9 ps
     -
     -
     - met: 1.56%, +21.1 ps, +4.9 ps
   * - power at the virus workload
     -
     - 70.3 mW, of which macros 55.08 mW
     - 70.4 mW
     - 70.4 mW
   * - macro power in the analysis
     - 6 and 3.5 mW a macro
     - 55.08 mW
     - 55.08 mW
     - 55.08 mW
   * - power-virus run
     - at most 20,000 cycles
     - 19,700 cycles
     - the same bench
     - the revision B bench, 19,700 cycles
   * - lanes
     - 12 to 20
     - 20
     - 20
     - 20
   * - search overhead
     - under 100 cycles a peer
     - 25.6 (1,664 cycles between beats, all from rounding 1,024 to 20 lanes)
     - the same
     - the same
   * - latency, last search cycle to beat
     - at most 10 cycles
     - 10, held by two RTL assertions (7 + 3)
     - the same RTL
     - the same RTL
   * - size
     - about 50,000 cells (estimate)
     - 30,697 logic cells at 20 lanes, the largest lane count allowed (`runs/sizing.rst <../runs/sizing.rst>`_), and 600 spare cells
     - the same, no ECO cell added
     - the same cells
   * - DRC, LVS, router violations
     - clean
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
   * - mutants, coverage
     - 26 of 30, 14 of 20; 90%
     - 28 of 30, 18 of 20; 99.78% lines, 99.49% branches
     - the same
     - the same with the revision B bench

The 1.25 GHz grade
------------------

Figures of run release-1.10 (commit 4dd7057), equal to those of the
recording runs (`runs/layout-1.10.rst <../runs/layout-1.10.rst>`_) and of
run release-1.11 (commit 8f89eb7) on the same files, with the
base grade's targets beside the grade's. Release 1.10 synthesised, placed
and routed the grade again with the new order of service and the grade's own
settings of release 1.9. The sequencer's target is a register at every
level, which keeps the search for it off the combine's start path. The
Llanrwst-CPR specification, section Speed grade 1.25 GHz, derives each
target.

.. list-table::
   :header-rows: 1

   * - target
     - base grade
     - 1.25 GHz grade
     - ``cpr_top_fast``
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 889 ps
     - 800 ps; setup at least +19 ps
     - setup +26.6 ps (func), +82.8 ps (shift)
   * - hold at SS, TT and FF
     - >= 0
     - >= 0; at least +10 ps at FF
     - +11.9 ps worst (FF)
   * - clock uncertainty, skew
     - 27 ps setup, 8 ps hold, skew within 80 ps
     - the same
     - 34.4 ps over all clk sinks (own check), 27.2 ps (sign-off); insertion 282 to 316 ps
   * - fabric clock, shift
     - 2.0 ns, 10 ns
     - the same
     - met in the same run
   * - estimate stream budget
     - 356 ps
     - 320 ps
     - met, worst +95.2 ps (``s_est_tvalid``)
   * - result stream budget
     - 445 ps
     - 400 ps
     - met, worst +26.6 ps (``m_res_tready`` into the result beat register); port-register skew 12.0 ps
   * - AHB-Lite budget
     - 1.1 ns
     - 1.1 ns
     - met
   * - crossing and ``rst_n`` bounds
     - 889 ps
     - 800 ps
     - met; worst crossing +75.2 ps (own report)
   * - outline, bumps
     - 174.150 x 116.100 um, 3:2
     - the same
     - the same; 59.21% routed
   * - pins
     - ``cpr_top``'s
     - every pin's layer, place and size as ``cpr_top``'s
     - 246 of 246 (own floorplan check); abstract equal to revision B's (drop-in check)
   * - layers
     - signals M1-M7, M8-M9 power
     - the same
     - signal wire on M2-M7 only
   * - SLVT share
     - at most 32%
     - at most 32%
     - 18.9% (own check)
   * - static IR drop, 1.25 x virus power at TT
     - 2.4% at the virus power
     - 2.4% at the virus power
     - 1.67% on the worse rail
   * - macro power in the analysis
     - 6 and 3.5 mW a macro
     - 6.67 and 3.89 mW
     - 61.22 mW
   * - power at the virus workload
     -
     -
     - 78.83 mW
   * - power-virus run
     - at most 20,000 cycles
     - at most 20,000 cycles (16,000 ns)
     - 19,700 cycles; window 12,778 ns
   * - lanes
     - 12 to 20
     - 12 to 20
     - 20
   * - search overhead
     - under 100 cycles a peer
     - the same
     - 25.6
   * - peer rate
     -
     - at least 0.719 a microsecond
     - 0.751 a microsecond
   * - latency, last search cycle to beat
     - at most 10 cycles
     - at most 10 cycles (8.0 ns)
     - 10, the same assertions
   * - running best
     - one cycle
     - one cycle
     - one cycle, unchanged RTL
   * - size
     - about 50,000 cells (estimate)
     - at most 100,000
     - 31,467 logic cells, 36,179 placed, 5,543 um2, with 40 spare clusters
   * - DRC, LVS, router violations
     - clean
     - clean
     - pass, pass, 0
   * - mutants, coverage
     - 26 of 30, 14 of 20; 90%
     - the same
     - 28 of 30, 18 of 20; 99.78% lines, 99.50% branches
   * - bench clock
     -
     - within 1% of the period
     - 0.799 ns, so that ``clk`` and ``hclk`` slide past each other

What the grade changed:

- RTL: one change under the define ``CPR_FAST``. ``RESULTS`` counts the
  registered ``m_res_tready`` handshake a cycle later, so that its path starts
  at a register (+59.3 ps, against +55.8 ps from the port in the trial).
  The trial at 800 ps found no class of paths short
  (`runs/fast-1.rst <../runs/fast-1.rst>`_), so no stage was cut and the CORDIC
  keeps two micro-rotations a cycle.
- Constraints: the grade file ``constraints/fast_grade.sdc`` (800 ps, 320 and
  400 ps); the crossing and ``rst_n`` bounds follow the period in every mode,
  in both grades.
- Layout: the floorplan, spares, grid layers and pitches and tree of
  ``cpr_top``, and since release 1.7 its pins: the pins stage copies every
  pin's layer, place and size from ``cpr_top``'s pin placement, as at the
  power-recovery level, so one abstract serves both grades in the chip. The
  level holds back 15% of each routing layer from global routing, where the
  other levels hold back 10%, after one M4 track was short below the gap
  between north banks 1 and 2, where the combiner takes a row's read data
  (fast-1). Since release 1.9 the core straps stop 1.9 um from the macros in
  place of at the 2 um keep-outs. The row just above phase table 0 starts
  exactly at that keep-out, so its rail had no via up, and with a clock gate
  on it the first sign-off of the new netlist read 2.73% on ``VSS``
  (layout-1.9). In release 1.7 the drop map after the tree left 0.48 points
  under the limit (fast-4), so the grade has neither the ECO's straps nor
  its clock spreading.
- Repair margins (release 1.7): setup repair aims 13 ps over zero, since
  the flow reads setup about 6.6 ps under sign-off, and hold repair 13 ps at
  the fast corner, after 11.5 ps signed off at +9.95 ps (fast-4). The
  estimate stream, which the plan expected to cost about 11 ps with
  ``cpr_top``'s pins, gained instead (+95.2 against +23.7 ps), from the setup
  margin: compared placement against placement (fast-3) the pins cost no
  class more than one placement differs from the next. No RTL change was
  needed, and the synthesised netlist was release 1.2's. Guiding the
  writer's port registers toward the estimate pins, tried at placement
  (fast-5), gained 24.7 ps on that input and lost 132.7 ps on its output,
  so it was not kept.

The cost-down derivative
------------------------

Figures of run release-1.10 (commit 4dd7057), equal to those of the
recording runs (`runs/layout-1.10.rst <../runs/layout-1.10.rst>`_) and of
run release-1.11 (commit 8f89eb7) on the same files, with
``cpr_top``'s targets beside the derivative's. Release 1.10 placed and
routed the derivative again from revision B's new netlist with its settings
of release 1.9. Every target but the outline is ``cpr_top``'s; the
Llanrwst-CPR specification, section Cost-down derivative, derives each of
them.

.. list-table::
   :header-rows: 1

   * - target
     - ``cpr_top``
     - derivative
     - ``cpr_top_small``
   * - outline
     - 3:2 at 56%, 174.150 x 116.100 um (20,218.8 um2)
     - 3:2 on the site and row grid, at most 90% of 20,218.8 um2
     - 164.862 x 109.890 um, 18,116.7 um2 (89.6%), aspect 1.5002
   * - utilisation
     - 56% at the floorplan
     - about 62.5% at the floorplan, window 61.0 to 68.5%
     - 62.47% at the floorplan, 65.38% routed
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 889 ps
     - 889 ps
     - setup +22.3 ps (func), +99.5 ps (shift)
   * - hold at SS, TT and FF
     - >= 0
     - >= 0
     - +10.4 ps worst (FF)
   * - clock uncertainty, skew
     - 27 ps setup, 8 ps hold, skew within 80 ps
     - the same
     - 25.0 ps over all clk sinks with the macro pins (own check), 22.6 ps (sign-off)
   * - fabric clock, shift
     - 2.0 ns, 10 ns
     - the same
     - met in the same run
   * - port budgets
     - 356, 445 and 1,100 ps
     - the same
     - met; port-register skew 10.7 ps against 44.5 ps
   * - pins
     - 162 west, 66 east, 18 south
     - the same ports in ``cpr_top``'s order on every edge
     - order kept (own floorplan check); west ports 93 on M4 and 69 on M6
   * - bumps
     - VDD and VSS at 50 um, alternating, centred
     - the same
     - 4 x 3, outer pads over the edge; 17 feed points a rail
   * - layers
     - signals M1-M7, M8-M9 power
     - the same
     - signal wire on M2-M7 only
   * - SLVT share
     - at most 32%
     - at most 32%
     - 9.0% (own check)
   * - static IR drop, 1.25 x virus power at TT
     - 2.4% at the virus power
     - the same
     - 1.67% on the worse rail
   * - macro power in the analysis
     - 6 and 3.5 mW a macro
     - the same
     - 55.07 mW
   * - power at the virus workload
     -
     -
     - 70.1 mW
   * - power-virus run
     - at most 20,000 cycles
     - the same
     - 19,700 cycles
   * - lanes, search overhead
     - 12 to 20, under 100 cycles a peer
     - the same
     - 20, 25.6
   * - latency, running best
     - 10 cycles, one cycle
     - the same
     - the same RTL and assertions
   * - spare cells
     - a cluster within about 20 um of every register
     - the same
     - 37 clusters, farthest register 18.7 um (own check)
   * - size
     - about 50,000 cells (estimate)
     - at most 100,000
     - 30,913 logic cells (revision B's netlist)
   * - DRC, LVS, router violations
     - clean
     - clean
     - pass, pass, 0
   * - mutants, coverage
     - 26 of 30, 14 of 20; 90%
     - the same
     - 28 of 30, 18 of 20; 99.78% lines, 99.49% branches

What the derivative changed:

- RTL and netlist: nothing. It is revision B's synthesised netlist, that of
  release 1.10 with the new order of service; no area recovery was needed,
  so the level has no netlist of its own.
- Floorplan: the outline. The macros keep their x places; the north bank
  row stands against the north edge, 6.19 um lower, and the tables 3.12 um
  lower, so all the height comes out of the strip between the bank rows
  (21.85 um between keep-outs, 455 M4 tracks) and all the width out of the
  lane array. The first global route put its tightest area in that strip,
  below the gap between north banks 1 and 2, at 102% of what detailed
  routing fills with ease and without overflow, so the read select, halos
  and pin channels stay as in ``cpr_top`` (small-1, small-2).
- Pins: each edge keeps ``cpr_top``'s order, read from its pin placement; the
  west ports share M4 and M6 in the strip, spread evenly over the free
  tracks. The floorplan check compares the order and fails on a swapped
  pair (``make small-pin-order-check-bad``).
- Flow: the level's settings file ``flow/small/settings.tcl`` (outline, pin
  layers, a placement density of 0.73 derived from the sites that placement
  may fill, the floorplan check's outline and window). The shared stages
  gained the settings with defaults that build the released files, and the
  bump grid takes every position whose centre lies on the die, which gives
  ``cpr_top`` the same 12 bumps. The drop map after the tree left 0.62 points
  on the worse rail (small-2), so the derivative has neither the ECO's
  straps nor its clock spreading. Global routing holds back 10% of every
  layer, as at every level but the grade, since at 15% both global routes
  of release 1.9's netlist ended with an overflow of 6 at x 37.6 to
  38.2 um, where the combiner's cells crowd a core strap pair (layout-1.9).

The power-recovery level
------------------------

Figures of run release-1.11 (commit 8f89eb7), equal to those of the
recording runs (`runs/layout-1.10.rst <../runs/layout-1.10.rst>`_ for
``cpr_top``, `runs/layout-1.11.rst <../runs/layout-1.11.rst>`_ for revision
B and this level), with ``cpr_top``'s and revision B's targets and figures
beside the level's. Every target but logic power is ``cpr_top``'s; the
Llanrwst-CPR specification, section Power recovery, derives them.

The level meets its logic power limit again. In release 1.10 it drew
13.625 mW against at most 13.55 mW, after the order of service had added
120 order flip-flops with their 20 clock gates and selection logic. Release
1.11 gives the statistics counters and the result queue clock gates of
their own, which take those two units from 0.59 to 0.17 mW, and the level
draws 13.249 mW (run layout-1.11).

.. list-table::
   :header-rows: 1

   * - target
     - ``cpr_top``
     - ``cpr_top_rev_b``
     - ``cpr_top_lp`` target
     - ``cpr_top_lp``
   * - logic power at the virus workload (power less macros, ``func``, TT)
     - 15.26 mW
     - 15.31 mW
     - at most 13.55 mW, 90% of release 1.1's ``cpr_top`` (15.06 mW), where release 1.10's draws 15.26 mW
     - 13.249 mW (88.0% of 15.06 mW)
   * - power at the virus workload
     - 70.34 mW
     - 70.39 mW
     -
     - 68.33 mW
   * - clock network, flip-flops, combinational
     - 2.60, 6.33, 6.33 mW
     - 2.65, 6.32, 6.33 mW
     -
     - 2.20, 5.95, 5.11 mW
   * - setup at SS, 0.63 V, 100 C, 5% OCV (889 ps)
     - +32.7 ps
     - +21.1 ps
     - at least +19 ps
     - +24.3 ps (func), +67.3 ps (shift)
   * - hold at FF
     - +9.2 ps
     - +4.9 ps
     - at least +10 ps
     - +13.0 ps
   * - clock uncertainty, skew
     - 27 and 8 ps, within 80 ps
     - the same
     - the same
     - 58.7 ps over all clk sinks (own check), 50.8 ps (sign-off)
   * - ``hclk``, ``shift``
     - 2.0 ns, 10 ns
     - the same
     - the same
     - met in the same run
   * - port budgets
     - 356, 445, 1,100 ps
     - the same
     - the same
     - met; port-register skew 29.3 ps against 44.5 ps
   * - outline
     - 174.150 x 116.100 um
     - the same
     - the same
     - the same, 59.03% routed
   * - pins
     - ``cpr_top``'s
     - the same
     - every pin's layer, place and size as ``cpr_top``'s
     - 246 of 246 (own floorplan check)
   * - layers
     - signals M1-M7, M8-M9 power
     - the same
     - the same
     - signal wire on M2-M7 only
   * - SLVT share
     - 12.0%
     - 12.0%
     - at most 32%
     - 11.6% (own check)
   * - static IR drop at the virus power
     - VDD 1.63%, VSS 1.74%
     - 1.56% on the worse rail
     - 2.4%
     - 1.74% on the worse rail
   * - lanes, cycles between result beats
     - 20, 1,664
     - the same
     - exactly 20, at most 1,664
     - 20, 1,664
   * - latency, running best
     - 10 cycles, one cycle
     - the same
     - the same
     - the same RTL and assertions
   * - power-virus run
     - 19,700 cycles
     - the same
     - at most 20,000
     - 19,700 cycles
   * - flip-flops, logic cells, cell area
     - 5,887; 30,697; 5,419 um2
     - 5,888; 30,913; 5,419 um2
     -
     - 5,888; 31,883; 5,507 um2
   * - spare cells
     - 42 clusters, farthest register 18.3 um
     - the same cells
     - the mix and reach of release 1.1
     - 41 clusters, 18.25 um (own check)
   * - DRC, LVS, router violations
     - clean
     - clean
     - clean
     - pass, pass, 0
   * - mutants, coverage
     - 28 of 30, 18 of 20; 99.78%, 99.49%
     - the same
     - 26 of 30, 14 of 20; 90%
     - 28 of 30, 18 of 20; 99.78% lines, 99.00% branches

What the level changed, with each change's measured gain (runs lp-1, lp-2,
layout-1.9, layout-1.10 and layout-1.11):

- RTL, under the define ``CPR_LP``: the reduction's first tree stage sees the
  lane costs only in the cycle when they are valid (0.58 mW), and each bank
  wrapper passes the shared write data only in a write and the address only
  while enabled, since every data and address pin of a bank loads 5 fF
  (0.44 mW; its cone toggles more but switches 19% less capacitance). Both
  units are proved equal to revision B's at their outputs (``make proofs``).
  Since release 1.11 the statistics counters and the result queue run on
  clock gates of their own, opened by a packet end or a taken beat and by a
  new or taken beat, and open in reset and scan shift (0.41 mW on the two
  units). Two proofs show that each unit's registers change only in a
  cycle after its gate's enable is high.
- Synthesis: the level's own, with both defines; no setting changed.
- Clock tree: ``BUFx4`` to ``BUFx8`` at an 80 ps slew aim in place of 130
  ``BUFx12f`` leaves at 60 ps (0.41 mW). Since release 1.9 the tree takes
  ``BUFx4`` and ``BUFx6f`` at a 110 ps aim. Since release 1.10 a leaf's
  registers may span 150 um, and after routing each clock buffer whose pins
  read over 57 ps at the typical corner takes the next size, because
  sign-off holds the clock slew at that corner to 60 ps. On release 1.10's
  netlist this gave 195 buffers, on release 1.11's 289 (146 ``BUFx4``, 84
  ``BUFx6f``, 50 ``BUFx8``, 9 ``BUFx12f``), and the clock network draws
  2.20 mW.
- Layout: the lane array held to 58% of its sites in place of the block's
  44% (0.28 mW), a placement density of 0.65 from the level's rows
  (0.01 mW), ``cpr_top``'s pins copied place by place, and a stage after
  routing that repairs hold only where it misses and takes cells with slack
  to a smaller drive (0.08 mW on the first netlist). Since release 1.9 that
  stage first repairs setup on the extracted wires, to 19 ps in the flow.
  Global routing holds back 10% of every layer, since at 15% three gcells
  at x 37.6 to 39.3 um, where the combiner crowds a core strap pair, ended
  short (layout-1.10).
- Dropped: taking the square register out of the lanes (12.68 mW), because
  a delay-annotated count of one lane showed 451 toggles a cycle against
  revision B's 390; synthesis with a price on power, which overflowed
  global routing. A 110 ps clock aim, whose tree came out at 241 to 381
  buffers from one placement to the next, was dropped in release 1.4 and
  taken in release 1.9.

The wide-bank derivative
------------------------

Figures of run release-1.10 (commit 4dd7057), equal to those of the
recording runs (`runs/layout-1.10.rst <../runs/layout-1.10.rst>`_) and of
run release-1.11 (commit 8f89eb7) on the same files, with
revision B's beside the level's. Release 1.10 synthesised, placed and routed
the level again with the new order of service. Global routing holds back 10%
of every layer, since at 15% the new netlist's global route ended one track
short in the south row of gcells at x 70 um. Every target is ``cpr_top``'s;
the Llanrwst-CPR specification, section Wide-bank derivative, derives them,
and the locked limits take 12 mW a wide bank for the drop analysis.

.. list-table::
   :header-rows: 1

   * - target
     - ``cpr_top_rev_b``
     - ``cpr_top_wide`` target
     - ``cpr_top_wide``
   * - estimate banks
     - 8 of 256 x 64 bits
     - 4 of 256 x 128 bits
     - 4 ``fakeram_256x128``
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 889 ps; setup +21.1 ps
     - 889 ps
     - setup +18.6 ps (func), +109.7 ps (shift)
   * - hold at SS, TT and FF
     - +4.9 ps worst (FF)
     - >= 0
     - +5.5 ps worst (FF)
   * - clock uncertainty, skew
     - 27 and 8 ps; 46.6 ps (own check)
     - the same, within 80 ps
     - 35.3 ps over all clk sinks (own check), 31.9 ps (sign-off); insertion 317 to 352 ps
   * - ``hclk``, ``shift``
     - 2.0 ns, 10 ns
     - the same
     - met in the same run
   * - port budgets
     - 356, 445 and 1,100 ps
     - the same
     - met, worst +39.8 ps (``m_res_tready`` into the ``RESULTS`` counter); port-register skew 8.4 ps against 44.5 ps
   * - outline
     - 174.150 x 116.100 um
     - the same
     - the same; 56.65% at the floorplan, 59.65% routed
   * - pins
     - ``cpr_top``'s
     - east and south in ``cpr_top``'s places, west in its order, at least 1 um from the north and south edges
     - 84 of 84 east and south pins in place, 162 west pins in order, 81 in each strip, at least 1.068 um from both edges (own floorplan check)
   * - layers
     - signals M1-M7, M8-M9 power
     - the same
     - signal wire on M2-M7 only
   * - SLVT share
     - 12.0%
     - at most 32%
     - 8.3% (own check)
   * - static IR drop at the virus power
     - 1.56% on the worse rail
     - 2.4%
     - 1.52% on the worse rail
   * - power at the virus workload
     - 70.39 mW, macros 55.08 mW
     -
     - 70.38 mW, macros 55.08 mW
   * - lanes, cycles between result beats
     - 20, 1,664
     - exactly 20, at most 1,664
     - 20, 1,664
   * - latency, running best, virus run
     - 10 cycles, one cycle, 19,700 cycles
     - the same, at most 20,000
     - the same RTL and assertions, 19,700 cycles
   * - BIST
     - 2,562 cycles, ten flags
     - within 2,700 cycles, flags by peer
     - 2,562 cycles, a wide bank's fail sets both its peers' flags; every bit of every macro failed at both values in the bench's fault walk
   * - flip-flops, logic cells, cell area
     - 5,888; 30,913; 5,420 um2
     -
     - 6,219; 31,969; 5,639 um2
   * - wire
     - 270,260 um
     -
     - 260,575 um
   * - spare cells
     - 42 clusters, farthest register 18.3 um
     - the mix and reach of release 1.1
     - 38 clusters, 17.9 um (own check)
   * - DRC, LVS, router violations
     - clean
     - clean
     - pass, pass, 0
   * - mutants, coverage
     - 28 of 30, 18 of 20; 99.78%, 99.49%
     - 26 of 30, 14 of 20; 90%
     - 26 of 30, 16 of 20; 99.78%, 99.50%

What the level changed:

- RTL, under the define ``CPR_WIDE``: the wide bank wrapper
  (``rtl/cpr_sram_256x128.sv``), the writer's map (bank ``2*d + p[1]``,
  address ``{p[3:2], p[0], k[5:1]}``) with a half register for each even
  beat and a word register for each completed pair, which a read of the
  same bank pair defers by one cycle, so the input never waits for a
  meeting; the combiner's read side (one read a group, a 2:1 bank select,
  revision B's operand registers at the multipliers and a 64-bit holding
  register per direction, so the multiplier stage and the cycle count stay
  revision B's); BIST on six macros with 128-bit patterns, a failing wide
  bank setting both flags of the peers it holds. Revision B's and the
  power-recovery level's netlists are unchanged. Six RTL assertions and
  nine proofs (``make proofs``) cover the new logic.
- Floorplan: the four banks upright in one row at mid-height in the columns
  of ``cpr_top``'s north row, mirrored in pairs facing 14 um pin channels
  (forward pair west, reverse pair east); strips of 14 um between
  keep-outs above and below; the tables, the lane array and the east and
  south pins in ``cpr_top``'s places; the 162 west ports in ``cpr_top``'s
  order, 81 in each strip on M4 and M6, from the first placement's route
  guides (run wide-1), every pin at least 1 um from the north and south
  edges, out of the block's corners (run wide-3); placement density 0.67
  from the level's rows.
- Power grid and IR: ``cpr_top``'s layers, pitches and bumps, with the macro
  grid stopped 1.9 um from the macros instead of at the 2 um keep-outs, so
  that the rails just outside the row's and table 0's keep-outs get their
  vias (early drop 4.19% on VSS before, 1.94% after). The drop map after
  the tree calls for no ECO straps or clock spreading.
- Flow: ``flow/wide/`` (settings, pin script, make rules) and settings of
  four shared stages and of the floorplan check whose defaults keep the
  released levels; the macro derate of the constraints matches any bank
  macro. Global routing holds back 10% of every layer.

Paths through the SRAM macros, the macro power and so the drop rest on
typical-only views and the given SRAM figures, and are estimates. The DRC
deck ran on 44 of the die's 216 windows, as the sign-off command samples.
Flat timing across a hierarchy does not apply: every level is one flat
block.

Revisions and spare cells
-------------------------

The layout carries 42 clusters of spare cells (600 cells, 2.0% of the logic
cells), 32 on a 20 um grid centred on the core and 10 more where a register
in a pin channel or beside a macro lay further than 20 um from the grid. A
cluster holds NAND2, NOR2, inverters, AO21, OA21, XOR2, a BUFx4 and a
BUFx12f, tie cells and one scan flip-flop on ``clk`` in a scan chain. The two
clusters beside the register read data hold an address decode's worth more.
Revision A's synthesised netlist is that of release 1.10, with the order of
service by last combine.

Revision B changes two register fields: ``ID`` version reads 2, and ``STATUS``
bit 6 (``RES_STALL``) reads a register that samples ``m_res_tvalid`` and not
``m_res_tready`` every ``clk`` cycle. One RTL source holds both revisions, and
``designs/cpr_top_rev_b.json`` selects B by the define ``CPR_REV_B``. The
stage ``eco/rev_b`` rewires 25 spare cells on the final, filled layout of
``cpr_top_eco`` and routes only the 49 changed nets with every other wire
held (layout-1.10). No cell moves. The new wires lie on M2 to M7 with vias
V1 to V6, so the metal and via layers M1 to M7 (M1 for the lower
enclosures of the new V1 vias) and V1 to V6 change, while V0, V7, M8, V8,
M9 and V9 stay those of revision A. The patch never takes the AO21 cells
``spare_19_18`` and ``spare_20_6`` or the OA21 ``spare_18_7``, whose B pin,
tied low, can only be reached from the M2 track that the A2 pin needs.
Taken, each left the router end-of-line faults between the tie net and the
new net on A2 (rev-b-2, layout-1.10). Three of the patched gates drive
read-data bits 6, 8 and 9, whose crossing paths the base layout leaves
120 ps of the bound for (section The released levels). The Llanrwst-CPR
specification, sections Spare cells and Revision B, derives the mix, the
pitch and the goals, and the Llanrwst-CPR integration notes say what differs
for the chip.

Hand-off views
--------------

The views of the six tapeouts are written from their final layouts by
``make handoff-views-LEVEL`` and committed under ``handoff/``. Release 1.10
wrote every committed view anew from the new layouts, and ``make
committed-views`` copied them only after checking every tapeout's netlist,
final DEF and GDS against the new released sums. The scan chains hold
5,927 flops at rev_a, rev_b and fast, 5,923 at small, 5,926 at lp and
6,255 at wide. Two rules of release 1.8 govern how the views are made:

- The scan chain table is traced in the final database, from each scan
  input through buffers and inverters to the scan output. It used to be
  the stitch's own table, which a later trial placement in the same build
  folder rewrites.
- ``make committed-views`` copies nothing unless every tapeout's netlist,
  final DEF and GDS in the build folder equal the released sums and its
  views were written from that DEF; it names each file that is not. Its
  bad case (``make committed-views-bad``, in CI) works on stand-in files,
  so it needs no layout: a level whose files equal their sums is copied,
  a changed DEF is refused with ``stand_in: .../final.def differs from its
  released sum``, and views written from another DEF are refused, with
  nothing copied in either case.

Work closed
-----------

RTL freeze: commit ef16435. The outline is fixed with it. Since then the
RTL changed in its assertions (commits 41f2889 and 7754d69), by the revision
B function under ``CPR_REV_B``, by the 1.25 GHz grade's ``RESULTS`` count
under ``CPR_FAST``, by the power-recovery level's reduction isolation, bank
pin gating and counter and queue clock gates under ``CPR_LP``, and by the wide-bank derivative's bank
wrapper, writer, combiner read side and BIST under ``CPR_WIDE``; no define
changes another level's netlist. In release 1.9 the order of service changed
the sequencer and the search at every level, and in release 1.10 the
sequencer again. Release 1.11 added the power-recovery level's counter and
queue clock gates.

Closed:

- specification, interface (both revisions, both grades, the wide-bank
  derivative, the models' fault plusargs), design review table with the
  release 1.7, 1.5, 1.4, 1.3 and 1.2 plans' findings and the findings of the
  release 1.1 to 1.3 and 1.5 layouts and runs and of release 1.7's
  hand-off, this results document, and
  integration notes with the derivative's pins and bumps, what a
  replacement of revision B by the power-recovery level or by the 1.25 GHz
  grade keeps, and what the wide-bank derivative keeps and changes with its
  west pins' places (``doc/``);
- RTL, reference model and testbench: all runs pass in Verilator and in the
  four-state simulator for both revisions and both grades, and the reset
  runs also from random, all-ones and X start states (own check
  reset-start); the testbench is that of release 1.1, which release 1.6
  grew by a BIST fault walk at the end of its ``bist`` run (run bench-1): the
  macro models take a stuck cell that plusargs or the testbench name, and
  the walk makes every macro fail in every bit at both values and checks
  every flag, with two bad cases. Since release 1.10 the scoreboard keeps
  the order of last combines and judges the order of service combine by
  combine, and the runs of sustained input have passing peers, a peer
  falling silent, changing peer sets, far-apart exchanges and peers lost
  between a forward and its reverse (run order-2);
- constraints by mode and grade, synthesis, layout to GDS with spare
  clusters placed before the scan stitch, and the whole sign-off of
  ``cpr_top``;
- the IR-drop ECO ``cpr_top_eco`` (``eco/``) and revision B as the metal-only
  level ``cpr_top_rev_b`` (``eco/rev_b/``), run again in release 1.11 on
  release 1.10's layout with a clock stage that moves no clock buffer into
  the lane array (6 of 285 stay there, at most 7), and held to their files
  by the released-file check;
- the 1.25 GHz grade ``cpr_top_fast`` (``flow/fast/``), re-spun in release 1.7
  with every pin at ``cpr_top``'s place, layer and size (runs fast-3 and
  fast-4, and the writer's guidance tried at placement in
  `fast-5 <../runs/fast-5.rst>`_), and laid out again in release 1.10 from
  its new netlist, with its setup and hold goals met and its files in the
  released-file check; its
  floorplan check compares all 246 pins on the placed and final layouts,
  with a moved pin as bad case, and the drop-in check holds its abstract to
  revision B's;
- the cost-down derivative ``cpr_top_small`` (``flow/small/``), laid out again
  in release 1.10 and held to its files by the released-file check;
- the power-recovery level ``cpr_top_lp`` (``flow/lp/``, RTL under ``CPR_LP``),
  with the project's eight layout and simulation checks on its final
  layout, every pin's place among them, its four unit proofs and the
  delay-annotated toggle counts of the cones that its levers change
  (``make lane-toggles``, ``tree-toggles``, ``bank-toggles``); laid out again
  in release 1.11 with the counter and queue clock gates, within its logic
  power limit, and held to its files by the released-file check;
- why its lane 7 synthesised otherwise (run lp-lanes): the reduction's
  isolation makes synthesis build a shared ``3 * slope`` term for eight
  lanes, which lane 7's cone takes in; the wide-bank derivative compiles no
  isolation and keeps revision B's lane form;
- the wide-bank derivative ``cpr_top_wide`` (``flow/wide/``, RTL under
  ``CPR_WIDE``): signed off, with the project's eight checks on its final
  layout, its floorplan check with a moved east pin, a west pin facing a
  bank and a west pin in a corner as bad cases, its west pins 1 um clear of
  the corners, the bank reads into the combiner in its paths by class, and
  its hand-off views, and held to its files by the released-file check
  since release 1.7 (19 files in all: the netlists, final DEFs and GDS
  files of every tapeout);
- the power breakdown of any signed-off level by class, unit and clock
  buffer size (``scripts/power_breakdown.py``, ``make power-lp``, run power-1);
- proofs for the three surviving mutants' invariants, the power-recovery
  level's units and the wide-bank RTL with its survivors 19, 26, 100 and
  106 (``formal/``, ``make proofs``, 21 proofs), each with its bad case (``make
  proofs-bad``);
- hand-off views of both revisions, the grade, the derivative and the
  power-recovery level and the wide-bank derivative (``make handoff``,
  ``build/handoff/rev_a``, ``rev_b``, ``fast``, ``small``, ``lp`` and ``wide``), each
  corner's views in a session of its own, with each mode's SDC written as
  the timer read it and read back on the hand-off netlist. The abstract
  LEF, the three Liberty views, both SDC files and the scan chain table of
  every tapeout are committed under ``handoff/`` (43 files, 25.7 MB, written
  without dates by ``make handoff-views-LEVEL`` and copied by ``make
  committed-views``), and each tapeout's sign-off writes its views anew and
  compares them with the committed ones (the command's rebuilt check); the
  netlists, SPEF and GDS stay built.
- since release 1.8, every chain table traced from its final database and
  ``make committed-views`` guarded by the released sums (section Hand-off
  views above), with its bad case in CI; the README brief, with the checks
  that do not apply, and these results with the misses and weaknesses as a
  table; the ``hclk`` insertion of the re-spun grade explained (run fast-4,
  section Fabric clock insertion);
- since release 1.9, the review findings R42 to R48 on the order of service
  (Llanrwst-CPR design review, section Release 1.9 order of service). R42
  and R43 are the peers left unranged under periodic input, at full rate and
  with idle gaps, R44 the beats whose peer the ports could not date, R45 a
  bound on a peer's exchange that the interface no longer claims, R46 what
  ``STATUS`` bit 4 and the meetings table show while a combine waits, and
  R48 the first combine after reset or BIST, which ranged one peer twice.
  R47, a wait that can end with no peer ready, has no fix and stands among
  the misses and weaknesses;
- since release 1.10, the review findings R49 to R52 on the order of service
  (Llanrwst-CPR design review, section Release 1.10 order of service). R49
  is the streaming peers left out while other peers passed or fell silent,
  R50 a peer with far-apart exchanges that an eight-pass drop never let be
  ranged, R51 the peers lost between a forward and its reverse that each
  held the waits for eight searches, and R52 the interface's wording on a
  pending peer whose flags are cleared, on silent peers and on what the
  ports show near the end of a wait.

Release 1.10 changes the order of service again (Llanrwst-CPR interface,
section Order of service, and specification, section Combine). The peers
are served least recently combined first, and a target that is not ready
when another peer is taken is passed over until its next exchange, with no
pointer, pass count or drop. Release 1.9's rule left streaming peers out
for dozens of results while other peers came and went (run order-2). The
change reaches the RTL of every level, so every level was synthesised,
placed and routed again with commit 451f2f5's RTL, the ECO and revision B's
patch ran again on the new layouts, and every level went through sign-off
again (layout-1.10, release-1.10). The flow changed on the way:

- every level but the grade holds back 10% of each layer from global
  routing, and the grade 15%;
- the base layout's stages keep 120 ps of the crossing bound free on the
  three read-data bits that revision B patches;
- the ECO's clock stage keeps a buffer in its own place when no other site
  is free, and a strap from a rail on the die edge ends at the edge;
- revision B's patch never takes ``spare_19_18``, ``spare_20_6`` or
  ``spare_18_7``;
- the power-recovery level's clock leaves may span 150 um, and a routed
  clock buffer over 57 ps at the typical corner takes the next size;
- the ECO's and revision B's own goals are derived from their new start
  layouts (at most 1.59% drop for both, and at least +19.3 ps setup and
  +3.7 ps hold for revision B).

Release 1.11 closes the two misses of release 1.10 (run layout-1.11,
`runs/layout-1.11.rst <../runs/layout-1.11.rst>`_). The ECO's clock stage
moves every buffer that stands in the lane array by its lane moves, even in
a hot tile, three to a bin within 25 um, and moves the other buffers of hot
tiles only to sites outside the array's bins. No move puts a buffer into
the array, and 6 of 285 stay there against at most 7. Revision B's goals
follow from the new ECO layout (at least +16.9 ps setup and +3.9 ps hold).
The power-recovery level's statistics counters and result queue run on
clock gates of their own, and the level draws 13.249 mW of logic power
against at most 13.55 mW. The other four levels keep release 1.10's files.

The flow changes of release 1.9 that stand are the power-recovery level's
setup repair on the routed wires and its clock tree of ``BUFx4`` and
``BUFx6f`` at a 110 ps slew aim, and the 1.25 GHz grade's core straps
stopped 1.9 um from the macros (layout-1.9).

In release 1.7, CI (``.ci/run``) passed on a clean clone of commit
f2202b6 with an empty HOME: 30 passed, 0 failed, in 924 s, within the 20
minutes that CI aims at and R35's and R41's 25 minutes. The function checks run in a lane of
their own (768 s) beside the layout steps (924 s), which stay in order,
and the steps take 1,692 s together. On a clean clone of f6c819c, which
changes only the README, it passed again in 1,063 s. The 1.25 GHz grade's steps take 202 s of it: its
function checks 59 s, its placement with the early sign-off on the placed
layout 142 s, and the moved-pin and drop-in checks with their bad cases
1 s. Run one step after another, as before that commit, the same 30 steps
took 1,673 s on a clean clone of 79b87f3 with no other run going, over the
25-minute aim, where they had taken 1,406 s on 00f1f08 a day before.

Misses and weaknesses
---------------------

Each row is one miss or weakness that stands, 61 rows in all, with its
level, its figure, the run that shows it and why it stands. The rows carry
every item that release 1.10 listed, one item a row, but the two that
release 1.11 closes (the power-recovery level's logic power and the clock
buffers that the ECO left in the lane array), with the figures of the
release 1.11 layouts where those changed, and add three of release 1.11
(the last three rows). No row is a pending one, and every level meets every
limit of the specification. The ECO misses one target of its own, the drop
of each rail.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 14 26

   * - level
     - miss or weakness
     - figure
     - run (commit)
     - why it stands
   * - all but ``cpr_top_wide``
     - four mutants survive the command's mutant run (12, 26, 90, 93)
     - 28 of 30, 18 of 20 (bars 26 and 14); release 1.10 draws 26 as 27, and release 1.11 draws 93 as 94 at the power-recovery level
     - release-1.10 (4dd7057), release-1.11 (8f89eb7)
     - 12, the combiner's clock gate held open, shows at no port and the own check clock-gates catches it. 26, 90 and 93 change nothing at the ports; the invariant that makes each harmless is an RTL assertion that every bench run checks, and ``make proofs`` proves the invariants and the mutants' equivalence by k-induction. The command counts no proof, and the testbench changed in releases 1.9 and 1.10 only by the order-of-service model and the new parts of ``fwd_then_rev``, ``few_peers`` and ``exchange_order``, which leave these four alive
   * - all but ``cpr_top_wide``
     - the proof for mutant 90 assumes the combiner's side of its interface
     - assumed, not proved
     - signoff-5 (1970ff7), proofs rerun in release-1.10
     - only the bench checks that side; no proof of the combiner discharges it
   * - all but ``cpr_top_wide``
     - the proof for mutant 93 assumes that no search or table read runs during BIST, compares the AHB read data only in the cycle after a read and leaves the lanes' outputs out
     - assumed, not proved
     - signoff-5 (1970ff7), proofs rerun in release-1.10
     - no assertion holds the assumption; a wider comparison was not written
   * - all levels
     - the survivor proofs hold from reset only, and the bad case of mutant 26 shortens packets to 4 beats
     - 4-beat packets in the bad case
     - signoff-5 (1970ff7)
     - the proofs read the RTL without defines, and the modules they cover are the same at every level; the short packets keep the bad case's depth within reach
   * - ``cpr_top_wide``
     - the mutant score is exactly the bar; survivors over all modules 12, 19, 26, 27, in control logic 90, 94, 100, 106 (drawn as 105 before release 1.9: bit 6 of the read counter inverted in every cycle)
     - 26 of 30 (bar 26), 16 of 20 (bar 14); release 1.10 draws 26, 27 and 106 as 27, 28 and 105
     - wide-4 (00f1f08), release-1.10 (4dd7057)
     - 12 and 27 are the combiner's clock gate and the writer's ``V`` clear known from ``cpr_top``; 19, 26, 100 and 106 are closed by proofs, which the command does not count; the testbench changed in releases 1.9 and 1.10 only by the order-of-service model and the new parts of ``fwd_then_rev``, ``few_peers`` and ``exchange_order``, and the design may not change to remove a survivor
   * - ``cpr_top_wide``
     - the proofs that close 19, 26, 100 and 106 (``wide_no_hold``, ``wide_mutant_19``, ``wide_mutant_26``, ``wide_mutant_100``, ``wide_mutant_105``) assume the sequencer's start rule and that every read is granted
     - 5 proofs
     - release-1.6 (396ec35), wide-4 (00f1f08), release-1.10 (4dd7057)
     - the start rule that they assume is that a combine starts only for a ready peer and only while no combine is open. Release 1.10's rule keeps both (Llanrwst-CPR interface, section Order of service), and ``make proofs`` passed on release 1.10's RTL. The bench checks both conditions, but no proof of the sequencer discharges them. 19 and 26 show only after a held read or a group that the CORDIC holds; 100 and 106 only after reads an odd number of cycles apart; neither happens in any bench run
   * - ``cpr_top_wide``
     - release 1.5's documents said that mutant 26 delays a read within the CORDIC's slack
     - traced cycle by cycle, it moves no read in any run
     - release-1.6 (396ec35)
     - the statement was corrected in release 1.6; the correction is kept on record
   * - every level
     - the BIST fault walk places single stuck cells only, never while the engine uses the macros, and leaves faults between cells, in the address decoders and slow to switch to March C-
     - 132 passes and a clean pass (259 at ``cpr_top_wide``)
     - bench-1 (9ecbd62)
     - the macro models hold one stuck cell a macro; March C- as specified is the coverage claimed
   * - ``cpr_top``
     - setup at SS was below release 1.0's from release 1.1 to 1.9
     - +19.2 ps in release 1.1 and +26.2 ps in release 1.9 against +26.5 ps; +32.7 ps in release 1.10
     - signoff-5 (1970ff7), release-1.9 (6df2bba), layout-1.10
     - in release 1.1 the spare flops made the tree's mean arrival, from which the ``m_res_tready`` budget counts, 17 ps later, and repair left the ``RESULTS`` counter 19 ps longer (signoff-5 splits it cell by cell); the grade fixes the counter by structure. The release 1.10 layout is above release 1.0's, and the row is kept on record
   * - ``cpr_top_eco``
     - setup at SS was below release 1.0's from release 1.1 to 1.8
     - +15.2 ps against +20.9 ps; +21.1 ps in release 1.11
     - eco-3 (e6e9ebf), layout-1.11
     - in release 1.1, 4.0 ps of it came from the port's reference register after the lane buffers moved; the release 1.11 layout is above release 1.0's, and the row is kept on record
   * - ``cpr_top_rev_b``
     - setup at SS was 1.7 ps below the ECO's in release 1.9
     - +27.4 ps against +29.1 ps; the ECO's +21.1 ps in release 1.11
     - release-1.9 (6df2bba), layout-1.11
     - revision B's setup goal allows 4.1 ps for the new wiring (3.1 ps for the branch on the same port's buffer, 1 ps of coupling) and is met; since release 1.10 the worst path is a lane path that the patch does not touch, and the row is kept on record
   * - ``cpr_top_eco``, ``cpr_top_rev_b``
     - hold at FF after the ECO is below release 1.0's and release 1.9's
     - +4.9 ps against +9.7 ps and +8.9 ps (+5.5 ps in release 1.1)
     - layout-1.11, eco-3 (e6e9ebf)
     - the limit of 0 and revision B's goal of +3.9 ps are met. The ECO repairs hold only below 1 ps, its flow read +5.8 ps on the release 1.11 layout, and it adds no hold buffer. The worst path is the scan path from ``u_reduce.group_cost[3][2]`` into lane 15's ``low_square[4]``; in release 1.1 it was lane 14's moved leaf on ``u_reduce.group_cost[3][0]`` to ``g_lane[14].square[16]``, and release 1.0 held +9.7 ps only through 179 hold buffers
   * - ``cpr_top_rev_b``
     - shift setup is below revision A's
     - +55.5 ps against +78.3 ps
     - layout-1.11
     - the new address decode is an ``hclk`` to ``clk`` crossing bounded at 889 ps in both modes
   * - ``cpr_top_eco``
     - in release 1.1 the ECO's per-rail drop targets were set 8% under release 1.0's ``cpr_top``, and against release 1.1's ``cpr_top`` the ECO lowered VDD only 6.7%
     - VDD 9.50 to 8.86 mV, VSS 10.8% lower
     - eco-3 (e6e9ebf)
     - the worst VSS drop stayed in the south pin channel at x 20 to 30 um. Since release 1.9 the goal is set 8% under the worse rail of the layout that the ECO starts from, at most 1.59% against ``cpr_top``'s 1.74%, and the ECO reaches 1.56% in release 1.11. Release 1.11's ECO misses the per-rail target on VDD (last rows)
   * - ``cpr_top_eco``
     - four clock buffers in hot tiles stay where they are
     - 4 buffers, again in releases 1.10 and 1.11
     - eco-3 (e6e9ebf), layout-1.10, layout-1.11
     - no free site lies nearer a strap; since release 1.10 a buffer with no other free site keeps its own place
   * - ``cpr_top_rev_b``
     - the sign-off frozen check reads ``cells_added 1`` while the start and final layouts list the same cells in the same places
     - 242,270 cells
     - released-1 (23b0d64); ``cells_added 1`` again in release-1.9 (6df2bba), layout-1.10 and layout-1.11
     - we read the check's items with ``-v`` (all ``0 changes``), its listings of both layouts, the netlists it writes and both GDS files, and found no added cell, so what the figure counts stays unexplained
   * - ``cpr_top_rev_b`` and the levels on revision B
     - the bench checks ``RES_STALL`` only with ``m_res_tready`` held steady through each access
     - steady ``m_res_tready`` only
     - rev-b-1 (889988f)
     - the interface specifies the value only for a steady ``m_res_tready``
   * - every level
     - the path-class report is the project's own timing session and reads below sign-off
     - about 2 ps
     - fast-1 (before df23b0e)
     - only sign-off's figures are given as results
   * - every level
     - the four-state reset check drives its own 889 ps clock, also at the 800 ps grade
     - 889 ps, no delays
     - own-checks
     - the check has no delays, so only the order of edges counts
   * - ``cpr_top_eco``, ``cpr_top_rev_b``
     - the hand-off SDC files of the released levels changed in release 1.2
     - every mode's SDC
     - release-1.2 (ff150f8)
     - they are written by the timer so that they read back alone; the layouts did not change
   * - the six tapeouts
     - views copied from a working build can be stale: the power-recovery level's chain table came from a later trial placement, and release 1.7's first release run failed its rebuilt check on it
     - 1 of 43 files
     - release-1.7 (8199460)
     - release 1.8 removes the cause: the chain table is traced from the final database, and ``make committed-views`` copies only from a build whose released files equal their sums (this document, section Hand-off views)
   * - the six tapeouts
     - the SPEF is neither committed nor summed
     - not committed, not summed
     - release-1.7 (8199460)
     - it is built with the views from the final layout; the released-file check holds the netlists, DEFs and GDS files
   * - ``cpr_top_fast``
     - release 1.2's grade stood most of its pins away from ``cpr_top``'s places while its documents said they were the same
     - 240 of 246 pins
     - fast-2 (b873f88), fast-3 (637095f)
     - release 1.7's re-spin is a new mask set in every layer, so dies of releases 1.2 and 1.7 differ in their pins
   * - ``cpr_top_fast``
     - the expected cost on the estimate stream (design review R37) did not appear
     - +95.2 ps against fast-2's +23.7 ps
     - fast-4 (fb785b8)
     - the setup margin moved it, not the pins; compared placement against placement, no class lost more than a placement's spread (fast-3)
   * - ``cpr_top_fast``
     - the planned guidance of the writer's input side was tried at placement only and not kept; buffering of its entry enables beyond the flow's repair was not tried
     - +24.7 ps on the input, -132.7 ps on ``s_est_tready``, 3 to 11 ps lost on every core class
     - fast-5 (7204779 with a trial patch)
     - the guidance cost more than it gained; the entry-enable paths keep 48.6 ps more than the worst input path
   * - ``cpr_top_fast``
     - the re-spin's ``clk`` skew rose and its shift setup fell
     - skew 25.5 to 37.5 ps (limit 80 ps), shift setup +90.5 to +76.2 ps; 23.9 ps and +107.9 ps in release 1.9, 34.4 ps and +82.8 ps in release 1.10
     - fast-4 (fb785b8), release-1.9 (6df2bba), layout-1.10
     - both stayed well inside their limits, so the tree was not rebuilt; the layouts since release 1.9 have more shift setup than release 1.7's
   * - ``cpr_top_fast``
     - the hold repair margin is over the plan's
     - 13 ps against 11.5 ps
     - fast-4 (fb785b8)
     - 11.5 ps signed off at +9.95 ps on a combiner scan path, since the routes lose about 0.9 ps after the last repair and sign-off reads 0.65 ps under the flow
   * - ``cpr_top``, ``cpr_top_fast``
     - the placement density of 0.60 lay under the density that the free sites must hold, so global placement raised it
     - 0.63
     - small-1 (before 38830e5)
     - both levels keep the setting, which releases 1.9 and 1.10 did not change; the derivative's 0.73 is derived from its sites
   * - ``cpr_top_fast``
     - global routing holds back 15% of every layer, a global cure for one short M4 edge in the combiner
     - 15% against the other levels' 10%
     - fast-1 (before df23b0e), layout-1.10
     - the grade's layout is built so; the other levels hold back 10% since release 1.10, for the combiner's crowded column at x 37.6 to 38.2 um (layout-1.10)
   * - ``cpr_top_small``
     - the strip below the gap between north banks 1 and 2 is the tightest routing area
     - 102% at the first global route, 65% of M4 tracks filled after routing
     - small-1 (before 38830e5), small-2 (38830e5)
     - no part of the die was over 100% there; the read select's first 2:1 level in the pin channels stays unused in reserve. On the release 1.9 netlist the global routes overflowed at x 37.6 to 38.2 um instead, beside a core strap pair (layout-1.9)
   * - ``cpr_top_rev_b``
     - thin margins
     - +21.1 ps setup at SS, +4.9 ps hold at FF
     - layout-1.11
     - revision B's own goals (+16.9 and +3.9 ps) are met
   * - ``cpr_top_small``
     - thin margins
     - +22.3 ps setup, +10.4 ps hold, worse rail 1.67% against 2.4%
     - layout-1.10
     - every limit and goal is met
   * - ``cpr_top_fast``
     - thin hold margin
     - +11.94 ps at FF against the +10 ps floor (+10.47 ps in release 1.9, +11.5 ps in release 1.7)
     - layout-1.10
     - the floor is met with the 13 ps repair margin
   * - ``cpr_top_lp``
     - synthesis built lane 7 otherwise than the other lanes
     - 700 cells against 638; 464 toggles a cycle with glitches against revision B's 390 (335.6 against 302.0 at zero delay); lanes' logic 3.51 against 3.52 mW
     - lp-lanes (6c35b62)
     - a ``3 * slope`` term that synthesis shares among eight lanes once the reduction's isolation is compiled, which lane 7's count takes in whole, so its rise cannot be scaled by 20; the 20 lanes hold about the same cells (9,910 against 9,819 routed); the array's glitches as a whole were not counted
   * - ``cpr_top_wide``
     - the hold of a combine's first read (design review R33) never acts
     - no held read in any bench run
     - wide-2 (1fe783c), release-1.10 (4dd7057)
     - a combine starts only while the combiner asks for no read, so the peer's last word is written before the first read; ``wide_no_hold`` proves that the writer grants every read under the sequencer's and combiner's assumptions, which the bench checks but no proof discharges. The sequencer's part is that a combine starts only for a ready peer and only while no combine is open, which release 1.10's rule keeps (Llanrwst-CPR interface, section Order of service), and the proof passed on release 1.10's RTL. The hold stays as the guard that R33 asks for
   * - ``cpr_top_wide``
     - the wide-bank proofs read a copy of the RTL in which a sed script turns its two next-cycle assertions into plain checks
     - 2 assertions
     - wide-2 (1fe783c)
     - the formal frontend reads no SVA implication
   * - ``cpr_top_wide``
     - ``wide_reads`` leaves the combiner's tone arithmetic out
     - tone arithmetic not covered
     - wide-2 (1fe783c)
     - the proof covers the read order; the arithmetic is revision B's and the bench checks it
   * - ``cpr_top_wide``
     - ``wide_word`` assumes that BIST starts only while the writer is drained
     - assumed, not proved
     - wide-2 (1fe783c)
     - the register block's check holds it, but no proof covers it
   * - ``cpr_top_wide``
     - in wide-3 the worst drop moved from the bank rows' edges to clock leaves at the top of the reverse pair's pin channel and in the north strip
     - VDD 1.33%, VSS 1.38% against revision B's 1.27% and 1.41%; worse rail 1.52% in release 1.10's layout, against revision B's 1.56% in release 1.11
     - wide-3 (b8fc6da), layout-1.10, layout-1.11
     - within the 2.4% limit; the drop map calls for no ECO straps or clock spreading
   * - ``cpr_top_wide``
     - placed anew with its west pins off the corners, the level lost setup on a combiner path, and on the netlists of releases 1.9 and 1.10 it keeps less again
     - +19.9 ps against +23.4 ps; +16.2 ps in release 1.9, +18.6 ps in release 1.10
     - wide-3 (b8fc6da), layout-1.10
     - the limit is met; the level has no setup floor of its own, and +18.6 ps lies under the +19 ps floor of the grade and the power-recovery level
   * - ``cpr_top_wide``
     - the ``RESULTS`` counter keeps less margin
     - +39.8 ps against +78.8 ps
     - wide-3 (b8fc6da)
     - the port budget is met
   * - ``cpr_top_wide``
     - skew over all ``clk`` sinks rose
     - 26.3 to 35.7 ps (limit 80 ps), 35.7 ps again in release 1.9 and 35.3 ps in release 1.10
     - wide-3 (b8fc6da), release-1.10 (4dd7057)
     - within the limit; the port-register skew is 8.4 ps in release 1.10
   * - ``cpr_top_lp``
     - the bank pin gating stands on a count weighted by capacitance; by the letter of the level's rule, which asks for fewer toggles, it does not pass
     - 224 toggles a cycle with glitches against revision B's 201; 1,402 fF against 1,735 fF switched a cycle
     - lp-2 (before 2b654b2)
     - each bank has nets of its own, so the toggles rise while the switched capacitance falls by 19%
   * - ``cpr_top_lp``
     - four trial builds of the compact lane array overflowed one M6 edge in the strip between the bank rows
     - lane array at 58% of its sites
     - lp-2 (before 2b654b2)
     - the trials had taken a netlist that still held the dropped lane pipeline's RTL; the level's own netlist was routed at 58% only, clean in its sign-off and release runs, and no other density was tried on it
   * - ``cpr_top_lp``
     - the sizing stage after routing gains little
     - 0.08 mW
     - lp-1 (before 2b654b2)
     - it acts only on cells whose every path keeps 20 ps of setup in the flow's timing
   * - the six tapeouts
     - the hand-off views are written one corner to a session; they were not compared with views written with several corners loaded
     - not compared
     - release-1.7 (8199460)
     - a session with several corners gives the fast view the slow delays, so only single-corner views are written
   * - ``cpr_top_fast``
     - the re-spin's ``hclk`` insertion at SS rose in release 1.7, and why placement took eight AHB write-data registers about 35 um east with ``cpr_top``'s pins is not known
     - 159 to 166 ps to 194 to 198 ps; mean ``hclk`` arrival at SS 138.9 ps against ``cpr_top``'s 161.1 ps in release 1.9, 156.1 ps against 152.2 ps in release 1.10
     - fast-4 (fb785b8), release-1.9 (6df2bba), layout-1.10
     - the rise did not recur in release 1.9, where the own check also read less ``hclk`` insertion at FF than in ``cpr_top``, and in release 1.10 the grade's ``hclk`` arrives 3.9 ps after ``cpr_top``'s. ``hclk`` has no insertion or skew limit, and one placement per pin set cannot tell the pins' effect from chance (run fast-4, section Fabric clock insertion), so the row is kept on record
   * - all levels
     - at reduced input rate a wait for the target can end with no peer ready, and the next search then starts late
     - mean gap 1,672.1 against 1,664 cycles with 400 idle cycles before every packet
     - order-1
     - the interface says so (section Order of service); waiting costs no throughput while some peer is ready when the wait ends
   * - all levels
     - the bound of 15 combines holds only while a peer's exchange stays ready; a target whose exchanges are ready for under 416 cycles at a time can be passed over at each of them
     - 416 cycles
     - order-1, order-2
     - the interface states the bounds (section Order of service); a passed-over target keeps its place in the order of last combines and is the target again at its next exchange
   * - all levels
     - the order model judges only exchanges that were surely ready over the whole start window, with 8 cycles of slack where the interface allows 2, so a wrong choice among peers that turned ready inside that band goes unseen; the check that a surely ready target must be taken fires only when the combined peer turned ready inside its own start window; the far-exchange part has four exchanges and would pass a sequencer that missed peer 10 only now and then; in the far-exchange and lost-peer parts each exchange is ready for less than a search, so the 17 and 18 beat bounds are stressed only by the passing-peers part and the changing sets
     - 4 gaps in the checks
     - testbench report, release 1.10
     - the scoreboard models the rule as written, all 12 runs pass on it, and every new part fails on the two earlier rules (run order-2)
   * - every level
     - logic power at the virus workload rose with release 1.9's sequencer, and the cause was not traced
     - ``cpr_top`` 15.06 to 15.35 mW in release 1.9 (clock +0.14 mW, combinational +0.15 mW); 15.26 mW in release 1.10
     - layout-1.9, layout-1.10
     - no level has a logic power limit but the power-recovery level, which meets its own since release 1.11
   * - ``cpr_top_eco``, ``cpr_top_rev_b``
     - revision B's patch never takes ``spare_19_18``, ``spare_20_6`` or ``spare_18_7``, whose B pin can only be reached from the track that their A2 pin needs
     - 3 of 600 spare cells
     - rev-b-2, layout-1.10, layout-1.11
     - the patch takes 25 spares without them and routes with no violation (section Revisions and spare cells); which cells are affected depends on the layout, and a new layout can add one
   * - every level but ``cpr_top_fast``
     - the global-route reserve was set from one netlist's overflow, and a later netlist can move the congestion again
     - 10% held back at every level but the grade (15%)
     - layout-1.9, layout-1.10
     - each level routes without overflow and without router violations on the release 1.10 netlists and the power-recovery level's of release 1.11; the combiner's column at x 37.6 to 39.3 um is the tightest area of ``cpr_top`` and the power-recovery level, as of the cost-down level on release 1.9's netlist, and the wide-bank level's is the south row of gcells at x 70 um
   * - every level
     - release 1.10's pins differ from release 1.9's, so a chip floorplan made for release 1.9 must take release 1.10's abstract
     - 234 of the abstract's 248 pins moved at revisions A and B, the grade and the power-recovery level, 226 at ``cpr_top_small`` and 232 at ``cpr_top_wide``; ``VDD`` and ``VSS`` did not move
     - committed views of 6df2bba and 4dd7057
     - ``cpr_top``'s pins stage places the pins for its own netlist, which the new sequencer changed, and every other level takes its pins from that layout. The grade and the power-recovery level copy them, revision B keeps revision A's layout, the cost-down level keeps their order on its own edges, and the wide-bank level keeps the east and south pins and the west order. Within release 1.10 the grade's and the power-recovery level's abstracts hold revision B's pins, and the drop-in check holds them to it (Llanrwst-CPR integration notes, section Hand-off views)
   * - ``cpr_top_wide``
     - hold at FF is lower than in release 1.9
     - +5.5 ps against +7.4 ps
     - layout-1.10
     - within the limit of 0; the level has no hold floor of its own. The worst path is a scan path from the spare flop ``spare_2_12`` into the combiner's ``product_iq[1][2]``
   * - ``cpr_top``, ``cpr_top_eco``, ``cpr_top_rev_b``
     - revision B's patched read-data bits meet the crossing bound only through a reserve in the base layout
     - 120 ps of the 889 ps bound kept free on bits 6, 8 and 9; without it bit 8 read -32.5 ps in the flow after the patch
     - layout-1.10
     - the patch puts a spare gate and its detour to a cluster ahead of each bit, and where the read multiplexer's last gate stands far from its register the base layout must leave that time. The reserve is a flow setting of the base layout's stages only; the final reports, the views, the ECO and the patch time the paths against the whole bound, and with it the patch read +11.6 ps in the flow
   * - ``cpr_top_lp``
     - the bank-input probe of the level's toggle counts names the target in place of the pointer, and the lane, tree and bank toggle counts were not run again in releases 1.10 and 1.11
     - not run on the release 1.10 or 1.11 layouts
     - layout-1.10, layout-1.11
     - the counts give the gain of each lever and are not a limit; the command's power check gives the level's logic power
   * - every level
     - the order of service by last combine costs flip-flops and logic in the sequencer
     - 120 order flip-flops, one for each pair of peers, in 20 clock gates, and their selection logic
     - order-2, layout-1.10
     - ranking 16 peers by their last combine needs one bit for each pair. The order has no clear and moves a cycle after each start from registers, so the flip-flops share clock gates; with a clear, synthesis left them ungated, and the sequencer's registers drew 0.214 mW against release 1.9's 0.047 mW at the power-recovery level's first layout
   * - ``cpr_top_eco``, ``cpr_top_rev_b``
     - the ECO misses its own drop target on VDD, 8% under ``cpr_top``'s drop map on each rail
     - VDD 10.92 mV against at most 10.47 mV (``cpr_top`` 11.38 mV, release 1.10's ECO 9.84 mV); VSS 10.67 mV against at most 11.19 mV; the sign-off goal on the worse rail, at most 1.59%, is met with 1.56%
     - layout-1.11, release-1.11
     - the two VDD tiles over the target (x 70 to 80 um, y 0 to 20 um) lie in the channel between reverse banks 6 and 7, whose rows (x 72.2 to 78.1 um) one VDD strap feeds, at x 76.09 um. A ``BUFx12f`` macro clock buffer draws at the rows' west end, outside the array, and another ``BUFx12f`` stays in the array, where no move may put a buffer. Release 1.10 met the target by moving macro clock buffers beside that strap inside the array. The strap stage found no free M5 track within 2.0 um of the worst pins, nor within 3.0 um in a trial (`runs/layout-1.11.rst <../runs/layout-1.11.rst>`_)
   * - ``cpr_top_eco``, ``cpr_top_rev_b``
     - six clock buffers stay in the lane array, one under the ECO's limit of 7
     - 6 of 285 (76 before the ECO)
     - layout-1.11, release-1.11, own check lane-buffers
     - five have no open bin within 25 um, in the channel between reverse banks 6 and 7, which the lanes fill, and one found its bin's sites taken. The clock stage keeps each in its place rather than move it far from its sinks; a new ``cpr_top`` layout can leave more of them
   * - ``cpr_top_lp``
     - the level's clock tree varies from one netlist to the next with the same settings
     - 289 buffers on release 1.11's netlist against 195 on release 1.10's; 2.20 against 2.22 mW of clock network
     - layout-1.10, layout-1.11
     - the tree builder's leaf count decides the buffer count; release 1.10's trials saw 195 to 345 buffers over netlists, about 0.5 mW of logic power. The level's margin to its limit is 0.30 mW in release 1.11, so a later netlist can miss the limit again without a change of the tree settings
