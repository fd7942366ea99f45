Speed grade
===========

``tfm_engine_fast`` is release 1.2's block (``REVISION = 2``, two lanes, ID 0x54464D02) with the
core clock at 800 ps (1.25 GHz) instead of 889 ps, for the instrument's high-end variant. Its
outline, pins, ports, modes, corners and every other limit are the block's, so the SoC floorplan
takes it unchanged. The specification allows it 86.6 mW on the sustained workload, the block's
78 mW at 1.125 GHz held to the same energy per cycle (69.3 pJ).

The speed grade builds in ``build/fast`` with ``make CONFIG=fast`` and signs off with
``signoff/tfm_engine_fast.toml``, whose design file ``designs/tfm_engine_fast.json`` runs the bench
at 0.8 ns. The core clock's period reaches the constraints through ``CLOCK_PERIOD_PS``, which the
Makefile sets to 800 for the speed grade and 889 for the block and the compact derivative. The
sign-off configuration sets it in the variables of the ``func`` mode, while ``shift`` keeps its own
10 ns clock. Every stage script and floorplan setting is the block's, with one exception: the
floorplan takes every signal pin from release 1.2's final DEF (``flow/pins_release_1v2.txt``,
written by ``scripts/def_pins.py``) instead of placing the north pins anew, because the router's pin
placement follows the netlist and moved 21 of them. ``make views`` compares the outline and all
227 pins with that list. Synthesis maps the same RTL for the shorter clock, so the netlist differs
from release 1.2's.

Budgets at 800 ps
-----------------

The port budgets are absolute delays from the mean clock arrival at the registers, so the whole
11% cut of the period falls on the paths inside the block.

.. list-table::
   :header-rows: 1

   * - Path
     - 889 ps (block)
     - 800 ps (speed grade)
   * - register to register, less 25 ps uncertainty
     - 864 ps
     - 775 ps
   * - ``ascan_*`` inside the block (320 ps outside), less uncertainty
     - 544 ps
     - 455 ps
   * - ``image_*`` inside the block (445 ps outside), less uncertainty
     - 419 ps
     - 330 ps
   * - APB, interrupt and resets (``pclk`` at 5 ns, 2.0 ns outside)
     - unchanged
     - unchanged
   * - frame of 1,149,253 cycles
     - 1,021.7 us
     - 919.4 us
   * - turnaround of 25,728 cycles (limit 28,000)
     - 22.9 us
     - 20.6 us

A port path has less than its row gives. The input delay counts from the mean arrival with the 5%
late derate on it, the capture clock comes early-derated, the flop's setup comes off, and clock
reconvergence gives a port path nothing back. In the trial sign-off of the first attempt the path
from ``image_tready`` to the skid buffer's enable had 258.5 ps of its 330 ps: 314.8 ps for the
derated mean of 292.0 ps, the skid flop's clock at 270.1 ps early, and 26.8 ps of setup. That path
was the block's worst at +21.7 ps.

The cycle counts are the RTL's, so they stay as long as no stage is added. The turnaround has
2,272 cycles of room, and the bench bounds the image start to 12 to 20 cycles after the last beat of
the surface firing (12 measured), the stray ``tlast`` interrupt to 40 cycles (19 measured at
0.8 ns), and the image stream and the hunt to one beat a cycle.

Power scales with the clock except for the specification's fixed macro power of 44 mW. Of the
block's 76.63 mW in release 1.1's closure run, 32.63 mW are the netlist's own and 1.5 mW of those
leakage, so the same layout at 1.25 GHz would draw about 44 + 31.1 x 1.111 + 1.5 = 80.1 mW. The
trial sign-off of the first attempt measured 80.48 mW (estimate, typical-only SRAM views), so
6.1 mW are left for later repair.

Timing of release 1.2's RTL at 800 ps
--------------------------------------

Release 1.2's RTL was synthesized at 800 ps and placed as it is in the block's floorplan
(runs/fast.rst). Synthesis mapped it to 111,129 cells and 16,022 um2 (110,025 and 15,925 um2 at
889 ps) with 17.5% of the cells in SLVT (13.0% at 889 ps), and met its own estimate with 1 ps to
spare. The table gives the setup slack by class of the layout that was kept (attempt 2, with
release 1.2's pins), at placement before and after its repair and on the routed and repaired
layout, from ``make CONFIG=fast slack-classes``:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing before repair
     - Worst before repair
     - Worst after repair
     - Worst, final layout
   * - surface extraction and spline
     - 65
     - -26.2 ps
     - +21.1 ps
     - +26.3 ps
   * - solver products
     - 28
     - -22.8 ps
     - +20.5 ps
     - +16.5 ps
   * - solver reciprocals and divider steps
     - 25
     - -17.9 ps
     - +22.0 ps
     - +24.1 ps
   * - solver square roots
     - 14
     - -31.3 ps
     - +21.9 ps
     - +22.5 ps
   * - solver, other stages
     - 2
     - -22.5 ps
     - +46.5 ps
     - +27.8 ps
   * - lanes, sample value and sum
     - 4
     - -22.7 ps
     - +23.9 ps
     - +44.0 ps
   * - lanes' delay add and gate compare
     - 0
     - +32.6 ps
     - +59.0 ps
     - +91.4 ps
   * - corner fetch bilinear
     - 3
     - -14.8 ps
     - +38.2 ps
     - +67.6 ps
   * - refill sequencer
     - 3
     - -4.0 ps
     - +29.7 ps
     - +29.3 ps
   * - accumulation
     - 0
     - +61.4 ps
     - +41.2 ps
     - +86.8 ps
   * - APB read multiplexer
     - 0
     - +52.6 ps
     - more than +100 ps
     - +90.3 ps
   * - ``image_tready`` to the image registers and skid buffer
     - 0
     - +65.3 ps
     - +72.8 ps
     - +35.1 ps
   * - other stream ports, SRAM address and read-data paths
     - 0
     - more than +100 ps
     - more than +100 ps
     - more than +100 ps
   * - all endpoints
     - 145 (TNS -1,559.5 ps)
     - -31.3 ps
     - +20.5 ps
     - +16.5 ps

Placement's repair (sizing, buffering and threshold swaps) cleared every class with 20 ps or more
to spare. The worst misses were 31 ps, a twenty-fifth of the period, and each sat in a class where
synthesis had left a few long paths and the repair found room. The placed columns use ideal
clocks, which is why the stream port class lost most between placement and the final layout: its
budget counts from the real tree's mean arrival.

The sign-off's slack, and not the flow's, decides. On the first attempt it read +21.7 ps at SS
where the flow's last report read +18.2 ps. If the whole sign-off of the kept layout had read less
than +10 ps, the threshold and sizing levers below would have been applied to the classes under
+25 ps before any RTL change.

What each lever gives
---------------------

SLVT cells
   Swapping an RVT cell for its SLVT twin takes about a third off its delay at SS (31% for an
   INVx2 or a NAND2x1 in the middle of their Liberty tables), and its LVT twin about a fifth. The share is counted by
   ``scripts/cell_counts.py`` over every placed cell but taps and fill, hold cells, spares and
   scan-enable buffers included. The kept layout ends at 18.0%, so the cap of 28% leaves room for
   some 12,000 more SLVT cells, more than all cells on paths within 30 ps of failing. SLVT leakage
   at TT, where the sign-off counts power, is 0.25 mW of the 1.58 mW in the trial.

Sizing and buffering
   The repair's own moves, which cleared every miss at placement. They cost area and switching
   power, so each stage's cell area and the power are watched.

Floorplan and the solver's region
   The outline and pins are fixed, and the block's floorplan leaves the solver in the east column
   with the A-scan and delay banks to its west, as at 889 ps. No class at 800 ps is a long wire
   between units, so the floorplan stays the block's.

Useful skew
   The tree builder tried skew on purpose and found nothing to gain within 8 ps. The sign-off
   allows 80 ps of skew, and registers on port paths must stay within 5% of the period (40 ps) of
   the mean, which the SoC's balance relies on. The trial measured 3.8 ps among the port
   registers, so a later clock on the skid flops (up to about 36 ps) is the cheapest lever for the
   ``image_tready`` path, ahead of an SLVT port buffer, a copy of the enable net or the removal of
   the hold cell that the repair put on that path (``hold12931`` in the trial, about 36 ps at SS,
   where the endpoint had +38 ps of hold at FF).

RTL changes
   Only a class that still fails after the repair, by more than threshold swaps and sizing can
   take, needs a change of the RTL. None does, so none is made. The candidates, kept for a later
   speed grade, each need a parameter whose default is the released RTL, new valid and enable
   registers with reset and data registers without, and the scan swap over every new flop:

   * The refill sequencer's word assembly (``u_refill_sequencer.word``) registered one stage
     later. The write enable then needs a reset stage of its own, or a core reset in mid-refill
     leaves a write pending into the first cycle after it. One cycle a refill: turnaround 25,729
     and the frame 2 cycles longer.
   * The lane's sample value (S9) split from its rounding: one more lane stage, the image start 13
     cycles after the last beat (bound 12 to 20), and the frame 2 cycles longer.

   The solver cannot take another stage. Its ring is 48 cycles from issue to write-back
   (``RING = 48``, ``WRITE_BACK = 47``) and the sequencer reissues each slot exactly 48 cycles
   after its last issue, so a longer reciprocal would return its x after the slot's next issue
   and give wrong results. A solver class can only be helped by moving steps between neighbouring
   stages inside the ring.

   With no RTL change, the RTL, the model's arithmetic, the frame (1,149,253 cycles) and the
   turnaround (25,728 cycles) are release 1.2's exactly, and the block and the compact derivative
   synthesize as released (``make released``).

Clock tree and hold
-------------------

The clock tree is the block's: SLVT buffers, the SRAM clock gates beside their macros and hung on
the register tree by tap buffers. It is built again on the new placement, so its figures are the
speed grade's own. The trial read a 292.0 ps mean arrival at SS (280.4 ps in release 1.2), 304.8 ps
at the latest sink and 27.2 ps of skew, against 350 and 80 ps, with the mean judged at the
registers as the sign-off's clocks check does. The SoC must balance its capture and display trees
to the speed grade's own mean (doc/integration.rst).

Hold at FF did not get harder. The kept layout has 4,190 hold cells, 2,006 of them in front of
SRAM inputs, against 4,580 and 2,476 in release 1.2, and the trial read +8.5 ps at FF against
+9.7 ps in release 1.2.

IR drop
-------

The grid is the block's. The trial read 0.78% on VDD and 1.03% on VSS (7.2 mV), against 0.76% and
0.85% in release 1.2. The worst point on VSS was a clock trunk buffer (BUFx16f) in the corner band
above A-scan bank 1, because the clock's power grows fully with the frequency (6.75 mW against
5.90 mW). The block's share of the 2% limit has been about 1.0%, so the SoC's own drop up to the
block's pins must stay within what the speed grade leaves, which doc/integration.rst gives from
the closure run.

Checks of the speed grade
-------------------------

The closure runs ``make signoff CONFIG=fast``: the whole flow, the views and their read-back with
the pin comparison, the floorplan check, the SLVT count, both equivalence proofs of the speed
grade's own netlists, the four-state reset check, the scan shift through every chain and the bench
with its power and clock-gate checks at 0.8 ns, then the whole sign-off. CI runs the speed grade's
bench, its flow through placement with the floorplan check, both equivalence proofs and the early
sign-off.

What the closure read
---------------------

The closure run on commit 875adf1 (runs/signoff.rst, "Release 1.4") signed off the kept layout
whole: SIGNOFF PASS. Its sign-off setup slack at SS was +21.8 ps, inside the solver
(``leg_29`` to ``total_product``), well above the +10 ps below which the levers above would have
been applied, so none was. The ``image_tready`` class held +35.1 ps in the flow's table of the
final layout. Hold at FF was +9.2 ps (``paddr[8]`` into the APB bridge), power on the workload
80.51 mW (estimate) against 86.6 mW, 64.4 pJ per cycle, the mean ``clk`` arrival 296.7 ps at SS
with 37.1 ps of skew and 4.3 ps among the port registers, the SLVT share 18.0%, and the IR drop
0.78% on VDD and 0.96% on VSS, the worst VSS point again a clock trunk buffer in the corner band.
The frame and the turnaround are release 1.2's 1,149,253 and 25,728 cycles, 919.4 us and 20.6 us
at 800 ps.
