First whole sign-off run
========================

The layout of commit 86a4bfa before its constraint fix (clock tree, routing,
fill and GDS added to the placed design), judged by one whole ``signoff
run`` and the project's own checks. The make took 18 min 53 s, 14 min of it
in the sign-off command. Verdict: SIGNOFF FAIL, on three items.

Failing items
-------------

``slack`` output_setup/shift at SS, TT and FF (-2.48, -2.38, -2.32 ns):
two endpoints a corner, ``rst_n`` to ``s_est_tready`` and ``rst_n`` to
``m_res_tvalid``. The path is 0.378 ns long, but the constraints bounded
``rst_n`` by ``set_max_delay 889`` in every mode, and in shift the outputs
carry a 3 ns budget. In shift the tester drives ``rst_n`` through the
synchroniser's bypass like a scan input, so shift now gives it the scan input
budget of the core clock, and the bound stays in ``func`` alone.

``structure`` unread_input ``s_ahb_htrans[0]``: AHB-Lite tells a transfer
from IDLE and BUSY by ``HTRANS[1]`` alone, so the bit is listed under
``[[allow]]`` with that reason.

``record``: ``runs/signoff.csv`` did not exist yet. The next whole run
writes it with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS / TT / FF
     - +26.5 / +143 / +200 ps, TNS 0
   * - hold, func, SS / TT / FF
     - +23.2 / +19.3 / +10.0 ps, TNS 0
   * - hold, shift, FF
     - +10.0 ps
   * - clock skew over registers (sign-off) and over all clk sinks (own check)
     - 22.0 ps and 22.5 ps
   * - clock-pin slew at TT
     - 39.1 ps (limit 60)
   * - global-route overflow, router violations, DRC, LVS
     - 0, 0, pass, pass
   * - power at the virus window, macros included
     - 69.9 mW (55.1 mW macros)
   * - static IR drop
     - 1.58% (limit 2.4%)
   * - utilisation
     - 57.6%

The project's own checks (scan shift, four-state reset, SLVT share, clock
tree, floorplan) passed five of five.

The SRAM clock pins were first hung on a register leaf after the tree, as the
plan has it, which clocked them 45 to 120 ps late: each pin loads 25 fF at a
die edge far from any leaf. Each pin now gets a leaf buffer beside it before
the tree, which the tree builder balances as one more sink of the register
tree. An earlier report of -18.6 ps hold came from a timer that had read no
extracted wires; the stages now extract, write the SPEF and read it back.

The DRC deck ran on 44 of 216 windows, as the command samples a die of this
size. The SRAM views are typical only, so paths through the macros rest on a
derated typical view.
