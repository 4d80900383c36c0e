# Llanrwst-CPR

Llanrwst-CPR (`cpr_top`) is the sidelink carrier-phase ranging engine of a
V2X modem. It stores the forward and reverse channel estimates of up to 16
peers, multiplies them tone by tone, turns 32 carrier-group averages into
phases with a CORDIC, and searches 1,024 integer-cycle range hypotheses with
20 parallel lanes. It is one flat block in ASAP7 at 1.125 GHz with ten SRAM
macros, signed off as `cpr_top` and again after its IR-drop ECO as
`cpr_top_eco`, whose layout is the one handed off.

This is release 1.0.

![Final routed layout of cpr_top_eco: eight banks in two rows on the west, the two phase tables, the lane array on the east](doc/images/layout.png)

The picture is the final routed layout of `cpr_top_eco` from run eco-2
(commit 426dbec), drawn by `make eco-image` (`scripts/layout_image.py`).

## Targets and results

Both levels give **SIGNOFF PASS** in one `make signoff` from a clean
checkout of commit 426dbec, and the project's eight own checks pass on the
ECO's layout: `cpr_top` in run signoff-4 ([runs/signoff-4.rst](runs/signoff-4.rst),
28 checks passed, 6 not applicable) and `cpr_top_eco` in run eco-2
([runs/eco-2.rst](runs/eco-2.rst), 29 passed, 5 not applicable). The release
run from the release commit is recorded in [runs/release-1.0.rst](runs/release-1.0.rst).
Figures are from those two runs unless another run is named.

| target | specification | `cpr_top` (signoff-4) | `cpr_top_eco` (eco-2) |
| --- | --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup +26.5 ps (func), +70.7 ps (shift) | setup +20.9 ps (func), +70.7 ps (shift) |
| hold at SS, TT and FF | >= 0 | +10.0 ps worst (FF) | +9.7 ps worst (FF) |
| fabric clock | 2.0 ns | met in the same runs | met in the same runs |
| clock skew | within 80 ps | 22.0 ps; 22.5 ps over all clk sinks with the macro pins (own check, signoff-3) | 33.2 ps; 33.8 ps over all clk sinks (own check) |
| outline | 3:2 at 56%, fixed at RTL freeze | 174.150 x 116.100 um (20,218.8 um2); 56.00% at the floorplan, 57.64% routed | the same outline; 57.70% |
| layers | signals M1-M7, M8-M9 power | signal wire on M2-M7 only | the same |
| SLVT share | at most 32% | 9.1% (own check, signoff-3) | 9.1% (own check) |
| static IR drop, 1.25 x virus power at TT | 3%, so 2.4% at the virus power | VDD 1.46%, VSS 1.58% | VDD 1.30%, VSS 1.42% |
| ECO's own drop target | at most 1.45%, each rail 8% under `cpr_top` | | met: VDD 9.09 mV, VSS 9.93 mV |
| clock buffers in the lane array (ECO's own target) | at most 7 | 74 of 238 | 5 of 238 (own check) |
| power at the virus workload | | 69.9 mW, of which macros 55.07 mW | 70.0 mW, of which macros 55.07 mW |
| macro power in the analysis | 6 and 3.5 mW a macro | 55.07 mW | 55.07 mW |
| power-virus run | at most 20,000 cycles | 19,700 cycles | the same bench |
| lanes | 12 to 20 | 20 | 20 |
| search overhead | under 100 cycles a peer | 25.6 (1,664 cycles between beats, all from rounding 1,024 to 20 lanes) | the same |
| latency, last search cycle to beat | at most 10 cycles | 10, held by two RTL assertions (7 + 3) | the same RTL |
| size | about 50,000 cells (estimate) | 31,017 logic cells at 20 lanes, the largest lane count allowed ([runs/sizing.rst](runs/sizing.rst)) | 31,017 logic cells and 179 ECO hold buffers |
| DRC, LVS, router violations | clean | pass, pass, 0 | pass, pass, 0 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 18 of 20; 99.76% lines, 99.45% branches | the same |

Paths through the SRAM macros, the macro power and so the drop rest on
typical-only views and the given SRAM figures, and are estimates. The DRC
deck ran on 44 of the die's 216 windows, as the sign-off command samples.
Flat timing across a hierarchy does not apply: `cpr_top` is one flat level.

## Status

RTL freeze: commit ef16435. The outline is fixed with it. Since then the
RTL changed once, in its assertions only (commit 41f2889, from a failing
reset-start run), which left the netlist unchanged.

Closed:
- specification, interface, design review table and integration notes
  (`doc/`);
- RTL, reference model and testbench: all twelve runs pass in Verilator and
  in the four-state simulator, and the reset runs also from random, all-ones
  and X start states (own check reset-start);
- constraints by mode, synthesis, layout to GDS with the outline fixed in
  the floorplan settings, and the whole sign-off of `cpr_top`;
- the IR-drop ECO as its own level `cpr_top_eco` (`eco/`, `make eco`), with
  straps and vias at the hot spots, the clock buffers moved out of the lane
  array and a hold repair after them; timing, skew, DRC and frozen clean;
- hand-off views from the ECO's database (`make handoff`) and the
  integration notes.

Misses and weaknesses, each with its figure:
- four mutants survive (12, 26, 90, 93; 28 of 30 and 18 of 20 caught, above
  the bars). 12, the combiner's clock gate held open, shows at no port; the
  own check clock-gates catches it. 26, 90 and 93 change nothing at the
  ports or in the interface's registers: 26 by a k-induction run on a
  scratch copy that is not kept, 90 and 93 by argument only
  ([runs/signoff-4.rst](runs/signoff-4.rst));
- the ECO costs 5.6 ps of setup at SS (+26.5 to +20.9 ps), from leaf
  buffers moved up to 24 um out of the lane array;
- the worst drop after the ECO still lies in the south pin channels (VDD
  9.09 mV, VSS 9.93 mV), where the bank pins' M4 wires leave no free track
  for more via stacks; five clock buffers stay in the lane array;
- margins are thin: +20.9 ps setup at SS and +9.7 ps hold at FF in the
  handed-off layout.

The locked limits file was read against the statement of work and did not
misstate it.

## Use

The project needs the machine's EDA tools: `signoff` (the sign-off command),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD and KLayout.

- `.ci/run` (or `make ci`) is the test command: the function checks of the
  sign-off command (lock, design, bench, mutants, coverage), the layout
  through placement with the floorplan check and its bad case, equivalence of
  the placed netlist with the RTL, and the early sign-off of both levels on
  the placed DEF. It prints `N passed, N failed` (about 14 minutes).
- `make signoff` rebuilds everything to GDS, runs the whole sign-off of
  `cpr_top` into `build/signoff/cpr_top`, builds the ECO from that run's
  drop map, runs the whole sign-off of `cpr_top_eco` and then `make checks`
  on the ECO's layout (scan shift through every chain, four-state reset,
  resets from any start state, clock gates while idle, SLVT share, clock
  skew and insertion at three corners, floorplan and layers, clock buffers
  in the lane array). It takes about 45 minutes. `make checks-bad` shows
  each own check failing on its bad input.
- `make synth`, `make place`, `make cts`, `make route`, `make final`,
  `make gds`, `make eco`, `make handoff`, `make image`, `make eco-image` run
  single steps. `make eco` alone takes its hot spots from a drop-only
  sign-off run of `cpr_top`. Each stage is redone when its inputs' content
  changes. `build/` is best a link to a folder outside the checkout.

## Layout

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model, top-level testbench, cell models for simulation |
| `constraints/` | SDC for the flow, the `func` and `shift` modes and the timing views |
| `flow/` | the layout's Tcl stages and the hand-off rules |
| `eco/` | the IR-drop ECO's stages and settings |
| `scripts/` | own checks, macro views, bump sources, GDS stream, pictures, drop map |
| `signoff/` | sign-off configurations of both levels, the specification's limits, generated power sources and frozen table |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the sign-off record |
| `tests/cases/` | the bad inputs of the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
