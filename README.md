# Llanrwst-CPR

Llanrwst-CPR (`cpr_top`) is the sidelink carrier-phase ranging engine of a
V2X modem. It stores the forward and reverse channel estimates of up to 16
peers, multiplies them tone by tone, turns 32 carrier-group averages into
phases with a CORDIC, and searches 1,024 integer-cycle range hypotheses with
20 parallel lanes. It is one flat block in ASAP7 with ten SRAM macros and
clusters of spare cells, built at seven levels: `cpr_top` at 1.125 GHz,
its IR-drop ECO `cpr_top_eco` (revision A, the function of release 1.0),
`cpr_top_rev_b`, a metal-only revision B made on the ECO's layout from spare
cells, `cpr_top_fast`, revision B in a 1.25 GHz speed grade with masks of its
own in the same outline and pin places, `cpr_top_small`, revision B at 1.125 GHz in a
cost-down outline of 89.6% of the area, with masks of its own, and
`cpr_top_lp`, revision B at 1.125 GHz in `cpr_top`'s outline and pin places
with 11% less logic power at the virus workload, with masks of its own, and
`cpr_top_wide`, revision B at 1.125 GHz in `cpr_top`'s outline with four
256 x 128 banks in place of the eight 256 x 64 banks, with masks of its own.
All seven are signed off.

This is release 1.7.

![Final routed layout of cpr_top_eco with the macro outlines and the lane array marked](doc/images/layout.png)

The picture is the final routed layout of `cpr_top_eco` from run
record-1.1 (commit 889988f), drawn by `make eco-image`
(`scripts/layout_image.py`); releases 1.2 and 1.3 rebuilt it unchanged.
Data flows from west to east: estimates enter at the west edge into the
eight banks (forward row north, reverse row south), the combiner and CORDIC
sit between the rows, the two phase tables feed the lane array, and results
leave at the east edge. The 1.25 GHz grade has the same floorplan, and the
derivative the same floorplan in its smaller outline. Their layouts are
[doc/images/layout_fast.png](doc/images/layout_fast.png) (run fast-4, the
grade re-spun with `cpr_top`'s pins in release 1.7) and
[doc/images/layout_small.png](doc/images/layout_small.png) (run small-2),
drawn by `make fast-final-image` and `make small-final-image`, and the
power-recovery level's, with `cpr_top`'s floorplan and a denser lane array,
is [doc/images/layout_lp.png](doc/images/layout_lp.png) (run lp-2, `make
lp-final-image`). The wide-bank derivative stands its four banks upright in
one row across the western part, with the combiner and CORDIC in the strips
above and below the row and in the pin channels:
[doc/images/layout_wide.png](doc/images/layout_wide.png) (run wide-3, `make
wide-final-image`).

The two products have their own outlines. `cpr_top`, its ECO, revision B,
the 1.25 GHz grade, the power-recovery level and the wide-bank derivative are 174.150 x 116.100 um (20,218.8 um2, 3:2, 56% at
the floorplan, fixed at RTL freeze). The cost-down derivative is 164.862 x
109.890 um (18,116.7 um2, 3:2, 89.6% of that area, 62.47% at the
floorplan).

## Targets and results

| level | function | outline | `clk` | setup at SS | hold at FF | worse drop | power | logic cells | mutants | release, run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `cpr_top` | revision A | 174.150 x 116.100 um | 889 ps | +19.2 ps | +10.3 ps | 1.59% | 70.13 mW | 31,017 | 28 of 30, 18 of 20 | 1.1, signoff-5 |
| `cpr_top_eco` | revision A after the IR-drop ECO | the same | 889 ps | +15.2 ps | +5.5 ps | 1.41% | 70.16 mW | 31,017 | 28 of 30, 18 of 20 | 1.1, eco-3 |
| `cpr_top_rev_b` | revision B, metal-only | the same | 889 ps | +14.5 ps | +5.5 ps | 1.41% | 70.16 mW | 30,982 | 28 of 30, 18 of 20 | 1.1, rev-b-1 |
| `cpr_top_fast` | revision B, 1.25 GHz grade | the same, `cpr_top`'s pins | 800 ps | +33.6 ps | +11.5 ps | 1.92% | 78.40 mW | 32,186 | 28 of 30, 18 of 20 | 1.7, fast-4 |
| `cpr_top_small` | revision B, cost-down | 164.862 x 109.890 um | 889 ps | +23.6 ps | +10.2 ps | 1.78% | 70.0 mW | 30,982 | 28 of 30, 18 of 20 | 1.3, small-2 |
| `cpr_top_lp` | revision B, power recovery | 174.150 x 116.100 um | 889 ps | +24.4 ps | +13.1 ps | 1.77% | 68.45 mW | 32,325 | 28 of 30, 18 of 20 | 1.4, lp-2 |
| `cpr_top_wide` | revision B, four 256 x 128 banks | the same | 889 ps | +19.9 ps | +7.0 ps | 1.38% | 70.09 mW | 30,693 | 26 of 30, 16 of 20 | 1.6, wide-3 |

Drop is the static drop of the worse rail at the virus power against the
2.4% limit, and power is taken over the virus window at TT. The tables
below give every target of each level beside its figure.

One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the
release commit 8199460 with an empty build folder (release-1.7,
[runs/release-1.7.rst](runs/release-1.7.rst)) gave **SIGNOFF PASS** at all
seven levels: `cpr_top` 29 checks passed, `cpr_top_eco` 31,
`cpr_top_rev_b` 31, `cpr_top_fast` 30, `cpr_top_small` 30, `cpr_top_lp` 30
and `cpr_top_wide` 30, lock and record included, and at the six tapeouts
the views written from each final layout equal to the committed ones. The
project's own checks pass on the final layout of every level, the grade's
abstract equals revision B's (drop-in check), the released levels'
netlists, DEFs and GDS files are the files of their releases
(released-file check, 19 of 19), and all 19 proofs pass. Every figure below
equals that of the level's decisive run and of the working build to the
last digit, but the bench's run time: the grade's are run fast-4's (commit
fb785b8), the wide-bank derivative's run wide-3's (commit b8fc6da), and
the other five levels' those of their releases. A first release run of
commit 2727dad failed the rebuilt check at `cpr_top_lp` on a stale chain
table and was stopped (see the run record).

### The released levels

Their figures are release 1.1's. They come from the runs that decided each
level, signoff-5 ([runs/signoff-5.rst](runs/signoff-5.rst), commit 1970ff7),
eco-3 ([runs/eco-3.rst](runs/eco-3.rst), commit e6e9ebf) and rev-b-1
([runs/rev-b-1.rst](runs/rev-b-1.rst), commit 889988f), and the rebuild of
all three after release 1.2's constraint change (released-1,
[runs/released-1.rst](runs/released-1.rst), commit 23b0d64) gave the same
figures to the last digit. Release 1.0's figures are in
[runs/release-1.0.rst](runs/release-1.0.rst).

| target | specification | `cpr_top` | `cpr_top_eco` (revision A) | `cpr_top_rev_b` |
| --- | --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup +19.2 ps (func), +75.5 ps (shift) | setup +15.2 ps (func), +75.7 ps (shift) | setup +14.5 ps (func), +43.5 ps (shift) |
| hold at SS, TT and FF | >= 0 | +10.3 ps worst (FF) | +5.5 ps worst (FF) | +5.5 ps worst (FF) |
| fabric clock | 2.0 ns | met in the same run | met in the same run | met in the same run |
| clock skew | within 80 ps | 22.7 ps; 26.2 ps over all clk sinks with the macro pins (own check) | 26.0 ps; 29.7 ps (own check) | 25.9 ps; 29.6 ps (own check) |
| outline | 3:2 at 56%, fixed at RTL freeze | 174.150 x 116.100 um (20,218.8 um2); 56.00% at the floorplan, 58.01% routed | the same | the same |
| spare cells | a cluster within about 20 um of every register | 41 clusters, 586 cells, farthest register 19.8 um | the same cells | 25 of them in use |
| layers | signals M1-M7, M8-M9 power | signal wire on M2-M7 only | the same | the same; the patch on M2-M7, with V0, V7, M8, V8, M9 and V9 unchanged |
| SLVT share | at most 32% | 9.9% (own check) | 9.9% (own check) | 9.9% (own check) |
| static IR drop, 1.25 x virus power at TT | 3%, so 2.4% at the virus power | VDD 1.36%, VSS 1.59% | VDD 1.27%, VSS 1.41% | VDD 1.27%, VSS 1.41% |
| ECO's own drop target | at most 1.45%; VDD 9.37 mV, VSS 10.16 mV | | met: VDD 8.86 mV, VSS 9.90 mV | |
| clock buffers in the lane array (ECO's own target) | at most 7 | 64 of 254 | 0 of 254 (own check) | 0 of 254 (own check) |
| revision B's own goals | drop at most 1.45%, setup at least +11 ps, hold at least +4.5 ps | | | met: 1.41%, +14.5 ps, +5.5 ps |
| power at the virus workload | | 70.1 mW, of which macros 55.07 mW | 70.2 mW | 70.2 mW |
| macro power in the analysis | 6 and 3.5 mW a macro | 55.07 mW | 55.07 mW | 55.07 mW |
| power-virus run | at most 20,000 cycles | 19,700 cycles | the same bench | the revision B bench, 19,700 cycles |
| lanes | 12 to 20 | 20 | 20 | 20 |
| search overhead | under 100 cycles a peer | 25.6 (1,664 cycles between beats, all from rounding 1,024 to 20 lanes) | the same | the same |
| latency, last search cycle to beat | at most 10 cycles | 10, held by two RTL assertions (7 + 3) | the same RTL | the same RTL |
| size | about 50,000 cells (estimate) | 31,017 logic cells at 20 lanes, the largest lane count allowed ([runs/sizing.rst](runs/sizing.rst)), and 586 spare cells | the same, no ECO cell added | the same cells |
| DRC, LVS, router violations | clean | pass, pass, 0 | pass, pass, 0 | pass, pass, 0 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 99.76% lines, 99.47% branches | the same | the same with the revision B bench |

### The 1.25 GHz grade

Figures of run fast-4 ([runs/fast-4.rst](runs/fast-4.rst), commit fb785b8),
the grade re-spun in release 1.7 with `cpr_top`'s pins, with the base
grade's targets beside the grade's. Run fast-2
([runs/fast-2.rst](runs/fast-2.rst)) signed off release 1.2's layout, whose
pins its pins stage had placed by wire length. The Llanrwst-CPR
specification, section Speed grade 1.25 GHz, derives each target.

| target | base grade | 1.25 GHz grade | `cpr_top_fast` |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | 800 ps; setup at least +19 ps | setup +33.6 ps (func), +76.2 ps (shift) |
| hold at SS, TT and FF | >= 0 | >= 0; at least +10 ps at FF | +11.5 ps worst (FF) |
| clock uncertainty, skew | 27 ps setup, 8 ps hold, skew within 80 ps | the same | 37.5 ps over all clk sinks (own check), 34.3 ps (sign-off); insertion 298 to 336 ps |
| fabric clock, shift | 2.0 ns, 10 ns | the same | met in the same run |
| estimate stream budget | 356 ps | 320 ps | met, worst +95.2 ps (`s_est_tvalid`) |
| result stream budget | 445 ps | 400 ps | met, worst +68.1 ps (`m_res_tready`); port-register skew 12.4 ps |
| AHB-Lite budget | 1.1 ns | 1.1 ns | met |
| crossing and `rst_n` bounds | 889 ps | 800 ps | met; worst crossing +75.2 ps (own report) |
| outline, bumps | 174.150 x 116.100 um, 3:2 | the same | the same; 59.16% routed |
| pins | `cpr_top`'s | every pin's layer, place and size as `cpr_top`'s | 246 of 246 (own floorplan check); abstract equal to revision B's (drop-in check) |
| layers | signals M1-M7, M8-M9 power | the same | signal wire on M2-M7 only |
| SLVT share | at most 32% | at most 32% | 14.6% (own check) |
| static IR drop, 1.25 x virus power at TT | 2.4% at the virus power | 2.4% at the virus power | VDD 1.70%, VSS 1.92% |
| macro power in the analysis | 6 and 3.5 mW a macro | 6.67 and 3.89 mW | 61.22 mW |
| power at the virus workload | | | 78.40 mW |
| power-virus run | at most 20,000 cycles | at most 20,000 cycles (16,000 ns) | 19,700 cycles; window 12,778 ns |
| lanes | 12 to 20 | 12 to 20 | 20 |
| search overhead | under 100 cycles a peer | the same | 25.6 |
| peer rate | | at least 0.719 a microsecond | 0.751 a microsecond |
| latency, last search cycle to beat | at most 10 cycles | at most 10 cycles (8.0 ns) | 10, the same assertions |
| running best | one cycle | one cycle | one cycle, unchanged RTL |
| size | about 50,000 cells (estimate) | at most 100,000 | 32,186 logic cells, 36,892 placed, 5,533 um2, with 44 spare clusters |
| DRC, LVS, router violations | clean | clean | pass, pass, 0 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | the same | 28 of 30, 18 of 20; 99.77% lines, 99.48% branches |
| bench clock | | within 1% of the period | 0.799 ns, so that `clk` and `hclk` slide past each other |

What the grade changed:
- RTL: one change under the define `CPR_FAST`. `RESULTS` counts the
  registered `m_res_tready` handshake a cycle later, so that its path starts
  at a register (+59.3 ps, against +55.8 ps from the port in the trial).
  The trial at 800 ps found no class of paths short
  ([runs/fast-1.rst](runs/fast-1.rst)), so no stage was cut and the CORDIC
  keeps two micro-rotations a cycle.
- Constraints: the grade file `constraints/fast_grade.sdc` (800 ps, 320 and
  400 ps); the crossing and `rst_n` bounds follow the period in every mode,
  in both grades.
- Layout: the floorplan, spares, grid and tree of `cpr_top`, and since
  release 1.7 its pins: the pins stage copies every pin's layer, place and
  size from `cpr_top`'s pin placement, as at the power-recovery level, so
  one abstract serves both grades in the chip. The level holds back 15% of
  each routing layer from global routing in place of 20%, after one M4
  track was short below the gap between north banks 1 and 2, where the
  combiner takes a row's read data (fast-1). The drop map after the tree
  leaves 0.48 points under the limit, so the grade has neither the ECO's
  straps nor its clock spreading.
- Repair margins (release 1.7): setup repair aims 13 ps over zero, since
  the flow reads setup about 6.6 ps under sign-off, and hold repair 13 ps at
  the fast corner, after 11.5 ps signed off at +9.95 ps (fast-4). The
  estimate stream, which the plan expected to cost about 11 ps with
  `cpr_top`'s pins, gained instead (+95.2 against +23.7 ps), from the setup
  margin: compared placement against placement (fast-3) the pins cost no
  class more than one placement differs from the next. No RTL change was
  needed, and the synthesised netlist is release 1.2's. Guiding the
  writer's port registers toward the estimate pins, tried at placement
  (fast-5), gained 24.7 ps on that input and lost 132.7 ps on its output,
  so it was not kept.

### The cost-down derivative

Figures of run small-2 ([runs/small-2.rst](runs/small-2.rst), commit
38830e5), with `cpr_top`'s targets beside the derivative's. Every target but
the outline is `cpr_top`'s; the Llanrwst-CPR specification, section
Cost-down derivative, derives each of them.

| target | `cpr_top` | derivative | `cpr_top_small` |
| --- | --- | --- | --- |
| outline | 3:2 at 56%, 174.150 x 116.100 um (20,218.8 um2) | 3:2 on the site and row grid, at most 90% of 20,218.8 um2 | 164.862 x 109.890 um, 18,116.7 um2 (89.6%), aspect 1.5002 |
| utilisation | 56% at the floorplan | about 62.5% at the floorplan, window 61.0 to 68.5% | 62.47% at the floorplan, 64.63% routed |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | 889 ps | setup +23.6 ps (func), +109.5 ps (shift) |
| hold at SS, TT and FF | >= 0 | >= 0 | +10.2 ps worst (FF) |
| clock uncertainty, skew | 27 ps setup, 8 ps hold, skew within 80 ps | the same | 32.4 ps over all clk sinks with the macro pins (own check), 30.7 ps (sign-off) |
| fabric clock, shift | 2.0 ns, 10 ns | the same | met in the same run |
| port budgets | 356, 445 and 1,100 ps | the same | met; port-register skew 9.1 ps against 44.5 ps |
| pins | 162 west, 66 east, 18 south | the same ports in `cpr_top`'s order on every edge | order kept (own floorplan check); west ports 93 on M4 and 69 on M6 |
| bumps | VDD and VSS at 50 um, alternating, centred | the same | 4 x 3, outer pads over the edge; 17 feed points a rail |
| layers | signals M1-M7, M8-M9 power | the same | signal wire on M2-M7 only |
| SLVT share | at most 32% | at most 32% | 11.0% (own check) |
| static IR drop, 1.25 x virus power at TT | 2.4% at the virus power | the same | VDD 1.53%, VSS 1.78% |
| macro power in the analysis | 6 and 3.5 mW a macro | the same | 55.07 mW |
| power at the virus workload | | | 70.0 mW |
| power-virus run | at most 20,000 cycles | the same | 19,700 cycles |
| lanes, search overhead | 12 to 20, under 100 cycles a peer | the same | 20, 25.6 |
| latency, running best | 10 cycles, one cycle | the same | the same RTL and assertions |
| spare cells | a cluster within about 20 um of every register | the same | 37 clusters, 530 cells, farthest register 18.1 um (own check) |
| size | about 50,000 cells (estimate) | at most 100,000 | 30,982 logic cells (revision B's netlist) |
| DRC, LVS, router violations | clean | clean | pass, pass, 0 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | the same | 28 of 30, 18 of 20; 99.76% lines, 99.47% branches |

What the derivative changed:
- RTL and netlist: nothing. It is revision B's synthesised netlist of
  release 1.1; no area recovery was needed, so no new netlist exists.
- Floorplan: the outline. The macros keep their x places; the north bank
  row stands against the north edge, 6.19 um lower, and the tables 3.12 um
  lower, so all the height comes out of the strip between the bank rows
  (21.85 um between keep-outs, 455 M4 tracks) and all the width out of the
  lane array. The first global route put its tightest area in that strip,
  below the gap between north banks 1 and 2, at 102% of what detailed
  routing fills with ease and without overflow, so the read select, halos
  and pin channels stay as in `cpr_top` (small-1, small-2).
- Pins: each edge keeps `cpr_top`'s order, read from its pin placement; the
  west ports share M4 and M6 in the strip, spread evenly over the free
  tracks. The floorplan check compares the order and fails on a swapped
  pair (`make small-pin-order-check-bad`).
- Flow: the level's settings file `flow/small/settings.tcl` (outline, pin
  layers, a placement density of 0.73 derived from the sites that placement
  may fill, the floorplan check's outline and window). The shared stages
  gained the settings with defaults that build the released files, and the
  bump grid takes every position whose centre lies on the die, which gives
  `cpr_top` the same 12 bumps. The drop map after the tree left 0.62 points
  on the worse rail, so the derivative has neither the ECO's straps nor its
  clock spreading. The global-route adjustment stays `cpr_top`'s 20%.

### The power-recovery level

Figures of run lp-2 ([runs/lp-2.rst](runs/lp-2.rst), the working tree ahead
of the release 1.4 commit, repeated by release-1.4), with `cpr_top`'s and revision B's targets and
figures beside the level's. Every target but logic power is `cpr_top`'s;
the Llanrwst-CPR specification, section Power recovery, derives them.

| target | `cpr_top` | `cpr_top_rev_b` | `cpr_top_lp` target | `cpr_top_lp` |
| --- | --- | --- | --- | --- |
| logic power at the virus workload (power less macros, `func`, TT) | 15.06 mW | 15.09 mW | at most 13.55 mW (90% of `cpr_top`) | 13.38 mW (88.8%) |
| power at the virus workload | 70.13 mW | 70.16 mW | | 68.45 mW |
| clock network, flip-flops, combinational | 2.64, 6.29, 6.12 mW | 2.68, 6.29, 6.12 mW | | 2.17, 6.15, 5.05 mW |
| setup at SS, 0.63 V, 100 C, 5% OCV (889 ps) | +19.2 ps | +14.5 ps | at least +19 ps | +24.4 ps (func), +76.1 ps (shift) |
| hold at FF | +10.3 ps | +5.5 ps | at least +10 ps | +13.1 ps |
| clock uncertainty, skew | 27 and 8 ps, within 80 ps | the same | the same | 36.0 ps over all clk sinks (own check), 28.9 ps (sign-off) |
| `hclk`, `shift` | 2.0 ns, 10 ns | the same | the same | met in the same run |
| port budgets | 356, 445, 1,100 ps | the same | the same | met; port-register skew 16.1 ps against 44.5 ps |
| outline | 174.150 x 116.100 um | the same | the same | the same, 58.43% routed |
| pins | `cpr_top`'s | the same | every pin's layer, place and size as `cpr_top`'s | 246 of 246 (own floorplan check) |
| layers | signals M1-M7, M8-M9 power | the same | the same | signal wire on M2-M7 only |
| SLVT share | 9.9% | 9.9% | at most 32% | 9.4% (own check) |
| static IR drop at the virus power | VDD 1.36%, VSS 1.59% | 1.27%, 1.41% | 2.4% | VDD 1.51%, VSS 1.77% |
| lanes, cycles between result beats | 20, 1,664 | the same | exactly 20, at most 1,664 | 20, 1,664 |
| latency, running best | 10 cycles, one cycle | the same | the same | the same RTL and assertions |
| power-virus run | 19,700 cycles | the same | at most 20,000 | 19,700 cycles |
| flip-flops, logic cells, cell area | 5,728; 31,017; 5,301 um2 | 5,729; 30,982; 5,301 um2 | | 5,729; 32,325; 5,386 um2 |
| spare cells | 41 clusters, farthest register 19.8 um | the same cells | the mix and reach of release 1.1 | 41 clusters, 17.7 um (own check) |
| DRC, LVS, router violations | clean | clean | clean | pass, pass, 0 |
| mutants, coverage | 28 of 30, 18 of 20; 99.76%, 99.47% | the same | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 99.76% lines, 99.48% branches |

What the level changed, with each change's measured gain (runs lp-1 and
lp-2):
- RTL, under the define `CPR_LP`: the reduction's first tree stage sees the
  lane costs only in the cycle when they are valid (0.58 mW), and each bank
  wrapper passes the shared write data only in a write and the address only
  while enabled, since every data and address pin of a bank loads 5 fF
  (0.44 mW; its cone toggles more but switches 19% less capacitance). Both
  units are proved equal to revision B's at their outputs (`make proofs`).
- Synthesis: the level's own, with both defines; no setting changed.
- Clock tree: `BUFx4` to `BUFx8` at an 80 ps slew aim in place of 130
  `BUFx12f` leaves at 60 ps (0.41 mW).
- Layout: the lane array held to 58% of its sites in place of the block's
  44% (0.28 mW), a placement density of 0.65 from the level's rows
  (0.01 mW), `cpr_top`'s pins copied place by place, and a stage after
  routing that repairs hold only where it misses and takes cells with slack
  to a smaller drive (0.08 mW on the first netlist).
- Dropped: taking the square register out of the lanes (12.68 mW), because
  a delay-annotated count of one lane showed 451 toggles a cycle against
  revision B's 390; synthesis with a price on power, which overflowed
  global routing; a 110 ps clock aim, whose tree came out at 241 to 381
  buffers from one placement to the next.

### The wide-bank derivative

Figures of run wide-3 ([runs/wide-3.rst](runs/wide-3.rst), commit b8fc6da,
with the bench of release 1.6), with revision B's beside the level's. Run
wide-2 ([runs/wide-2.rst](runs/wide-2.rst)) signed off the first layout,
whose first and last west pins stood in the block's corners. Every target is `cpr_top`'s; the Llanrwst-CPR specification,
section Wide-bank derivative, derives them, and the locked limits take
12 mW a wide bank for the drop analysis.

| target | `cpr_top_rev_b` | `cpr_top_wide` target | `cpr_top_wide` |
| --- | --- | --- | --- |
| estimate banks | 8 of 256 x 64 bits | 4 of 256 x 128 bits | 4 `fakeram_256x128` |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps; setup +14.5 ps | 889 ps | setup +19.9 ps (func), +106.2 ps (shift) |
| hold at SS, TT and FF | +5.5 ps worst (FF) | >= 0 | +7.0 ps worst (FF) |
| clock uncertainty, skew | 27 and 8 ps; 29.6 ps (own check) | the same, within 80 ps | 35.7 ps over all clk sinks (own check), 32.7 ps (sign-off); insertion 306 to 342 ps |
| `hclk`, `shift` | 2.0 ns, 10 ns | the same | met in the same run |
| port budgets | 356, 445 and 1,100 ps | the same | met, worst +39.8 ps (`m_res_tready` into the `RESULTS` counter); port-register skew 14.7 ps against 44.5 ps |
| outline | 174.150 x 116.100 um | the same | the same; 56.65% at the floorplan, 58.74% routed |
| pins | `cpr_top`'s | east and south in `cpr_top`'s places, west in its order, at least 1 um from the north and south edges | 84 of 84 east and south pins in place, 162 west pins in order, 81 in each strip, at least 1.068 um from both edges (own floorplan check) |
| layers | signals M1-M7, M8-M9 power | the same | signal wire on M2-M7 only |
| SLVT share | 9.9% | at most 32% | 10.2% (own check) |
| static IR drop at the virus power | VDD 1.27%, VSS 1.41% | 2.4% | VDD 1.33%, VSS 1.38%, worst at clock leaves at the top of the reverse pair's pin channel and in the north strip |
| power at the virus workload | 70.16 mW, macros 55.07 mW | | 70.09 mW, macros 55.09 mW |
| lanes, cycles between result beats | 20, 1,664 | exactly 20, at most 1,664 | 20, 1,664 |
| latency, running best, virus run | 10 cycles, one cycle, 19,700 cycles | the same, at most 20,000 | the same RTL and assertions, 19,700 cycles |
| BIST | 2,562 cycles, ten flags | within 2,700 cycles, flags by peer | 2,562 cycles, a wide bank's fail sets both its peers' flags; every bit of every macro failed at both values in the bench's fault walk |
| flip-flops, logic cells, cell area | 5,729; 30,982; 5,301 um2 | | 6,060; 30,693; 5,454 um2 |
| wire | 261,994 um | | 257,729 um |
| spare cells | 41 clusters, farthest register 17.9 um | the mix and reach of release 1.1 | 40 clusters, 17.8 um (own check) |
| DRC, LVS, router violations | clean | clean | pass, pass, 0 |
| mutants, coverage | 28 of 30, 18 of 20; 99.76%, 99.47% | 26 of 30, 14 of 20; 90% | 26 of 30, 16 of 20; 99.77%, 99.48% |

What the level changed:
- RTL, under the define `CPR_WIDE`: the wide bank wrapper
  (`rtl/cpr_sram_256x128.sv`), the writer's map (bank `2*d + p[1]`,
  address `{p[3:2], p[0], k[5:1]}`) with a half register for each even
  beat and a word register for each completed pair, which a read of the
  same bank pair defers by one cycle, so the input never waits for a
  meeting; the combiner's read side (one read a group, a 2:1 bank select,
  revision B's operand registers at the multipliers and a 64-bit holding
  register per direction, so the multiplier stage and the cycle count stay
  revision B's); BIST on six macros with 128-bit patterns, a failing wide
  bank setting both flags of the peers it holds. Revision B's and the
  power-recovery level's netlists are unchanged. Six RTL assertions and
  nine proofs (`make proofs`) cover the new logic.
- Floorplan: the four banks upright in one row at mid-height in the columns
  of `cpr_top`'s north row, mirrored in pairs facing 14 um pin channels
  (forward pair west, reverse pair east); strips of 14 um between
  keep-outs above and below; the tables, the lane array and the east and
  south pins in `cpr_top`'s places; the 162 west ports in `cpr_top`'s
  order, 81 in each strip on M4 and M6, from the first placement's route
  guides (run wide-1), every pin at least 1 um from the north and south
  edges, out of the block's corners (run wide-3); placement density 0.67
  from the level's rows.
- Power grid and IR: `cpr_top`'s layers, pitches and bumps, with the macro
  grid stopped 1.9 um from the macros instead of at the 2 um keep-outs, so
  that the rails just outside the row's and table 0's keep-outs get their
  vias (early drop 4.19% on VSS before, 1.94% after). The drop map after
  the tree calls for no ECO straps or clock spreading.
- Flow: `flow/wide/` (settings, pin script, make rules) and settings of
  four shared stages and of the floorplan check whose defaults keep the
  released levels; the macro derate of the constraints matches any bank
  macro.

Paths through the SRAM macros, the macro power and so the drop rest on
typical-only views and the given SRAM figures, and are estimates. The DRC
deck ran on 44 of the die's 216 windows, as the sign-off command samples.
Flat timing across a hierarchy does not apply: every level is one flat
block.

## Revisions and spare cells

The layout carries 41 clusters of spare cells (586 cells, 1.9% of the logic
cells), 32 on a 20 um grid centred on the core and 9 more where a register
in a pin channel or beside a macro lay further than 20 um from the grid. A
cluster holds NAND2, NOR2, inverters, AO21, OA21, XOR2, a BUFx4 and a
BUFx12f, tie cells and one scan flip-flop on `clk` in a scan chain. The two
clusters beside the register read data hold an address decode's worth more.
Revision A's synthesised netlist is the same file as release 1.0's.

Revision B changes two register fields: `ID` version reads 2, and `STATUS`
bit 6 (`RES_STALL`) reads a register that samples `m_res_tvalid` and not
`m_res_tready` every `clk` cycle. One RTL source holds both revisions, and
`designs/cpr_top_rev_b.json` selects B by the define `CPR_REV_B`. The
stage `eco/rev_b` rewires 25 spare cells on the final, filled layout of
`cpr_top_eco` and routes only the changed nets with every other wire held.
No cell moves, and the metal and via layers M1 to M7 and V1 to V6 change,
while V0, V7, M8, V8, M9 and V9 stay those of revision A. The Llanrwst-CPR
specification, sections Spare cells and Revision B, derives the mix, the
pitch and the goals, and the Llanrwst-CPR integration notes say what differs
for the chip.

## Status

RTL freeze: commit ef16435. The outline is fixed with it. Since then the
RTL changed in its assertions (commits 41f2889 and 7754d69), by the revision
B function under `CPR_REV_B`, by the 1.25 GHz grade's `RESULTS` count
under `CPR_FAST`, by the power-recovery level's reduction isolation and
bank pin gating under `CPR_LP`, and by the wide-bank derivative's bank
wrapper, writer, combiner read side and BIST under `CPR_WIDE`; no define
changes another level's netlist.

Closed:
- specification, interface (both revisions, both grades, the wide-bank
  derivative, the models' fault plusargs), design review table with the
  release 1.7, 1.5, 1.4, 1.3 and 1.2 plans' findings and the findings of the
  release 1.1 to 1.3 and 1.5 layouts and runs, and
  integration notes with the derivative's pins and bumps, what a
  replacement of revision B by the power-recovery level or by the 1.25 GHz
  grade keeps, and what the wide-bank derivative keeps and changes with its
  west pins' places (`doc/`);
- RTL, reference model and testbench: all runs pass in Verilator and in the
  four-state simulator for both revisions and both grades, and the reset
  runs also from random, all-ones and X start states (own check
  reset-start); the testbench is that of release 1.1, which release 1.6
  grew by a BIST fault walk at the end of its `bist` run (run bench-1): the
  macro models take a stuck cell that plusargs or the testbench name, and
  the walk makes every macro fail in every bit at both values and checks
  every flag, with two bad cases;
- constraints by mode and grade, synthesis, layout to GDS with spare
  clusters placed before the scan stitch, and the whole sign-off of
  `cpr_top`;
- the IR-drop ECO `cpr_top_eco` (`eco/`) and revision B as the metal-only
  level `cpr_top_rev_b` (`eco/rev_b/`), unchanged since release 1.1 and
  held to its files by the released-file check;
- the 1.25 GHz grade `cpr_top_fast` (`flow/fast/`), re-spun in release 1.7
  with every pin at `cpr_top`'s place, layer and size (runs fast-3 and
  fast-4, and the writer's guidance tried at placement in
  [fast-5](runs/fast-5.rst)), from release 1.2's synthesised netlist, with its setup and hold
  goals met and its new DEF and GDS in the released-file check; its
  floorplan check compares all 246 pins on the placed and final layouts,
  with a moved pin as bad case, and the drop-in check holds its abstract to
  revision B's;
- the cost-down derivative `cpr_top_small` (`flow/small/`), unchanged since
  release 1.3 and held to its files by the released-file check;
- the power-recovery level `cpr_top_lp` (`flow/lp/`, RTL under `CPR_LP`),
  signed off with the project's eight layout and simulation checks on its
  final layout, every pin's place among them, its two unit proofs and the
  delay-annotated toggle counts of the cones that its levers change
  (`make lane-toggles`, `tree-toggles`, `bank-toggles`); unchanged since
  release 1.4 and held to its files by the released-file check;
- why its lane 7 synthesised otherwise (run lp-lanes): the reduction's
  isolation makes synthesis build a shared `3 * slope` term for eight
  lanes, which lane 7's cone takes in; the wide-bank derivative compiles no
  isolation and keeps revision B's lane form;
- the wide-bank derivative `cpr_top_wide` (`flow/wide/`, RTL under
  `CPR_WIDE`): signed off, with the project's eight checks on its final
  layout, its floorplan check with a moved east pin, a west pin facing a
  bank and a west pin in a corner as bad cases, its west pins 1 um clear of
  the corners, the bank reads into the combiner in its paths by class, and
  its hand-off views, and held to its files by the released-file check
  since release 1.7 (19 files in all: the netlists, final DEFs and GDS
  files of every tapeout);
- the power breakdown of any signed-off level by class, unit and clock
  buffer size (`scripts/power_breakdown.py`, `make power-lp`, run power-1);
- proofs for the three surviving mutants' invariants, the power-recovery
  level's units and the wide-bank RTL with its survivors 19, 26, 100 and
  105 (`formal/`, `make proofs`, 19 proofs), each with its bad case (`make
  proofs-bad`);
- hand-off views of both revisions, the grade, the derivative and the
  power-recovery level and the wide-bank derivative (`make handoff`,
  `build/handoff/rev_a`, `rev_b`, `fast`, `small`, `lp` and `wide`), each
  corner's views in a session of its own, with each mode's SDC written as
  the timer read it and read back on the hand-off netlist. The abstract
  LEF, the three Liberty views, both SDC files and the scan chain table of
  every tapeout are committed under `handoff/` (43 files, 25.6 MB, written
  without dates by `make handoff-views-LEVEL` and copied by `make
  committed-views`), and each tapeout's sign-off writes its views anew and
  compares them with the committed ones (the command's rebuilt check); the
  netlists, SPEF and GDS stay built.

CI (`.ci/run`) passes on a clean clone of commit f2202b6 with an empty
HOME: 30 passed, 0 failed, in 924 s, within the 20 minutes that CI aims
at and R35's and R41's 25 minutes. The function checks run in a lane of
their own (768 s) beside the layout steps (924 s), which stay in order,
and the steps take 1,692 s together. On a clean clone of f6c819c, which
changes only this README, it passed again in 1,063 s. The 1.25 GHz grade's steps take 202 s of it: its
function checks 59 s, its placement with the early sign-off on the placed
layout 142 s, and the moved-pin and drop-in checks with their bad cases
1 s. Run one step after another, as before that commit, the same 30 steps
took 1,673 s on a clean clone of 79b87f3 with no other run going, over the
25-minute aim, where they had taken 1,406 s on 00f1f08 a day before.

Open: nothing. The wide-bank derivative's mutant score stays 26 of 30,
exactly the bar: its remaining survivors are closed by proofs, which the
command does not count (run wide-4).

Misses and weaknesses, each with its figure:
- four mutants survive (12, 26, 90, 93; 28 of 30 and 18 of 20 caught, above
  the bars) at every level but the wide-bank derivative. 12, the combiner's clock gate held open, shows
  at no port; the own check clock-gates catches it. 26, 90 and 93 change
  nothing at the ports: the invariant that makes each harmless is an RTL
  assertion that every bench run checks, and `make proofs` proves the
  invariants and the mutants' equivalence by k-induction (`formal/`). The
  proofs have limits: the one for 90 assumes the combiner's side of its
  interface, which only the bench checks; the one for 93 assumes that no
  search or table read runs during BIST, which no assertion holds, compares
  the AHB read data only in the cycle after a read and leaves the lanes'
  outputs out; all hold from reset only; and the bad case of 26 shortens
  packets to 4 beats. The proofs read the RTL without defines, and the
  modules they cover are the same at every level;
- the wide-bank derivative keeps four survivors over all modules (12, 19,
  26, 27; 26 of 30, exactly the bar) and four in control logic (90, 94,
  100, 105; 16 of 20). 12 and 27 are the combiner's clock gate and the
  writer's `V` clear known from `cpr_top`. 19 (the combiner's group-open
  hold stuck open) and 26 (its read counter's top bit inverted) show only
  after a held read or a group that the CORDIC holds, which never happen;
  `wide_no_hold` with `wide_mutant_19` and `wide_mutant_26` prove them
  equal to the original under the sequencer's start rule and every read
  granted, conditions that the bench checks but no proof of the sequencer
  discharges. Release 1.5 said that 26 delays a read within the CORDIC's
  slack; traced cycle by cycle, it moves no read in any run. 100 (bit 1
  of the read counter's next value inverted outside reset and a start) and
  105 (its top bit inverted in every cycle, which acts as 26) show only
  after a read that fires an odd number of cycles after the one before,
  which needs the same held read or held group; `wide_mutant_100` and
  `wide_mutant_105` prove them equal under the same conditions. The
  command's mutant figure does not read proofs and stays 26 of 30;
- the BIST fault walk places single stuck cells only, never while the
  engine uses the macros, and leaves faults between cells, in the address
  decoders and slow to switch to March C- as specified;
- setup at SS of the released levels is below release 1.0's: `cpr_top`
  +19.2 ps against +26.5 ps, because the spare flops make the tree's mean
  arrival, from which the `m_res_tready` budget counts, 17 ps later, and
  the layout's repair left the `RESULTS` counter 19 ps longer (signoff-5
  splits it cell by cell); `cpr_top_eco` +15.2 ps against +20.9 ps, 4.0 ps
  of it from the port's reference register after the lane buffer moves
  (eco-3); `cpr_top_rev_b` loses 0.7 ps more to the branch on the same
  port's buffer (rev-b-1). The released levels keep this, since their files
  may not change; the grade fixes the counter by structure;
- hold at FF after the ECO is +5.5 ps against release 1.0's +9.7 ps, from
  lane 14's moved leaf on `u_reduce.group_cost[3][0]` to
  `g_lane[14].square[16]`; release 1.0 held +9.7 ps only through 179 hold
  buffers, and this ECO adds none;
- revision B's shift setup is +43.5 ps against +75.7 ps: the new address
  decode is an `hclk` to `clk` crossing bounded at 889 ps in both modes;
- the ECO's per-rail drop targets (9.37 and 10.16 mV) were set 8% under
  release 1.0's `cpr_top`. Against release 1.1's `cpr_top` the ECO lowers
  VDD only 6.7% (9.50 to 8.86 mV) and VSS 10.8%; the worst VSS drop stays
  in the south pin channel at x 20-30 um, and four clock buffers in hot
  tiles stay where they are for want of a free site nearer a strap;
- the sign-off frozen check of `cpr_top_rev_b` reads `cells_added 1` while
  the start and final layouts list the same 242,270 cells in the same
  places. We read the check's items with `-v` (all `0 changes`), its own
  listings of both layouts and the netlists it writes (the same cells by
  name and master) and both GDS files (the same 242 cells), and found no
  added cell, so what the figure counts stays unexplained (released-1);
- the bench checks `RES_STALL` only with `m_res_tready` held steady through
  each access, as the interface note specifies;
- the path-class report (`make path-classes`) is the project's own timing
  session and reads about 2 ps below sign-off; only sign-off's figures are
  given as results;
- the four-state reset check drives its own 889 ps clock at every level; it
  has no delays, so only the order of edges counts;
- the hand-off SDC files of the released levels changed in release 1.2
  (written by the timer, so that they read back alone). The committed
  views of release 1.7 were written from the working build's layouts,
  which the released-file check holds to the released files, but a view
  that is not written from the final layout can be stale: the
  power-recovery level's chain table came from a later trial placement
  left in the working build, and the first release run failed its rebuilt
  check on it, so that table was taken from the release build. The SPEF is
  neither committed nor summed;
- release 1.2's grade stood 240 of its 246 pins away from `cpr_top`'s
  places, and its documents said the pins were the same. Release 1.7's
  re-spin is a new mask set in every layer, with a new DEF and GDS, so dies
  of release 1.2 and 1.7 differ in their pins. The expected cost on the
  estimate stream (R37) did not appear. The planned guidance of the
  writer's input side was tried at placement only (fast-5) and not kept,
  and buffering of its entry enables beyond the flow's repair was not
  tried. The re-spin's `clk` skew rose from
  25.5 to 37.5 ps and its shift setup fell from +90.5 to +76.2 ps; its
  hold margin is 13 ps, over the plan's 11.5 ps;
- the placement density of 0.60 in `cpr_top` and the grade lay under the
  density that their free sites must hold, so global placement raised it
  to 0.63. The released levels keep the setting, since their files may not
  change; the derivative's 0.73 is derived from those sites;
- the grade holds back 15% of every layer in global routing, a global cure
  for one short M4 edge in the combiner; the derivative plans that strip
  and keeps 20%;
- the derivative's strip below the gap between north banks 1 and 2 is its
  tightest routing area (102% at the first global route, 65% of M4 tracks
  filled after routing) with no part of the die over 100%. The read
  select's first 2:1 level in the pin channels stays unused in reserve;
- margins are thin: +14.5 ps setup at SS and +5.5 ps hold at FF in
  revision B, +23.6 ps and +10.2 ps in the derivative, whose worse rail
  drops 1.78% against 2.4%, and +11.5 ps hold at FF in the 1.25 GHz grade;
- the power-recovery level's lanes keep revision B's RTL, but synthesis
  built lane 7 with 700 cells against 638, and it counts 464 toggles a
  cycle with glitches against revision B's 390 (335.6 against 302.0 at
  zero delay), while the command gives the lanes' logic 3.51 against
  3.52 mW. Run lp-lanes found the cause: a `3 * slope` term that synthesis
  shares among eight lanes once the reduction's isolation is compiled, and
  that lane 7's count takes in whole, so its rise cannot be scaled by 20;
  the 20 lanes hold about the same cells (9,910 against 9,819 routed), and
  the array's glitches as a whole were not counted;
- in the wide-bank derivative the hold of a combine's first read (R33)
  never acts: a combine starts only while the combiner asks for no read,
  so the peer's last word, loaded at the edge that sets its flags, is
  written in the cycle of the take, before the first read
  (`wide_no_hold` proves that the writer grants every read under the
  sequencer's and combiner's assumptions, which the bench checks but no
  proof discharges). The hold stays as the guard that R33 asks for;
- the wide-bank proofs read a copy of the RTL in which a sed script turns
  its two next-cycle assertions into plain checks, since the formal
  frontend reads no SVA implication; `wide_reads` leaves the combiner's
  tone arithmetic out; `wide_word` assumes that BIST starts only while the
  writer is drained, which the register block's check holds but no proof
  covers;
- the wide-bank derivative's worst drop moved from the bank rows' edges to
  clock leaves at the top of the reverse pair's pin channel and in the
  north strip (VDD 1.33%, VSS 1.38%, against revision B's 1.27% and
  1.41%). Placed anew with its west pins off the corners, it lost 3.5 ps
  of setup on a combiner path (+19.9 ps against +23.4 ps), its `RESULTS`
  counter keeps +39.8 ps against +78.8 ps, and its skew over all `clk`
  sinks rose from 26.3 to 35.7 ps (run wide-3);
- the bank pin gating of the power-recovery level stands on a count
  weighted by capacitance: its cone toggles 224 times a cycle with glitches
  against revision B's 201, since each bank has nets of its own, but
  switches 1,402 fF a cycle against 1,735 fF; the level's rule asks for
  fewer toggles, so by the letter of that rule the gating does not pass
  (run lp-2);
- four trial builds of the compact lane array overflowed one M6 edge in
  the strip between the bank rows; they had taken a netlist that still held
  the dropped lane pipeline's RTL, so the level's own netlist was routed
  at 58% only, clean in its sign-off and release runs (the same DEF); no
  other density was tried on it;
- the sizing stage after routing gains little (0.08 mW), since it acts only
  on cells whose every path keeps 20 ps of setup in the flow's timing;
- the hand-off views are written one corner to a session; we did not
  compare them with views written with several corners loaded.

The locked limits files of all seven levels were read against the
statement of work and do not misstate it.

## Use

The project needs the machine's EDA tools: `signoff` (the sign-off command),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, SymbiYosys with Z3,
OpenROAD and KLayout.

- `.ci/run` (or `make ci`) is the test command: the function checks of the
  sign-off command on revision A (lock, design, bench, mutants, coverage)
  and the bench of revision B and of the 1.25 GHz grade, the
  power-recovery level's and the wide-bank derivative's function checks
  (lock, design, bench, mutants, coverage), the revision equivalence proof
  and its bad case, the layout through placement of `cpr_top`, of the
  1.25 GHz grade, of the derivative, of the power-recovery level and of the
  wide-bank derivative with the floorplan check and its bad cases (the
  grade's and the power-recovery level's a moved pin, the derivative's a
  swapped pin pair, the wide-bank derivative's a moved east pin, a west pin
  facing a bank and a west pin in a corner), the drop-in check of the
  grade's committed abstract against revision B's and its bad case, the
  two bad cases of the bench's BIST fault walk, equivalence of the placed
  netlist with the RTL, and the early sign-off of all seven levels. The
  function checks run beside the layout steps, and it prints `N passed, N
  failed` (30 steps; see Status for the time).
- `make signoff` rebuilds everything to GDS and signs off the seven levels
  in order: `cpr_top` into `build/signoff/cpr_top`, the ECO built from that
  run's drop map and `cpr_top_eco`, then the revision equivalence, the
  revision B stage and `cpr_top_rev_b`, the grade `cpr_top_fast` with the
  drop-in check of its abstract, the derivative `cpr_top_small`, the
  power-recovery level `cpr_top_lp`, the wide-bank derivative
  `cpr_top_wide` and the released-file check. Each tapeout's hand-off
  views are written just before its sign-off run, which compares them with
  the committed ones. It runs the
  project's checks on the final layout of every level (scan shift through
  every chain, four-state reset, resets from any start state, clock gates
  while idle, SLVT share, clock skew and insertion at three corners,
  floorplan and layers with the derivative's pin order, the grade's and the
  power-recovery level's pin places and the wide-bank derivative's east and
  south places, west order and west pins off the corners, spare cells
  within reach, and on the
  ECO and revision B clock buffers in the lane array) and `make proofs`.
  `make checks-bad`, `make released-files-bad`,
  `make small-pin-order-check-bad`, `make fast-pin-place-check-bad`,
  `make lp-pin-place-check-bad`, `make drop-in-bad`,
  `make wide-pin-place-check-bad`, `make wide-west-pin-check-bad`,
  `make wide-corner-pin-check-bad`, `make lane-toggles-bad` and `make
  proofs-bad` show each own check, count and proof failing on its bad
  input, and `make bist-walk-bad-models` and `bist-walk-bad-predict` the
  bench's fault walk.
- `make synth`, `make place`, `make cts`, `make route`, `make final`,
  `make gds`, `make eco`, `make synth-rev-b`, `make revision-equivalence`,
  `make rev-b`, `make handoff`, `make image`, `make eco-image` and
  `make rev-b-image` run single steps. `make fast-TARGET` and
  `make small-TARGET`, `make lp-TARGET` and `make wide-TARGET` run a base
  target for the 1.25 GHz grade, the derivative, the power-recovery level
  or the wide-bank derivative (`make small-gds`, `make wide-gds`), and
  `make signoff-fast`, `checks-fast`, `handoff-fast`, `path-classes-fast`
  and their `-small`, `-lp` and `-wide` twins sign off, check, hand off and
  report them. `make handoff-views-LEVEL` (LEVEL `rev-a`, `rev-b`, `fast`,
  `small`, `lp`, `wide`) writes a tapeout's views without the GDS, `make
  committed-views` copies the built views into `handoff/` after a
  release's layouts change, and `make drop-in` compares two abstracts. `make power-lp` and `make power-wide` take a level's power
  apart by class, unit and clock buffer size, and `make
  lane-toggles`, `tree-toggles` and `bank-toggles` count a cone's toggles
  with the layout's delays over the virus window.
  `make routability` and `make route-map` report a placed layout's global
  route and a routed layout's track use tile by tile. Each stage is redone
  when its inputs' content changes. `build/` is best a link to a folder
  outside the checkout.

## Layout

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `models/` | behavioural models of the three SRAM macros, with the stuck cell that the testbench or a plusarg places |
| `tb/` | reference model, top-level testbench, cell models for simulation |
| `designs/` | the design files of revision B, the 1.25 GHz grade, the derivative, the power-recovery level and the wide-bank derivative |
| `constraints/` | SDC for the flow, the `func` and `shift` modes and the timing views of each grade; the mode files in `constraints/modes/` take the period and budgets from the grade files |
| `flow/` | the layout's Tcl stages, the spare clusters and the hand-off rules; `flow/fast/`, `flow/small/`, `flow/lp/` and `flow/wide/` the grade's, the derivative's, the power-recovery level's and the wide-bank derivative's make rules, settings and own stages |
| `eco/` | the IR-drop ECO's stages and settings; `eco/rev_b/` the revision B stage |
| `formal/` | proofs of the surviving mutants' invariants, of the power-recovery level's changed units and of the wide-bank RTL |
| `scripts/` | own checks, the released files' sums, macro views, bump sources, GDS stream, pictures, drop map, paths by class, routed track maps, power breakdown, delay-annotated toggle counts |
| `signoff/` | sign-off configurations of the seven levels, the specification's limits, generated power sources and frozen tables |
| `doc/` | specification, interface, design review, integration notes |
| `handoff/` | the committed hand-off views of the six tapeouts (generated; see its note) |
| `runs/` | run table, run records and the sign-off record |
| `tests/cases/` | the bad inputs of the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
