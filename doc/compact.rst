Compact derivative
==================

``tfm_engine_compact`` is release 1.2's block (``REVISION = 2``, two lanes, ID 0x54464D02) laid out
again in an outline 20% smaller. The SoC places the block twice, so its area counts double, and
the block's own layout leaves room: its 18,961 um2 of placed cells fill 36% of the 52,815 um2 of
core outside the SRAMs, and its south-west quarter is empty. The function, the ports, the clocks,
the constraints and every limit of the block stay as they are, except the die area, which the
specification caps at 64,500 um2 for the derivative. The block's own configuration and layout are
not changed by it.

The derivative builds in ``build/compact`` with ``make CONFIG=compact`` and signs off with
``signoff/tfm_engine_compact.toml``. It synthesizes the RTL with ``REVISION = 2``, the default,
exactly as release 1.2's own synthesis does (the two netlists are equal byte for byte), so the
bench's ``stream_cause`` run reads ID 0x54464D02 from it. Every stage script is the block's. The
derivative differs only in the floorplan settings of the Makefile (the outline, the west band, the
A-scan lane channel and the packed macro rows below).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Block (releases 1.1 and 1.2)
     - Compact derivative
   * - core
     - 266.112 x 293.760 um, 78,173 um2
     - 237.600 x 261.360 um, 62,099 um2
   * - die (core plus 2.16 um a side)
     - 270.432 x 298.080 um, 80,610 um2
     - 241.920 x 265.680 um, 64,273 um2
   * - height / width of the core
     - 1.104
     - 1.100
   * - starting utilization (synthesized cells and macros over the core)
     - 52.8%
     - 66.5%
   * - core outside the macros
     - 52,815 um2
     - 36,741 um2
   * - rows outside the macros' halos
     - 47,902 um2
     - 32,308 um2

The core is 550 steps of 0.432 um wide (8 sites, a whole number of M5 tracks) and 121 steps of
2.16 um high (8 cell rows, a whole number of M4 tracks), so the grid of the block's power straps,
tracks and rows starts at the same core origin. The die is 99.6% of the specification's 64,500 um2
and 79.7% of the block's die. The width and height cannot both grow by one step without passing
the cap (64,911 um2).

The requirements fixed the block's outline at a starting utilization of 53%. The same cells and
macros at 53% need 77,900 um2 of core, and the derivative's die cap allows 62,100, so the
derivative starts at 66.5%. That figure is the derivative's own, and the floorplan check holds each
configuration to its own start (``CORE_UTILIZATION``, within 1.5 points) and to its own placed
utilization of cells and macros (at most 70% for the block and 75% for the derivative, which is
expected at 71.4%).

Macros
------

The ten SRAMs keep their kind, orientation and pin edge. Every fakeram7 pin lies on one long edge
on M4, so each pin edge faces a channel of cells, as in the block.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - A-scan banks 0 to 3
     - MY, R0, MY, R0
     - x 5.940, 43.740, 65.340, 103.140, y 34.560
     - x 26.270, 64.070, 85.670, 123.470, y 201.160
   * - delay banks 0 to 3
     - MY, R0, MY, R0
     - x 4.860, 53.460, 91.260, 139.860, y 216.000
     - x 38.110, 86.710, 124.510, 173.110, y 262.800
   * - image bank 1
     - R0
     - 206.496, 2.160
     - 239.746, 86.160
   * - image bank 0
     - R0
     - 206.496, 90.720
     - 239.746, 174.720

In the block each facing pair of delay banks stands over a facing pair of A-scan banks, and the
two columns are as wide as the delay pairs, 81.6 um each. With the image column that leaves 17 um
for the solver in a 237.6 um core. The derivative therefore packs each row of macros from the west
edge on its own pitch (``MACRO_ROWS = packed`` in ``flow/macros.tcl``):

* The A-scan banks stand by the capture at the west edge, as two facing pairs around the lane
  channels. Their pins face the channels, address at the north end and read data at the south end.
* The delay banks stand as two facing pairs along the north edge, over the A-scan row and the
  first 50 um of the east column. The delay row is 46 um wider than the A-scan row, which the
  image column allows, because the image column ends at y = 174.7 um and the delay row starts at
  216.0 um. The corner registers lie in the band between the two rows and under delay banks 2 and
  3, and reach all four delay pin channels within 170 um, as in the block.
* The image banks stay stacked on the east edge with their pins facing west, bank 1 at the south
  edge, beside the accumulator and the image stream's east pins.
* The refraction solver and the refill sequencer get the east column between the A-scan row and
  the image column. Its north-west corner touches the second delay pin channel, whose banks the
  sequencer fills, and its north end widens east of the delay row above the image column.

Every A-scan and delay bank is moved to the nearest spot where the rows on both its sides end
equally short of an M5 strap (0.3 um for the delay banks, 1.3 um for the A-scan banks), as in the
block, which sets the final channel widths.

Channels and bands
------------------

.. list-table::
   :header-rows: 1

   * - Channel or band
     - Block (um)
     - Compact (um)
     - What uses it
   * - delay pin channels
     - 15.35
     - 15.35
     - 2 x 521 signal pins of a facing pair, the sequencer's write data
   * - A-scan lane channels
     - 22.87
     - 17.47
     - 2 x 92 signal pins, one lane, and the capture in channel 0
   * - corner band (A-scan top to delay bottom)
     - 14.84
     - 14.84
     - corner registers and the lanes' delay arithmetic
   * - south band (core edge to A-scan bottom)
     - 64.8
     - 32.4
     - lane sum trees, surface extraction and spline, accumulator spill
   * - west band (core edge to A-scan bank 0)
     - 25.4
     - 3.8
     - ``ascan_*`` port buffers
   * - east column (A-scan row to image column)
     - 46
     - 79.0
     - refraction solver and refill sequencer

The delay pin channels keep the block's width, which routed with two tracks of global overflow in
release 1.1. The lane channels are narrowed by 5.4 um (one strap pitch) each. A-scan banks 1 and
2 stand back to back 1.27 um apart, so their halos overlap, which costs no rows, since neither has
pins on that side. A channel carries at
most 1,152 um2 of cells (lane 0 516 um2 and the capture 636 um2, from the unit count of release
1.2's layout), against 2,244 um2 of rows in it after the halos (51%), and the 184 signal pins of its two banks spread
along 166.6 um. The corner band keeps its width,
because the 1,518 corner registers (847 um2) fill 46% of its rows.

The west band shrinks from 19.4 um to what the strap alignment leaves, because nothing but the
``ascan_*`` port buffers lives there. The capture is in lane channel 0, as in the block, and the
A-scan inputs reach it over A-scan bank 0 on M5 to M7. An input has 889 - 320 - 25 = 544 ps to
its flop. The pins' buffers and the stream's input flops fit in the 1.78 um of rows at the edge
(about 35 um2 of cells in 121 um2 of rows along the pins). Where the placer puts an input flop in
lane channel 0 instead, the wire crosses bank 0 on M5 to M7, at most about 30 um and 15 ps, so the
path stays well inside the 544 ps. The block's input flops also stood in the band at the pins, with
the rest of the capture in lane channel 0.

Density
-------

The derivative's layout puts 17,914 um2 of cells (the synthesized cells, scan flops and taps) into
32,308 um2 of rows at the floorplan, 55.4%, against 37.5% in the block. Release 1.2's layout grew
to 18,961 um2 through the tree, hold and timing repair and the spares, so about 59% is expected
after repair. The placer's target density stays at 0.75, so the cells gather around their nets as
in the block and the total room only shortens the spread.

The solver, sequencer and spline hold 14,384 um2 (76% of the cells, release 1.2's layout). The
east column offers 18,855 um2 of rows: 14,339 between the A-scan row and the image column (538 of
them under delay banks 2 and 3, which the corner registers share), 3,201 east of the delay row,
and 1,315 over the image column. The solver and sequencer (12,318 um2) and the accumulator and
image out at the image banks' pins (736 um2) need 17,400 um2 at the target density, 95% of what
remains once the corner registers have their part. Nothing fences the solver, so its overflow
goes to the south band, where the spline (2,064 um2) also sits beside the lane sums, as in the
block. The south band has 6,151 um2 of rows. The first placement is judged on how much of the
solver lies outside the east column and on the density of the corner band and delay channels.

The corner band has 1,337 um2 of rows over the A-scan row and 538 under delay banks 2 and 3. The
corner registers (847 um2) fill 45% of the two together, and 63% of the first alone. If the band
is too full at placement, it grows by one 2.16 um step taken from the south band.

Pins
----

The pins keep their edges, layers and order: the A-scan stream on M4 along the west edge at
0.96 um pitch in the order of ``flow/pins_west.txt``, starting level with the A-scan write pins
(70 um above the A-scan row's bottom), the image stream on M4 at the east edge from 6 to 46 um
above the image column, and APB, clocks, resets, scan and ``irq`` on M7 along the north edge. The
west pins therefore stand at y = 104.6 to 172.8 um, 32.4 um lower than in the block, since the
A-scan row is. The capture block must take the derivative's pin coordinates from its own LEF.

Power grid, taps and spares
---------------------------

The grid is the block's, with the same widths, pitches and offsets from the core origin: M1 and M2
rails, M5 and M6 straps at 5.4 um, and M7, M8 and M9 straps at 21.6 um, the M9 straps being the
supply pins. The smaller core has 11 M9 straps of each supply where the block has 13. The drop inside the block comes mostly from
the M1 and M2 rails between M5 straps, which have the block's pitch, and from the local current
density. The cells gather at the same target density, so the derivative's own drop should stay
near the block's. The block measured 0.76% on VDD and 0.85% on VSS in the closure runs of
releases 1.1 and 1.2 (0.95% and 0.93% in release 1.0), against a share of about 1.0% that leaves
the SoC the other 1.0% of the 2% limit. The same power through 11 straps instead of 13 (18% more a
strap) or in 79% of the area (26% more a unit of area) would give 0.90 to 1.07% on VSS if the drop
scaled with either, so the derivative's share is held to 1.0%, and its sign-off drop is compared
with that. The macro powers of the specification (44 mW) are the same.

Taps stand every 25 um. The spare clusters follow the block's rule, so their density per area is
the block's, for metal-only changes of the derivative's own: the core is cut into 10 x 10 squares
of 23.76 x 26.14 um, a square gets a cluster when at least a tenth of it is rows, and a second one
where solver or lane registers are the majority. The counts follow the global placement: the
placement of floorplan 1 gave 121 clusters in 77 squares, 44 of them with two, with 1,455 cells
(121 tie cells, 1,210 gates and 124 flops) and 142.0 um2, against 164 clusters and 190.7 um2 in
the block. That is 3.7 clusters per 1,000 um2 of rows, against 3.4 in the block.

Scan and clock
--------------

The scan flops are swapped and stitched by location as in the block: 16 ``clk`` chains and one
``pclk`` chain, with the same ports. The chains' order follows the new placement, so the
derivative's scan netlist differs from the block's.

The clock tree is the block's: BUFx12f to BUFx24 super-low threshold buffers on M5 and above,
clusters of 24 within 40 um, and each SRAM's clock gate hung on the register tree at a tap whose
arrival puts the SRAM pin near the registers' mean. The targets are the specification's, at most
350 ps of insertion and 80 ps of skew at SS. The block's tree gave 280.4 ps mean and 26.6 ps of
skew over a die 12% longer and wider, so the derivative's tree is expected slightly shorter. The
SoC balances its capture and display trees to the mean arrival that the derivative's own clock
report gives, not to the block's.

Shorter wires make some hold paths shorter, most of all from the sequencer's write registers into
delay banks 2 and 3, whose pins face the second delay channel, next to the east column. The SRAM
views ask for 50 ps of hold on every input, and the block needed hold buffers on those inputs
already. Hold is repaired at FF in the tree and routing stages, and each floorplan's record gives
the count of hold buffers beside the block's.

Floorplans tried
----------------

Two floorplans were judged at placement and at global route, then carried through routing
(runs/compact.rst). They differ in the lane channels: 17.47 um, as above, or the block's 22.87 um,
which leaves the east column 68.2 um wide. The narrower channels gave the better slack after repair
(+29.3 against +24.0 ps placed, +24.7 against +19.2 ps routed), shorter wire, 800 fewer hold cells,
and 19% of the solver outside its column against 39%. The floorplan above is the first, and the
derivative is built from it.
