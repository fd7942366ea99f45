# Waccamaw-TFM

Waccamaw-TFM (`tfm_engine`) is the surface-adaptive total focusing method imaging engine of a
phased-array flaw detector. Each frame it captures 16 firings of 16 receive channels from a 64-bit
AXI4-Stream, images the part surface with straight water delays, fits a cubic spline to that
surface, solves the refracted delay of every element to every node of a 16 x 16 grid with six
Newton iterations, images the flaw region through the surface, and streams the 64 x 64 image out
on a 32-bit AXI4-Stream. It is one flat block on ASAP7 at 1.125 GHz with ten SRAMs, and the SoC
places it twice.

![Routed layout](runs/layout.png)

The figures below come from the layout of commit 2ed4ac7 and the whole sign-off run on it, unless
a row says otherwise; later commits change only documents, run records and unit benches. `runs/`
holds the record of each run, and `runs/signoff.rst` the sign-off's report.

| Target | Limit | Measured | Run |
|---|---|---|---|
| frame, sustained workload | at most 1,800,000 cycles | 624,965 cycles | bench `test=workload` |
| surface turnaround | at most 28,000 cycles | 25,728 cycles | bench `test=workload` |
| setup at SS, 889 ps, 5% OCV, 25 ps uncertainty | no negative slack | +28.9 ps worst slack, both modes | sign-off slack check |
| hold at FF, 8 ps uncertainty | no negative slack | +5.7 ps worst slack | sign-off slack check |
| clk insertion delay at SS | at most 350 ps | 296.4 ps over 24,717 sinks, SRAM pins included (289 ps mean arrival in sign-off) | `scripts/clock_report.tcl`, sign-off clocks check |
| clk skew at SS | at most 80 ps | 30.6 ps over every sink (18.5 ps over the registers in sign-off's clocks check) | `scripts/clock_report.tcl` |
| static IR drop per rail | at most 2% | 0.99% on VDD, 0.95% on VSS, fed at every M9 supply pin, with the specification's 44 mW of SRAM power | sign-off ir check |
| SLVT share of cells | at most 28% | 6.1% of placed cells | `scripts/cell_counts.py` |
| maximum fanout | 24 | 24 at most | `scripts/check_floorplan.tcl`, sign-off electrical check |
| placed cells | about 50,000 | 127,895 in the final layout, 120,641 before the tree (2.4 times the plan; open) | sign-off placement check, `runs/synthesis.rst` |
| starting utilization | 53% | 52.9% at the first synthesis (core 270.000 x 298.080 um), 52.4% on the current RTL | `scripts/check_floorplan.tcl` |
| signal layers | M1 to M7 | M2 to M7 used, supply pins on M9 | `scripts/check_floorplan.tcl`, sign-off routing check |

## State

The sign-off command gives **SIGNOFF PASS** on the layout of commit 2ed4ac7: 28 checks passed and
six had nothing to judge (`runs/signoff.rst`, `runs/signoff.csv`). The project's own checks passed
on the same layout: equivalence of the synthesized and routed netlists with the RTL, the
four-state reset check and the scan shift through all 17 chains (`runs/own-checks.rst`). The block
is flat, so its own timing is its flat timing.

RTL freeze is declared (commit 1a452ed) with its outline in `doc/plan.rst`: die 274.320 x 302.400
um, core 270.000 x 298.080 um, starting utilization 52.3%. One change followed, for a reason from a
review of the plan (DR-18 in `doc/design_review.rst`): the frame marker `ascan_tuser`, with which
the block finds the frame again after a core reset or a misplaced beat (commit 075d2b8). The
outline is unchanged.

Open, with their rows in `signoff/pending`:

- The design is 2.4 times the planned 50,000 cells (127,895 in the final layout); the refraction
  solver alone is about 75,000.
- The lane count stays at four, although two lanes come 4.0% nearer 50,000 cells. A two-lane
  build closed too, but it leaves 51.3% starting utilization in the frozen outline and takes the
  bench 1.6 times as long (`runs/synthesis.rst`).

Weaknesses that no check fails:

- The solver's refracted delays are bit-exact with the model, but on the surfaces that the bench
  extracts from its images the model lies up to 25/16 sample from a brute-force minimum of the
  flight time (within 0.714/16 on exact surfaces); the bench prints these and fails only beyond 2
  samples.
- Four surviving mutants only add power (clock-gate and SRAM enables stuck at 1), one is equal to
  the design and one divider case is not reached by a short run (`doc/verification.rst`).
- Figures that touch the SRAMs (their paths, power and the IR drop) rest on typical-only views and
  are estimates.

CI's four steps (`make ci`) all passed in a fresh clone of commit a93e354 with an empty HOME, in
9 minutes 24 seconds on this machine with nothing else running: sign-off's function checks about 5
minutes (mutants 26 of 30 and 18 of 20), the flow through placement with its checks and the two
equivalence proofs about 1 minute each, and early sign-off on the placed DEF about 3.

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
