Frame marker pass
=================

A second review of the plan brought four cases (DR-16 to DR-19 in doc/design_review.rst). Three
were already handled and got directed tests. The fourth changed the RTL after the freeze: a new
west input ``ascan_tuser`` marks the first beat of each frame, the surface pass's first firing
drops beats until it sees the marker, and a misplaced ``tlast`` or ``tuser`` abandons the frame.
The whole flow then ran again from synthesis on commit 075d2b8, eight threads, with the outline
as frozen.

.. list-table::
   :header-rows: 1

   * - Stage
     - 07e4808: setup / hold (ps)
     - 075d2b8: setup / hold (ps)
   * - synthesized cells
     - 114,941
     - 114,848
   * - placed, ideal clocks
     - -25.8 / +6.2
     - -15.8 / +9.2
   * - ECO stage and final, func mode
     - +15.1 / +9.4
     - +24.9 / +8.5
   * - cells in the final layout
     - 127,197
     - 127,895

The tree gives 296.4 ps of insertion and 30.6 ps of skew over 24,717 ``clk`` sinks at SS, with the
SRAM clock pins at 265.8 to 291.0 ps against the registers' 278.5 to 296.4 ps
(``scripts/clock_report.tcl``). Hold repair at FF left 5,892 hold cells, 2,694 of them on SRAM
inputs.

The floorplan check failed once on this layout, because it expected 67 west pins. It now counts
the ``ascan_*`` ports of the design, and passes with all 68 in the committed order.

Sign-off's timing, layout and logic groups on this layout (``--only timing,layout,logic``, not
recorded) passed all but electrical:

::

   FAIL  electrical   17 of 19 items passed, 1470 s
     fail slew/func/SS: 2 pins over; worst u_refill_sequencer.dbank_wdata[250]$_SDFF_PP0_/SI
       0.4145 ns (at most 0.32), hold15045/Y 0.4127 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1479 s

The ECO stage's hold repair had put an HB1 on 17.5 fF of a scan input, after the stage's only
design repair. The flow's own final rules report showed the same pin at 405 ps. The ECO stage now
runs a second design repair with the delay cells still usable, so the cell is sized up, and then
repairs hold again. The final rules report is empty after that change, and slack is unchanged
(+24.9 / +8.5 ps). The whole sign-off on that layout is in ``signoff.rst``.
