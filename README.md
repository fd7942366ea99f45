# Waccamaw-TFM

Waccamaw-TFM (`tfm_engine`) is the surface-adaptive total focusing method imaging engine of a
phased-array flaw detector. Each frame it captures 16 firings of 16 receive channels from a 64-bit
AXI4-Stream, images the part surface with straight water delays, fits a cubic spline to that
surface, solves the refracted delay of every element to every node of a 16 x 16 grid with six
Newton iterations, images the flaw region through the surface, and streams the 64 x 64 image out
on a 32-bit AXI4-Stream. It is one flat block on ASAP7 at 1.125 GHz with ten SRAMs, and the SoC
places it twice. A compact derivative holds the same design in a smaller outline, and a speed grade
runs it at 1.25 GHz in the block's outline.

![Placed cells coloured by unit, with the SRAMs named](runs/units.png)

The picture shows the cells of release 1.5's block by unit (`make unit-picture` on the build of
commit 56e020c). The A-scan and delay
banks stand in two columns with a lane in each channel, the image banks at the east edge, and the
refraction solver, two thirds of the logic, fills the east column and spreads into the channels.

## Release 1.7: tests of a core reset during surface extraction

Release 1.7 is commit 0d3e05a, whose release runs `runs/signoff.rst` records. It adds two tests
that a core reset in phase 3 leaves nothing behind, because a fault that kept the extractor's first
read stage through such a reset passed every test before: the surface unit bench now resets the
extractor and spline fit in every cycle of two extractions, and a new bench resets the core at the
top's ports during phase 3 and compares the next frame with a clean one. CI runs both, and the
sign-off's faults check plants that fault and expects both to fail (`doc/verification.rst`). It
changes no RTL, constraint, flow script or layout: the three configurations build as in release
1.5, and their layouts, pictures and figures are release 1.5's.

## Release 1.6: release 1.2's metal-only change kept in the tree

Release 1.6 is commit cd90789, whose release runs `runs/signoff.rst` records. It keeps the scripts,
patch and base hashes of release 1.2's metal-only change in `eco/release_1v2/`, outside the build
and CI, and says in `doc/eco.rst`, the review table and below that they run at release 1.4's commit
5bc0727. It changes no RTL, constraint, flow script or layout: the three configurations build as in
release 1.5, and their layouts, pictures and figures are release 1.5's.

## Release 1.5: repairs, laid out again in every configuration

Release 1.5 is commit 0ea0632, whose release runs `runs/signoff.rst` records. It repairs two faults of the
register access between the clocks and one of the hand-off views, and lays out the block, the
compact derivative and the speed grade again from synthesis, because all three take the same RTL
and constraints. Function, registers, ports, ID (0x54464D02), outlines and pins stay as released:
the block's and the speed grade's pins are release 1.2's, the compact derivative's release 1.3's,
and `make views` checks each list.

- A register read that the core had performed when `rst_n` fell could complete without an error
  and with data 0, because the core reset cleared the read data that the bridge was about to
  take. The read data now stays through a core reset, so such a read returns the value it read;
  every access that the bridge waits on once it sees the core reset still ends with `pslverr`
  (`doc/interface.rst`, Core reset alone). The unit bench of the bridge and register file sweeps
  the reset across reads and failed on the old RTL at about a third of the offsets.
- The APB request payload is sampled two `clk` periods after the first edge that can take the
  request (1,600 ps at 800 ps), while the constraints allowed it 2 ns. Its paths are now bounded
  to 1 ns (`constraints/func.sdc`); the unit bench shows a payload 1,900 ps late performing the
  previous access and one 1,000 ps late performing its own.
- The hand-off SDC took the core clock's period from `CLOCK_PERIOD_PS`, so the speed grade's views
  clocked `clk` at 889 ps in a session without that variable. They now state the period (800 ps in
  the speed grade, 889 ps in the others), and the views check reads them without the variable.
- The specification's limits now hold the clock-tree targets, at most 350 ps of insertion delay
  and 80 ps of skew, as goals that the sign-off's goals check judges in every configuration.

The block's own layout replaces release 1.2's metal-only change of release 1.1. That change's
scripts, patch and base hashes lie in `eco/release_1v2/`, outside the build and CI, and run at
release 1.4's commit 5bc0727, where its `make base` and ECO stage take them from `flow/` and
`scripts/` (`doc/eco.rst`). `make released` rebuilds releases 1.1 to 1.4 from that commit and
checks them against their hashes.

Release 1.5's three configurations build from its checkout:

| Configuration | Command | Results | Layout |
|---|---|---|---|
| the block, the default | `make gds views`; `make signoff` for the whole run | `build/flow/` | the whole flow in the block's outline with release 1.2's pins |
| the compact derivative | `make CONFIG=compact gds views`; `make signoff CONFIG=compact` | `build/compact/` | the whole flow in the derivative's outline with release 1.3's pins |
| the speed grade | `make CONFIG=fast gds views`; `make signoff CONFIG=fast` | `build/fast/` | the whole flow at 800 ps in the block's outline with release 1.2's pins |

Releases 1.1 to 1.4 build from release 1.4's commit 5bc0727, as `make released` does: `make base`
(1.1), `make gds views` (1.2), `make CONFIG=compact gds views` (1.3) and `make CONFIG=fast gds
views` (1.4).

## Targets

Every target of the requirements, how it is judged, and release 1.5's figures from the closure
runs of its three configurations (`runs/signoff.rst`), each a whole sign-off on the build of a
fresh clone of commit 56e020c with an empty build folder that ended **SIGNOFF PASS** (29 checks
passed). The release runs, `signoff run ... --release` from fresh clones of commit 0ea0632 on
the same builds, ended **SIGNOFF PASS** with 30 checks passed each, `lock` and `record` among
them, every figure equal to the closure runs'. CI passed all eight steps in a fresh clone of
0ea0632 with an empty HOME (16 min 45 s). Release 1.6's release runs, from fresh clones of commit
cd90789 on new builds from synthesis, ended **SIGNOFF PASS** with 30 checks passed each and every
figure equal to these; CI passed all eight steps on cd90789 (14 min 35 s). Release 1.7, which
changes only tests, CI and documents, did the same from fresh clones of commit 0d3e05a, with 30
checks passed each and every figure equal to these; CI passed all nine steps on 0d3e05a (22 min
41 s). Later commits change only run records and documents.

| Target | Limit | Block | Compact | Speed grade | Judged by |
|---|---|---|---|---|---|
| `clk` period | 889 ps; the speed grade 800 ps | 889 ps | 889 ps | 800 ps | sign-off, sdc check |
| setup at SS, 5% OCV, 25 ps uncertainty, both modes | no negative slack | +24.0 ps | +28.4 ps | +31.5 ps | sign-off, slack check |
| hold at FF, 8 ps uncertainty, both modes | no negative slack | +9.7 ps | +8.8 ps | +8.9 ps | sign-off, slack check |
| `clk` insertion delay (mean arrival at the registers) at SS | at most 350 ps | 282.1 ps | 281.3 ps | 274.8 ps | sign-off, goals check (`clock_latency_ns`); `scripts/clock_report.tcl` prints it for each stage |
| `clk` skew at SS | at most 80 ps | 28.1 ps | 26.5 ps | 31.7 ps | sign-off, goals check (`clock_skew_ns`); `scripts/clock_report.tcl` prints it for each stage |
| A-scan and image streams, west 320 ps and east 445 ps in and out | met, port registers within 5% of the period of the mean | 5.7 ps port skew | 5.8 ps | 9.4 ps | sign-off, slack and clocks checks |
| APB, clocks, resets, scan, `irq`, north edge | 2.0 ns | met | met | met | sign-off, slack check |
| outline | about 1.1:1, taller than wide, 53% at the start, fixed at RTL freeze; the compact derivative at most 64,500 um2 | 80,610 um2, 57.3% final | 64,273 um2, 71.8% final | 80,610 um2, 57.3% final | sign-off, goals and size checks; `scripts/check_floorplan.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | met | met | met | sign-off, routing check |
| static IR drop per rail, VDD and VSS (estimate: typical-only SRAM views) | at most 2% | 0.74%, 0.85% | 0.87%, 0.87% | 0.78%, 0.90% | sign-off, ir check |
| SLVT share of cells, final layout | at most 28% | 10.7% | 9.6% | 14.5% | `scripts/cell_counts.py` on the final DEF |
| maximum fanout | 24 | met | met | met | sign-off, electrical check |
| power on the sustained workload (estimate) | at most 78 mW; the speed grade 86.6 mW | 76.44 mW | 76.00 mW | 80.07 mW | sign-off, power and goals checks |
| frame, sustained workload | at most 1,800,000 cycles | 1,149,253 cycles, 1,021.7 us | 1,149,253, 1,021.7 us | 1,149,253, 919.4 us | sign-off, bench `test=workload`, goals check |
| surface turnaround | at most 28,000 cycles | 25,728 cycles, 22.9 us | 25,728, 22.9 us | 25,728, 20.6 us | sign-off, bench `test=workload`, goals check |
| placed cells | about 120,000 (the plan's corrected size) | 125,088 | 122,946 | 125,200 | sign-off, placement check |

## State

Open, with nothing in `signoff/pending`:

- The sign-off's mutation check counts two mutants that only add power as survivors (the spline
  gate's enable and image bank 0's chip enable stuck at 1), because its bench may not look inside
  the design. `make powercheck` catches both (`doc/verification.rst`). A third survivor, in the
  step divider, is caught by the arithmetic unit bench, and a fourth, `words_written`, equals the
  design.
- The speed grade's timing model asks 5.3 ps more hold at `image_tready` at SS than the flat
  block (192.7 against 187.4 ps). The views check allows a model to err on the safe side by up to
  20 ps and prints each such figure (`doc/checks.rst`); the block's and the compact derivative's
  models lie within 2 ps of their flat blocks at every figure.
- The sign-off's own mutant draw does not reach the STREAM_CAUSE logic. Three faults planted there
  by its faults check (`tests/faults/`) are caught by the bench in CI and in the whole run.
- The sign-off bench resets the core only in phase 2. A register that must be cleared by a core
  reset in phase 3 is checked by our own benches: the surface unit bench resets the extractor and
  spline fit in every cycle of two extractions (`make unit-surface`), and a bench at the top's ports
  resets the core in 20 consecutive cycles of phase 3 and compares the next frame with a clean one
  (`make reset-phase3`). Both catch the extractor's first read stage kept through a core reset,
  which the faults check plants (`doc/verification.rst`). Core resets in phases 1 and 4 to 6 are
  still untested.
- The 1 ns bound on the APB request payload rests on its written reason and on the unit bench's
  delayed payload, not on a proof. At 889 ps the bench exposes a late payload in only 22 ps of each
  `clk` period, so it catches a payload of 1,900 ps at some seeds; at 800 ps it always does.
- CI took 22 min 41 s on release 1.7's commit, over the 20 minutes it aims at (`runs/signoff.rst`).
- `signoff/tfm_engine.toml` repeats what the derivatives share in `signoff/derivatives.toml`; a
  change to one must be made in both.
- The timing models' suffixes `_slow` and `_fast` name the corner, so the speed grade's FF model
  is `tfm_engine_fast.lib` under `build/fast/views/`; the file names are the block's, kept so that
  the SoC's scripts read every configuration alike (`doc/integration.rst`).

Weaknesses that no check fails:

- The delay banks are still read in 91% of cycles, because corner fetch reads all four corner
  words in every cycle of a pixel. Reading them once per pixel would save about 9.6 mW (estimate),
  but changes the specification's read counts, which the bench checks exactly.
- The spare flops are on the free-running `clk`, because a flop with its clock tied fails the
  placement stage's timing check as unclocked. They cost about 0.35 mW (estimate).
- After a scan capture, the registers that load SRAM read data hold values that pattern
  generation cannot predict, and must be masked (`doc/integration.rst`, Scan).
- The solver spreads out of its east column: 31.9% of its cells in the block, 2.6% in the compact
  derivative and 58.4% in the speed grade, whose solver reaches into the A-scan lane channels
  (`runs/release-1v5.rst`). The placement stage's setup repair makes up for the long wires.
- The solver's refracted delays are bit-exact with the model, but on the surfaces that the bench
  extracts from its images the model lies up to 25/16 sample from a brute-force minimum. Inside
  the stated operating range (`doc/solver.rst`) the range sweep finds it within 0.75/16, a sampled
  figure and not a proof.
- Figures that touch the SRAMs (their paths, power and the IR drop) rest on typical-only views and
  are estimates.
- The hand-off SPEF and models come from the flow's own extraction, whose port slacks differ from
  the sign-off's re-extraction by up to 10 ps (`doc/integration.rst`).

## Building and testing

`make` runs the flow through placement with its reports and checks in `build/flow/`; `make gds
views` carries the block to its routed layout, GDS and hand-off views, and `make views-check` reads
the views back. Each stage keeps its database and reruns only when its inputs change. `make
CONFIG=compact` does the same for the compact derivative in `build/compact/`, and `make
CONFIG=fast` for the speed grade in `build/fast/`, every stage at 800 ps. `make released` rebuilds
releases 1.1 to 1.4 from release 1.4's commit in `build/released/` and checks them against their
hashes.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants, faults),
the flow through placement with the floorplan and scan check, the equivalence proofs of the synthesized
and placed netlists, the bench with its chip-enable and clock-gate checks, and early sign-off on
the placed DEF, the unit bench of the bridge and register file at 889 and 800 ps (`make
unit-control`), the surface unit bench (`make unit-surface`), the core resets in phase 3 at the
top's ports (`make reset-phase3`), and beside them the compact derivative's flow through
placement, floorplan check and early sign-off, and the speed grade's bench at 800 ps, flow through
placement, floorplan check, equivalence proofs, core resets in phase 3 and early sign-off. `make cts-power ACTIVITY=FILE` prices the tree stage on a workload's activity.
`make signoff` rebuilds every stage from a clean checkout, runs the project's own
checks and then the whole sign-off (`SIGNOFF_FLAGS=--record` or `--release`); `make signoff
CONFIG=compact` and `make signoff CONFIG=fast` do so for the derivative and the speed grade. `make unit` runs each
unit's own bench under `tests/unit/`.

The project needs the installed `signoff` command, which is its sign-off; only SIGNOFF PASS is
signed off. Synthesis, place and route, simulation and equivalence use the tools that
`tools/README.rst` names, with their versions and the step each one runs; OpenROAD, Yosys,
Verilator and KLayout do the rest.

## Documents

`doc/plan.rst` is the specification's top page (frame, units, clocks, floorplan and sizes), with
`doc/interface.rst` for ports, registers and the chip-enable and clock-gate rules, and a document
for each unit. `doc/releases.rst` lists the releases with what changed and the figures that moved.
`doc/compact.rst` is the floorplan plan of the compact derivative, whose floorplans
`runs/compact.rst` records, `doc/fast.rst` the timing plan of the speed grade, whose attempts
`runs/fast.rst` records, and `doc/eco.rst` the plan of release 1.2's metal-only change. `doc/integration.rst` is written for the SoC team. `doc/design_review.rst`
holds the review table, `doc/verification.rst` the bench runs and `doc/checks.rst` the project's
own checks. `runs/README.rst` lists the runs that decided something, with their records.
