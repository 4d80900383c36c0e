Second whole sign-off run
=========================

Commit 86a4bfa, ``make signoff SIGNOFF_FLAGS=--record``: the layout rebuilt
from the checkout to GDS, then the whole ``signoff run`` and the project's
own checks. Verdict: SIGNOFF FAIL on ``slack`` and ``exceptions``; 26 checks
passed, among them bench, gatesim, coverage, mutants, equiv, rtl, crossings,
power, ir, drc, lvs, routing and clocks.

Failing items
-------------

.. code-block:: text

   fail setup/shift/SS: -1.59 ns, rst_n to u_ahb.u_core_reset_sync.stage1_q$_DFF_P_/D
   fail hold/shift/SS: -0.004682 ns, rst_n to u_reset_sync.stage1_q$_DFF_P_/D
   fail reasons: 5 of 10 exceptions have no reason (a comment of three words
        or more right above or after it, or -comment)

The fix of the first run had given ``rst_n`` the scan input budget in shift
(3 ns against ``clk``). Its path through the bypass into the fabric's copy of
the core reset synchroniser is then a clk-to-hclk crossing, and the 2 ns
crossing bound cannot hold 3 ns of input delay. ``rst_n`` is asynchronous in
both modes, so both now bound it by a maximum delay with no hold check: one
core period in ``func`` and 7 ns in ``shift``, which leaves the outputs their
30% budget. The exceptions check wants a comment beside every exception, not
one above a group, so each line now has its own.

Figures
-------

Power in the virus window (3,235 to 17,514 ns of the workload) was 69.9 mW,
of which the macros give 55.1 mW, the specification's figures. Functional
setup and hold matched the first run. The run wrote ``runs/signoff.csv``
(20 figures), which the next whole run replaces.
