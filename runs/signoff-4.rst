Fourth whole sign-off run: closure of cpr_top
=============================================

Commit 426dbec, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout: synthesis, layout to GDS and the whole ``signoff run`` on
``cpr_top``, then the ECO and its own run (run eco-1). Verdict for this
level: ``SIGNOFF PASS cpr_top: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The run wrote ``runs/signoff.csv``.

What changed since signoff-3, and what it did to the layout:

- The outline is fixed at 174.150 x 116.100 um in the floorplan settings,
  and the floorplan reports the utilisation that it reaches (56.00%). The
  locked limits now hold the outline (20,218.8 um2, 3:2), and both goals
  pass.
- The RTL assertions wait for the first reset of their domain. Synthesis
  drops them, so the netlist is unchanged.
- The testbench checks every port and register after each reset and has
  the cases that the four surviving mutants point at.

The final DEF is byte for byte that of signoff-3, so every layout figure is
unchanged, and no margin was lost.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup slack, func, SS / TT / FF
     - +26.5 / +143.1 / +199.8 ps
     - the same
   * - setup slack, shift, SS
     - +70.7 ps
     - the same
   * - hold slack, SS / TT / FF
     - +23.2 / +19.3 / +10.0 ps
     - the same
   * - clock skew, latency, clock-pin slew
     - 22.0 ps, 277 ps, 39.1 ps
     - the same
   * - power in the virus window, macros
     - 69.9 mW, 55.07 mW
     - the same
   * - static IR drop, VDD / VSS
     - 1.46% / 1.58%
     - the same (10.19 / 11.05 mV)
   * - die, utilisation
     - 20,218.8 um2, 57.64%
     - the same; die_aspect 1.500
   * - logic cells, SLVT share
     - 31,017, 9.1%
     - the same
   * - router violations, DRC, LVS
     - 0, pass, pass
     - the same
   * - mutants, coverage
     - 28 of 30 and 18 of 20; 99.75% lines, 99.44% branches
     - the same survivors; 99.76% lines, 99.45% branches
   * - bench, twelve runs in Verilator
     - 3.3 s
     - 5.7 s

Worst paths
-----------

The same paths as in signoff-3:

- Setup, func, SS (+26.5 ps): ``u_comb.reverse_word[36]`` to
  ``u_comb.low_qi[1][23]``, the first stage of the combiner's split
  multiply. The register crossing ``u_ahb.req_addr_q[7]`` to the address
  pins of ``g_table[1].u_table.u_ram`` follows at +70.7 ps against its
  889 ps bound, and it is also the worst path in shift.
- Hold, SS and TT (+23.2 and +19.3 ps):
  ``u_search.g_lane[17].u_lane.residual[1]`` to ``u_cordic.tw_data[2]``.
- Hold, FF (+10.0 ps): ``u_search.g_lane[10].u_lane.square[1]`` to
  ``u_search.g_lane[10].u_lane.cost[2]`` inside a lane.

Map of the static drop
----------------------

``python3 scripts/ir_map.py 0.7 10 ir/VDD.voltage.csv ir/VSS.voltage.csv``
on this run's voltage files, which the ECO reads for its hot spots. Dots are
tiles with no supply pin (inside the macros).

.. code-block:: text

   VDD: worst drop 10.19 mV (1.46% of 0.70 V) in the tile at x 70-80 um, y 0-10 um, 243936 points
   worst drop per 10 um tile in mV, north up, west left
      .    .  4.3    .    .    .    .  9.4    .    .  3.1  3.1  3.4  4.2  5.0  4.8  5.4  4.9
      .    .  3.3    .    .    .    .  8.7    .    .  4.4  4.3  4.1  4.9  4.6  5.6  5.7  5.0
    4.4    .  4.5  7.8    .  8.5    .  7.2    .  7.7  6.2  5.7  5.2  5.2  5.5  5.4  5.4  4.7
      .    .  5.7    .    .    .    .  7.4    .    .  6.5  5.8  6.3  5.9  5.4  5.3  4.4  4.3
    5.4  5.7  5.6  5.7  5.7  5.3  5.3  6.5  6.9  6.9  6.7  8.1  6.6  6.9  6.4  4.9  4.0  4.1
    8.6  6.3  6.0  5.9  5.6  5.9  5.3  6.4  6.8  7.3  7.0    .  5.9  6.2  5.6  4.5  3.2  2.7
    7.3  6.7  6.1  5.8  5.5  4.9  5.1  6.4  8.0  7.6  7.6    .  6.3  6.0  5.2  3.7  2.9  2.3
    6.7  6.7  6.5  5.9  5.9  5.6  5.8  6.4  6.6  6.8  6.8  8.1  6.6  6.0  5.7  3.8  3.5  3.4
      .    .  6.3    .    .    .    .  7.0    .    .  6.4  6.0  6.1  5.5  4.8  4.9  5.1  3.9
    5.0    .  5.3  8.2    .  9.0    .  7.3    .  8.2  6.1  5.8  5.3  5.6  5.5  5.1  4.3  4.3
      .    .  4.6    .    .    .    .  7.4    .    .  6.9  5.4  5.4  4.9  5.0  4.8  5.2  5.5
      .    .  4.8    .    .    .    . 10.2    .    .  3.9  3.4  4.2  4.7  5.6  5.4  5.4  5.0
   
   VSS: worst drop 11.05 mV (1.58% of 0.70 V) in the tile at x 20-30 um, y 0-10 um, 243936 points
   worst drop per 10 um tile in mV, north up, west left
      .    . 10.8    .    .    .    .  7.1    .    .  7.4  7.2  6.5  5.1  4.1  2.7  2.5  1.6
      .    .  8.8    .    .    .    .  6.3    .    .  7.4  7.3  6.3  5.3  4.5  3.3  3.2  2.7
    9.4    .  8.0  8.6    .  6.3    .  5.8    .  7.6  7.6  7.4  6.7  5.3  5.2  4.3  3.8  3.1
      .    .  7.7    .    .    .    .  6.3    .    .  6.7  6.2  6.3  5.8  5.1  5.1  4.5  4.4
    4.9  5.3  6.5  6.4  6.4  6.4  6.2  6.1  5.9  5.9  5.3  5.9  5.5  5.9  5.5  4.8  4.9  5.0
    4.6  5.2  5.7  6.3  6.8  7.2  6.9  6.6  6.6  5.5  4.9    .  4.7  5.1  5.0  5.0  4.8  4.2
    4.4  4.6  5.6  6.3  6.4  6.5  6.3  6.8  7.4  5.3  5.3    .  4.6  5.6  4.9  4.8  4.4  4.2
    4.7  5.5  6.2  6.4  6.7  6.6  6.4  6.0  5.6  5.0  4.5  5.1  5.4  5.4  5.2  3.9  4.4  4.4
      .    .  7.8    .    .    .    .  6.0    .    .  6.2  5.9  6.1  5.1  4.4  4.6  4.3  3.8
    9.8    .  8.2  9.2    .  6.8    .  5.8    .  7.8  6.5  6.5  5.8  5.3  5.0  4.6  3.6  3.4
      .    .  9.0    .    .    .    .  5.5    .    .  8.2  7.2  6.9  5.4  4.9  3.8  3.0  3.3
      .    . 11.0    .    .    .    .  8.2    .    .  7.7  7.9  6.5  5.8  4.5  3.8  2.6  2.1
   
Resets from any start state
---------------------------

The project check reset-start runs core_reset, fabric_reset and reset_both
on the RTL from three random two-state starts of the core, from all ones and
from X. Its first runs failed: with seeds 2, 11, 12, 16, 22 and 32 the
writer's and the result unit's assertions fired at the first clock edge
(444 ps), before any reset. Each such start had the reset synchroniser's
first stage set and its second clear, so the core reset was high before the
first edge and low for one cycle after it, and the assertions checked the
random state. The assertions now read a flag set by the first edge that sees
the core reset, as a sampled value (commit 41f2889). Seeds 1 to 40 then
passed, 126 runs. The sign-off gate simulation already ran every bench run
on both netlists from three random starts and from all ones.

Surviving mutants
-----------------

The same four mutants survive. Each had a missed case added to the bench,
and each was applied by hand to a copy of the RTL and run through all twelve
runs, which passed. None went under ``mutants.keep``, which takes a whole
module out of the draw.

- 12, the combiner's clock gate enable held at 1: no port shows a gated
  clock. The project check clock-gates counts the edges of each coarse gated
  clock while its unit is idle as the ports show it, and catches this
  mutant (its bad input in ``make checks-bad``).
- 26, the V flag not cleared by a bad packet end: malformed now sends bad
  ends followed by good packets of the same peer and direction. V matters
  only when a reverse first beat meets a set F, a bad end also clears F, and
  F is set again only by a good forward packet, whose first beat clears V in
  both designs. A k-induction run on a scratch copy of the writer with a
  shadow of the mutated flags found the two equal wherever V is read, and a
  shadow that really differed was caught at depth 75. The proof is not kept
  in the repository.
- 90, the CORDIC group counter not cleared at a combine start: core_reset
  and ahb_access now reset and stop in the middle of a group. The 5-bit
  counter steps once for each of a combine's 32 phases, so it is at 0
  whenever a combine starts, and a core reset clears it directly. This is
  an argument, not a proof; a probe over all twelve runs saw 188 starts,
  none with the counter off 0.
- 93, a table read hit without the table compare: ahb_access now reads the
  tables while a search and a combine run. The other table's read changes no
  memory, and its data is used only when an AHB table read meets it, which
  needs IDLE. An argument, backed by an RTL assertion that held in every
  run.

Unchecked here
--------------

The SRAM views are typical only, so paths through the macros and the macro
power are estimates; the DRC deck ran on 44 of 216 windows; glitch power is
left out of the activity.
