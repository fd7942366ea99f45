Whole sign-off run
==================

The whole sign-off ran once on the layout of commit 07e4808, built by ``make gds views`` from a
clean checkout (RTL frozen at 1a452ed), with four cores:
``signoff run signoff/tfm_engine.toml -j 4 --record``. It took about 140 minutes and its
main process held up to 16 GB. The bench of that run was the four-run bench of commit 2cd9422; the five-run bench came after it.

Excerpt of the report (notes shortened):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 107 s
   PASS  design       14 of 14 items passed, 146 s
   PASS  structure    7 of 7 items passed, 149 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 458 s
   PASS  bench        8 of 8 items passed, 596 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  lvs          7 of 7 items passed, 1163 s
   PASS  rtl          7 of 7 items passed, 2188 s
   PASS  grid         7 of 7 items passed, 2345 s
   PASS  gatesim      8 of 8 items passed, 2705 s
   PASS  crossings    7 of 7 items passed, 3093 s
   PASS  power        4 of 4 items passed, 3659 s
   FAIL  electrical   17 of 19 items passed, 3984 s
           fail slew/func/SS: 11 pins over; worst scan_en_buffer_1_40/A 0.3271 ns (at most 0.32), scan_en_buffer_1_45/A 0.3269 ns (at most 0.32)
           fail slew/shift/SS: 11 pins over; worst scan_en_buffer_1_40/A 0.3271 ns (at most 0.32), scan_en_buffer_1_45/A 0.3269 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 3988 s
   PASS  slack        36 of 36 items passed, 3998 s
   PASS  corners      11 of 11 items passed, 3998 s
   PASS  macros       15 of 15 items passed, 4118 s
   PASS  ir           2 of 2 items passed, 5749 s
   PASS  exceptions   3 of 3 items passed, 5826 s
   PASS  constrained  19 of 19 items passed, 5827 s
   PASS  clocks       16 of 16 items passed, 5827 s
   PASS  sdc          23 of 23 items passed, 5828 s
   PASS  routing      6 of 6 items passed, 7514 s
   FAIL  mutants      1 of 2 items passed, 8195 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent); see out_signoff/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 8365 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_frame_cycles=6.2496e+05 bench_turnaround_cycles=25728 synth_cells=1.1494e+05 die_area_um2=82954 core_area_um2=80482 cell_area_um2=19729 wire_length_um=7.1058e+05 power_mw=95.403 period_ns=0.889 setup_slack_ns=0.020838 hold_slack_ns=0.00824 timed_endpoints=1.0197e+05 exceptions=13 excepted_endpoints=338 max_delays_ns=2
   SIGNOFF FAIL tfm_engine (not signed off): 26 passed; failed: mutants, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``): frame 624,965 cycles, turnaround 25,728 cycles, 114,941 synthesized
cells, 19,729 um2 of cells, core 80,482 um2, die 82,954 um2, 711 mm of signal wire, 95.4 mW on the
sustained workload at TT (75.6 mW of it in the SRAMs), setup slack +20.8 ps and hold slack +8.2 ps
over both modes and corners. The clocks check gave 288 ps of ``clk`` latency, 24.5 ps of skew,
12.6 ps of port skew and 22.8 ps of clock slew at the registers; the final layout holds 127,197
placed cells at 56.4% utilization, and the static IR drop was 1.19% at worst.

What failed
-----------

Two checks failed, so the run's verdict is SIGNOFF FAIL.

* electrical: eleven inputs of level-1 buffers of the scan_en tree had slews of 322 to 327 ps
  against the library's 320 ps, at SS in both modes. Each is driven by a level-2 BUFx4 with about
  20 loads spread over up to 100 um. The flow's own extraction saw them just under the limit, and a
  later ECO repair with a 10% slew margin did not reach them either (checked with
  ``--only electrical,slack`` on that layout). The tree's upper levels need stronger buffers or a
  smaller fan-out; this is listed in ``signoff/pending``.
* mutants: the bench of this run caught 22 of 30 in the general draw (bar 26) and passed the
  control draw. The bench that followed (an APB handshake run, ECC injection in every bank,
  geometry changes around the working-set copy) caught 26 of 30 and 18 of 20 in a run of
  ``--only bench,coverage,mutants`` on the same RTL; the whole sign-off has not been repeated with
  it.

DRC passed with no class of marker beyond a stock block's, on the sampled windows, after the
power grid's M7 straps (``full-pass.rst``).

What was not judged
-------------------

The SRAM views are typical only, so every path that touches an SRAM is an estimate (the check
says so and derates them by 10%). ASAP7 has no antenna rules and no LVS deck: LVS traced the GDS's
metal and vias to every pin, and the SRAMs are black boxes with their LEF pins. The DRC check
reads a sample of the die's windows. The crossing check searched the ``func`` mode only; ``shift``
only shifts the chains, which the scan shift simulation covers.
