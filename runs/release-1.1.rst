Release 1.1 run
===============

Commit 2ebd941 (release 1.1), ``make signoff SIGNOFF_FLAGS=--release`` from
a clean checkout with an empty build folder, 45 minutes on this machine,
then ``make handoff`` (28 s). The three verdicts, the project's checks on
both final layouts and the proofs:

.. code-block:: text

   SIGNOFF PASS cpr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS scan: 8 chains, 5767 flops, 940 cycles shifted
   PASS reset-x: 4 control outputs known in 577 samples over 400 clk cycles after reset
   PASS slvt: SLVT is 9.9% of 35212 logic cells, limit 32%
   PASS clock-tree: clk skew 29.7 ps at slow (insertion 301 to 331 ps, ...); limit 80.0 ps on clk; extracted parasitics
   PASS floorplan: utilisation 58.01%, outline 174.150 x 116.100 um, 5767 scan flops
   PASS reset-start: 15 runs (core_reset, fabric_reset, reset_both from random seeds 4186763791, 2022924229, 599226177; all ones; X)
   PASS clock-gates: no edge while idle in bist, ahb_access, few_peers, core_reset
   PASS lane-buffers: 0 of 254 clock tree buffers inside the lane array (2059 lane registers), at most 7 allowed
   Project checks: all 8 passed
   SIGNOFF PASS cpr_top_rev_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   Project checks: all 8 passed
   Every proof passed

With ``--release`` the ``record`` check ran at each level against
``runs/signoff.csv`` and passed 23 of 23 items. Every figure of the three
reports equals that of record-1.1, and so those of signoff-5, eco-3 and
rev-b-1 that the README quotes: setup +19.2, +15.2 and +14.5 ps, hold
+10.3, +5.5 and +5.5 ps, power 70.129, 70.163 and 70.165 mW.

The checkout stood outside the folder that holds the locked limits, so the
``lock`` check had nothing to compare there and was not applicable. It was
run alone at each level from the working checkout, whose limits files are
those of this commit: ``PASS lock 2 of 2 items passed`` three times.

Hand-off
--------

``make handoff`` wrote the views of revision A into ``build/handoff/rev_a``
and those of revision B into ``build/handoff/rev_b``, each with GDS, LEF,
Liberty at three corners (a session each), netlist, SPEF at three corners,
both modes' SDC and the scan chain list. Between the two folders:

- the 124 pins of the LEF are the same, and only its obstructions differ
  (the new wiring on M1 to M7);
- the SDC files and the scan chain list are the same;
- the netlists differ in the rewired spare cells, the GDS in the new wiring,
  and the Liberty views in their timing and in the table indices that the
  view writer chose.

CI (``.ci/run``) on a clean clone of the same commit with an empty home
folder: ``10 passed, 0 failed`` in 10 minutes.

Unchecked here
--------------

The SRAM views are typical only, so paths through the macros and the macro
power are estimates; the DRC deck ran on 44 of 216 windows.
