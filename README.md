# Waccamaw-TFM

Waccamaw-TFM (`tfm_engine`) is the surface-adaptive total focusing method imaging engine of a
phased-array flaw detector. Each frame it captures 16 firings of 16 receive channels from a 64-bit
AXI4-Stream, images the part surface with straight water delays, fits a cubic spline to that
surface, solves the refracted delay of every element to every node of a 16 x 16 grid with six
Newton iterations, images the flaw region through the surface, and streams the 64 x 64 image out
on a 32-bit AXI4-Stream. It is one flat block on ASAP7 at 1.125 GHz with ten SRAMs, and the SoC
places it twice.

![Routed layout](runs/layout.png)

The figures below come from the two-lane layout of commit 80d5b0b and the whole sign-off run on
it, unless a row says otherwise; later commits change only documents and run records. `runs/`
holds the record of each run, and `runs/signoff.rst` the sign-off's report.

| Target | Limit | Measured | Run |
|---|---|---|---|
| frame, sustained workload | at most 1,800,000 cycles | 1,149,253 cycles | bench `test=workload` |
| surface turnaround | at most 28,000 cycles | 25,728 cycles | bench `test=workload` |
| setup at SS, 889 ps, 5% OCV, 25 ps uncertainty | no negative slack | +26.4 ps worst slack, both modes | sign-off slack check |
| hold at FF, 8 ps uncertainty | no negative slack | +10.4 ps worst slack | sign-off slack check |
| placed WNS at SS, ideal clocks, scan and clock gates in | no worse than -45 ps | +15.4 ps after the placement stage's setup repair (-48.1 ps before it) | `runs/two-lanes.rst` |
| clk insertion delay at SS | at most 350 ps | 283.3 ps over 23,596 sinks, SRAM pins included (272 ps mean arrival in sign-off) | `scripts/clock_report.tcl`, sign-off clocks check |
| clk skew at SS | at most 80 ps | 44.3 ps over every sink (27.8 ps over the registers in sign-off's clocks check) | `scripts/clock_report.tcl` |
| static IR drop per rail | at most 2% | 1.45% on VDD, 1.23% on VSS, fed at every M9 supply pin, with the specification's 44 mW of SRAM power (estimate: typical-only SRAM views) | sign-off ir check |
| SLVT share of cells | at most 28% | 6.6% of placed cells, 11.2% in the final layout | `scripts/cell_counts.py` |
| maximum fanout | 24 | 24 at most | `scripts/check_floorplan.tcl`, sign-off electrical check |
| lane count | the one nearest 50,000 cells | two lanes, 110,215 synthesized cells (four: 114,848) | `runs/synthesis.rst` |
| placed cells | about 50,000 | 122,670 in the final layout, 115,524 before the tree (2.5 times the plan; open) | sign-off placement check, `runs/synthesis.rst` |
| starting utilization | 53% | 52.8% (core 266.112 x 293.760 um, from the two-lane synthesis) | `scripts/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 used, supply pins on M9 | `scripts/check_floorplan.tcl`, sign-off routing check |

## State

The sign-off command gives **SIGNOFF PASS** on the two-lane layout of commit 80d5b0b: 28 checks
passed and six had nothing to judge (`runs/signoff.rst`, `runs/signoff.csv`). The project's own
checks passed on the same layout: equivalence of the synthesized and routed netlists with the RTL,
the four-state reset check and the scan shift through all 17 chains (`runs/own-checks.rst`). The
block is flat, so its own timing is its flat timing.

RTL freeze was declared at commit 1a452ed with an outline from the four-lane synthesis. Two changes
followed, each for a recorded reason (`doc/plan.rst`): the frame marker `ascan_tuser`, with which
the block finds the frame again after a core reset or a misplaced beat (commit 075d2b8, DR-18 in
`doc/design_review.rst`), and the lane count set to two, the count nearest 50,000 cells, with the
outline derived again from that synthesis (commit 8aa371b): die 270.432 x 298.080 um, core
266.112 x 293.760 um, starting utilization 52.8%. The four-lane layout had also passed the whole
sign-off (commit 2ed4ac7).

Open, with its row in `signoff/pending`:

- The design is 2.5 times the planned 50,000 cells (122,670 in the final layout); the refraction
  solver alone is about 75,000.

Weaknesses that no check fails:

- The solver's refracted delays are bit-exact with the model, but on the surfaces that the bench
  extracts from its images the model lies up to 25/16 sample from a brute-force minimum of the
  flight time (within 0.714/16 on exact surfaces); the bench prints these and fails only beyond 2
  samples.
- Three surviving mutants only add power (a clock-gate enable and two SRAM enables stuck at 1),
  one is equal to the design, and one divider case is not reached by the top-level bench, while
  the arithmetic unit bench catches it (`doc/verification.rst`).
- The solver outgrows the east logic column, and global placement moves whole pipelines of it
  into the west band and the channels; the placement stage's setup repair makes up for the long
  wires (`runs/two-lanes.rst`).
- Figures that touch the SRAMs (their paths, power and the IR drop) rest on typical-only views and
  are estimates.

CI's four steps (`make ci`) all passed in a fresh clone of commit 2881a8d with an empty HOME, in
11 minutes 37 seconds on this machine with nothing else running: sign-off's function checks about
6 minutes (mutants 27 of 30 and 18 of 20), the early sign-off on the placed DEF about 3.6, and the
flow through placement with its checks and the two equivalence proofs the rest. Beside the
coverage and mutant runs there, the bench's five runs took 35.0 s of their 40 s budget (19.5 s in
the whole sign-off run).

## Building and testing

`make` runs the flow through placement with its reports and checks; `make gds views` carries it
to the GDS and the hand-off views (LEF, SS and FF Liberty, netlist, SPEF, SDC) under
`build/flow/`. Each stage keeps its database and reruns only when its inputs change.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants), the flow through
placement with the floorplan and scan check, the equivalence proofs of the synthesized and placed
netlists, and early sign-off on the placed DEF. `make signoff` rebuilds every stage from a clean
checkout, runs the project's own checks (equivalence, four-state reset check, scan shift through
every chain) and then the whole sign-off. The block is flat, so its own timing is its flat timing.
`make unit` runs each unit's own bench under `tests/unit/`.

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS is
signed off. Synthesis, place and route, simulation and equivalence use the tools that
`tools/README.rst` names, with their versions and the step each one runs; OpenROAD, Yosys,
Verilator and KLayout do the rest.

## Documents

`doc/plan.rst` is the specification's top page (frame, units, clocks, floorplan and sizes), with
`doc/interface.rst` for ports and registers and a document for each unit. `doc/design_review.rst`
holds the review table, `doc/verification.rst` the bench runs and `doc/checks.rst` the project's
own checks.
