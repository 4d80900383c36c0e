Power at the virus workload: where it goes in cpr_top and revision B
====================================================================

The breakdown behind the power-recovery level, taken before any change from
the sign-off command's per-instance power table (``power/instances.tsv``)
of ``cpr_top`` and ``cpr_top_rev_b`` in the build of release 1.3, whose
power figures are the release run's (release-1.3): 70.13 and 70.16 mW at
the virus workload, in ``func`` at TT over the virus window (3,235 to
17,514 ns). ``scripts/power_breakdown.py`` groups the table by class, by
unit and by clock buffer size (``make power-lp`` runs it on the new level).
Its class sums equal the command's own figures (``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw``) to the last digit.

A register belongs to the unit of its name. A logic cell belongs to the unit
of the nearest register whose data input it reaches, and a clock buffer or
gate is shared among the units of the registers that it clocks.

By class
--------

============================  ==========  ===============
class (mW)                    ``cpr_top``  ``cpr_top_rev_b``
============================  ==========  ===============
clock network                 2.643       2.682
flip-flops                    6.293       6.289
combinational                 6.120       6.121
leakage (inside the above)    0.038       0.038
logic (power less macros)     15.056      15.092
macros (analysis figures)     55.073      55.073
============================  ==========  ===============

Leakage is 0.04 mW, so a change of threshold flavour gains nothing.

By unit
-------

``cpr_top``; revision B differs by under 0.03 mW in any unit (its lane
clock 1.249 mW, two more leaf buffers).

============  =========  =====  ==========  =============  =====
unit          registers  clock  flip-flops  combinational  total
============  =========  =====  ==========  =============  =====
lanes (20)    2,020      1.221  4.790       3.518          9.529
writer        217        0.202  0.365       1.214          1.781
reduction     243        0.102  0.101       0.758          0.961
search        274        0.171  0.471       0.319          0.960
combiner      993        0.136  0.111       0.183          0.430
result        270        0.179  0.177       0.002          0.359
regs          1,208      0.151  0.139       0.004          0.294
memories      (clock)    0.268                             0.268
cordic        351        0.051  0.060       0.114          0.225
spares        41         0.070  0.056                      0.126
others        152        0.094  0.023       0.009          0.126
============  =========  =====  ==========  =============  =====

The lane array draws 9.5 of the 15.1 mW. Inside a lane, by register group
(all 20 lanes, mW):

================  ==========  =============
group             flip-flops  logic ahead
================  ==========  =============
cost (28)         1.339       0.864
square (23)       1.114       0.325
residual (12)     0.681       0.712
cross_product     0.584       0.780
low_square        0.519       0.425
high_square       0.463       0.377
markers (3)       0.090       0.003
================  ==========  =============

A clocked SDFHx1 whose data stands still draws 1.28 to 1.36 uW
(``u_result.out_beat``, ``u_regs.errors_q``), and a lane flip-flop
1.9 to 2.8 uW, so most of a register's power is its clock pin.

Clock network by buffer size
----------------------------

===================  =======  =====
buffer               count    mW
===================  =======  =====
BUFx12f              130      2.008
BUFx8                23       0.112
BUFx6f               85       0.370
BUFx4                16       0.022
clock gates (ICGx1)  317      0.130
===================  =======  =====

Of the clock network's 2.64 mW, the buffers' own internal power is
0.91 mW and the switching of the clock nets 1.77 mW, most of it the
register clock pins. The 130 BUFx12f leaf buffers come from the tree's
60 ps slew aim.

Levers, largest first
---------------------

1. **The lane's registers** (RTL, under ``CPR_LP``). The square register
   (23 bits) and its adder go: the accumulator adds the three partials in
   one carry-save sum, and the lanes take the broadcast one cycle later from
   one shared set of registers in the search unit, so that every output of
   the search unit keeps its cycle. 20 x 24 lane flip-flops go and 33 come.
   Estimate: flip-flops -1.07 mW (-1.14 + 0.08), logic -0.2 mW (the 0.325 mW
   of the square adders, less a carry-save layer in the accumulator), clock
   -0.1 mW (447 fewer sinks): about **-1.35 mW**. It removes a register ahead
   of logic, so it stands only if the delay-annotated count of one lane
   shows fewer toggles than revision B's.
2. **The clock network.** Leaf buffers of BUFx6f and BUFx8 at an 80 ps slew
   aim in place of BUFx12f at 60 ps. Estimate from the buffers' internal
   power and input load: **-0.3 to -0.4 mW**.
3. **Sizing after routing.** Cells with setup slack over the margin are made
   smaller on the routed layout. Estimate **-0.1 to -0.3 mW**, limited by
   the margin that the +19 ps floor leaves.
4. **Wire.** A placement density from the level's rows (the base's 0.60 lay
   under the placer's own 0.63) keeps the lane array compact. Estimate
   under 0.1 mW.

Together about -1.9 mW against the -1.51 mW that the target asks of
``cpr_top``'s 15.06 mW. Not chosen: a change of threshold flavour (leakage
0.04 mW), operand isolation of the lanes in a batch's last pass (at most
about 0.11 mW, and it changes a lane's cost), and glitch balancing, which
the command's figure does not count.
