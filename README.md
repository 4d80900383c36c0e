# Llanrwst-CPR

Llanrwst-CPR (`cpr_top`) is the sidelink carrier-phase ranging engine of a
V2X modem. It stores the forward and reverse channel estimates of up to 16
peers, multiplies them tone by tone, turns 32 carrier-group averages into
phases with a CORDIC, and searches 1,024 integer-cycle range hypotheses with
20 parallel lanes. It is one flat block in ASAP7 at 1.125 GHz with ten SRAM
macros.

![Placed cpr_top: eight banks in two rows on the west, the two phase tables, the lane array on the east](doc/images/layout.png)

The picture is the placed layout of commit 1953037, drawn by `make image`
(`scripts/layout_image.py`).

## Targets and results

`cpr_top` gives **SIGNOFF PASS** (28 checks passed, 6 not applicable) and the
project's own checks pass, in run signoff-3 at commit 1953037
([runs/signoff-3.rst](runs/signoff-3.rst)). The IR-drop ECO has not been made
yet. Every figure below is from that run unless another run is named.

| target | specification | measured |
| --- | --- | --- |
| core clock at SS, 0.63 V, 100 C, 5% OCV | 889 ps | setup slack +26.5 ps (func), +70.7 ps (shift) |
| hold at SS, TT and FF | >= 0 | +10.0 ps worst (FF) |
| fabric clock | 2.0 ns | met within the same runs |
| clock skew | within 80 ps | 22.0 ps (sign-off), 22.5 ps over all clk sinks with the macro clock pins (own check) |
| outline | 3:2 at 56% | 174.150 x 116.100 um; 56.00% at the floorplan, 57.64% routed |
| layers | signals M1-M7, M8-M9 power | signal wire on M2-M7 only |
| SLVT share | at most 32% | 9.1% (own check) |
| static IR drop, 1.25 x virus power at TT | 3%, so 2.4% at the virus power | VDD 1.46%, VSS 1.58% at 69.9 mW |
| macro power in the analysis | 6 and 3.5 mW a macro | 55.07 mW |
| power-virus run | at most 20,000 cycles | 19,700 cycles |
| lanes | 12 to 20 | 20 |
| search overhead | under 100 cycles a peer | 25.6 (1,664 cycles between beats, all from rounding 1,024 to 20 lanes) |
| latency, last search cycle to beat | at most 10 cycles | 10, held by two RTL assertions (7 + 3) |
| size | about 50,000 cells (estimate) | 31,017 logic cells at 20 lanes, the largest lane count allowed ([runs/sizing.rst](runs/sizing.rst)) |
| DRC, LVS | clean | pass (DRC on 44 of 216 windows, as the command samples) |

Paths through the SRAM macros and their power rest on typical-only views and
are estimates. Flat timing across a hierarchy does not apply: `cpr_top` is
one flat level.

## Status

RTL freeze: commit ef16435. The outline above is fixed with it. Later RTL
changes need a reason from a report, a review or a failing test.

Closed:
- specification, interface, design review table and integration notes
  (`doc/`);
- RTL, reference model and testbench: all twelve runs pass in Verilator and
  the four-state simulator; mutants 28 of 30 and 18 of 20 in control logic;
  coverage 99.75% of lines and 99.44% of branches;
- constraints by mode, synthesis, layout to GDS, hand-off views
  (`make handoff`) and the whole sign-off run.

Open:
- the IR-drop ECO as its own sign-off level (`cpr_top_eco`);
- four mutants survive (a clock-gate enable stuck at 1, the V flag on a bad
  packet end, the CORDIC group counter's clear and one table read hit), each
  without an effect at the ports in the runs compared;
- the writer's RTL assertions can fire at the first clock edge when a
  two-state simulation starts from random values, before the core reset is
  known; the bench runs do not start so;
- margins are thin: +26.5 ps setup at SS and +10 ps hold at FF.

## Use

The project needs the machine's EDA tools: `signoff` (the sign-off command),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD and KLayout.

- `.ci/run` (or `make ci`) is the test command: the function checks of the
  sign-off command (lock, design, bench, mutants, coverage), the layout
  through placement with the floorplan check and its bad case, equivalence of
  the placed netlist with the RTL, and the early sign-off on the placed DEF.
  It prints `N passed, N failed`.
- `make signoff` rebuilds everything to GDS, runs the whole sign-off into
  `build/signoff/cpr_top` and then `make checks` (scan shift through every
  chain, four-state reset, SLVT share, clock skew and insertion at three
  corners, floorplan and layers). `make checks-bad` shows each own check
  failing on its bad input.
- `make synth`, `make place`, `make cts`, `make route`, `make final`,
  `make gds`, `make handoff`, `make image` run single steps. Each stage is
  redone when its inputs' content changes. `build/` is best a link to a
  folder outside the checkout.

## Layout

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model, top-level testbench, cell models for simulation |
| `constraints/` | SDC for the flow, the `func` and `shift` modes and the timing views |
| `flow/` | the layout's Tcl stages and the hand-off rules |
| `scripts/` | own checks, macro views, bump sources, GDS stream, pictures, drop map |
| `signoff/` | sign-off configuration, the specification's limits, generated power sources |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the sign-off record |
| `tests/cases/` | the bad inputs of the own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
