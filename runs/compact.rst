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
