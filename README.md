# Llanrwst-CPR

Llanrwst-CPR (`cpr_top`) is the sidelink carrier-phase ranging engine of a
V2X modem. It stores the forward and reverse channel estimates of up to 16
peers, multiplies them tone by tone, turns 32 carrier-group averages into
phases with a CORDIC, and searches 1,024 integer-cycle range hypotheses with
20 parallel lanes. It is one flat block in ASAP7 at 1.125 GHz with ten SRAM
macros.

![Placed cpr_top: eight banks in two rows on the west, the two phase tables, the lane array on the east](doc/images/layout.png)

The picture is the placed layout of run place-1, drawn by `make image`
(`scripts/layout_image.py`).

## Targets and results

Figures come from the runs named, at the commits given in `runs/runs.csv`.
Nothing is signed off yet: no clock tree, routing or whole sign-off run has
been made.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner | 889 ps | +27.2 ps setup WNS at placement, ideal clocks | place-1 |
| hold, fast corner | >= 0 | -10.9 ps before the clock tree | place-1 |
| fabric clock | 2.0 ns | met at placement (within the core clock's report) | place-1 |
| outline | 3:2 at 56% | 174.096 x 116.100 um, 55.99% at the floorplan, 56.75% placed | place-1 |
| size | about 50,000 cells | 30,834 synthesized cells at 20 lanes (see runs/sizing.rst) | synth-20-mul2 |
| lanes | 12 to 20 | 20 | bench workload |
| search overhead | under 100 cycles a peer | 1,664 cycles between beats, 25.6 over 32,768 / 20 | bench workload |
| power-virus run | at most 20,000 cycles | 19,700 cycles | bench workload |
| SLVT share | at most 32% | 14.0% at synthesis | synth-20-mul2 |
| static IR drop | 2.4% at the virus power | early estimate 1.49% VDD, 2.03% VSS at 86.8 mW | place-1 |
| skew | within 80 ps | not built yet | |
| latency, last search cycle to beat | at most 10 cycles | 10, checked by RTL assertions | bench |

## Status

Closed: the specification (`doc/`), the full RTL, the reference model and the
testbench, constraints by mode, synthesis, and the layout through placement
with scan swap and stitching, the floorplan check and the early IR estimate.

Open:
- the bench run `few_peers` fails on its own matching of a beat to a register
  set (the design's beat is the one the specification asks for);
- mutants and coverage have not been brought to their bars;
- clock trees, routing, GDS and the whole sign-off run;
- the IR-drop ECO.

## Use

The project needs the machine's EDA tools: `signoff` (the sign-off command),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD and KLayout.

- `.ci/run` (or `make ci`) is the test command: the function checks of the
  sign-off command (lock, design, bench, mutants), the layout through
  placement with the floorplan check and its bad case, equivalence of the
  placed netlist with the RTL, and the early sign-off on the placed DEF.
- `make synth`, `make place`, `make image`, `make early` run single steps.
  `build/` is best a link to a folder outside the checkout.

## Layout

| path | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` gives the order |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model, top-level testbench, cell models for simulation |
| `constraints/` | SDC for the flow and the `func` and `shift` modes |
| `flow/` | the layout's Tcl stages |
| `scripts/` | own checks, macro views, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
