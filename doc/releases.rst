Releases
========

Each release of ``tfm_engine`` is one commit of this repository, named by its hash, whose
checkout rebuilds the released layout with ``make signoff`` and passes ``signoff run
signoff/tfm_engine.toml --release``. Release 1.3 is a derivative, ``tfm_engine_compact``, built
with ``make signoff CONFIG=compact`` and passing ``signoff run signoff/tfm_engine_compact.toml
--release``; its commit still builds releases 1.1 and 1.2 to their hashes (``make released``).
Release 1.4 is a speed grade, ``tfm_engine_fast``, built with ``make signoff CONFIG=fast`` and
passing ``signoff run signoff/tfm_engine_fast.toml --release``; its commit still builds releases
1.1, 1.2 and 1.3 to their hashes. Release 1.5 renews all three configurations, each built with
its own ``make signoff`` from a clean checkout and passing its own ``--release`` run, and builds
releases 1.1 to 1.4 from release 1.4's commit (``make released``). Release 1.6 changes only files
that no build reads and documents, and release 1.7 only tests, CI and documents; each passes the
three configurations' ``--release`` runs.
The layout and the figures of a release come from the whole sign-off runs recorded in
``runs/signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 10 36 30 16

   * - Release
     - Commit
     - What changed and why
     - Figures that moved
     - Run
   * - 1.0
     - 3b41b09
     - First release to chip integration: the full design at two lanes in the outline frozen at
       RTL freeze, with the hand-off views (GDS, LEF, SS and FF Liberty, scan-inserted netlist,
       SPEF, SDC of both modes, west pin order) and the integration notes. Its layout was built
       from commit c929f24. Later commits up to 3b41b09 change only documents and run records.
     - setup +21.7 ps, hold +9.6 ps, ``clk`` 295.6 ps mean and 21.0 ps skew, 90.05 mW on the
       sustained workload, IR drop 0.95% (VDD) and 0.93% (VSS), 122,093 placed cells, frame
       1,149,253 cycles, turnaround 25,728 cycles
     - closure run on c929f24 (``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS) and release
       run on d3fd2f4 (``--release``, SIGNOFF PASS, figures equal)
   * - 1.1
     - 115093b
     - Power: each SRAM clocked through a gate enabled by its chip enable, and clock gates for
       corner fetch and image out, to meet the specification's new goal of at most 78 mW on the
       sustained workload. Spare cells in the base layers (164 clusters, 1,966 cells) for later
       metal-only changes. The SRAM gates are sized for the macro's clock pin, the scan enable
       tree was rebuilt for the new gates, and the views check allows a model to err on the safe
       side by up to 20 ps.
     - power 90.05 to 76.63 mW (SRAMs from the views 31.58 to 17.52 mW), setup +31.9 ps, hold
       +9.7 ps, ``clk`` 280.4 ps mean and 26.6 ps skew, IR drop 0.76% (VDD) and 0.85% (VSS),
       123,193 placed cells, 683.2 mm of wire; frame and turnaround unchanged
     - closure run on 6320e28 (``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS) and release
       run on 115093b (``--release``, SIGNOFF PASS, figures equal)
   * - 1.2
     - 1215291
     - Metal-only change on release 1.1's base layers: STREAM_CAUSE at 0x054, which names the
       framing rules that abandoned frames broke, and ID 0x54464D02 with the revision in its low
       byte, so that a host can tell a misplaced marker from a miscounted firing and this release
       from 1.1. 48 of release 1.1's spares (three of them flops, on scan chains 2 and 3) took the
       change, and 83 nets were routed again; no cell was added, moved, resized or removed, and
       masks M1 to M7 and V1 to V6 change. Release 1.1 stays buildable as ``REVISION = 1``
       (``make base``), checked against its hashes.
     - wire 683.2 to 684.1 mm, power 76.626 to 76.629 mW, timed endpoints 97,558 to 97,564,
       synthesized cells 110,143 to 110,025, shift-mode setup at SS +1,562.0 to +1,558.1 ps;
       setup +31.9 ps, hold +9.7 ps, ``clk`` 280.4 ps mean and 26.6 ps skew, IR drop 0.76% (VDD)
       and 0.85% (VSS), 123,193 placed cells, frame and turnaround unchanged
     - closure run on c73dee6 (``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS) and release
       run on 1215291 (``--release``, SIGNOFF PASS, figures equal)
   * - 1.3
     - c6d1c0c
     - The compact derivative ``tfm_engine_compact``: release 1.2's RTL and synthesis in an
       outline 20% smaller, for an SoC that places the block twice and wants the area back. Core
       237.600 x 261.360 um, the macro rows packed from the west edge, the A-scan lane channels
       5.4 um narrower and the solver's east column 79 um wide (doc/compact.rst; the other of
       two floorplans tried is in runs/compact.rst). Its own spares (121 clusters, 1,455 cells),
       scan chains, clock tree and views; the ECO stage's last repair keeps a 5% slew margin for
       it. The block's configuration and its released layouts are unchanged, and ``make
       released`` checks them against release 1.1's and 1.2's hashes.
     - against release 1.2: die 80,610 to 64,273 um2, core 78,173 to 62,099 um2, utilization
       52.8% to 66.5% at the start and 57.1% to 71.6% final, wire 684.1 to 663.5 mm, power 76.63
       to 76.02 mW, setup +31.9 to +33.5 ps, hold +9.7 to +7.6 ps, ``clk`` 280.4 to 284.4 ps mean
       and 26.6 to 21.5 ps skew, IR drop 0.76% to 0.84% (VDD) and 0.85% to 0.80% (VSS), placed
       cells 123,193 to 121,547; frame and turnaround unchanged
     - closure run on a1b3bea (``make released``, then ``make signoff CONFIG=compact
       SIGNOFF_FLAGS=--record``, SIGNOFF PASS) and release run on c6d1c0c (``--release``,
       SIGNOFF PASS, figures equal)
   * - 1.4
     - 5bc0727
     - The speed grade ``tfm_engine_fast``: release 1.2's RTL with ``clk`` at 800 ps (1.25 GHz)
       instead of 889 ps, for the instrument's high-end variant, in the block's outline with every
       signal pin at release 1.2's place, so that the SoC floorplan takes it unchanged. Synthesis
       maps the RTL for the shorter clock and every later stage is built again; the floorplan takes
       the pins from release 1.2's final DEF. No RTL change was needed: placement's repair closed
       every class of the timing plan (doc/fast.rst; runs/fast.rst). Its own spares (169 clusters,
       2,027 cells), scan chains, clock tree and views. What the two derivatives' sign-off
       configurations share moved into ``signoff/derivatives.toml``; the block's configuration and
       its released layouts, and release 1.3's, are unchanged (``make released``).
     - against release 1.2: period 889 to 800 ps, synthesized cells 110,025 to 111,129, setup +31.9 ps
       to +21.8 ps, hold +9.7 ps to +9.2 ps, SLVT share 11.6% to 18.0%, placed cells 123,193 to
       123,637, cell area 18,961 to 19,060 um2, wire 684.1 to 683.9 mm, power 76.63 to 80.51 mW
       (68.1 to 64.4 pJ per cycle), ``clk`` 280.4 to 296.7 ps mean and 26.6 to 37.1 ps skew, IR drop
       0.76% to 0.78% (VDD) and 0.85% to 0.96% (VSS); frame and turnaround unchanged in cycles,
       1,021.7 to 919.4 us and 22.9 to 20.6 us
     - closure run on 875adf1 (``make released``, then ``make signoff CONFIG=fast
       SIGNOFF_FLAGS=--record``, SIGNOFF PASS) and release run on 5bc0727 (``--release``,
       SIGNOFF PASS, figures equal)
   * - 1.5
     - 0ea0632
     - Repairs, in the block, the compact derivative and the speed grade alike. A register read
       that the core had performed when ``rst_n`` fell could complete without an error and with
       data 0, because the core reset cleared the read data; the read data now stays through a
       core reset. The APB request payload, sampled two ``clk`` periods after the first edge that
       can take the request, was bounded to 2 ns like every path between the clocks; its paths
       are now bounded to 1 ns. The hand-off SDC read the core clock's period from the
       environment, so the speed grade's views clocked ``clk`` at 889 ps without it; they now
       state the period. The specification's limits add the clock-tree targets as goals. The
       three layouts are built again from synthesis, with the released outlines and pins; the
       block's replaces release 1.2's metal-only change.
     - against releases 1.2, 1.3 and 1.4 (block, compact, speed grade): setup +31.9 to +24.0 ps,
       +33.5 to +28.4 ps, +21.8 to +31.5 ps; hold +9.7 to +9.7 ps, +7.6 to +8.8 ps, +9.2 to +8.9 ps;
       ``clk`` mean 280.4 to 282.1 ps, 284.4 to 281.3 ps, 296.7 to 274.8 ps and skew 26.6 to 28.1 ps,
       21.5 to 26.5 ps, 37.1 to 31.7 ps; power 76.63 to 76.44 mW, 76.02 to 76.00 mW, 80.51 to
       80.07 mW; wire 684.1 to 697.0 mm, 663.5 to 652.9 mm, 683.9 to 704.1 mm; synthesized cells
       110,025 to 111,487 (111,129 to 110,644 at 800 ps); exceptions 13 to 14 and excepted
       endpoints 338 to 377; IR drop 0.74%/0.85%, 0.87%/0.87%, 0.78%/0.90%; frame and turnaround
       unchanged
     - closure runs on 56e020c (``signoff run ... --record`` on builds of fresh clones, SIGNOFF
       PASS for each configuration) and release runs on 0ea0632 (``--release``, SIGNOFF PASS for
       each configuration, figures equal)
   * - 1.6
     - cd90789
     - The scripts, patch and base hashes of release 1.2's metal-only change had left the tree with
       release 1.5, while doc/eco.rst and the review table still named them. They lie again in
       ``eco/release_1v2/``, unchanged from commit 5bc0727, outside the build and CI; doc/eco.rst,
       the README and the review rows that cite ``make base`` or eco_patch.py say that they run at
       that commit. No RTL, constraint, flow script or layout changed.
     - none; every configuration's figures are release 1.5's
     - release runs on cd90789 (``--release`` on new builds from synthesis, SIGNOFF PASS for each
       configuration, figures equal to release 1.5's closure runs)
   * - 1.7
     - 0d3e05a
     - A fault that kept the surface extractor's first read stage through a core reset passed every
       test, because the sign-off bench resets the core only in phase 2. The surface unit bench now
       resets the extractor and spline fit in every cycle of two extractions, and
       tests/reset/core_reset_tb.sv resets the core at the top's ports in 20 cycles of phase 3 and
       compares the next frame with a clean one. CI runs both, and the faults check plants the fault
       and expects both to fail. No RTL, constraint, flow script or layout changed.
     - none; every configuration's figures are release 1.5's
     - release runs on 0d3e05a (``--release`` on new builds from synthesis, SIGNOFF PASS for each
       configuration, figures equal to release 1.5's closure runs)
