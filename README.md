# Waccamaw-TFM

Waccamaw-TFM (`tfm_engine`) is the surface-adaptive total focusing method imaging engine of a
phased-array flaw detector. Each frame it captures 16 firings of 16 receive channels from a 64-bit
AXI4-Stream, images the part surface with straight water delays, fits a cubic spline to that
surface, solves the refracted delay of every element to every node of a 16 x 16 grid with six
Newton iterations, images the flaw region through the surface, and streams the 64 x 64 image out
on a 32-bit AXI4-Stream. It is one flat block on ASAP7 at 1.125 GHz with ten SRAMs, and the SoC
places it twice; a speed grade of it runs at 1.25 GHz in the same outline (release 1.4).

![Placed cells coloured by unit, with the SRAMs named](runs/units.png)

The picture shows the final layout's cells by unit (`make unit-picture`). The A-scan and delay
banks stand in two columns with a lane in each channel, the image banks at the east edge, and the
refraction solver, two thirds of the logic, fills the east column and spreads into the channels.

## Release 1.4: the speed grade

Release 1.4 is commit 5bc0727. It is a speed grade of release 1.2: `tfm_engine_fast`, release
1.2's RTL (`REVISION = 2`, two lanes, ID 0x54464D02), synthesis for the shorter clock, and the
whole flow again with the core clock `clk` at 800 ps (1.25 GHz) instead of 889 ps, in the block's
outline with every signal pin at release 1.2's place, edge, layer and order, so that the SoC
floorplan takes it unchanged (`doc/fast.rst`). Its limits are the block's with `clk` at 800 ps
and power on the workload at most 86.6 mW, the block's 78 mW held to the same energy per cycle.
It builds with `make CONFIG=fast` into `build/fast/`, signs off with
`signoff/tfm_engine_fast.toml` (its bench runs at 0.8 ns through `designs/tfm_engine_fast.json`)
and records under its own name in `runs/signoff.csv`, beside the block's and the compact
derivative's rows. What the two derivatives' sign-off configurations share is one included file,
`signoff/derivatives.toml`; the block's configuration is unchanged.

- No RTL change was needed. Release 1.2's RTL placed at 800 ps missed by at most 31.3 ps before
  placement's repair (145 endpoints, TNS -1,559.5 ps) and met with +20.5 ps after it, every class
  with 20 ps or more to spare (`runs/fast.rst`, `runs/fast-classes.rst`). The RTL changes the
  timing plan weighed, and why the solver cannot take a stage, are in `doc/fast.rst`; the frame
  and the turnaround stay release 1.2's cycle counts, which now take 919.4 us and 20.6 us.
- Two attempts were judged at placement and global route and carried through routing. The first
  let the router place the north pins anew, and 21 of them moved up to 9.6 um; the second, kept,
  takes every signal pin from release 1.2's final DEF (`flow/pins_release_1v2.txt`), and
  `make CONFIG=fast views` finds the outline and all 227 pins equal to release 1.2's.
- Its own clock tree (mean 296.7 ps at SS, 37.1 ps skew), spares at release 1.1's density (169
  clusters, 2,027 cells), scan chains and views; the SoC takes its clock latency and port timing
  from the speed grade's views (`doc/integration.rst`, Speed grade).
- `make released` builds releases 1.1, 1.2 and 1.3 from this checkout and checks them against
  their hashes, release 1.3's final DEF and GDS digest among them: all seven `OK` in the closure
  run and again in the release run.

The closure run on commit 875adf1, from a fresh clone with an empty build folder, ran
`make released` (all seven hashes `OK`) and `make signoff CONFIG=fast SIGNOFF_FLAGS=--record`,
which gave **SIGNOFF PASS** with 29 checks passed and five not applicable (`frozen`, since the speed grade freezes nothing; `antenna`, `rebuilt`, `levels`, `record`). The
release run, `signoff run signoff/tfm_engine_fast.toml --release` from a fresh clone of commit
5bc0727 on the same layout, gave **SIGNOFF PASS** with 30 checks passed, `lock` and the record check among
them, every figure equal to the closure run's; `runs/signoff.rst` records both. Later commits change
only run records and documents.

Figures of the speed grade beside releases 1.2 and 1.3, each from its closure sign-off run:

| Figure | Limit | Release 1.2 (c73dee6) | Release 1.3, compact (a1b3bea) | Release 1.4, speed grade (875adf1) |
|---|---|---|---|---|
| `clk` period | 889 ps; the speed grade 800 ps | 889 ps (1.125 GHz) | 889 ps | 800 ps (1.25 GHz) |
| setup at SS, both modes | no negative slack | +31.9 ps | +33.5 ps | +21.8 ps |
| hold at FF, both modes | no negative slack | +9.7 ps | +7.6 ps | +9.2 ps |
| SLVT share, final layout | at most 28% | 11.6% | 7.1% | 18.0% |
| synthesized cells | | 110,025 | 110,025 | 111,129 |
| placed cells, cell area | | 123,193, 18,961 um2 | 121,547, 18,825 um2 | 123,637, 19,060 um2 |
| die area | block and speed grade: 80,600 to 80,620 um2; compact: at most 64,500 | 80,610 um2 | 64,273 um2 | 80,610 um2 |
| wire | | 684.1 mm | 663.5 mm | 683.9 mm |
| power, sustained workload (estimate) | at most 78.0 mW; the speed grade 86.6 mW | 76.63 mW | 76.02 mW | 80.51 mW |
| energy per cycle (estimate) | 69.3 pJ | 68.1 pJ | 67.6 pJ | 64.4 pJ |
| `clk` mean arrival (insertion) at SS | at most 350 ps | 280.4 ps | 284.4 ps | 296.7 ps |
| `clk` skew at SS | at most 80 ps | 26.6 ps | 21.5 ps | 37.1 ps |
| port skew of `clk` at SS | at most 5% of the period | 7.5 ps | 5.6 ps | 4.3 ps |
| static IR drop, VDD and VSS (estimate) | at most 2% per rail | 0.76%, 0.85% | 0.84%, 0.80% | 0.78%, 0.96% |
| frame | at most 1,800,000 cycles | 1,149,253 cycles, 1,021.7 us | 1,149,253, 1,021.7 us | 1,149,253, 919.4 us |
| turnaround | at most 28,000 cycles | 25,728 cycles, 22.9 us | 25,728, 22.9 us | 25,728, 20.6 us |
| maximum fanout | 24 | 24 | 24 | 24 |

Each release builds from this checkout:

| Release | Command | Results | Layout |
|---|---|---|---|
| 1.4, the speed grade | `make CONFIG=fast gds views`; `make signoff CONFIG=fast` for the whole run | `build/fast/` | the whole flow at 800 ps in the block's outline with release 1.2's pins, from release 1.2's RTL |
| 1.3, the compact derivative | `make CONFIG=compact gds views`; `make signoff CONFIG=compact` for the whole run | `build/compact/` | the whole flow in the derivative's outline, from release 1.2's RTL |
| 1.2, the block, the default | `make gds views` (`REVISION=2`) | `build/flow/` | release 1.1's from `build/base/`, then the metal-only change (`flow/eco_metal.tcl`) |
| 1.1 | `make base`, or `make REVISION=1 gds views` | `build/base/` | the whole flow from release 1.1's RTL (`REVISION = 1`); `make base` checks its synthesis, final DEF and netlist against release 1.1's hashes |

`make released` builds 1.1, 1.2 and 1.3 and checks release 1.2's and release 1.3's final DEF and
GDS (timestamps aside) against the hashes of clean builds of their release commits 1215291 and
c6d1c0c as well.

## Release 1.3: the compact derivative

Release 1.3 is commit c6d1c0c. It is a derivative of release
1.2 in another outline: `tfm_engine_compact`, the same RTL, synthesis, function, ports, clocks,
constraints and limits as release 1.2's block, laid out again in a die 20% smaller for an SoC that
places the block twice (`doc/compact.rst`). Its limits are the block's with the die area capped at
64,500 um2. It builds with `make CONFIG=compact` into `build/compact/`, signs off with
`signoff/tfm_engine_compact.toml` and records under its own name in `runs/signoff.csv`, beside
the block's rows. The block's own configuration and released layouts do not change:
`make released` builds releases 1.1 and 1.2 from this checkout and checks them against their
hashes (`doc/checks.rst`).

- Outline: core 237.600 x 261.360 um, die 241.920 x 265.680 um (64,273 um2), height over width
  1.100. The macro rows are packed from the west edge: A-scan banks by the capture at the west
  edge, delay banks along the north edge, image banks on the east edge, and the solver in a 79 um
  east column that reaches the delay banks it fills. Two floorplans were judged at placement and
  global route and carried through routing; the one with 17.47 um lane channels was kept
  (`runs/compact.rst`, with `runs/compact-units.png` and `runs/compact-layout.png`).
- The starting utilization is 66.5%, the derivative's own: the block's 53% at RTL freeze would
  need 77,900 um2 of core, and the die cap allows 62,100 (`doc/design_review.rst`, DR-39).
- Its own spares at release 1.1's density (121 clusters, 1,455 cells), its own scan chain order,
  clock tree and views. The SoC takes its pin coordinates, clock latency and port timing from the
  derivative's own views (`doc/integration.rst`, Compact derivative).
- The ECO stage's last design repair keeps a 5% slew margin for the derivative
  (`ECO_SLEW_MARGIN`), after a trial sign-off read one net at 320.9 ps against 320 ps; the block
  sets none, and its hashes hold.

The closure run on commit a1b3bea, from a fresh clone with an empty build folder, ran
`make released` (all five hashes `OK`) and `make signoff CONFIG=compact SIGNOFF_FLAGS=--record`,
which gave **SIGNOFF PASS** with 28 checks passed and six not applicable (`lock`, whose locked
files lay outside that clone and which passed in the working checkout of the same commit;
`frozen`, since the derivative freezes nothing; `antenna`, `rebuilt`, `levels`, `record`). The
release run, `signoff run signoff/tfm_engine_compact.toml --release` from a fresh clone of commit
c6d1c0c on the same layout, gave **SIGNOFF PASS** with 30 checks passed, `lock` and the record
check among them, every figure equal to the closure run's; `runs/signoff.rst` records both. Later
commits change only run records and documents.

Figures of the derivative beside release 1.2's, each from its closure sign-off run:

| Figure | Limit | Release 1.2 (c73dee6) | Release 1.3, compact (a1b3bea) |
|---|---|---|---|
| die area | block: 80,600 to 80,620 um2, frozen at RTL freeze; derivative: at most 64,500 um2 | 80,610 um2 | 64,273 um2 |
| core area, height / width | about 1.1:1, taller than wide | 78,173 um2, 1.104 | 62,099 um2, 1.100 |
| utilization at the start, final | 53% at the start for the block | 52.8%, 57.1% | 66.5%, 71.6% |
| placed cells, cell area | | 123,193, 18,961 um2 | 121,547, 18,825 um2 |
| wire | | 684.1 mm | 663.5 mm |
| power, sustained workload (estimate) | at most 78.0 mW | 76.63 mW | 76.02 mW |
| setup at SS, both modes | no negative slack | +31.9 ps | +33.5 ps |
| hold at FF, both modes | no negative slack | +9.7 ps | +7.6 ps |
| `clk` mean arrival (insertion) at SS | at most 350 ps | 280.4 ps | 284.4 ps |
| `clk` skew at SS | at most 80 ps | 26.6 ps | 21.5 ps |
| port skew of `clk` at SS | at most 44.45 ps | 7.5 ps | 5.6 ps |
| static IR drop, VDD and VSS (estimate) | at most 2% per rail | 0.76%, 0.85% | 0.84%, 0.80% |
| SLVT share, final layout | at most 28% | 11.6% | 7.1% |
| frame, turnaround | at most 1,800,000 and 28,000 cycles | 1,149,253, 25,728 | 1,149,253, 25,728 |
| maximum fanout | 24 | 24 | 24 |

The table in Release 1.4 shows how each release builds from this checkout.

## Release 1.2

Release 1.2 is commit 1215291. It is a metal-only change on release 1.1's base layers: every
cell, fill included, keeps the master, place and orientation that release 1.1 gave it, and only
the routing layers M1 to M7 and the vias V1 to V6 change. It adds what a host needs after an
abandoned frame, and a revision in ID (`doc/interface.rst`):

- STREAM_CAUSE at 0x054 (RO, write to clear) names the framing rules that the misplaced beats of
  abandoned frames broke: bit 0 a marker on a later beat, bit 1 an early `ascan_tlast`, bit 2 a
  missing one. A core reset clears it; an APB reset alone leaves it.
- ID reads 0x54464D02, its low byte the revision (0x01 in release 1.1).
- The change took 48 of release 1.1's 1,966 spare cells in 13 of its 164 clusters, among them
  three spare flops for the new register with scan multiplexers built from spares, stitched into
  chains 2 and 3 in metal. 83 nets were routed again, 885 um of wire added, and no cell was
  added, moved, resized or removed (`runs/eco.rst`, with the masks that change).
- The bench gains a STREAM_CAUSE run with framing faults from the source (`tb/tfm_tb_cause.svh`),
  and three faults planted in the new logic join CI through the sign-off's faults check.

The closure run on commit c73dee6 built release 1.1 from this checkout, checked it against
release 1.1's hashes, applied the change and gave **SIGNOFF PASS** with 29 checks passed and five
not applicable, the `frozen` check among the passed: ports, pins, pin order, outline, base layers
and clock tree are release 1.1's. The release run, `signoff run --release` from a fresh clone of commit 1215291 on the same
layout, gave **SIGNOFF PASS** with 31 checks passed, `lock` and the record check among them, every
figure equal to the closure run's; `runs/signoff.rst` records both. Later commits change only run
records and documents. Release 1.1 is commit 115093b and release 1.0 commit 3b41b09; their
figures stay in `runs/` as they were. `doc/releases.rst` lists every release with its commit,
what changed and the figures that moved. The hand-off views come from `make views` under
`build/flow/views/`, `make views-check` reads them back, and `doc/integration.rst` holds the
integration notes, with what the SoC sees of this release.

The block's two revisions build from this checkout as the table in Release 1.4 shows (`REVISION`
in the make call; `doc/eco.rst`).

The figures below are release 1.2's, from its closure run; release 1.1's were the same where
this release did not change them, and `doc/releases.rst` gives those that moved.

| Target | Limit | Measured | Run |
|---|---|---|---|
| power, sustained workload | at most 78.0 mW | 76.63 mW (76.63 in release 1.1, 90.05 in release 1.0; estimate: typical-only SRAM views) | closure sign-off, power check and goals |
| frame, sustained workload | at most 1,800,000 cycles | 1,149,253 cycles | closure sign-off, bench `test=workload` |
| surface turnaround | at most 28,000 cycles | 25,728 cycles | closure sign-off, bench `test=workload` |
| setup at SS, 889 ps, 5% OCV, 25 ps uncertainty | no negative slack | +31.9 ps worst slack, both modes | closure sign-off, slack check |
| hold at FF, 8 ps uncertainty | no negative slack | +9.7 ps worst slack, both modes | closure sign-off, slack check |
| clk insertion delay at SS | at most 350 ps | 280.4 ps mean arrival; 293.1 ps latest of 23,758 sinks, SRAM pins included | closure sign-off, clocks check; `scripts/clock_report.tcl` |
| clk skew at SS | at most 80 ps | 26.6 ps; 35.0 ps over every sink | closure sign-off, clocks check; `scripts/clock_report.tcl` |
| A-scan stream, west edge | 320 ps in and out | met, 7.5 ps port skew at SS | closure sign-off, slack and clocks checks |
| image stream, east edge | 445 ps in and out | met | closure sign-off, slack check |
| APB, clocks, resets, scan, irq, north edge | 2.0 ns | met | closure sign-off, slack check |
| outline | about 1.1:1, taller than wide, 53% at the start, fixed at RTL freeze | die 270.432 x 298.080 um (80,610 um2, goal 80,600 to 80,620), core ratio 1.104, 52.8% at the start | closure sign-off, goals check; `scripts/check_floorplan.tcl` |
| signal layers | M1 to M7, M8 and M9 for power | M2 to M7 used, supply pins on M9 | closure sign-off, routing check |
| static IR drop per rail | at most 2% | 0.76% on VDD, 0.85% on VSS (estimate: typical-only SRAM views) | closure sign-off, ir check |
| SLVT share of cells | at most 28% | 11.6% in the final layout | `scripts/cell_counts.py` |
| maximum fanout | 24 | 24 at most | closure sign-off, electrical check |
| placed cells | about 50,000 in the requirements, corrected to about 120,000 in the plan | 123,193 in the final layout, 1,966 spare cells among them, 48 of them in use since release 1.2 | closure sign-off, placement check; `doc/plan.rst` |
| metal-only change | release 1.1's base layers, ports, pins, pin order, outline and clock tree kept | 0 cells added, removed, resized or moved; 90 nets routed again; masks M1 to M7 and V1 to V6 change | closure sign-off, frozen check; `runs/eco.rst` |
| lane count | the one nearest 50,000 cells | two lanes, 110,025 synthesized cells in release 1.2 and 110,143 in release 1.1 (four lanes gave 114,848 at the choice) | closure sign-off, size check; `runs/synthesis.rst` |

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

Closed for release 1.4: the speed grade's closure run gave **SIGNOFF PASS** with 29 checks passed,
every target of its limits met (setup +21.8 ps at SS and hold +9.2 ps at FF in both modes, 80.51 mW
against 86.6, IR drop 0.78% and 0.96% against 2%, port budgets with 4.3 ps of port skew, die area
80,610 um2, fanout, frame and turnaround), and the project's own checks passed on the same layout:
the floorplan check (52.9% at the start, 56.4% placed), the SLVT share (18.0%), the views check
with the outline and all 227 pins equal to release 1.2's, both equivalence proofs, the four-state
reset check, the scan shift through all 17 chains and the power check with the SRAM clock check.
`make released` found releases 1.1, 1.2 and 1.3 built from this checkout equal to their released
layouts. Nothing is listed in `signoff/pending`.

Open for release 1.4, beside the items of releases 1.2 and 1.3 below, which hold for the speed
grade too:

- The worst setup path at SS is inside the solver (+21.8 ps, `leg_29` to `total_product`), and
  `image_tready` to the image registers holds +35.1 ps in the flow's own table; neither needed
  the levers of `doc/fast.rst` (later skid clock, SLVT port buffer, copied enable), so none was
  applied. A top whose capture or display tree misses the balance that the views give spends the
  `image_tready` margin first.
- The speed grade's VSS drop, 0.96%, is at a clock trunk buffer and close to the customary 1.0%
  share of the block; the SoC may lose at most 1.04% on VSS and 1.22% on VDD up to the pins
  (`doc/integration.rst`, Speed grade).
- 34.0% of the solver lies outside its east column (32.7% in the block), and placement's repair
  makes up for the long wires (`runs/fast.rst`).
- The mutation check left the `words_written` mutant, which equals the design, as a survivor in
  the speed grade's closure run too (28 of 30), beside the three survivors known from release 1.1.
- The timing models' suffixes `_slow` and `_fast` name the corner, so the speed grade's FF model
  is `tfm_engine_fast.lib` under `build/fast/views/`; the file names are the block's, kept so that
  the SoC's scripts read every configuration alike (`doc/integration.rst`).

Closed for release 1.3: the derivative's closure run gave **SIGNOFF PASS** with 28 checks passed,
every target of its limits met (setup at SS and hold at FF in both modes, 76.02 mW against 78,
IR drop 0.84% and 0.80% against 2%, port budgets, die area 64,273 against 64,500 um2, fanout,
frame and turnaround), and the project's own checks passed on the same layout: the floorplan check
with the shape and the starting utilization, the SLVT share, the views check, both equivalence
proofs, the four-state reset check, the scan shift through all 17 chains and the power check with
the SRAM clock check. `make released` found releases 1.1 and 1.2 built from this checkout equal
to their released layouts. Nothing is listed in `signoff/pending`.

Open for release 1.3, beside the items of release 1.2 below, which hold for the derivative too:

- The mutation check of the derivative's closure run left the `words_written` mutant, which
  equals the design, as a survivor (28 of 30 caught); release 1.2's run had proved it equal and
  redrawn it. It is not caught because it changes nothing (`doc/verification.rst`).
- The derivatives' sign-off configurations share `signoff/derivatives.toml` since release 1.4, but
  the block's `signoff/tfm_engine.toml` still repeats what it holds (macros, crossings, faults),
  because the block's configuration, which the release runs of 1.1 and 1.2 read, must not change;
  a change to one must be made in both.
- The derivative holds the block's timing closely but not to the picosecond: `ascan_tready` leaves
  its pin 28.4 ps later than the block's at SS, and its west pins stand 32.4 um lower, so the
  capture block must be placed and timed to the derivative's own views (`doc/integration.rst`).
- 19.3% of the solver still lies outside its column (32.7% in the block), and the placement
  stage's repair makes up for the long wires (`runs/compact.rst`).

Closed for release 1.2: the closure run of release 1.2 gave **SIGNOFF PASS** with 29 checks passed and five not
applicable (`lock`, whose locked files lay outside that clone and which passed in the working
checkout of the same commit; `antenna`, `rebuilt`, `levels`, `record`), `frozen` and the power
goal among the passed, and every earlier target held. The project's own checks passed on that
layout: the views check, the equivalence of the synthesized and routed netlists with the RTL, the
four-state reset check, the scan shift through all 17 chains with the three new flops, and the
power check with the SRAM clock check. Release 1.1 rebuilt from this checkout equals release 1.1
(its synthesis, final DEF and netlist by hash, its GDS layer by layer). Nothing is listed in
`signoff/pending`. The block is flat, so its own timing is its flat timing.

Open, with nothing in `signoff/pending`:

- The sign-off's mutation check counts two mutants that only add power as survivors (the spline
  gate's enable and image bank 0's chip enable stuck at 1), because its bench may not look inside
  the design. `make powercheck` catches both (`doc/verification.rst`). Its third survivor, in the
  step divider, is caught by the arithmetic unit bench.
- The timing model asks up to 15.1 ps more hold at `image_tready` than the block needs, because
  the router that writes it picks the fastest of a cell's conditional arcs. The views check allows
  that on the safe side, up to 20 ps, and prints it (`doc/checks.rst`).
- The sign-off's own mutant draw did not land in the new STREAM_CAUSE logic. Three faults planted
  there by its faults check (`tests/faults/`) are caught by the bench in CI and in the whole run.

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
  extracts from its images the model lies up to 25/16 sample from a brute-force minimum. Inside
  the stated operating range (`doc/solver.rst`) the range sweep finds it within 0.75/16, a sampled
  figure and not a proof.
- Figures that touch the SRAMs (their paths, power and the IR drop) rest on typical-only views and
  are estimates.
- The hand-off SPEF and models come from the flow's own extraction, whose port slacks differ from
  the sign-off's re-extraction by up to 10 ps (`doc/integration.rst`).
- One of the 48 spares that release 1.2 used, `spare_x04y09a_nor2_1` (`u_read_bit_0` of the
  patch), drives nothing: bit 0 of the new read data takes another path. It holds a spare that a
  later change could have used, and the patch script does not look for gates without a load
  (`runs/eco.rst`).
- The metal-only change follows a gate-level patch written by hand (`flow/eco_stream_cause.v`),
  whose taps the patch script checks by function on the base netlist; the equivalence proofs and
  the sign-off's `equiv` compare the result with the synthesized 1.2 RTL.

CI now has seven steps. The seventh is the speed grade's: its bench at 800 ps with the lock, its
flow through placement with the floorplan and scan check, both of its equivalence proofs of the
synthesized and placed netlists, and its early sign-off on the placed DEF, beside the block's
steps; its routing and whole sign-off are left to `make signoff CONFIG=fast`, for CI's time.
All seven passed in a fresh clone of commit 5bc0727 with an empty HOME, in 21 minutes 22 seconds
beside the release sign-off run (mutants 28 of 30 and 18 of 20, the three faults caught; the
speed grade's bench 10 of 10 at 0.8 ns, both of its equivalence proofs, its floorplan check and
its early sign-off).
Release 1.3's CI had six steps: the five below and the compact derivative's flow through placement with
its floorplan and scan check and its early sign-off on the placed DEF, which runs beside the
block's steps; its routing and whole sign-off are left to `make signoff CONFIG=compact`, for
CI's time. All six passed in a fresh clone of commit c6d1c0c with an empty HOME, in 22 minutes
11 seconds beside the release sign-off run (`runs/signoff.rst`).
Release 1.2's CI, five steps (`make ci`), all passed in a fresh clone of commit 1215291 with an empty HOME, in
21 minutes 13 seconds beside the release sign-off run (and in 22 minutes 40 seconds on c73dee6
beside the closure run): sign-off's function checks (mutants 28 of 30 and 18
of 20, the three STREAM_CAUSE faults caught), the flow through placement with its checks, both
equivalence proofs, the power check with the SRAM clock check, and the early sign-off on the
placed DEF. `runs/layout.png` shows the routed wires of release 1.1's layout, and `runs/eco.png`
the nets that release 1.2 routed again.

## Building and testing

`make` runs the flow through placement with its reports and checks; release 1.2 shares its
floorplan, placement and tree with release 1.1, so these stages run in `build/base/`. `make gds
views` carries the flow to release 1.1's routed layout, applies the metal-only change
(`flow/eco_metal.tcl`) and writes release 1.2's GDS and hand-off views under `build/flow/`, and
`make views-check` reads the views back. `make eco-picture` draws the nets that the change routed
again. Each stage keeps its database and reruns only when its inputs change. `make CONFIG=compact`
does the same for the compact derivative in `build/compact/`, every stage in its own outline,
`make CONFIG=fast` for the speed grade in `build/fast/`, every stage at 800 ps, and
`make released` checks that releases 1.1, 1.2 and 1.3 still build to their hashes.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants, faults),
the flow through placement with the floorplan and scan check, the equivalence proofs of the synthesized
and placed netlists, the bench with its chip-enable and clock-gate checks, and early sign-off on
the placed DEF, and beside them the compact derivative's flow through placement, floorplan check
and early sign-off, and the speed grade's bench at 800 ps, flow through placement, floorplan
check, equivalence proofs and early sign-off. `make cts-power ACTIVITY=FILE` prices the tree stage on a workload's activity.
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
for each unit. `doc/releases.rst` lists the releases, `doc/fast.rst` is the timing plan of
release 1.4's speed grade, whose attempts `runs/fast.rst` records, `doc/eco.rst` is the plan of release
1.2's metal-only change and `doc/compact.rst` the floorplan plan of release 1.3's compact
derivative, whose floorplans and closure `runs/compact.rst` records. `doc/integration.rst` is written for the SoC team. `doc/design_review.rst`
holds the review table, `doc/verification.rst` the bench runs and `doc/checks.rst` the project's
own checks. `runs/README.rst` lists the runs that decided something, with their records.
