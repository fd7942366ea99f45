Spare cells
===========

The layout now carries spare cells in its base layers for later metal-only changes
(``flow/spares.tcl``, sourced by the placement stage between the scan stitching and the repairs,
and the "Spare cells" part of ``doc/plan.rst``). We judged it at placement, against the same
placement without the spares, on commit eb6a195 with this change on top. Both runs share the
synthesized netlist, the floorplan and the global placement, which the spares come after.

The grid over the core has 11 x 12 squares of 24.2 x 24.5 um. 113 of the 132 squares have room
for cells, and 51 of them, where the solver's or the lanes' registers are the majority, hold a
second cluster:

.. code-block:: text

   spares: 164 clusters on a 11 x 12 grid of 24.2 x 24.5 um, 51 squares with two, 1966 cells, 162 flops, 190.7 um2

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``TIELOx1``
     - 164
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 328 each
   * - ``INVx4``, ``BUFx2``, ``BUFx4``, ``AO22x1``
     - 164 each
   * - ``DFFHQNx1``
     - 162, in 81 clusters
   * - all
     - 1,966 cells, 190.7 um2

The first plan tied the flops' clock pins to the cluster's tie cell. We added such a flop to the
placed database and ran ``check_setup`` with the options of the stage gate. It reported the flop
as ``Warning: There is 1 unclocked register/latch pin.``, and so it did with the clock tied high,
left open, or taken from a clock gate held off. Any output stops the stage. With its clock pin on
``clk`` the check printed nothing, so the spare flops are on ``clk`` and are sinks of the tree.

.. list-table::
   :header-rows: 1

   * - Placement (flow's own figures, SS)
     - Without spares
     - With spares
   * - cells, without taps and fill (``scripts/cell_counts.py``)
     - 115,478, 18,083.7 um2
     - 117,513, 18,269.7 um2
   * - placed utilization (``scripts/check_floorplan.tcl``)
     - 56.0%
     - 56.2%
   * - utilization, detailed placement (``DPL-0009``)
     - 56.1%
     - 56.3%
   * - displacement of the first legalization, total and largest
     - 31,130 um, 42.1 um
     - 32,682 um, 42.1 um
   * - WNS / TNS before the setup repair (placement log)
     - -181.45 / -5,658.95 ps
     - -181.90 / -5,688.39 ps
   * - cells resized by the setup repair
     - 48,543
     - 32,027
   * - worst setup / hold slack, placed report
     - +38.3 / +16.7 ps
     - +20.3 / +16.7 ps
   * - SLVT share
     - 8.7%
     - 7.0%

Before the repair the spares cost 0.45 ps of WNS and 29 ps of TNS. The 18 ps between the placed
reports comes from a different course of the setup repair, which resized 16,500 fewer cells. One
pair of runs cannot tell that apart from the repair's spread between runs, and both meet timing.

We took both layouts on through the back end of eb6a195 to see that the spares survive it. Every
spare stands in the databases of the clock tree, routing, ECO and final stages with its cell, its
dont_touch and its tie net unchanged, and no output connected. The 162 flops hang on 73 leaf nets
of the tree. ``remove_buffers`` and ``eliminate_dead_logic``, tried on the placed database, removed
no spare either. The repairs warn that the tie cells keep their loads, as intended:
``[WARNING RSZ-9918] 164 constant output(s), such as spare_x00y00a_tie/L, hold too many pins or too
much wire and were left so``.

.. list-table::
   :header-rows: 1

   * - Back end (flow's own extraction)
     - Without spares
     - With spares
   * - ``clk`` sinks
     - 23,596
     - 23,758
   * - insertion delay / skew / mean arrival at SS, final
     - 286.4 / 29.3 / 272.7 ps
     - 292.5 / 29.4 / 281.9 ps
   * - worst setup / hold slack, final
     - +32.9 / +8.1 ps
     - +19.5 / +7.9 ps
   * - hold cells, final
     - 4,421
     - 4,619

The 162 flops add 0.7% to the tree's sinks. With them the final setup slack is 13.4 ps lower and
the mean clock arrival 9.2 ps later, both within the targets by the flow's own figures. As at
placement, one pair of runs cannot tell that apart from the spread of the tree and its repairs.

Checks
------

Two of the project's checks failed on the first layout with spares, and both were mended. The
floorplan check counted the 162 spare flops as plain registers and lost chain 9 at a
``CKINVDCx20`` that the setup repair had put into its path. It now leaves out a spare flop whose
output is open, and follows the chain through clock inverters as the scan tracer already did. The
scan tracer stopped chain 7 after 1,475 flops, because the last flop reached ``scan_out[7]``
through nine buffers and inverters and it gave up after eight. It now gives up after 32, and it
leaves out open spare flops as the floorplan check does. Both checks fail on a spare flop whose
output is connected (``1 plain, 161 unused spares aside`` and ``1 flops without scan``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make place check``
     - passed, ``PASS: 0 failed``, ``0 plain, 162 unused spares aside``
   * - ``make equiv-placed``
     - ``Verdict: EQUIVALENT (exit 0)``, 32 s
   * - ``make scanshift``
     - ``SCAN PASS: 17 chains shifted 1539 bits``, 23,669 of 23,669 scan flops on chains
   * - ``signoff run --only structure,equiv`` on ``3_place.def``
     - structure 7 of 7, equiv 6 of 6, ``SIGNOFF PARTIAL``
   * - the same on the final DEF of the back end
     - structure 7 of 7, equiv 6 of 6, ``SIGNOFF PARTIAL``
   * - ``signoff run --only electrical`` on the final layout
     - failed, 17 of 19, ``slew/func/SS: 25 pins over; worst load_slew11443/A 0.3437 ns``
   * - the same on the final layout without spares
     - failed, 17 of 19, ``slew/func/SS: 32 pins over; worst scan_en_buffer_1_44/A 0.4022 ns``
   * - ``make views``
     - passed, ``tfm_engine_spares.txt`` with 1,966 spares
   * - ``make views`` on the layout without spares
     - failed as it must, ``3_place.def holds no spare cells``
   * - spare list on a final database with one spare removed
     - failed as it must, ``1 of 1966, first spare_x06y05a_buf_0``

The structure and equivalence checks read the netlist of the DEF, so they judged the unrouted
layout. The structure check found no constant output, since every spare output is open. The
equivalence checks pair the design's registers (``23669 of 23669`` clocks), and the spare flops,
which reach no output, are not among them.

The electrical check failed with and without the spares, on the slew of the ``scan_en`` tree at
SS (``slew/shift/SS`` the same). In both layouts the pins over the limit are inputs of level-1
``scan_en`` buffers and the loads of one leaf buffer, ``scan_en_buffer_0_812``, whose 19 enables
spread over about 100 x 55 um. The layout without spares is worse (0.4022 against 0.3437 ns), so
the spares do not cause it. The scan enable tree was mended after these runs
(``scan-enable-slew.rst``), and the layout with the spares then passed 19 of 19. On a first back end, with the clock tree stage
before commit 1df71c2, the check passed 19 of 19 with the spares. No net was over the fanout limit
of 24 in any of these runs, the tie nets with up to 19 loads included.

Not run: the whole sign-off, its placement, slack and clock checks, and CI. The spare flops' effect
on the tree and the slack is therefore judged only by the flow's own reports. The back-end figures
rest on the flow's own extraction and on typical-only SRAM views, so they are estimates.
