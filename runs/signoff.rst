Whole sign-off run
==================

The whole sign-off ran on the layout of commit 2ed4ac7 (RTL of 075d2b8, with the frame marker),
built by ``make gds views`` and checked with four cores, with other jobs beside it part of the time:
``signoff run signoff/tfm_engine.toml -j 4 --record``. It took 75 minutes and ended SIGNOFF PASS,
with 28 checks passed and six not applicable. The project's own checks passed on the same layout
(``own-checks.rst``).

Excerpt of the report (notes left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 107 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  bench        9 of 9 items passed, 140 s
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 580 s
   PASS  grid         7 of 7 items passed, 1485 s
   PASS  power        4 of 4 items passed, 1641 s
   PASS  lvs          7 of 7 items passed, 1722 s
   PASS  rtl          7 of 7 items passed, 1729 s
   PASS  gatesim      10 of 10 items passed, 1816 s
   PASS  parasitics   3 of 3 items passed, 2193 s
   PASS  electrical   19 of 19 items passed, 2193 s
   PASS  slack        36 of 36 items passed, 2197 s
   PASS  corners      11 of 11 items passed, 2198 s
   PASS  macros       15 of 15 items passed, 2320 s
   PASS  ir           2 of 2 items passed, 2470 s
   PASS  exceptions   3 of 3 items passed, 3017 s
   PASS  constrained  19 of 19 items passed, 3017 s
   PASS  clocks       16 of 16 items passed, 3017 s
   PASS  sdc          23 of 23 items passed, 3018 s
   PASS  routing      6 of 6 items passed, 3820 s
   PASS  drc          3 of 3 items passed, 4359 s
   PASS  mutants      2 of 2 items passed, 4450 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=6.2496e+05 bench_turnaround_cycles=25728 synth_cells=1.1485e+05 die_area_um2=82954 core_area_um2=80482 cell_area_um2=19862 wire_length_um=7.3528e+05 power_mw=95.626 period_ns=0.889 setup_slack_ns=0.028918 hold_slack_ns=0.00567 timed_endpoints=1.0198e+05 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF PASS tfm_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` and the report): frame 624,965 cycles and turnaround 25,728 cycles
on the sustained workload, 114,848 synthesized cells, 127,895 placed cells at 56.6% utilization,
19,862 um2 of cells, core 80,482 um2, die 82,954 um2, 735 mm of signal wire on M2 to M7, no router
violation. Setup slack is +28.9 ps (func, SS) and hold slack +5.7 ps (FF, ``scan_in[13]`` into the
first flop of its chain), both modes and three corners. The clocks check gave 289 ps of ``clk``
arrival at SS, 18.5 ps of skew, 7.9 ps of port skew and 23.2 ps of clock slew at the registers.
Power on the sustained workload at TT is 95.6 mW, 75.6 mW of it in the SRAMs, and the static IR
drop is 0.99% on VDD and 0.95% on VSS. Mutants: 26 of 30 (bar 26) and 18 of 20 (bar 14) caught.
Coverage: 98.7% of lines and 96.7% of branches. The bench's five runs took 16.0 s of simulation.

The run before it
-----------------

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
The DRC check reads 174 of the die's 868 windows, and 82,698 markers in 14 rules that stock blocks
break too are not judged. The crossing check searched the ``func`` mode only, and ``shift`` only
shifts the chains, which the scan shift simulation covers. The equivalence and RTL checks hold
``scan_en`` at 0, and 2,459 of 76,247 compare points of the RTL check rest on 20,000 random cycles
rather than a proof.
