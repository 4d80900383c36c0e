Revision B: the metal-only ECO
==============================

Inputs of commit 889988f: the stage ``eco/rev_b`` on the final, filled layout of
eco-3, then the whole sign-off of ``cpr_top_rev_b``:
``SIGNOFF PASS cpr_top_rev_b: 29 passed; not applicable: antenna, rebuilt,
levels, faults``, with all three of its own goals met. The project's eight
checks passed on its layout with the revision B bench.

The build folder of this first run was lost with its machine. The report
lines below come from the recorded three-level run at the same inputs
(record-1.1), whose figures for this level equal those of the first run to
the last digit given here.

Proof that the patch is complete
--------------------------------

Revision B's synthesis has 30,982 logic cells against revision A's 31,017,
mapped afresh, so no cone of it can be copied in from spares. The
revision equivalence job cuts the D inputs of read-data bits 6, 8 and 9 in
both netlists and proves the rest register by register:

.. code-block:: text

   equivalence: revision A against revision B but u_regs.rsp_rdata_q[6] u_regs.rsp_rdata_q[8] u_regs.rsp_rdata_q[9]
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register

With bit 9 left uncut (``make revision-equivalence-bad``) the job fails on
``u_regs.rsp_rdata_q[9]``. The sign-off's ``equiv`` check then held the
patched layout's netlist to the revision B synthesis (6 of 6 items), and
``rtl`` to the revision B RTL (7 of 7).

Spare cells used
----------------

From ``build/rev_b/reports/patch.txt``. Clusters 10 to 12 stand beside the
register read data, cluster 14 beside the result unit and cluster 7 beside
the ``m_res_tready`` repeater.

.. code-block:: text

   address_6       spare_11_4   INVx1     68.66 47.92
   address_10      spare_10_5   INVx1     48.73 47.92
   none_10_5       spare_10_15  NOR2x1    50.49 48.20
   none_6_4        spare_11_15  NOR2x1    70.31 48.20
   none_9_7        spare_12_2   NOR2x1    88.02 47.92
   none_8_11       spare_12_3   NOR2x1    88.34 47.66
   some_low        spare_11_17  NAND2x1   66.96 48.47
   some_high       spare_12_0   NAND2x1   87.26 47.66
   high_zero       spare_11_14  NOR2x1    70.09 48.47
   low_zero        spare_11_13  NOR2x1    69.77 48.47
   is_id           spare_11_6   AO21x1    69.07 47.92
   not_3           spare_12_4   INVx1     88.59 47.66
   word_2          spare_11_3   NOR2x1    68.42 47.92
   is_status       spare_11_18  AO21x1    67.34 48.73
   ready_delay_1   spare_7_9    BUFx4    169.48 27.95
   ready_delay_2   spare_14_9   BUFx4    150.36 47.66
   not_valid       spare_14_5   INVx1    148.80 48.20
   stall_next      spare_14_3   NOR2x1   148.45 48.20
   stall_register  spare_14_12  SDFHx1   148.85 48.47
   stall_leg_1     spare_13_10  BUFx12f  127.55 48.47
   stall_leg_2     spare_12_10  BUFx12f   87.48 48.47
   stall           spare_10_4   INVx1     47.71 47.92
   read_8          spare_10_14  NOR2x1    50.17 48.20
   read_9          spare_10_7   OA21x2    49.71 47.92
   read_6          spare_10_18  AO21x1    47.63 48.73
   stall_leg_um 92.2
   spares_used 25
   nets_changed 48
   nets_unloaded 1 _23687_

``_23687_`` is the inverter output that fed read-data bit 8. The NOR2 of
bit 8 takes that inverter's input instead, so the net keeps only its driver
and no wire.

Nets and layers changed
-----------------------

47 nets were routed, 1,023 um of wire in all: the 25 new nets, the nets
whose loads changed (the address repeaters, the read multiplexer's last
nets, the stall flop's QN, ``m_res_tready``'s repeater) and the tie-low
nets of clusters 7 and 10 to 14, whose spare inputs left them. From
``build/rev_b/reports/route.txt``:

.. code-block:: text

   wire_layers M2 M3 M4 M5 M6 M7
   via_layers V1 V2 V3 V4 V5 V6
   rule_spacing_faults 0
   router_violations 0
   antenna_violations 0
   COMPONENTS            242272    242272 78da333347f5cc17 78da333347f5cc17 identical
   SPECIALNETS            52325     52325 3de21028ad7028a6 3de21028ad7028a6 identical
   NETS held             755014    755014 d1cfddc0bb85e6d2 d1cfddc0bb85e6d2 identical
   NETS rerouted: 47 of 47 listed changed
   PASS: every part outside the listed nets' NETS entries is byte-identical

The comparison was seen to fail once on a bad input: a copy of the final DEF
with one wire of the held net ``_00001_`` lengthened by 1 nm gives

.. code-block:: text

   NETS held             755014    755014 d1cfddc0bb85e6d2 9766d9b5ace5d1c6 DIFFERS
   FAIL: 1 parts differ outside the listed nets

and exit code 1 (``held_nets.py compare`` run by hand on that copy).

The router's first pass runs with guard strips beside the clock wires of the
non-default rule and ends with 5,021 markers, every one of them between a
guard strip and another shape. With the strips removed, the second pass ends at 0. The layers
that the patch's nets used before or use after are M1 to M7 and V1 to V6
(M1 for the lower enclosures of the V1 vias), which the stage writes into
the frozen table; V0, V7, M8, V8, M9 and V9
are held, and the sign-off's ``frozen`` check passed 12 of 12 items: ports,
pins, pin order, outline, base layers and the seven held layers with 0
changes each. Its figures read ``cells_moved 0``, ``cells_removed 0``,
``cells_resized 0``, ``nets_rerouted 48`` and ``cells_added 1``. The start
and final DEF both list 242,270 components, the same names in the same
places, and both netlists the same instances, so we could not tell what the
one added cell stands for; the ``base_layers`` item, which compares the
cells and their places, passed.

Timing against ``cpr_top_eco``
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - eco-3 (``cpr_top_eco``)
     - rev-b-1
   * - setup, func SS / TT / FF
     - +15.2 / +135.3 / +198.0 ps
     - +14.5 / +135.1 / +194.8 ps
   * - setup, shift SS / TT / FF
     - +75.7 / +316.1 / +446.6 ps
     - +43.5 / +308.6 / +441.4 ps
   * - hold, func and shift SS / TT / FF
     - +27.1 / +18.5 / +5.5 ps
     - +27.1 / +18.5 / +5.5 ps
   * - drop VDD / VSS
     - 8.86 / 9.90 mV (1.41%)
     - 8.86 / 9.90 mV (1.41%)
   * - power at the virus workload
     - 70.16 mW
     - 70.16 mW
   * - clock skew (own check)
     - 29.7 ps
     - 29.6 ps

In ``func`` the worst path at every corner stays the ``RESULTS`` counter
from ``m_res_tready`` (``u_regs.results_q[10]`` or ``[9]``). Revision B
adds a branch to the port buffer's net for the stall register's leg. At FF
it costs 3.2 ps, 1.8 ps of it on the data path (the port buffer's load
rises from 9.0 to 10.6 fF) and 1.3 ps from the port's reference register,
whose mean arrival moved by that much. At SS the same path loses 0.7 ps and
at TT 0.2 ps. The goal allowed 4.2 ps.

In ``shift`` the worst path is now the new address decode,
``u_ahb.req_addr_q[3]`` to ``u_regs.rsp_rdata_q[9]``, at +43.5 ps. It is an
``hclk`` to ``clk`` crossing bounded by ``set_max_delay 889`` in both modes,
so shift, whose other paths have 10 ns, reads it directly. Hold is the same
to 0.1 ps: the decode is a crossing with no hold check, and the ready leg's
two spare buffers leave it +27.5 ps at FF.

New paths
---------

Least slack at SS in ``func`` (setup) and at FF (hold), from the sign-off's
timing tables:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - endpoint
     - eco-3 setup
     - rev-b-1 setup
     - rev-b-1 hold
   * - ``u_regs.rsp_rdata_q[9]`` (``d | is_id``), from ``req_addr_q[3]``
     - +138.6 ps
     - +43.5 ps
     - +120.8 ps
   * - ``u_regs.rsp_rdata_q[8]`` (``d & !is_id``), from ``req_addr_q[2]``
     - +162.6 ps
     - +79.5 ps
     - +108.3 ps
   * - ``u_regs.rsp_rdata_q[6]`` (``d | is_status & stall``), from ``req_addr_q[11]``
     - +167.8 ps
     - +88.2 ps
     - +95.0 ps (from ``spare_14_12``)
   * - ``spare_14_12/D``, the stall register, from ``m_res_tready``
     - unused
     - +181.9 ps
     - +27.5 ps

The decode costs bit 9 95 ps: the address passes the decode's NOR2 and
NAND2 levels, the ``is_id`` AO21 and 24 um of wire to the OA21 beside the
register. The stall leg, from ``spare_14_12`` at x 149 um to the read data
at x 48 um, passes two BUFx12f and an inverter over 92 um. From the flop's
clock pin to bit 6 it takes 294 ps, which leaves it +506.3 ps of setup at SS
by the flow's own extraction (the sign-off tables keep only each endpoint's
worst path, here the decode's) and +195.0 ps of hold at SS.

Map of the static drop
----------------------

``python3 scripts/ir_map.py 0.7 10 ir/VDD.voltage.csv ir/VSS.voltage.csv`` on
this level's voltage files gives the same map, tile for tile, as that of
eco-3 (see there), with the worst tiles unchanged:

.. code-block:: text

   VDD: worst drop 8.86 mV (1.27% of 0.70 V) in the tile at x 50-60 um, y 20-30 um, 242270 points
   VSS: worst drop 9.90 mV (1.41% of 0.70 V) in the tile at x 20-30 um, y 0-10 um, 242270 points

Unchecked here
--------------

The SRAM views are typical only, so paths through the macros and the macro
power are estimates; the DRC deck ran on 44 of 216 windows. The bench
checks ``RES_STALL`` only with ``m_res_tready`` held steady through each
access, as the interface note specifies; reads during a change of the stall
are not checked for their value.
