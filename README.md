# Llanrwst-CPR

Llanrwst-CPR (`cpr_top`) is the sidelink carrier-phase ranging engine of a
V2X modem. It takes the forward and reverse channel estimates of up to 16
peers on a 64-bit AXI4-Stream, multiplies them tone by tone over 128 tones,
turns 32 carrier-group averages into phases with a CORDIC, and searches
1,024 integer-cycle range hypotheses with 20 parallel lanes. Results leave
on a second AXI4-Stream, and an AHB-Lite slave on its own 500 MHz clock
holds the registers and starts the memory BIST. It is one flat block in
ASAP7 at 1.125 GHz with ten SRAM macros: eight 256 x 64 estimate banks
(forward row north, reverse row south) and two 128 x 64 phase tables used
ping-pong. The wide-bank derivative has four 256 x 128 banks in place of
the eight, so six macros.

The block is built at seven levels, of which six are taped out:

- `cpr_top`, revision A at 1.125 GHz, the base from which the ECO starts;
- `cpr_top_eco`, revision A after the IR-drop ECO (tapeout rev_a);
- `cpr_top_rev_b`, revision B made from spare cells on the ECO's layout, metal only (rev_b);
- `cpr_top_fast`, revision B as a 1.25 GHz speed grade with its own masks and `cpr_top`'s pins (fast);
- `cpr_top_small`, revision B in a cost-down outline of 89.6% of the area (small);
- `cpr_top_lp`, revision B with 13.2% less logic power than `cpr_top` at the virus workload (lp);
- `cpr_top_wide`, revision B with four wide banks (wide).

This is release 1.11. The IR-drop ECO's clock stage no longer moves a
clock buffer into the lane array, and the power-recovery level's statistics
counters and result queue run on clock gates of their own. The ECO and
revision B's metal patch ran again on `cpr_top`'s layout, and the
power-recovery level was laid out again. The other four levels keep
release 1.10's netlists and layouts. No ECO script or patch was set aside.

The order of service is release 1.10's (Llanrwst-CPR interface, section
Order of service). The peers are served least recently combined first. A
peer is pending from the cycle after it is ready until its combine starts,
and the target is the first pending peer in that order that has not been
passed over since it was last ready. A target that is not ready when
another peer is taken is passed over until its next exchange. While a peer
stays ready, at most 15 combines of other peers start before its own.

![Final routed layout of cpr_top_eco with the macro outlines and the lane array marked](doc/images/layout.png)

The picture is `cpr_top_eco`'s final layout of release 1.11 (run
release-1.11, commit 8f89eb7, `make eco-image`). Data flows west to east:
estimates enter at the west edge into the banks, the combiner and CORDIC sit between the
bank rows, the tables feed the lane array, and results leave at the east
edge. The other tapeouts' layouts of their own are in `doc/images/`, from
the same run.

## Results

| level | function | outline | `clk` | setup at SS | hold at FF | worse drop | power | logic cells | mutants | release | deciding run (commit) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| `cpr_top` | revision A | 174.150 x 116.100 um | 889 ps | +32.7 ps | +9.2 ps | 1.74% | 70.34 mW | 30,697 | 28 of 30, 18 of 20 | 1.10 | release-1.11 (8f89eb7) |
| `cpr_top_eco` | revision A after the IR-drop ECO | the same | 889 ps | +21.1 ps | +4.9 ps | 1.56% | 70.38 mW | 30,697 | 28 of 30, 18 of 20 | 1.11 | release-1.11 (8f89eb7) |
| `cpr_top_rev_b` | revision B, metal only | the same | 889 ps | +21.1 ps | +4.9 ps | 1.56% | 70.39 mW | 30,913 | 28 of 30, 18 of 20 | 1.11 | release-1.11 (8f89eb7) |
| `cpr_top_fast` | revision B, 1.25 GHz grade | the same, `cpr_top`'s pins | 800 ps | +26.6 ps | +11.9 ps | 1.67% | 78.83 mW | 31,467 | 28 of 30, 18 of 20 | 1.10 | release-1.11 (8f89eb7) |
| `cpr_top_small` | revision B, cost-down | 164.862 x 109.890 um | 889 ps | +22.3 ps | +10.4 ps | 1.67% | 70.14 mW | 30,913 | 28 of 30, 18 of 20 | 1.10 | release-1.11 (8f89eb7) |
| `cpr_top_lp` | revision B, power recovery | 174.150 x 116.100 um | 889 ps | +24.3 ps | +13.0 ps | 1.74% | 68.33 mW | 31,883 | 28 of 30, 18 of 20 | 1.11 | release-1.11 (8f89eb7) |
| `cpr_top_wide` | revision B, four 256 x 128 banks | the same | 889 ps | +18.6 ps | +5.5 ps | 1.52% | 70.38 mW | 31,969 | 26 of 30, 16 of 20 | 1.10 | release-1.11 (8f89eb7) |

Setup is at SS, 0.63 V, 100 C with 5% OCV in mode `func`; drop is the worse
rail's static drop at the virus power against 2.4% (3% at 1.25 times that
power); power is taken over the virus window at TT. Mutants are the sign-off
command's counts over all modules and in control logic (bars 26 and 14).
Paths through the SRAM macros, the macro power and so the drop rest on the
macros' typical-only views and the given SRAM figures, and are estimates.
The logic cells are counted at 20 lanes, the largest lane count allowed,
against the estimate of about 50,000 ([runs/sizing.rst](runs/sizing.rst)).

One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the
release commit 8f89eb7, with an empty build folder, ran for 118 minutes
(release-1.11, [runs/release-1.11.rst](runs/release-1.11.rst)). The command
gave **SIGNOFF PASS** at all seven levels. Lock and record passed at each
level, the views rebuilt from each final layout equal the committed ones at
the six tapeouts, the grade's abstract equals revision B's, the released
netlists, DEFs and GDS files are 19 of 19, all 21 proofs pass, and the
project's checks pass on every final layout. The figures of this README
come from that run, and equal those of the recording runs of the working
builds ([runs/layout-1.11.rst](runs/layout-1.11.rst) for the ECO, revision
B and the power-recovery level, [runs/layout-1.10.rst](runs/layout-1.10.rst)
for the others). CI's time comes from a clean clone of commit 46aab4d,
which adds only documents and run records to the release commit, with an
empty HOME on an otherwise idle machine: 31 passed, 0 failed in 752 s,
within the 20-minute aim. A clean clone of the release commit with an
empty HOME, beside the release run, passed 31 of 31 in 1,102 s.

[doc/results.rst](doc/results.rst) gives every target of each level beside
the specification's limit and the level's figure, with its run and commit,
and what each level changed. The Llanrwst-CPR specification derives the
targets, and the integration notes say what the chip must know of each
tapeout.

## Build, test and sign off

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, SymbiYosys with Z3, OpenROAD and KLayout. `build/` is best a
link to a folder outside the checkout. Each stage is redone when its
inputs' content changes, not their dates.

| target | what it runs or rebuilds | time, run |
| --- | --- | --- |
| `.ci/run` (`make ci`) | the test command: the command's function checks (lock, design, bench, mutants, coverage) of revision A, the power-recovery level and the wide-bank derivative, the bench of revision B and the grade, the bench's fault-walk bad cases, the revision equivalence proof, placement of five levels with the floorplan check and its bad cases, equivalence of the placed netlist with the RTL, the drop-in and committed-views bad cases, and the early sign-off of all seven levels; prints `N passed, N failed` | 752 s, 31 steps, clean clone of 46aab4d |
| `make signoff` | every level from RTL to GDS, the ECO and revision B included, each tapeout's views, the command at all seven levels, the project's checks on every final layout, the drop-in check, the released-file check and `make proofs` | 118 minutes, release-1.11 |
| `make handoff` | GDS, abstract LEF, Liberty at three corners, netlist, SPEF, SDC by mode and scan chain table of the six tapeouts into `build/handoff/` | 106 s, working build of release 1.9 (layout-1.9) |
| `make handoff-views-LEVEL`, `make committed-views` | one tapeout's views from its final layout (LEVEL `rev-a`, `rev-b`, `fast`, `small`, `lp`, `wide`); copying built views into `handoff/`, only from a build whose released files equal their sums | within `make handoff`'s 106 s |
| `make proofs`, `make proofs-bad` | the 21 proofs, and each failing on its bad case | 386 s of proof time, release-1.11 |
| `make synth`, `place`, `cts`, `route`, `final`, `gds`, `eco`, `rev-b` | single stages of `cpr_top`; `make fast-TARGET`, `small-TARGET`, `lp-TARGET`, `wide-TARGET` run a stage for another level | `cpr_top` from RTL to GDS in 71 s, working build of release 1.9 (layout-1.9) |
| `make signoff-LEVEL`, `checks-LEVEL`, `path-classes-LEVEL` | one level's sign-off, own checks and paths by class (LEVEL `fast`, `small`, `lp`, `wide`) | |
| `make power-lp`, `power-wide`, `lane-toggles`, `tree-toggles`, `bank-toggles` | a level's power by class, unit and clock buffer size; a cone's toggles with the layout's delays over the virus window | |
| `make routability`, `route-map`, `image`, `eco-image`, `rev-b-image`, `fast-final-image` (and `small-`, `lp-`, `wide-`) | a placed layout's global route, a routed layout's track use, layout pictures | |
| `make drop-in`, `released-files`, `revision-equivalence` | two abstracts compared, the released files against their sums, the two revisions' syntheses proved equal | |
| `make checks-bad` and the other `-bad` targets | every own check, count and proof failing on its bad input | |

The project's own checks cover what the command does not measure: scan
shift through every chain, the four-state reset, resets from any start
state, clock gates while idle, SLVT share, skew and insertion at three
corners, floorplan, pins and layers, spare cells within reach, clock
buffers in the lane array, the drop-in abstract, the released files and
the proofs. The Llanrwst-CPR specification, section Sign-off, lists them.

## Checks that do not apply

The sign-off report gives five checks as not applicable at some level. In
the release run every other check of the command passed at every level.

| check | not applicable at | the report's line | reason | source read |
| --- | --- | --- | --- | --- |
| `antenna` | all seven levels | `the kit has no antenna rules` | The kit's technology LEF gives no antenna ratio (`ANTENNAAREARATIO`, `ANTENNADIFFAREARATIO`, `ANTENNACUMAREARATIO` and the rest) on any of its 10 routing and 10 cut layers, and neither the cell LEFs nor the SRAM LEFs give `ANTENNAGATEAREA` or `ANTENNADIFFAREA` on any pin, so no wire can be judged. | ASAP7 technology LEF `asap7_tech_1x_201209`, the cell and SRAM LEFs, the command's help (layout) |
| `frozen` | `cpr_top`, `cpr_top_fast`, `cpr_top_small`, `cpr_top_lp`, `cpr_top_wide` | `the configuration freezes nothing` | Only the ECO (from `cpr_top`'s final layout) and revision B (from the ECO's) start from a database and have a `[frozen]` table; there the check runs and passes. The other five are placed and routed from their netlists. | `signoff/*.toml` |
| `rebuilt` | `cpr_top` | `no [[rebuilt]] view is listed` | `cpr_top` is the ECO's start, not a tapeout, so it has no committed views; each of the six tapeouts lists its seven views. | `signoff/cpr_top.toml`, `handoff/` |
| `levels` | all seven levels | `no macro is a hardened block with a gds and no netlist` | The block is one flat level. Its macros are the kit's SRAMs, given by name, Liberty view and model only, and no sub-block is hardened, so no flat timing across a hierarchy is needed either. | `signoff/common.toml`, `signoff/cpr_top_wide.toml` |
| `faults` | all seven levels | `no [[fault]] is listed for this run` | No configuration plants a fault. The project's own bad cases stand in: 12 of CI's 31 steps (equivalence, floorplan and pin checks, drop-in, committed views, the BIST walk) and `make checks-bad`, `released-files-bad`, `lane-toggles-bad` and `proofs-bad`. | `signoff/*.toml`, `.ci/run`, `Makefile` |
| `record` | only a recording run (`--record`) | `22 figures were written to runs/signoff.csv, not compared` | A recording run writes a level's figures to the sign-off record, which every other run compares; record passed at all seven levels in the release run. | the command's help (project), `runs/signoff.csv` |

## Closed and open

Closed: every item of the statement of work is delivered: RTL and
testbench, constraints by mode, the flow to GDS, the IR-drop ECO, revision
B, the three derivatives and the grade, the hand-off views of six tapeouts
(committed under `handoff/`), the documents under `doc/` and the run
records under `runs/`. Release 1.10 closed the order of service: in the
testbench every streaming peer is ranged within the interface's bounds
while other peers pass, fall silent, come and go from one search to the
next or are lost between a forward and its reverse, and a peer whose
exchanges come far apart is ranged at each of them
([runs/order-2.rst](runs/order-2.rst)). Release 1.11 closes release 1.10's
two misses ([runs/layout-1.11.rst](runs/layout-1.11.rst)): the IR-drop ECO
leaves 6 of 285 clock buffers in the lane array, at most 7, and moves none
into it, and the power-recovery level draws 13.249 mW of logic power at the
virus workload, at most 13.55 mW. All seven levels are signed off in
release 1.11. [doc/results.rst](doc/results.rst), section Work closed,
lists the work by level.

Open: 61 misses and weaknesses stand, listed one row each in
[doc/results.rst](doc/results.rst), section Misses and weaknesses, each
with its level, figure, run and the reason it stands. None is a limit of
the specification. The most serious are the ECO's own drop target of each
rail, which VDD misses (10.92 mV against at most 10.47 mV, 8% under
`cpr_top`'s 11.38 mV) because no move may put a clock buffer into the
array beside the one VDD strap of the channel between reverse banks 6 and
7, while the sign-off goal on the worse rail (at most 1.59%) is met with
1.56%; the power-recovery level's margin of 0.30 mW to its logic power
limit, against a clock tree whose size moves from one netlist to the next
with the same settings (195 to 345 buffers in release 1.10's trials, about
0.5 mW of logic power, and 289 in release 1.11); and the wide-bank
derivative's mutant score, exactly the bar (26 of 30), whose other
survivors are closed by proofs that rest on the sequencer's start rule,
which no proof discharges.

The locked limits files of all seven levels were read against the
statement of work and do not misstate it.

## Repository

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `models/` | models of the three SRAM macros, with the stuck cell that the testbench or a plusarg places |
| `tb/` | reference model, top-level testbench, cell models for simulation |
| `designs/` | the design files of the levels after `cpr_top` |
| `constraints/` | SDC for the flow, the modes and the timing views of each grade |
| `flow/` | the layout's stages and the hand-off rules; `flow/fast/`, `small/`, `lp/`, `wide/` each level's rules, settings and own stages |
| `eco/` | the IR-drop ECO; `eco/rev_b/` the revision B stage |
| `formal/` | the proofs |
| `scripts/` | own checks, released sums, macro views, bump sources, pictures, drop map, paths by class, power breakdown, toggle counts |
| `signoff/` | sign-off configurations, the specification's limits, power sources, frozen tables |
| `doc/` | specification, interface, integration notes, design review, results |
| `handoff/` | the committed views of the six tapeouts (generated; see its note) |
| `runs/` | run table, run records, sign-off record |
| `tests/cases/` | the bad inputs of the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
