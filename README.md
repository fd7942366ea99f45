# Waccamaw-TFM

Waccamaw-TFM (`tfm_engine`) is the surface-adaptive total focusing method imaging engine of a
phased-array flaw detector. Each frame it captures 16 firings of 16 receive channels from a 64-bit
AXI4-Stream, images the part surface with straight water delays, fits a cubic spline to that
surface, solves the refracted delay of every element to every node of a 16 x 16 grid with six
Newton iterations, images the flaw region through the surface, and streams the 64 x 64 image out
on a 32-bit AXI4-Stream. It is one flat block on ASAP7 at 1.125 GHz with ten SRAMs, and the SoC
places it twice.

![Placed cells coloured by unit, with the SRAMs named](runs/units.png)

The picture shows the final layout's cells by unit (`make unit-picture`). The A-scan and delay
banks stand in two columns with a lane in each channel, the image banks at the east edge, and the
refraction solver, two thirds of the logic, fills the east column and spreads into the channels.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is the one built and signed off in the closure
run on commit c929f24, from a fresh clone with an empty build folder; later commits change only
documents and run records. The hand-off views come from `make views` under `build/flow/views/`
(GDS, LEF, SS and FF Liberty, the scan-inserted netlist, SPEF of both corners, the SDC of each
mode and the west-edge pin order), `make views-check` reads them back, and `doc/integration.rst`
holds the integration notes. The release run, `signoff run --release` from a fresh clone of commit
d3fd2f4, gave **SIGNOFF PASS** with 29 checks passed and nothing open, its figures equal to the
closure run's; `runs/signoff.rst` records both runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| frame, sustained workload | at most 1,800,000 cycles | 1,149,253 cycles | closure sign-off, bench `test=workload` |
| surface turnaround | at most 28,000 cycles | 25,728 cycles | closure sign-off, bench `test=workload` |
| setup at SS, 889 ps, 5% OCV, 25 ps uncertainty | no negative slack | +21.7 ps worst slack, both modes | closure sign-off, slack check |
| hold at FF, 8 ps uncertainty | no negative slack | +9.6 ps worst slack, both modes | closure sign-off, slack check |
| clk insertion delay at SS | at most 350 ps | 295.6 ps mean arrival; 300.1 ps latest of 23,596 sinks, SRAM pins included | closure sign-off, clocks check; `scripts/clock_report.tcl` |
| clk skew at SS | at most 80 ps | 21.0 ps; 37.2 ps over every sink | closure sign-off, clocks check; `scripts/clock_report.tcl` |
| A-scan stream, west edge | 320 ps in and out | met, 4.5 ps port skew at SS | closure sign-off, slack and clocks checks |
| image stream, east edge | 445 ps in and out | met | closure sign-off, slack check |
| APB, clocks, resets, scan, irq, north edge | 2.0 ns | met | closure sign-off, slack check |
| outline | about 1.1:1, taller than wide, 53% at the start, fixed at RTL freeze | die 270.432 x 298.080 um (80,610 um2, goal 80,600 to 80,620), core ratio 1.104, 52.8% at the start | closure sign-off, goals check; `scripts/check_floorplan.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 used, supply pins on M9 | closure sign-off, routing check |
| static IR drop per rail | at most 2% | 0.95% on VDD, 0.93% on VSS (estimate: typical-only SRAM views) | closure sign-off, ir check |
| SLVT share of cells | at most 28% | 10.0% in the final layout | `scripts/cell_counts.py` |
| maximum fanout | 24 | 24 at most | closure sign-off, electrical check |
| placed cells | about 50,000 in the requirements, corrected to about 120,000 in the plan | 122,093 in the final layout, 115,421 before the tree | closure sign-off, placement check; `doc/plan.rst` |
| lane count | the one nearest 50,000 cells | two lanes, 110,215 synthesized cells (four: 114,848) | `runs/synthesis.rst` |

## State

Closed: the closure run gave **SIGNOFF PASS** with 28 checks passed and six not applicable, and the
outline goal held. The project's own checks passed on the same layout: the views check, the
equivalence of the synthesized and routed netlists with the RTL, the four-state reset check, the
scan shift through all 17 chains and the power check (`runs/own-checks.rst`). Nothing is listed in
`signoff/pending`. The block is flat, so its own timing is its flat timing.

The work since the two-lane layout of commit 80d5b0b:

- The planned size is corrected to the design as built: about 110,000 synthesized and 120,000
  placed cells, of which the solver and its sequencer are about 75,700 (`doc/plan.rst`).
- A region of its own for the solver was reviewed (DR-20 to DR-25 in `doc/design_review.rst`) and
  tried at placement in four variants. It kept every solver cell inside and shortened the placed
  wire by 9 to 12%, but gave no better slack before repair, and one variant carried to the end had
  more wire and hold cells. It was not adopted (`runs/solver-region.rst`).
- The static IR drop was traced to rows that end beside the SRAMs up to 5.4 um of rail from a via
  stack. The A-scan and delay banks now stand on the strap pitch, which took the drop from 1.45% to
  0.95% on VDD (`runs/ir-drop.rst`).
- The specification states when each SRAM's chip enable and each unit's clock gate may be active,
  and the bench checks it in `make powercheck`, which CI runs.
- The solver's operating range is stated in `doc/solver.rst`, with the bound from a run of its
  model bench.

Open, with nothing in `signoff/pending`:

- The sign-off's mutation check still counts four mutants that only add power as survivors (the
  spline and lane 0 gate enables and two SRAM chip enables stuck at 1), because its bench may not
  look inside the design. `make powercheck` catches all four (`doc/verification.rst`).

Weaknesses that no check fails:

- The solver spreads out of the east column, 37.9% of its cells to the west, and the placement
  stage's setup repair makes up for the long wires: -64.9 ps before it and +43.8 ps after.
- The solver's refracted delays are bit-exact with the model, but on the surfaces that the bench
  extracts from its images the model lies up to 25/16 sample from a brute-force minimum; inside
  the stated operating range it stays within 0.75/16.
- Figures that touch the SRAMs (their paths, power and the IR drop) rest on typical-only views and
  are estimates.
- The hand-off SPEF and models come from the flow's own extraction, whose port slacks differ from
  the sign-off's re-extraction by up to 10 ps (`doc/integration.rst`).

CI's five steps (`make ci`) all passed in a fresh clone of commit d3fd2f4 with an empty HOME, in
12 minutes 28 seconds beside the release sign-off run: sign-off's function checks (mutants 27 of 30
and 18 of 20, the bench's five runs in 34.8 s of their 40 s budget), the flow through placement
with its checks, both equivalence proofs, the power check and the early sign-off on the placed DEF.
`runs/layout.png` shows the routed wires of the release layout.

## Building and testing

`make` runs the flow through placement with its reports and checks; `make gds views` carries it
to the GDS and the hand-off views under `build/flow/`, and `make views-check` reads the views back.
Each stage keeps its database and reruns only when its inputs change.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants), the flow
through placement with the floorplan and scan check, the equivalence proofs of the synthesized
and placed netlists, the bench with its chip-enable and clock-gate checks, and early sign-off on
the placed DEF. `make signoff` rebuilds every stage from a clean checkout, runs the project's own
checks and then the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release`). `make unit` runs each
unit's own bench under `tests/unit/`.

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS is
signed off. Synthesis, place and route, simulation and equivalence use the tools that
`tools/README.rst` names, with their versions and the step each one runs; OpenROAD, Yosys,
Verilator and KLayout do the rest.

## Documents

`doc/plan.rst` is the specification's top page (frame, units, clocks, floorplan and sizes), with
`doc/interface.rst` for ports, registers and the chip-enable and clock-gate rules, and a document
for each unit. `doc/integration.rst` is written for the SoC team. `doc/design_review.rst` holds
the review table, `doc/verification.rst` the bench runs and `doc/checks.rst` the project's own
checks.
