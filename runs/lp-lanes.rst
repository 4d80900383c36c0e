Power-recovery level: why lane 7 synthesised otherwise
======================================================

The power-recovery level keeps revision B's lane RTL, yet its lane 7 counts
700 cells in the routed layout against revision B's 638, and 464 toggles a
cycle with glitches against 390 (run lp-2, section Glitches). We took both
synthesised netlists of the release 1.4 build apart and then synthesised the
release sources again with one input changed at a time. Every run used the
synthesis rule of the make files (``make synth`` with a folder and defines of
its own) in a copy of commit 6c35b62, at 4 threads unless said, and took 6
to 9 s. The released files were not touched.

Lane 7 is counted as the lane toggle count cuts it: the fan-in cone of every
register of ``u_search.g_lane[7].u_lane``, back to the first register outside
the lane or a port. A cell is put in the first register group, in pipeline
order, whose cone reaches it. The count gives 638 and 700 on the two routed
netlists, the figures of the finding.

Cause
-----

The difference lies in the residual, ``psi - 7 * slope``. In revision B,
synthesis builds lane 7's multiple of the slope as one sum, which lanes 14
and 15 reuse. In the power-recovery level it first builds ``3 * slope`` once
for the eight lanes whose multiple holds it (3, 6, 7, 11, 12, 14, 15 and 19)
and adds the rest in a second adder. The shared term is a complete adder of
44 cells, 11 deep (46 cells after layout), and lane 7's cone takes in all of
it. The residual's cone grows from 124 to 208 cells, with twice the XOR,
XNOR and majority cells. The squarer, the square's sum and the accumulator
keep their form.

The input that makes synthesis choose this form is the reduction's
isolation, the gate ``costs_valid ? lane_sum : 0`` in front of the first
tree stage's comparators. Compiled alone into revision B it gives lane 7 652
cells with the shared term. With the same text and the gate held open
(``1'b1 ? lane_sum : 0``) it gives 572 cells without it. The ``keep``
attribute, the bank pin gating, the thread count, an added file in the
reading list and the seed of synthesis's gate order do not give the form.
The gate changes no lane input and adds no cell to the lanes, so the choice
comes from the design around the lanes. Synthesis's reports do not name a
reason for it.

What differs in lane 7
----------------------

Lane 7 of the release 1.4 netlists:

===========================  ===========  ========  ============  =========
lane 7                       rev B synth  lp synth  rev B routed  lp routed
===========================  ===========  ========  ============  =========
residual                     124          208       177           239
stage 1 products             196          200       215           216
stage 2 sum (``square``)     63           64        61            64
accumulator (``cost``)       181          162       165           164
group 0 markers              13           11        20            17
all cells                    577          645       638           700
XOR and XNOR                 20           39        20            39
majority                     9            19        10            19
full adders                  84           83        83            83
inverters and buffers        171          202       225           253
SLVT cells                   129          190       127           171
shared ``3 * slope`` term    0            44        0             46
cells no other lane reaches  457          445       461           465
the 20 lane cones together   9,592        9,614     9,819         9,910
===========================  ===========  ========  ============  =========

Both levels have 101 flip-flops in the lane. Revision B gives
``first_square`` the x2 drive (``DFFHQNx2``, ``SDFHx2`` after layout) and the
level the x1. The accumulator's cone is 19 cells smaller in the level's
synthesis, and layout evens it out (165 and 164). The lane array as a whole
holds about the same cells, since the shared term takes the place of sums
that revision B builds lane by lane, and lane 7's own cells stay within 12
of revision B's.

What it means for the finding
-----------------------------

The lane toggle count walks the same cone. In the level its count of lane 7
holds every net of the shared term, which serves eight lanes, and a residual
adder that takes the term's outputs, glitches included. Part of the rise
from 390 to 464 toggles a cycle therefore belongs to eight lanes at once,
and one lane's rise cannot be scaled by 20 to give the array's. The
command's figure for the lanes' logic (3.51 against 3.52 mW) fits an array
of the same size. How much the array's glitches rose is not known (see
below).

Runs
----

Lane 7 in the synthesised netlist, with the first eight digits of the
netlist's SHA-256 sum. The shared term counts the cells that lanes 3, 6, 7,
11, 12, 14, 15 and 19 all reach.

===  ================================================  ========  =======  ========  ===========  ===========
run  inputs                                            netlist   lane 7   residual  accumulator  shared term
===  ================================================  ========  =======  ========  ===========  ===========
1    revision B as released                            79360626  577      124       181          0
2    revision B at 8 threads                           79360626  577      124       181          0
3    the level as released, 8 threads                  62ad6a10  645      208       162          44
4    the level at 4 threads                            62ad6a10  645      208       162          44
5    revision B with the isolation alone               297fa2ff  652      222       156          46
6    revision B with the bank gating alone             93f4d363  597      143       176          0
7    run 5 with the gate held open                     5947fd0e  572      142       152          0
8    run 7 without ``keep``                            79360626  577      124       181          0
9    the level without ``keep``                        94b76f59  658      216       168          45
10   revision B, seeds 1 to 7                          7 others  571-598  137-153   160-177      0
11   the level, seeds 1 to 7                           7 others  624-648  189-206   161-168      43-50
12   run 5, seeds 1 to 3                               3 others  630-632  192-199   153-165      46-49
13   revision B at commit 013831c                      79360626  577      124       181          0
14   wide-bank derivative at 013831c, 4 and 8 threads  a0d4c635  565      122       171          0
===  ================================================  ========  =======  ========  ===========  ===========

Runs 1 and 3 give the released netlists byte for byte, and so do runs 2 and
4, so the thread count changes nothing. Run 5 is also what the level's
defines give with the bank wrapper's branch turned off, and run 6 what they
give with the reduction's branch turned off. Run 13 shows that the wide
level's added bank wrapper in the reading list leaves revision B's netlist
as it was.

Runs 1 and 5 show the cause. They differ only in ``rtl/cpr_reduce.sv``,
whose isolation run 5 compiles under ``CPR_REV_B``. Each ran in its own copy
of commit 6c35b62::

   make synth SYNTH_DIR=build/synth SYNTH_DEFINES=CPR_REV_B NUM_THREADS=4

run 5 after::

   sed -i 's/^`ifdef CPR_LP$/`ifdef CPR_REV_B/' rtl/cpr_reduce.sv

Runs 5 and 7 then differ only in the gate's select, so the gate's logic
decides and the kept wire does not. The seeds (runs 10 to 12) show that the
two forms do not overlap. Every build with the isolation has the shared
term, and no build without it has one. The synthesis command lines and the
seed setting are in the tools folder, among its log excerpts.

The wide-bank derivative
------------------------

``cpr_top_wide`` (defines ``CPR_REV_B`` and ``CPR_WIDE``) does not compile
the isolation, and the cause lies in no setting that it shares with the
power-recovery level. It takes the same synthesis script and effort, and its
8 threads give the same netlist as 4. Synthesised from commit 013831c
(run 14), its lane 7 has revision B's form (565 cells, a residual of 122,
no shared term). The derivative therefore needs no setting of its own for
its lanes. Since synthesis plans the lanes' sums from the whole design, a
lane figure of the derivative must come from its own netlist, not from
revision B's.

What went unchecked
-------------------

- The toggles of the lane array as a whole, for example of the union of
  the 20 residual cones with the layout's delays, were not counted, so the
  array's share of the glitches is not known.
- No layout or power run was made. All counts are of netlists.
- Synthesis's reports do not show why the isolation changes the residual's
  form. We did not try to hold the level's lanes to revision B's form,
  since its files are released.
- The wide-bank derivative was synthesised only from its commit 013831c,
  and its layout may size the lane otherwise.
