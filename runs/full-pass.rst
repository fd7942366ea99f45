First full pass to GDS
======================

The back end (clock tree, routing, ECO stage, final database, GDS and views) first ran on the
23:51 netlist, then on a clean checkout of the RTL after the timing fixes. Both used the flow as
committed, eight threads, SS for setup and FF for hold, each with its own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - 23:51 netlist: setup / hold WNS (ps)
     - commit 07e4808: setup / hold WNS (ps)
   * - placed, ideal clocks
     - -45.0 / -9.0
     - -25.8 / +6.2
   * - tree built, after setup and hold repair
     - +23.6 / +9.4
     - +22.5 / +9.8
   * - routed and extracted
     - +28.0 / +7.2
     - +13.7 / +10.0
   * - ECO stage and final, func mode
     - +28.0 / +8.2
     - +15.1 / +9.4
   * - final, shift mode
     - +1,571.8 / +8.2
     - +1,671.2 / +10.0

Positive figures are the worst slack with no path failing. The clock tree holds every ``clk``
sink, SRAM clock pins included, within the targets at SS after extraction
(``scripts/clock_report.tcl``): on the second run 298.0 ps of insertion and 37.9 ps of skew over
24,714 sinks, with the SRAM clock pins 260 to 295 ps, early against the registers' 274 to 298 ps.
The tree builder resizes the clock gates (ICGx1 up to ICGx8DC): left at ICGx1, the solver's gate,
which drives about 15,000 registers, gave 330 to 400 ps of insertion.

Hold repair at FF added 5,549 cells, 2,891 of them on SRAM inputs, which ask 50 ps of hold at
every corner. Global routing ended with no overflow (9.3% of the tracks used), the router with no
violation, and the ECO stage had no violation left to mend, so it changed 20 cells to keep slack in
hand. The GDS and the LEF and SS and FF Liberty views were written.

The first sign-off look at the first layout (run by the back end on copies of the configuration)
passed slack, clocks, routing, LVS, grid and macros, and failed two checks:

* electrical: 25 ports had no buffer. Placement now buffers the ports.
* drc: 160 markers of M7.W.2 and 1,761 of V6.S.1-2-3, both at the power grid's via stacks from
  M6 to M9, on 174 of 868 windows. A stack straight from M6 to M9 left M7 pads as wide as the M9
  straps (1.6 um) and packed the V6 cuts at 0.114 um. The grid now has M7 straps of 0.544 um under
  the M9 straps and V6 cuts at a 0.078 um pitch; a window around the first failing place then
  showed neither rule.
