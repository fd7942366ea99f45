Whole sign-off run
==================

Release 1.4
-----------

Release 1.4 is the speed grade ``tfm_engine_fast``: release 1.2's RTL with ``clk`` at 800 ps in
the block's outline, with release 1.2's pins (``make CONFIG=fast``, doc/fast.rst). It signs off
with ``signoff/tfm_engine_fast.toml`` and records under its own name in ``runs/signoff.csv``,
beside the rows of ``tfm_engine`` and ``tfm_engine_compact``, which it leaves as they were.

Release run
~~~~~~~~~~~

Release 1.4 was signed off from a fresh clone of commit 5bc0727, in the workspace that holds the
specification's locked files. Nothing that the flow reads had changed since the closure run on
875adf1 (the commit between records that run and changes documents), so ``make CONFIG=fast gds
views report check`` in that clone, with its build folder on the closure run's results, rebuilt
nothing and ran only the west pin, pin and floorplan checks and the cell counts again, and ``make
released`` checked releases 1.1, 1.2 and 1.3 against their hashes and GDS digests again (all seven
``OK``). Then ``signoff run signoff/tfm_engine_fast.toml --release -j 4`` applied the release
bars, compared the locked files (3 of 3 items) and compared the run's figures with the speed
grade's rows of ``runs/signoff.csv``. It took 1 h 44 min, with CI running beside it for the first
21 minutes, and ended SIGNOFF PASS with 30 checks passed, ``lock`` and ``record`` among them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  structure    7 of 7 items passed, 85 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 173 s
   PASS  bench        10 of 10 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  grid         7 of 7 items passed, 382 s
   PASS  rtl          7 of 7 items passed, 1560 s
   PASS  crossings    7 of 7 items passed, 2091 s
   PASS  lvs          7 of 7 items passed, 2159 s
   PASS  electrical   19 of 19 items passed, 2449 s
   PASS  parasitics   3 of 3 items passed, 2450 s
   PASS  slack        36 of 36 items passed, 2456 s
   PASS  corners      11 of 11 items passed, 2456 s
   PASS  power        4 of 4 items passed, 2742 s
   PASS  gatesim      12 of 12 items passed, 2790 s
   PASS  macros       15 of 15 items passed, 2952 s
   PASS  exceptions   3 of 3 items passed, 3652 s
   PASS  constrained  19 of 19 items passed, 3653 s
   PASS  clocks       16 of 16 items passed, 3653 s
   PASS  sdc          23 of 23 items passed, 3654 s
   PASS  ir           2 of 2 items passed, 4038 s
   PASS  routing      6 of 6 items passed, 5031 s
   PASS  drc          3 of 3 items passed, 5637 s
   PASS  mutants      2 of 2 items passed, 5839 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 363 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1113e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=19060 wire_length_um=6.8391e+05 power_mw=80.51 period_ns=0.8 setup_slack_ns=0.021752 hold_slack_ns=0.009192 timed_endpoints=97570 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure equalled the closure run's. The mutation check caught 28 of 30 and 18 of
20, the survivors those of the closure run, and the faults check caught the three STREAM_CAUSE
faults. Commit 5bc0727 names release 1.4; the commit that records this run differs from it only
in run records and documents.

CI (``.ci/run``, all seven steps) passed in a fresh clone of 5bc0727 with an empty HOME in 21 min
22 s beside the release run: the function checks (mutants 28 of 30 and 18 of 20, the three faults
caught), the block's flow through placement with its checks, both equivalence proofs, the power
check, the block's early sign-off, the compact derivative's flow through placement with its
floorplan check and early sign-off, and the speed grade's lock, design and bench at 0.8 ns (10 of
10), its flow through placement with its floorplan check, both of its equivalence proofs and its
early sign-off (placement, exceptions, constrained and sdc passed).

Closure run
~~~~~~~~~~~

The whole sign-off of the speed grade ran from a fresh clone of commit 875adf1 in the workspace
that holds the specification's locked files, with an empty build folder. ``make released`` ran
beside it and built releases 1.1, 1.2 and 1.3 of this checkout and found them equal to the
released layouts: release 1.1's synthesized netlist, final DEF and final netlist, release 1.2's
and release 1.3's final DEF and GDS digest, all seven ``OK`` (11 min). ``make signoff CONFIG=fast
SIGNOFF_FLAGS=--record`` synthesized release 1.2's RTL at 800 ps (111,129 cells), ran the floorplan
with release 1.2's pins, placement with scan and spares, tree, routing, ECO repair, fill, GDS and
views in ``build/fast``, and the project's own checks on that layout, all passed: the outline and
all 227 pins equal to release 1.2's, the floorplan check (52.9% at the start, 56.4% placed, at most
70%), the SLVT share (17.5% synthesized, 9.8% placed, 18.0% final, at most 28%), the views check
(models within 0.70 ps of the flat block at SS and 0.30 ps at FF, shift mode +1,620.7 ps setup and
+34.0 ps hold), both equivalence proofs (42 s and 46 s), the four-state reset check (four runs, 41
registers), the scan shift of all 17 chains (1,539 bits) and the power check with the SRAM clock
check over six bench runs at 0.8 ns. Last came ``signoff run signoff/tfm_engine_fast.toml -j 4
--record``. The whole took 2 h 6 min and ended SIGNOFF PASS with 29 checks passed and five not
applicable:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  structure    7 of 7 items passed, 122 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  crossings    7 of 7 items passed, 412 s
   PASS  coverage     3 of 3 items passed, 645 s
   PASS  bench        10 of 10 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 1346 s
   PASS  grid         7 of 7 items passed, 2611 s
   PASS  rtl          7 of 7 items passed, 2850 s
   PASS  gatesim      12 of 12 items passed, 3265 s
   PASS  placement    4 of 4 items passed, 3414 s
   PASS  parasitics   3 of 3 items passed, 3564 s
   PASS  electrical   19 of 19 items passed, 3564 s
   PASS  slack        36 of 36 items passed, 3571 s
   PASS  corners      11 of 11 items passed, 3571 s
   PASS  macros       15 of 15 items passed, 3583 s
   PASS  power        4 of 4 items passed, 3812 s
   PASS  exceptions   3 of 3 items passed, 4574 s
   PASS  constrained  19 of 19 items passed, 4574 s
   PASS  clocks       16 of 16 items passed, 4575 s
   PASS  sdc          23 of 23 items passed, 4575 s
   PASS  ir           2 of 2 items passed, 4839 s
   PASS  routing      6 of 6 items passed, 5623 s
   PASS  drc          3 of 3 items passed, 6149 s
   PASS  mutants      2 of 2 items passed, 6319 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 296 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1113e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=19060 wire_length_um=6.8391e+05 power_mw=80.51 period_ns=0.8 setup_slack_ns=0.021752 hold_slack_ns=0.009192 timed_endpoints=97570 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The speed grade freezes nothing of the block, so ``frozen`` does not apply to it; ``lock``
compared the locked files (3 of 3 items). The flow's own clock report of the final stage
(``scripts/clock_report.tcl``) read 291.2 ps mean, 305.1 ps at the latest of 23,767 sinks (SRAM
clock pins included) and 36.3 ps of skew at SS, against 350 and 80 ps. Lines from the report:

.. code-block:: text

   goals power_mw : 80.51 (at most 86.6)
   goals die_area_um2 : 80610 (80600 to 80620); bench_frame_cycles 1.1493e+06; bench_turnaround_cycles 25728
   bench clock/clk : period_ns is 0.8; the runs applied 0.8, 8.0 ns
   power total : 80.51 mW on the run test=workload, mode func, corner TT
   setup/func/SS : 0.021752 ns, u_refill_sequencer.solver.leg_29[3]$_DFF_P_/QN to ...total_product.products.second_low[18]$_DFF_P_/D
   hold/func/FF : 0.009192 ns, paddr[8] to u_apb_bridge.req_addr[8]$_DFFE_PP_/D
   setup/shift/SS : 1.625386 ns; hold/shift/FF : 0.009192 ns
   clock_latency_ns 0.2967, clock_skew_ns 0.03706, clock_slew_ps 20.422, 23850 clock pins
   port_skew/func/SS/clk : 0.0043134 ns (at most 0.04), 0 of 138 port registers over
   port_skew/func/FF/clk : 0.0045932 ns, mean 0.1986
   drop/VDD : 0.781 % (at most 2), at g_dbank[1]; drop/VSS : 0.964 % (at most 2), at clkbuf_5_0_0_clk
   electrical slew/func/SS : worst 0.2736 ns (at most 0.32), at hold13017/A; fanout 24 (at most 24)
   mutants all : 28 of 30 caught (1 proved equivalent, 1 set aside); control : 18 of 20 caught
   coverage : lines 98.77 %, branches 96.87 %
   faults : cause_clear_wins, cause_ignores_last_index, cause_no_core_reset caught by test=stream_cause
   placed_cells 123637, utilisation_pct 57.23, wire_length_um 683910, vias 1111883, router_violations 0

Beside release 1.2's closure run, on the same RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (closure run on c73dee6)
     - Release 1.4, speed grade (closure run on 875adf1)
   * - ``clk`` period
     - 889 ps
     - 800 ps
   * - synthesized cells
     - 110,025
     - 111,129
   * - power on the workload (estimate), energy per cycle
     - 76.63 mW, 68.1 pJ
     - 80.51 mW, 64.4 pJ
   * - setup, hold
     - +31.9 ps, +9.7 ps
     - +21.8 ps, +9.2 ps
   * - ``clk`` mean arrival, skew at SS
     - 280.4 ps, 26.6 ps
     - 296.7 ps, 37.1 ps
   * - port skew at SS
     - 7.5 ps
     - 4.3 ps
   * - IR drop, VDD and VSS (estimate)
     - 0.76%, 0.85%
     - 0.78%, 0.96%
   * - placed cells, cell area
     - 123,193, 18,961 um2
     - 123,637, 19,060 um2
   * - SLVT share, final
     - 11.6%
     - 18.0%
   * - wire
     - 684.1 mm
     - 683.9 mm
   * - timed endpoints
     - 97,564
     - 97,570
   * - mutants caught
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

The mutation check's survivors are the four known from release 1.1: the divider mutant and the
``words_written`` mutant of the whole draw, which equals the design and was neither proved equal
nor caught here, and the spline gate enable stuck open and image bank 0's chip enable stuck at 1
of the control draw, which ``make powercheck`` catches (doc/verification.rst). The bars are 85%
and 70%.

Release 1.3
-----------

Release 1.3 is the compact derivative ``tfm_engine_compact``: release 1.2's RTL laid out in its
own outline of 64,273 um2 (``make CONFIG=compact``, doc/compact.rst). It signs off with
``signoff/tfm_engine_compact.toml`` and records under its own name in ``runs/signoff.csv``,
beside the block's rows, which it leaves as they were.

Release run
~~~~~~~~~~~

Release 1.3 was signed off from a fresh clone of commit c6d1c0c, in the workspace that holds the
specification's locked files. Nothing that the flow reads had changed since the closure run on
a1b3bea (the commits between record that run and change documents), so ``make CONFIG=compact gds
views report check`` in that clone, with its build folder on the closure run's results, rebuilt
nothing and ran only the west pin, floorplan and cell count checks again, and ``make released``
checked releases 1.1 and 1.2 against their hashes and GDS digest again (all five ``OK``). Then
``signoff run signoff/tfm_engine_compact.toml --release -j 4`` applied the release bars, compared
the locked files (3 of 3 items) and compared the run's figures with the derivative's rows of
``runs/signoff.csv``. It took 1 h 38 min, with CI running beside it for the first 22 minutes, and
ended SIGNOFF PASS with 30 checks passed, ``lock`` and ``record`` among them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  grid         7 of 7 items passed, 434 s
   PASS  lvs          7 of 7 items passed, 503 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  crossings    7 of 7 items passed, 647 s
   PASS  bench        10 of 10 items passed, 1818 s
   PASS  electrical   19 of 19 items passed, 1839 s
   PASS  parasitics   3 of 3 items passed, 1842 s
   PASS  slack        36 of 36 items passed, 1848 s
   PASS  corners      11 of 11 items passed, 1848 s
   PASS  coverage     3 of 3 items passed, 1874 s
   PASS  rtl          7 of 7 items passed, 1975 s
   PASS  power        4 of 4 items passed, 2032 s
   PASS  ir           2 of 2 items passed, 2713 s
   PASS  macros       15 of 15 items passed, 3062 s
   PASS  exceptions   3 of 3 items passed, 3069 s
   PASS  clocks       16 of 16 items passed, 3070 s
   PASS  constrained  19 of 19 items passed, 3070 s
   PASS  sdc          23 of 23 items passed, 3071 s
   PASS  gatesim      12 of 12 items passed, 3635 s
   PASS  routing      6 of 6 items passed, 4123 s
   PASS  drc          3 of 3 items passed, 5241 s
   PASS  mutants      2 of 2 items passed, 5540 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 287 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1002e+05 die_area_um2=64273 core_area_um2=62099 cell_area_um2=18825 wire_length_um=6.6353e+05 power_mw=76.025 period_ns=0.889 setup_slack_ns=0.033542 hold_slack_ns=0.007646 timed_endpoints=97570 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure equalled the closure run's. The mutation check caught 28 of 30 and 18 of
20, the survivors those of the closure run, and the faults check caught the three STREAM_CAUSE
faults. Commit c6d1c0c names release 1.3; the commit that records this run differs from it only
in run records and documents.

CI (``.ci/run``, all six steps) passed in a fresh clone of c6d1c0c with an empty HOME in 22 min
11 s beside the release run: the function checks (mutants 28 of 30 and 18 of 20, the three
faults caught), the block's flow through placement with its checks, both equivalence proofs, the
power check, the block's early sign-off, and the derivative's flow through placement with its
floorplan check and early sign-off (placement, exceptions, constrained and sdc passed).

Closure run
~~~~~~~~~~~

The whole sign-off of the derivative ran from a fresh clone of commit a1b3bea with an empty build
folder. ``make released`` first built releases 1.1 and 1.2 of the block and found them equal to
the released layouts: release 1.1's synthesized netlist, final DEF and final netlist, release
1.2's final DEF and its GDS digest, all ``OK`` (6 min). Then ``make signoff CONFIG=compact
SIGNOFF_FLAGS=--record`` synthesized release 1.2's RTL, ran the derivative's floorplan,
placement with scan, tree, routing, ECO repair, fill, GDS and views in ``build/compact``, and the
project's own checks on that layout, all passed: the floorplan check, the SLVT share (7.1%), the
views check, both equivalence proofs (35 s and 33 s), the four-state reset check (four runs, 41
registers), the scan shift of all 17 chains (1,539 bits) and the power check with the SRAM clock
check over six bench runs. Last came ``signoff run signoff/tfm_engine_compact.toml -j 4
--record``. The whole took 1 h 48 min after ``make released`` and ended SIGNOFF PASS with 28 checks
passed and six not applicable:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  placement    4 of 4 items passed, 144 s
   PASS  grid         7 of 7 items passed, 449 s
   PASS  lvs          7 of 7 items passed, 569 s
   PASS  equiv        6 of 6 items passed, 572 s
   PASS  crossings    7 of 7 items passed, 659 s
   PASS  coverage     3 of 3 items passed, 1165 s
   PASS  electrical   19 of 19 items passed, 1461 s
   PASS  parasitics   3 of 3 items passed, 1464 s
   PASS  slack        36 of 36 items passed, 1470 s
   PASS  corners      11 of 11 items passed, 1470 s
   PASS  rtl          7 of 7 items passed, 1515 s
   PASS  bench        10 of 10 items passed, 2357 s
   PASS  exceptions   3 of 3 items passed, 2957 s
   PASS  constrained  19 of 19 items passed, 2959 s
   PASS  clocks       16 of 16 items passed, 2959 s
   PASS  sdc          23 of 23 items passed, 2960 s
   PASS  power        4 of 4 items passed, 2960 s
   PASS  macros       15 of 15 items passed, 3140 s
   PASS  ir           2 of 2 items passed, 3453 s
   PASS  routing      6 of 6 items passed, 3735 s
   PASS  gatesim      12 of 12 items passed, 3794 s
   PASS  drc          3 of 3 items passed, 5193 s
   PASS  mutants      2 of 2 items passed, 5426 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 310 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1002e+05 die_area_um2=64273 core_area_um2=62099 cell_area_um2=18825 wire_length_um=6.6353e+05 power_mw=76.025 period_ns=0.889 setup_slack_ns=0.033542 hold_slack_ns=0.007646 timed_endpoints=97570 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The derivative freezes nothing of the block, so ``frozen`` does not apply to it. The clone stood
outside the workspace that holds the specification's locked files, so ``lock`` had nothing to
compare there; ``signoff run signoff/tfm_engine_compact.toml --only lock`` in the working checkout
of the same commit passed (3 of 3 items), and the release run compares the lock again. Lines from
the report:

.. code-block:: text

   goals die_area_um2 : 64273 (at most 64500)
   goals power_mw : 76.025 (at most 78)
   power total : 76.02 mW on the run test=workload, mode func, corner TT
   setup/func/SS : 0.033542 ns, u_corner_fetch.g_transmit[1].delay[0] to g_lane[1].u_lane.abank_addr[0]/D
   hold/func/FF : 0.007646 ns, presetn to u_reset_sync.u_apb_sync.meta/D
   setup/shift/SS : 1.6654 ns; hold/shift/FF : 0.007646 ns
   clock_latency_ns 0.2844, clock_skew_ns 0.02148, clock_slew_ps 19.897, 23806 clock pins
   port_skew/func/SS/clk : 0.0056465 ns (at most 0.04445), 0 of 138 port registers over
   port_skew/func/FF/clk : 0.0049954 ns, mean 0.1918
   drop/VDD : 0.83543 % (at most 2); drop/VSS : 0.80229 % (at most 2), both at g_dbank[2]
   electrical slew/func/SS : worst 0.2907 ns (at most 0.32), at hold10522/A; fanout 24 (at most 24)
   mutants all : 28 of 30 caught (1 proved equivalent, 1 set aside); control : 18 of 20 caught
   coverage : lines 98.77 %, branches 96.87 %
   faults : cause_clear_wins, cause_ignores_last_index, cause_no_core_reset caught by test=stream_cause
   placed_cells 121547, utilisation_pct 71.57, wire_length_um 663527, router_violations 0

Beside release 1.2's closure run, on the same RTL and synthesis (110,025 cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (closure run on c73dee6)
     - Release 1.3, compact (closure run on a1b3bea)
   * - die, core
     - 80,610 um2, 78,173 um2
     - 64,273 um2, 62,099 um2
   * - utilization at the start, final
     - 52.8%, 57.1%
     - 66.5%, 71.6%
   * - power on the workload (estimate)
     - 76.63 mW
     - 76.02 mW
   * - setup, hold
     - +31.9 ps, +9.7 ps
     - +33.5 ps, +7.6 ps
   * - ``clk`` mean arrival, skew at SS
     - 280.4 ps, 26.6 ps
     - 284.4 ps, 21.5 ps
   * - IR drop, VDD and VSS (estimate)
     - 0.76%, 0.85%
     - 0.84%, 0.80%
   * - placed cells, cell area
     - 123,193, 18,961 um2
     - 121,547, 18,825 um2
   * - wire
     - 684.1 mm
     - 663.5 mm
   * - timed endpoints
     - 97,564
     - 97,570
   * - mutants caught
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20

The mutation check's survivors are the divider mutant and the ``words_written`` mutant of the
whole draw, and the spline gate enable stuck open and image bank 0's chip enable stuck at 1 of the
control draw, the four known from release 1.1 (doc/verification.rst). In release 1.2's closure run
the ``words_written`` mutant, which equals the design, was proved so and redrawn; here it stayed a
survivor, as in release 1.1's closure run. The bars are 85% and 70%.

Release 1.2
-----------

Release run
~~~~~~~~~~~

Release 1.2 was signed off from a fresh clone of commit 1215291, in the workspace that holds the
specification's locked files. Nothing that the flow reads had changed since the closure run on
c73dee6 (the commits between change documents, run records, the picture script and its picture),
so ``make gds views report check`` in that clone, with its build folder on the closure run's
results, rebuilt nothing: it checked release 1.1's three hashes again (all ``OK``), the west pins
and the floorplan. Then ``signoff run signoff/tfm_engine.toml --release -j 4`` applied the release
bars, compared the locked files (3 of 3 items) and compared the run's figures with
``runs/signoff.csv``. It took 1 h 43 min, with CI running beside it for the first 21 minutes, and
ended SIGNOFF PASS with 31 checks passed, ``lock``, ``frozen`` and ``record`` among them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 129 s
   PASS  bench        10 of 10 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  frozen       6 of 6 items passed, 487 s
   PASS  grid         7 of 7 items passed, 681 s
   PASS  equiv        6 of 6 items passed, 748 s
   PASS  crossings    7 of 7 items passed, 830 s
   PASS  lvs          7 of 7 items passed, 994 s
   PASS  rtl          7 of 7 items passed, 1748 s
   PASS  placement    4 of 4 items passed, 2331 s
   PASS  electrical   19 of 19 items passed, 2604 s
   PASS  parasitics   3 of 3 items passed, 2606 s
   PASS  slack        36 of 36 items passed, 2612 s
   PASS  corners      11 of 11 items passed, 2612 s
   PASS  power        4 of 4 items passed, 2879 s
   PASS  gatesim      12 of 12 items passed, 3673 s
   PASS  exceptions   3 of 3 items passed, 3893 s
   PASS  constrained  19 of 19 items passed, 3894 s
   PASS  clocks       16 of 16 items passed, 3894 s
   PASS  sdc          23 of 23 items passed, 3894 s
   PASS  macros       15 of 15 items passed, 3948 s
   PASS  ir           2 of 2 items passed, 3982 s
   PASS  routing      6 of 6 items passed, 5025 s
   PASS  drc          3 of 3 items passed, 5721 s
   PASS  mutants      2 of 2 items passed, 5865 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 272 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1002e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=18961 wire_length_um=6.8412e+05 power_mw=76.629 period_ns=0.889 setup_slack_ns=0.03192 hold_slack_ns=0.009661 timed_endpoints=97564 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine: 31 passed; not applicable: antenna, rebuilt, levels

Every recorded figure equalled the closure run's. The mutation check caught 29 of 30 and 18 of 20,
the survivors those of the closure run, and the faults check caught the three STREAM_CAUSE faults.
Commit 1215291 names release 1.2; the commit that records this run differs from it only in run
records and documents.

Closure run
~~~~~~~~~~~

The whole sign-off of release 1.2 ran from a fresh clone of commit c73dee6 with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--record``. It built release 1.1 in ``build/base`` from the
same checkout (``REVISION = 1``) and checked its synthesized netlist, final DEF and final netlist
against release 1.1's hashes (all three ``OK``), synthesized release 1.2, applied the metal-only
change on release 1.1's routed database, and wrote the final database, GDS and views. It then ran
the project's own checks on that layout, all passed: the views check, both equivalence proofs (40 s
and 42 s), the four-state reset check (four runs, 41 registers), the scan shift of all 17 chains
(1,541 bits, the three new flops on chains 2 and 3) and the power check with the SRAM clock check
over six bench runs. Last came ``signoff run signoff/tfm_engine.toml -j 4 --record``. The whole
took 2 h 2 min, with CI running beside it for the first 23 minutes, and ended SIGNOFF PASS with
29 checks passed and five not applicable, ``frozen`` and the power goal of 78 mW among the passed:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 135 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        10 of 10 items passed, 249 s
   PASS  placement    4 of 4 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  grid         7 of 7 items passed, 411 s
   PASS  crossings    7 of 7 items passed, 556 s
   PASS  frozen       6 of 6 items passed, 611 s
   PASS  equiv        6 of 6 items passed, 2126 s
   PASS  rtl          7 of 7 items passed, 2315 s
   PASS  lvs          7 of 7 items passed, 2457 s
   PASS  macros       15 of 15 items passed, 2731 s
   PASS  power        4 of 4 items passed, 3153 s
   PASS  electrical   19 of 19 items passed, 3251 s
   PASS  parasitics   3 of 3 items passed, 3255 s
   PASS  slack        36 of 36 items passed, 3260 s
   PASS  corners      11 of 11 items passed, 3260 s
   PASS  gatesim      12 of 12 items passed, 3262 s
   PASS  exceptions   3 of 3 items passed, 4103 s
   PASS  clocks       16 of 16 items passed, 4104 s
   PASS  constrained  19 of 19 items passed, 4104 s
   PASS  sdc          23 of 23 items passed, 4104 s
   PASS  ir           2 of 2 items passed, 4119 s
   PASS  routing      6 of 6 items passed, 5055 s
   PASS  drc          3 of 3 items passed, 5801 s
   PASS  mutants      2 of 2 items passed, 5982 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 309 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1002e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=18961 wire_length_um=6.8412e+05 power_mw=76.629 period_ns=0.889 setup_slack_ns=0.03192 hold_slack_ns=0.009661 timed_endpoints=97564 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The clone stood outside the workspace that holds the specification's locked files, so ``lock``
had nothing to compare there. ``signoff run signoff/tfm_engine.toml --only lock`` in the working
checkout of the same commit passed (3 of 3 items), and the release run compares the lock again.
Lines from the report:

.. code-block:: text

   frozen : ports, base_layers, pins, pin_order, outline, clock_tree: 0 changes each
   frozen figures : cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 90
   goals power_mw : 76.629 (at most 78)
   power total : 76.63 mW on the run test=workload, mode func, corner TT
   setup/func/SS : 0.03192 ns, u_refill_sequencer.solver.bend_product.result[17] to ...delay_product.products.second_high[23]
   hold/func/FF : 0.009661 ns, ...part_reciprocal.step[5].iterate.triple_out[0] to ...step[7].iterate.divisor_out[3]/SI
   clock_latency_ns 0.2804, clock_skew_ns 0.026649, clock_slew_ps 24.523, 23841 clock pins
   port_skew/func/SS/clk : 0.0075026 ns (at most 0.04445), 0 of 138 port registers over
   drop/VDD : 0.75629 % (at most 2); drop/VSS : 0.854 % (at most 2)
   electrical slew/func/SS : worst 0.2631 ns (at most 0.32), at the scan enable of u_gate_accumulate
   mutants all : 29 of 30 caught; control : 18 of 20 caught
   faults : cause_clear_wins, cause_ignores_last_index, cause_no_core_reset caught by test=stream_cause
   placed_cells 123193, utilisation_pct 57.10, wire_length_um 684117

The sign-off counts 90 nets rerouted against release 1.1's final DEF; the change's own count in
``runs/eco.rst`` is 91 nets with other wiring, one of them ``eco_read_bit_0``, a new net with no
wire, since the gate that drives it has no load (``runs/eco.rst``). The worst setup and hold
slacks of ``func`` are release 1.1's to the fs, the clock figures within 0.1 ps, the IR drop
within 0.001 points and the power within 0.003 mW. What moved is the wire, up by 885 um, six
more timed endpoints, and the setup slack of shift mode at SS, from 1,562.0 ps to 1,558.1 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (closure run on 6320e28)
     - Release 1.2 (closure run on c73dee6)
   * - power on the workload
     - 76.63 mW (76.626)
     - 76.63 mW (76.629)
   * - setup, hold
     - +31.9 ps, +9.7 ps
     - +31.9 ps, +9.7 ps
   * - ``clk`` mean arrival, skew at SS
     - 280.4 ps, 26.6 ps
     - 280.4 ps, 26.6 ps
   * - IR drop, VDD and VSS
     - 0.76%, 0.85%
     - 0.76%, 0.85%
   * - placed cells, cell area
     - 123,193, 18,961 um2
     - 123,193, 18,961 um2
   * - wire
     - 683.2 mm
     - 684.1 mm
   * - timed endpoints
     - 97,558
     - 97,564
   * - synthesized cells
     - 110,143
     - 110,025
   * - mutants caught
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

Release 1.1
-----------

Release run
~~~~~~~~~~~

Release 1.1 was signed off from a fresh clone of commit 115093b. Nothing that the flow reads had
changed since the closure run, so ``make gds views report check`` in that clone, with its build
folder on the closure run's results, rebuilt nothing and only ran the floorplan check. Then
``signoff run signoff/tfm_engine.toml --release -j 4`` applied the release bars and compared the
run's figures with ``runs/signoff.csv``. It took 76 minutes, with CI running beside it for the
first 13, and ended SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1847 s
   PASS  clocks       16 of 16 items passed, 2544 s
   PASS  ir           2 of 2 items passed, 2990 s
   PASS  routing      6 of 6 items passed, 3758 s
   PASS  drc          3 of 3 items passed, 4520 s
   PASS  mutants      2 of 2 items passed, 4521 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1014e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=18961 wire_length_um=6.8323e+05 power_mw=76.626 period_ns=0.889 setup_slack_ns=0.03192 hold_slack_ns=0.009661 timed_endpoints=97558 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 21 checks passed as in the closure run, with the same figures. The mutation check caught
29 of 30 and 18 of 20 this time, because the ``words_written`` mutant was proved equal to the
design and replaced. Commit 115093b names release 1.1; the commit that records this run differs
from it only in documents and run records.

Closure run
~~~~~~~~~~~

The whole sign-off of release 1.1 ran from a fresh clone of commit 6320e28 with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--record``, which built every stage to GDS and the views, ran
the project's own checks (views check, both equivalence proofs, the four-state reset check, the
scan shift of all 17 chains and the power check with the SRAM clock check, all passed) and then
``signoff run signoff/tfm_engine.toml -j 4 --record``. It took 82 minutes in all and ended SIGNOFF
PASS, with 28 checks passed and six not applicable, the power goal of 78 mW among the goals:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1801 s
   PASS  clocks       16 of 16 items passed, 2511 s
   PASS  power        4 of 4 items passed, 2597 s
   PASS  ir           2 of 2 items passed, 3145 s
   PASS  routing      6 of 6 items passed, 3813 s
   PASS  mutants      2 of 2 items passed, 4287 s
   PASS  drc          3 of 3 items passed, 4343 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1014e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=18961 wire_length_um=6.8323e+05 power_mw=76.626 period_ns=0.889 setup_slack_ns=0.03192 hold_slack_ns=0.009661 timed_endpoints=97558 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 20 checks (lock, size, structure, design, coverage, crossings, grid, bench, equiv, lvs,
placement, rtl, macros, electrical, parasitics, corners, gatesim, exceptions, constrained, sdc)
passed as well. Lines from the report:

.. code-block:: text

   goals power_mw : 76.626 (at most 78)
   power total : 76.63 mW on the run test=workload, mode func, corner TT
   setup/func/SS : 0.03192 ns, u_refill_sequencer.solver.bend_product.result[17] to ...delay_product.products.second_high[23]
   hold/func/FF : 0.009661 ns, ...part_reciprocal.step[5].iterate.triple_out[0] to ...step[7].iterate.divisor_out[3]/SI
   clock_latency_ns 0.2804, clock_skew_ns 0.026642, clock_slew_ps 24.526
   port_skew/func/SS/clk : 0.0075367 ns (at most 0.04445), 0 of 138 port registers over
   drop/VDD : 0.75571 % (at most 2); drop/VSS : 0.854 % (at most 2)
   electrical slew/func/SS : worst 0.263 ns (at most 0.32), at the scan enable of u_gate_accumulate
   mutants all : 28 of 30 caught; control : 18 of 20 caught
   placed_cells 123193, utilisation_pct 57.10, wire_length_um 683231

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (closure run on c929f24)
     - Release 1.1 (closure run on 6320e28)
   * - power on the workload
     - 90.05 mW
     - 76.63 mW
   * - setup, hold
     - +21.7 ps, +9.6 ps
     - +31.9 ps, +9.7 ps
   * - ``clk`` mean arrival, skew at SS
     - 295.6 ps, 21.0 ps
     - 280.4 ps, 26.6 ps
   * - IR drop, VDD and VSS
     - 0.95%, 0.93%
     - 0.76%, 0.85%
   * - placed cells, cell area
     - 122,093, 18,774 um2
     - 123,193, 18,961 um2
   * - wire
     - 688.1 mm
     - 683.2 mm
   * - mutants caught
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

Release 1.0
-----------

Release run
~~~~~~~~~~~

Release 1.0 was signed off from a fresh clone of commit d3fd2f4. Nothing that the flow reads had
changed since the closure run, so ``make gds views report check`` in that clone, with its build
folder on the closure run's results, rebuilt nothing and only ran the floorplan check. Then
``signoff run signoff/tfm_engine.toml --release -j 4`` applied the release bars, under which an
open item fails, and compared the run's figures with ``runs/signoff.csv``. It took 75 minutes,
with CI running beside it for the first 12, and ended SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2488 s
   PASS  ir           2 of 2 items passed, 2688 s
   PASS  clocks       16 of 16 items passed, 3210 s
   PASS  routing      6 of 6 items passed, 4001 s
   PASS  mutants      2 of 2 items passed, 4416 s
   PASS  drc          3 of 3 items passed, 4446 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1022e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=18774 wire_length_um=6.8807e+05 power_mw=90.051 period_ns=0.889 setup_slack_ns=0.021713 hold_slack_ns=0.009571 timed_endpoints=97534 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 21 checks passed as in the closure run, with the same figures. Commit 3b41b09, which
names release 1.0, records this run; it differs from d3fd2f4 only in documents and run records.

Closure run
~~~~~~~~~~~

The whole sign-off ran from a fresh clone of commit c929f24 with an empty build folder:
``make signoff SIGNOFF_FLAGS=--record``, which built every stage to GDS and the views (four
minutes, the same DEF as the working build, byte for byte), ran the project's own checks
(``own-checks.rst``) and then ``signoff run signoff/tfm_engine.toml -j 4 --record``. It took 85
minutes in all and ended SIGNOFF PASS, with 28 checks passed and six not applicable. The layout is
the floorplan of commit 80d5b0b with the A-scan and delay banks on the strap pitch
(``ir-drop.rst``), and the limits now carry the outline goal.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  placement    4 of 4 items passed, 215 s
   PASS  bench        9 of 9 items passed, 239 s
   PASS  crossings    7 of 7 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 734 s
   PASS  rtl          7 of 7 items passed, 1344 s
   PASS  slack        36 of 36 items passed, 1911 s
   PASS  corners      11 of 11 items passed, 1911 s
   PASS  power        4 of 4 items passed, 2138 s
   PASS  gatesim      10 of 10 items passed, 2210 s
   PASS  clocks       16 of 16 items passed, 2738 s
   PASS  ir           2 of 2 items passed, 3062 s
   PASS  routing      6 of 6 items passed, 3865 s
   PASS  drc          3 of 3 items passed, 4496 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1022e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=18774 wire_length_um=6.8807e+05 power_mw=90.051 period_ns=0.889 setup_slack_ns=0.021713 hold_slack_ns=0.009571 timed_endpoints=97534 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines of the other passing checks (design, electrical, exceptions, constrained, sdc, macros,
mutants) are left out above. Figures: setup slack +21.7 ps (func, SS) and hold slack +9.6 ps (FF),
shift mode +1,609 ps and +9.6 ps. ``clk`` arrives at 295.6 ps at SS and 198.8 ps at FF on average,
with 21.0 ps of skew, 4.5 ps of port skew at SS and 24.8 ps of clock slew. ``pclk`` arrives at
106.4 ps at SS. 122,093 placed cells at 56.9% utilization, 18,774 um2 of cells, 688 mm of signal
wire and 1,127,706 vias, no router violation and no DRC class beyond a stock block's. Power on the
sustained workload at TT is 90.1 mW, 75.6 mW of it in the SRAMs and 5.1 mW in the clock tree, and
the static IR drop is 0.95% on VDD and 0.93% on VSS (estimates on typical-only SRAM views). The
goals hold: frame 1,149,253 cycles, turnaround 25,728 cycles and die area 80,610 um2 (80,600 to
80,620). Mutants 27 of 30 and 18 of 20 caught, with the same survivors as before
(``doc/verification.rst``); coverage 98.7% of lines and 96.7% of branches; the bench's five runs took 34.8 s of
simulation beside the other checks.

Two-lane run of commit 80d5b0b
------------------------------

The whole sign-off ran on the two-lane layout of commit 80d5b0b, built by ``make gds views`` and
checked with four cores, with the project's own checks beside it for the first few minutes:
``signoff run signoff/tfm_engine.toml -j 4 --record``. It took 74 minutes and ended SIGNOFF PASS,
with 28 checks passed and six not applicable. The project's own checks passed on the same layout
(``own-checks.rst``).

Excerpt of the report (notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  placement    4 of 4 items passed, 188 s
   PASS  bench        9 of 9 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 682 s
   PASS  crossings    7 of 7 items passed, 1152 s
   PASS  rtl          7 of 7 items passed, 1236 s
   PASS  parasitics   3 of 3 items passed, 1554 s
   PASS  electrical   19 of 19 items passed, 1555 s
   PASS  slack        36 of 36 items passed, 1558 s
   PASS  corners      11 of 11 items passed, 1558 s
   PASS  power        4 of 4 items passed, 1733 s
   PASS  gatesim      10 of 10 items passed, 2031 s
   PASS  exceptions   3 of 3 items passed, 2286 s
   PASS  constrained  19 of 19 items passed, 2287 s
   PASS  clocks       16 of 16 items passed, 2287 s
   PASS  sdc          23 of 23 items passed, 2287 s
   PASS  macros       15 of 15 items passed, 2334 s
   PASS  ir           2 of 2 items passed, 2658 s
   PASS  routing      6 of 6 items passed, 3562 s
   PASS  mutants      2 of 2 items passed, 4276 s
   PASS  drc          3 of 3 items passed, 4393 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=1.1493e+06 bench_turnaround_cycles=25728 synth_cells=1.1022e+05 die_area_um2=80610 core_area_um2=78173 cell_area_um2=18816 wire_length_um=6.9174e+05 power_mw=90.174 period_ns=0.889 setup_slack_ns=0.026434 hold_slack_ns=0.010382 timed_endpoints=97534 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` and the report): frame 1,149,253 cycles and turnaround 25,728 cycles
on the sustained workload, 110,215 synthesized cells, 122,670 placed cells at 56.9% utilization,
18,816 um2 of cells, core 78,173 um2, die 80,610 um2, 692 mm of signal wire on M2 to M7, no router
violation. Setup slack is +26.4 ps (func, SS, inside the step divider) and hold slack +10.4 ps (FF,
a scan input inside the part reciprocal), both modes and three corners. The clocks check gave
272 ps of ``clk`` arrival at SS, 27.8 ps of skew, 13.7 ps of port skew and 24.3 ps of clock slew at
the registers. Power on the sustained workload at TT is 90.2 mW, 75.6 mW of it in the SRAMs, and
the static IR drop is 1.45% on VDD and 1.23% on VSS. Mutants: 27 of 30 (bar 26) and 18 of 20 (bar
14) caught. Coverage: 98.7% of lines and 96.7% of branches. The bench's five runs took 19.5 s of
simulation.

The four-lane layout before it
------------------------------

The same command on the four-lane layout of commit 2ed4ac7 also ended SIGNOFF PASS (28 passed, 75
minutes): frame 624,965 cycles, 127,895 placed cells at 56.6%, setup +28.9 ps, hold +5.7 ps, 289 ps
of ``clk`` arrival and 18.5 ps of skew, 95.6 mW, IR drop 0.99% and 0.95%, mutants 26 of 30 and 18
of 20. Two lanes draw 5 mW less. Their IR drop is higher, with the worst VDD point at a clock
buffer beside delay bank 0, and the cause has not been traced; both stay under the 2% limit.

Earlier runs
------------

The first whole run, on the layout of commit 07e4808, ended SIGNOFF FAIL with 26 checks passed.
Electrical failed on eleven inputs of level-1 scan_en buffers (322 to 327 ps against 320 ps),
mended by building the tree's upper levels of BUFx12f (``scan-enable-slew.rst``), and mutants
failed at 22 of 30 with the bench of that time, which was then extended. On the frame-marker
layout a look at the timing, layout and logic groups failed electrical once more, on a hold cell
that the ECO stage had left on a long scan wire (``frame-marker.rst``).

What was not judged
-------------------

The SRAM views are typical only, so every path that touches an SRAM, the SRAM power and with it
the IR drop are estimates (the checks say so). ASAP7 has no antenna rules and no LVS deck: LVS
traced the GDS's metal and vias to every pin, and the SRAMs are black boxes with their LEF pins.
The DRC check reads 168 of the die's 840 windows, and 82,632 markers in 15 rules that stock blocks
break too are not judged. The crossing check searched the ``func`` mode only, and ``shift`` only
shifts the chains, which the scan shift simulation covers. The equivalence and RTL checks hold
``scan_en`` at 0, and 2,377 of 72,884 compare points of the RTL check rest on 20,000 random cycles
rather than a proof.
