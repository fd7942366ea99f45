Static IR drop: row ends beside the SRAMs
==========================================

The whole sign-off of the two-lane layout (commit 80d5b0b) read a static drop of 1.45% on VDD and
1.23% on VSS, against 0.99% on VDD in the four-lane layout. The worst point was the clock buffer
that feeds delay bank 0's clock pin:

::

   Instance,Terminal,Layer,X location,Y location,Voltage
   g_dbank_0_u_dbank_u_macro_clock_buffer7049,VDD,M1,57.4560,257.3100,0.689860
   _161515_,VDD,M1,96.6060,211.4100,0.690034
   clkbuf_2_3__f__025365_,VDD,M1,96.6600,211.4100,0.690034

The drop map showed the grid itself to be sound: the south band, where the straps reach every
row, stayed under 0.1%, and so did the east column. The drop gathered at the ends of the rows beside
the macros. Along the rail at y = 257.31 um in the channel between delay banks 0 and 1 the voltage
fell from 0.6973 V at the channel's east end to 0.6899 V at x = 57.0 um, while the rails 0.54 um
above and below stayed at 0.6974 V. The cause was in the floorplan. Rows stop at the 2 um macro
halo, so the M5 strap at x = 56.6 um, 0.26 um short of where the row begins (56.86 um), met no
rail. The row's first via stack was at x = 62.0 um,
and the SRAM clock buffer and a clock tree buffer, the two cells with the highest current there,
sat at the row's end 2.7 to 4.6 um of 18 nm M1 and M2 rail away from it. The M8 and M9 straps
near the north edge and the vias between them were complete, and the via stacks themselves added
about 1 mV. The four-lane layout had the same row ends; there its buffers happened to sit nearer a
strap.

The fix moves each A-scan and delay bank by at most 2.7 um, so that the rows on both its sides end
equally short of an M5 strap: 0.3 um for the delay banks and 1.3 um for the A-scan banks
(``flow/macros.tcl``). The lane channels became 22.87 um wide and the delay channels 15.35 um. The
image banks keep the core's east edge. ``scripts/check_floorplan.tcl`` now holds every row end
beside the A-scan and delay banks within 1.5 um of a strap: 1.38 um in the new layout, and on the
placement of 80d5b0b it fails with 5.45 um.

.. list-table::
   :header-rows: 1

   * - Rail
     - 80d5b0b (whole sign-off)
     - banks on the strap pitch (``signoff run --only power,ir``)
   * - VDD, worst drop
     - 1.45% (10.1 mV)
     - 0.95% (6.6 mV)
   * - VSS, worst rise
     - 1.23%
     - 0.93%
   * - share of the 2% limit, worst rail
     - 73%
     - 48%
   * - power of the sustained workload
     - 90.2 mW
     - 90.1 mW

The worst point is now the clock tree buffer ``clkbuf_6_5__f_clk`` and delay bank 2's SRAM clock
buffer side by side in the channel between delay banks 2 and 3, 1.9 um from a strap. The block
takes 48% of the 2% limit, so the top's own drop, from its bumps to the block's M9 pins, adds to
that and must stay under about 1.0%. Both figures rest on the specification's SRAM powers and the
typical-only SRAM views and are estimates. The drop is computed with every M9 supply pin held at
the ideal supply, as the sign-off does.
