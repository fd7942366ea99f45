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

## Release 1.1

Release 1.1 is commit 115093b. It cuts the block's power on the sustained workload from 90.05 mW
to 76.63 mW, against the specification's new goal of at most 78.0 mW, at the same function, clock,
outline and targets, and adds spare cells for later metal-only changes:

- Each SRAM is clocked through a clock gate of its own, enabled by its chip enable, so an idle
  bank's clock pin no longer toggles. The gates stand beside their macros and hang on the register
  tree at taps that keep the SRAM pins near the registers' mean arrival (`runs/gated-clocks.rst`).
- Corner fetch and image out, which ran on the free clock, sit behind unit clock gates.
- 164 clusters of spare cells, 1,966 cells in all (162 of them flops), lie in the base layers,
  kept through every repair and listed by `make views` (`runs/spares.rst`).
- The specification's power rules gain the SRAM clocks and the two gates, and `make powercheck`
  checks them with a new check (`tests/power/clock_checks.sv`).

Its layout was built and signed off in the closure run on commit 6320e28, from a fresh clone
with an empty build folder. The release run, `signoff run --release` from a fresh clone of commit
115093b on the same layout, gave **SIGNOFF PASS** with 29 checks passed, the record check equal
to the closure run; `runs/signoff.rst` records both. Later commits change only run records and
documents. Release 1.0 is commit 3b41b09, and its figures stay in `runs/` as they were.
`doc/releases.rst` lists every release with its commit, what changed and the figures that moved.
The hand-off views come from `make views` under `build/flow/views/`, `make views-check` reads them
back, and `doc/integration.rst` holds the integration notes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| power, sustained workload | at most 78.0 mW | 76.63 mW (90.05 mW in release 1.0; estimate: typical-only SRAM views) | closure sign-off, power check and goals |
| frame, sustained workload | at most 1,800,000 cycles | 1,149,253 cycles | closure sign-off, bench `test=workload` |
| surface turnaround | at most 28,000 cycles | 25,728 cycles | closure sign-off, bench `test=workload` |
| setup at SS, 889 ps, 5% OCV, 25 ps uncertainty | no negative slack | +31.9 ps worst slack, both modes | closure sign-off, slack check |
| hold at FF, 8 ps uncertainty | no negative slack | +9.7 ps worst slack, both modes | closure sign-off, slack check |
| clk insertion delay at SS | at most 350 ps | 280.4 ps mean arrival; 293.0 ps latest of 23,758 sinks, SRAM pins included | closure sign-off, clocks check; `scripts/clock_report.tcl` |
| clk skew at SS | at most 80 ps | 26.6 ps; 35.0 ps over every sink | closure sign-off, clocks check; `scripts/clock_report.tcl` |
| A-scan stream, west edge | 320 ps in and out | met, 7.5 ps port skew at SS | closure sign-off, slack and clocks checks |
| image stream, east edge | 445 ps in and out | met | closure sign-off, slack check |
| APB, clocks, resets, scan, irq, north edge | 2.0 ns | met | closure sign-off, slack check |
| outline | about 1.1:1, taller than wide, 53% at the start, fixed at RTL freeze | die 270.432 x 298.080 um (80,610 um2, goal 80,600 to 80,620), core ratio 1.104, 52.8% at the start | closure sign-off, goals check; `scripts/check_floorplan.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 used, supply pins on M9 | closure sign-off, routing check |
| static IR drop per rail | at most 2% | 0.76% on VDD, 0.85% on VSS (estimate: typical-only SRAM views) | closure sign-off, ir check |
| SLVT share of cells | at most 28% | 11.6% in the final layout | `scripts/cell_counts.py` |
| maximum fanout | 24 | 24 at most | closure sign-off, electrical check |
| placed cells | about 50,000 in the requirements, corrected to about 120,000 in the plan | 123,193 in the final layout, 1,966 spare cells among them | closure sign-off, placement check; `doc/plan.rst` |
| lane count | the one nearest 50,000 cells | two lanes, 110,143 synthesized cells (four lanes gave 114,848 at the choice) | closure sign-off, size check; `runs/synthesis.rst` |

Power by bank on the workload, from the Liberty views at TT in the sign-off runs, with the
specification's fixed macro power (5, 3 and 6 mW a bank) on top (`runs/power.rst`):

| Banks | Access duty | Release 1.0 | Release 1.1 |
|---|---|---|---|
| A-scan 0 to 3 | 41.7 to 42.4% | 12.64 mW, and 20 mW fixed | 5.63 mW, and 20 mW fixed |
| delay 0 to 3 | 91.1% | 12.62 mW, and 12 mW fixed | 11.54 mW, and 12 mW fixed |
| image 0 and 1 | 1.6% | 6.32 mW, and 12 mW fixed | 0.36 mW, and 12 mW fixed |
| all ten | | 31.58 mW, and 44 mW fixed | 17.52 mW, and 44 mW fixed |
| whole block | | 90.05 mW | 76.63 mW |

## State

Closed: the closure run gave **SIGNOFF PASS** with 28 checks passed and six not applicable,
the power goal and every earlier target held, and the release run passed the release bars on the
same layout. The project's own checks passed on that layout: the views check, the equivalence of
the synthesized and routed netlists with the RTL, the four-state reset check, the scan shift
through all 17 chains and the power check with the new SRAM clock check. Nothing is listed in
`signoff/pending`. The block is flat, so its own timing is its flat timing.

Open, with nothing in `signoff/pending`:

- The sign-off's mutation check counts two mutants that only add power as survivors (the spline
  gate's enable and image bank 0's chip enable stuck at 1), because its bench may not look inside
  the design. `make powercheck` catches both (`doc/verification.rst`).
- The timing model asks up to 15.1 ps more hold at `image_tready` than the block needs, because
  the router that writes it picks the fastest of a cell's conditional arcs. The views check allows
  that on the safe side, up to 20 ps, and prints it (`doc/checks.rst`).

Weaknesses that no check fails:

- The delay banks are still read in 91% of cycles, because corner fetch reads all four corner
  words in every cycle of a pixel. Reading them once per pixel would save about 9.6 mW (estimate),
  but changes the specification's read counts, which the bench checks exactly.
- The 162 spare flops are on the free-running `clk`, because a flop with its clock tied fails the
  placement stage's timing check as unclocked. They cost about 0.35 mW (estimate).
- After a scan capture, the registers that load SRAM read data hold values that pattern
  generation cannot predict, and must be masked (`doc/integration.rst`, Scan).
- The solver spreads out of the east column, 32.7% of its cells to the west, and the placement
  stage's setup repair makes up for the long wires.
- The solver's refracted delays are bit-exact with the model, but on the surfaces that the bench
  extracts from its images the model lies up to 25/16 sample from a brute-force minimum; inside
  the stated operating range it stays within 0.75/16.
- Figures that touch the SRAMs (their paths, power and the IR drop) rest on typical-only views and
  are estimates.
- The hand-off SPEF and models come from the flow's own extraction, whose port slacks differ from
  the sign-off's re-extraction by up to 10 ps (`doc/integration.rst`).

CI's five steps (`make ci`) all passed in a fresh clone of commit 115093b with an empty HOME, in
12 minutes 41 seconds beside the release sign-off run: sign-off's function checks (mutants 28 of 30
and 18 of 20), the flow through placement with its checks, both equivalence proofs, the power check
with the SRAM clock check, and the early sign-off on the placed DEF.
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
the placed DEF. `make cts-power ACTIVITY=FILE` prices the tree stage on a workload's activity.
`make signoff` rebuilds every stage from a clean checkout, runs the project's own
checks and then the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release`). `make unit` runs each
unit's own bench under `tests/unit/`.

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS is
signed off. Synthesis, place and route, simulation and equivalence use the tools that
`tools/README.rst` names, with their versions and the step each one runs; OpenROAD, Yosys,
Verilator and KLayout do the rest.

## Documents

`doc/plan.rst` is the specification's top page (frame, units, clocks, floorplan and sizes), with
`doc/interface.rst` for ports, registers and the chip-enable and clock-gate rules, and a document
for each unit. `doc/releases.rst` lists the releases. `doc/integration.rst` is written for the SoC team. `doc/design_review.rst` holds
the review table, `doc/verification.rst` the bench runs and `doc/checks.rst` the project's own
checks.
