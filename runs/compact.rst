Compact derivative: floorplans and closure
==========================================

The compact derivative puts release 1.2's netlist (the same synthesis, byte for byte) into a die
of at most 64,500 um2 (doc/compact.rst). Two floorplans were tried, each on the 237.6 x 261.36 um
core with the macro rows packed from the west edge, and each was judged at placement and global
route before routing. They differ only in the A-scan lane channels, which set the width of the
solver's east column. The block's own placement of release 1.1 (build/base, the same scripts) is
given beside them. Figures come from the stage logs and reports of each run on this machine, 8
threads.

Floorplans at placement and global route
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Floorplan
     - WNS / TNS before repair (ps)
     - WNS after repair (ps)
     - Global route after placement: overflow, wire
     - Solver outside its column
   * - block, release 1.1 (lane channels 22.87 um, column 46 um)
     - -181.9 / -5,690.2
     - +21.1
     - 1 track, 896,132 um
     - 32.7% (final layout, east of the delay banks)
   * - 1: lane channels 17.47 um, east column 79.0 um
     - -40.5 / -524.5
     - +29.3
     - 4 tracks, 871,985 um
     - 19.3% (west of x = 123.5 um)
   * - 2: lane channels 22.87 um, east column 68.2 um
     - -11.5 / -40.7
     - +24.0
     - 1 track, 882,566 um
     - 39.0% (west of x = 134.3 um)

The global route's table has no overflow on any layer in either floorplan; the tracks above are the
router's own count of gcell edges short of tracks, all at the north pins over the delay banks
(tightest gcell at 119 to 121% in all three, where the block's clock and scan pins cross delay
bank 1). Usage by layer was close in both: M2 10.3 and 10.6%, M3 15.5 and 15.7%, M4 19.2 and
19.6%, M5 6.9 and 7.1%, M6 13.2 and 13.3%, M7 7.3 and 7.5%, against 7.0, 11.6, 13.4, 5.6, 11.4
and 6.0% in the block's larger core.

Density of the placed rows, by region (cell area of the cells whose centre lies in the region over
the rows in it):

.. list-table::
   :header-rows: 1

   * - Region
     - Block
     - Floorplan 1
     - Floorplan 2
   * - corner band
     - 58.3%
     - 60.5% (over the A-scan row), 67.4% (under delay banks 2 and 3)
     - 63.8%, 73.5%
   * - delay pin channels 0 and 1
     - 74.4%, 74.3%
     - 69.1%, 73.2%
     - 75.0%, 72.1%
   * - lane channels 0 and 1
     - 27.9%, 62.0%
     - 38.0%, 59.9%
     - 36.0%, 66.5%
   * - east column (A-scan row to image column)
     - 58.1%
     - 64.0%
     - 61.2%
   * - north-east, beside the delay row
     -
     - 38.6%
     - 40.0%
   * - south band
     - 22.1%
     - 51.6%
     - 56.7%
   * - all rows
     - 38.3%
     - 56.3%
     - 56.6%

The corner band and the delay pin channels stay near the block's density in floorplan 1, so the
review's concern that the corner registers would overflow into the delay channels (DR-41) did not
come true, and the band keeps its width. Floorplan 2's wider lane channels draw the solver west:
39% of its cells lie west of its column, in the lane channel between A-scan banks 2 and 3 and the
south band, against 19% in floorplan 1. In both the solver fills the east column and the south
band, and the north-east corner beside the delay row stays at about 40%.

Both floorplans were carried through the tree, routing and the last repairs, because both were
near timing:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global route after the tree: overflow, wire
     - Setup / hold after the last repair (ps)
     - Hold cells (on SRAM inputs)
     - Router violations
   * - block, release 1.1
     - 2 tracks, 909,948 um
     - +22.8 / +9.7
     - 4,580 (2,476)
     - 0
   * - 1
     - 3 tracks, 895,366 um
     - +24.7 / +7.5
     - 3,983 (1,879)
     - 0
   * - 2
     - 5 tracks, 901,011 um
     - +19.2 / +9.0
     - 4,788 (2,331)
     - 0

Floorplan 1 was kept: it has the better slack after repair and routing, the shorter wire, 800 fewer
hold cells and the solver twice as close together. The narrower lane channels cost nothing that
the runs show, because a lane (516 um2) and the capture (636 um2) need well under their rows.

A slew miss found by a trial sign-off
-------------------------------------

A trial sign-off of floorplan 1's final layout (``signoff run --only`` on the flow of 28ccc97)
passed slack, clocks, power and IR drop, and failed one item of ``electrical``: 320.9 ps of slew at
SS against the limit of 320 ps, on a 96 um net from a hold buffer's driver, a NAND2x1 in the east
column at x = 137 um, to address pin ``addr_in[4]`` of delay bank 0. The flow's own extraction read the
same net just under the limit, so its repair left it. The ECO stage's last design repair now keeps a margin on slew where a configuration
sets one (``ECO_SLEW_MARGIN``, 5% for the derivative; the block sets none, so its command and its
hashes are unchanged). It resized the driver to the super-low threshold NAND2x1, and the net's slew
fell to about 228 ps; the final layout's worst slew at SS is 290.7 ps, at the input of a hold
buffer (``hold10522/A``).

Closure
-------

The closure run took a fresh clone of commit a1b3bea with an empty build folder. ``make released``
built release 1.1 and release 1.2 and found their synthesized netlist, final DEF and final netlist
(1.1), final DEF (1.2) and GDS digest (1.2) equal to the released ones (6 min). ``make signoff
CONFIG=compact SIGNOFF_FLAGS=--record`` then ran the derivative's whole flow (synthesis, floorplan,
placement with scan, tree, routing, ECO repair on the routed database, fill, GDS and views), the
project's own checks on the final layout and ``signoff run signoff/tfm_engine_compact.toml -j 4
--record``. It ended SIGNOFF PASS with 28 checks passed (``runs/signoff.rst``, "Release 1.3"); the
final DEF (SHA-256 31b7b9cc...) is the one that the earlier runs of the same commit built on this
machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (closure run on c73dee6)
     - Compact derivative (closure run on a1b3bea)
   * - die, core
     - 80,610 um2, 78,173 um2
     - 64,273 um2, 62,099 um2
   * - utilization: at the start (floorplan check), final (sign-off)
     - 52.8%, 57.1%
     - 66.5%, 71.6%
   * - placed cells, cell area
     - 123,193, 18,961 um2
     - 121,547, 18,825 um2
   * - wire
     - 684.1 mm
     - 663.5 mm
   * - power on the workload (estimate: typical-only SRAM views)
     - 76.63 mW
     - 76.02 mW
   * - setup at SS, hold at FF
     - +31.9 ps, +9.7 ps
     - +33.5 ps, +7.6 ps
   * - ``clk`` mean arrival at SS, skew, clock slew
     - 280.4 ps, 26.6 ps, 24.5 ps
     - 284.4 ps, 21.5 ps, 19.9 ps
   * - port skew of ``clk`` at SS
     - 7.5 ps
     - 5.6 ps
   * - IR drop, VDD and VSS (estimate)
     - 0.76%, 0.85%
     - 0.84%, 0.80%
   * - hold cells (on SRAM inputs)
     - 4,580 (2,476)
     - 3,983 (1,879)
   * - SLVT share, final layout
     - 11.6%
     - 7.1%

The worst setup path runs from corner fetch to lane 1's A-scan address (+33.5 ps), and the worst
hold path at FF is ``presetn`` into the APB reset synchronizer (+7.6 ps). The drop peaks over
delay bank 2 on both rails (5.85 mV on VDD, 5.62 mV on VSS), inside the share of 1.0% a rail that
the plan set aside
(DR-40 of doc/design_review.rst). The power is 0.6 mW lower than the block's, with 5.55 mW in the
clock tree against 6.0 mW.

The flow's clock report of the final layout gives 280.2 ps mean, 291.2 ps latest and 26.1 ps of
skew over 23,723 sinks at SS (``build/compact/final/clock_tree.txt``); the SRAM clock pins lie at
265.2 to 290.2 ps. The sign-off's clock figures count from its own ideal clock through the
specification's driving cell, 4.2 ps later here.

Own checks on the same layout, all passed: the floorplan check (outline 237.60 x 261.36 um, ratio
1.100, starting utilization 66.5% within 1.5 points of the configuration's, placed utilization
70.6% at most 75%, every macro on the grid with its pin edge facing a channel, rows ending within
1.38 um of a strap, no cell in a halo, the 68 west pins in order, 17 chains with every scan flop on
one), the SLVT share (13.0% synthesized, 6.3% placed, 7.1% final, at most 28%), the views check
(five read-back runs; models within 0.60 ps at SS and 0.30 ps at FF of the flat block over 210
figures each; shift mode +1,666.3 ps setup and +29.7 ps hold), both equivalence proofs (synthesized
netlist 35 s, placed netlist 33 s), the four-state reset check (four runs, 41 registers), the scan
shift (17 chains, 1,539 bits, chains of 1,464 to 1,475 flops and the ``pclk`` chain of 83) and the
power check with the SRAM clock check over six bench runs.

Pictures of the final layout, drawn by ``make CONFIG=compact unit-picture layout-picture`` from
the same DEF: ``compact-units.png`` (cells by unit, the SRAMs named) and ``compact-layout.png``
(routed wires). ``compact-fp2-units.png`` is floorplan 2's placement, for the comparison above.
