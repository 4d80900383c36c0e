Third whole sign-off run: SIGNOFF PASS
======================================

Commit 1953037, ``make signoff SIGNOFF_FLAGS=--record`` from the checkout:
synthesis, layout to GDS, the whole ``signoff run`` and the project's own
checks, 18 min 6 s on this machine. Verdict: ``SIGNOFF PASS cpr_top: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``,
and ``Project checks: all 5 passed``. The run wrote ``runs/signoff.csv``.

What changed since the second run: ``rst_n`` is bounded by a maximum delay in
both modes (7 ns in shift) and every exception has its own comment. The
layout was rebuilt because the flow's constraint file changed in text,
though not in effect.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +26.5 / +143.1 / +199.8 ps
   * - setup slack, shift, SS
     - +70.7 ps
   * - hold slack, func and shift, SS / TT / FF
     - +23.2 / +19.3 / +10.0 ps
   * - clock skew (sign-off, registers) / own check over all clk sinks
     - 22.0 ps / 22.5 ps at SS, macro clock pins included (limit 80 ps)
   * - clock latency, clock-pin slew at TT, port skew
     - 277 ps, 39.1 ps (limit 60), 9.8 ps
   * - power in the virus window, macros
     - 69.9 mW, 55.07 mW (the specification's 55 mW)
   * - static IR drop, VDD / VSS
     - 1.46% / 1.58% (10.2 / 11.05 mV; limit 2.4%)
   * - early estimate of the same layout at placement, VDD / VSS
     - 1.49% / 2.03% at an estimated 86.8 mW
   * - utilisation, outline
     - 57.64%, 174.150 x 116.100 um (20,219 um2)
   * - cells: synthesized / logic / placed (no fill, decap or tap)
     - 31,026 / 31,017 / 34,512
   * - SLVT share (own check)
     - 9.1%
   * - signal wire, vias
     - 257,305 um on M2 to M7, 351,159
   * - router violations, DRC, LVS
     - 0, pass (44 of 216 windows), pass
   * - mutants, coverage
     - survivors 12, 26, 90 and 93 only; 99.75% lines, 99.44% branches

Worst paths
-----------

- Setup, func, SS (+26.5 ps): ``u_comb.reverse_word[36]`` to
  ``u_comb.low_qi[1][23]``, the first stage of the combiner's split
  multiply. The register crossing ``u_ahb.req_addr_q[7]`` to the phase
  table's address pins follows at +70.7 ps against its 889 ps bound, and it
  is also the worst path in shift.
- Hold, SS and TT (+23.2 and +19.3 ps): ``u_search.g_lane[17].u_lane.residual[1]``
  to ``u_cordic.tw_data[2]``, both behind clock gates.
- Hold, FF (+10.0 ps): ``u_search.g_lane[10].u_lane.square[1]`` to
  ``u_search.g_lane[10].u_lane.cost[2]`` inside a lane.

Map of the static drop
----------------------

``python3 scripts/ir_map.py 0.7 10 ir/VDD.voltage.csv ir/VSS.voltage.csv``
on the run's voltage files. Dots are tiles with no supply pin (macros). The
worst drop of both rails lies at the south and north edges of the bank rows,
in the pin channels between facing banks, which carry the 6 mW banks and
the writer and combiner logic between the rows. The lane array on the east
stays under 6 mV.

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
   
Unchecked here: the SRAM views are typical only, so paths through the macros
and the macro power are estimates; the DRC deck ran on a sample of windows;
glitch power is left out of the activity.
