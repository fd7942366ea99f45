Two lanes in their own outline
==============================

With ``LANES`` at 2 and the outline derived again from that synthesis (core 266.112 x 293.760 um,
52.8% at the start), the whole flow ran from synthesis on eight threads. The placement stage of
commit 8aa371b gave -48.1 ps of placed WNS at SS with ideal clocks, against -18.4 ps for the same
RTL in the four-lane outline:

::

   Startpoint: u_refill_sequencer.solver.water_reciprocal.step[10].iterate.remainder_out[4]
   Endpoint:   u_refill_sequencer.solver.water_reciprocal.quotient[12]
     load_slew5912/Y (BUFx3_ASAP7_75t_R)     20.3 fF   72.2 ps
     _180024_/Y (OR3x1_ASAP7_75t_SL)                  91.7 ps
     _197068_/Y (AO221x1_ASAP7_75t_L)         10.4 fF  80.1 ps
                             -48.1   slack (VIOLATED)

The logic of this path is 561 ps, and 221 um of wire makes up the rest. Global placement had put
the water reciprocal's eight stages in the west band beside the north-west delay bank (mean x of
12 to 26 um), while its divisor comes from the square root and its quotient goes to the product
units, all in the east column at x = 230 um. The solver, about 75,000 cells, does not fit in the
east column of about 46 um, so the placer moves whole pipelines of it to wherever there is room.
The four-lane layout had done the same with the other reciprocal. The step divider sits in the
channel between the two macro columns in both.

The fix is a setup repair on placement parasitics at the end of the placement stage (commit
80d5b0b), after the second design repair. It resized 29,299 cells (24,756 of them to another
threshold voltage) and added 412 buffers for 323 that it removed, at 0.1% of cell area.

.. list-table::
   :header-rows: 1

   * - Stage
     - 8aa371b: setup / hold (ps)
     - 80d5b0b: setup / hold (ps)
   * - placed, ideal clocks
     - -48.1 (TNS -268.8) / +7.6
     - +15.4 / +19.2
   * - clock tree, after setup and hold repair
     - not run
     - +19.4 / +9.7
   * - global route, after repair
     - not run
     - +16.4 / +10.1
   * - detailed route
     - not run
     - +16.3 / +10.1
   * - final, func mode (shift mode hold)
     - +20.4 / +6.5 (+6.3)
     - +21.0 / +10.5 (+10.5)
   * - cells placed before the tree
     - 115,401
     - 115,524
   * - cells in the final layout
     - not counted
     - 122,670 (18,816 um2), SLVT 11.2%

The first column's final row comes from the same flow run with the placed WNS above, whose later
stages repaired it. Global routing ended with no overflow and detailed routing with no violation.
The tree gives 283.3 ps of insertion and 44.3 ps of skew over 23,596 ``clk`` sinks at SS, SRAM
clock pins included, with the registers at 258.6 to 283.3 ps (``scripts/clock_report.tcl``).
Hold repair at FF left 6,050 hold cells, 3,010 of them on SRAM inputs.

The floorplan and scan check passed (16 ``clk`` chains of 1,461 to 1,475 flops and the ``pclk``
chain of 83), and so did the own checks on the final layout (``doc/checks.rst``). The whole
sign-off on this layout is in ``signoff.rst``.
