Release 1.0 run
===============

Commit 81902e3 (release 1.0), ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout, 41 min on this machine, then ``make handoff``. The two
verdicts and the project's checks:

.. code-block:: text

   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS scan: 8 chains, 5726 flops, 934 cycles shifted
   PASS reset-x: 4 control outputs known in 577 samples over 400 clk cycles after reset
   PASS slvt: SLVT is 9.1% of 34691 logic cells, limit 32%
   PASS clock-tree: clk skew 33.8 ps at slow (insertion 290 to 324 ps, ...); limit 80.0 ps on clk
   PASS floorplan: utilisation 57.70%, outline 174.150 x 116.100 um, 5726 scan flops
   PASS reset-start: 15 runs (core_reset, fabric_reset, reset_both from random seeds
        3503432255, 3511530670, 2094694345; all ones; X)
   PASS clock-gates: no edge while idle in bist, ahb_access, few_peers, core_reset
   PASS lane-buffers: 5 of 238 clock tree buffers inside the lane array, at most 7 allowed
   Project checks: all 8 passed

With ``--release`` the record check ran on both levels against
``runs/signoff.csv`` and passed. Every figure of both reports equals that of
runs signoff-4 and eco-2 but the bench's own run time, so the README's
figures stand as quoted there:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cpr_top``
     - ``cpr_top_eco``
   * - setup slack, func SS
     - +26.5 ps
     - +20.9 ps
   * - hold slack, worst (FF)
     - +10.0 ps
     - +9.7 ps
   * - clock skew
     - 22.0 ps
     - 33.2 ps
   * - static IR drop, worst rail
     - 1.58%
     - 1.42%
   * - power at the virus workload
     - 69.9 mW
     - 70.0 mW

Nothing is pending at either level. ``make handoff`` then wrote the GDS, the
abstract LEF, Liberty at the slow, typical and fast corners (each from a
session of its own), the netlist, SPEF per corner, both modes' SDC and the
scan chain list from the ECO's database. In that checkout it first took a
drop-only sign-off run of its own for the ECO's hot spots (12 min), because
``make eco`` looked only there; the next commit lets it read the whole
sign-off run's drop map when one exists.
