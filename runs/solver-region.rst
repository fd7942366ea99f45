A region of its own for the solver
==================================

The solver and sequencer hold about two thirds of the cell area, and the floorplan of commit
80d5b0b gives them a logic column 46 um wide. The placer spreads them wherever there is room:
31.8% of the solver's cells in ``3_place.def`` and 32.2% in the final layout lie west of the
column (``flow/unit_picture.py``), the water reciprocal beside delay bank 0 and the step divider
between the macro columns. We tried a floorplan that gives them a region of their own, and judged
it at placement, before the setup repair, against the same placement script on the floorplan of
80d5b0b.

The arrangement moved the image banks into a facing pair in the south-east corner (bank 0 facing
east, bank 1 facing west, a 17.28 um channel for the accumulator between them) and fenced the
east column above them for the solver. Its cells were found by query: the registers of
``u_refill_sequencer``, but for the bank write registers, and their fan-in cones back to the
registers of other units, 72,573 cells and 11,353 um2. The placer honours such a region as a
fence (``GPL-0014 Region name: solver``), and kept every member inside it.

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS / TNS before repair (ps)
     - Cells the repair changed
     - WNS after repair (ps)
     - Wire, global placement (um)
     - Region
   * - floorplan of 80d5b0b
     - -48.8 / -332.5
     - 29,299
     - +15.2
     - 541,194
     - none, 31.8% of the solver west of its column
   * - 1: solver and sequencer fenced
     - -92.7 / -2,539.3
     - 33,705
     - +36.7
     - 524,966
     - 16,023 um2 at 70.9%
   * - 2: spline fenced too, region widened by the strip beside A-scan bank 3
     - -36.0 / -276.4
     - 44,356
     - +33.4
     - 483,205
     - 17,555 um2 at 73.9%
   * - 3: as 2, pocket for the image pins, banks on the strap grid, image channel 15.35 um
     - -73.9 / -3,554.5
     - 32,728
     - +41.6
     - 493,377
     - 17,581 um2 at 73.8%
   * - 4: as 3, image pair in its first position (17.28 um channel)
     - -143.5 / -2,713.8
     - 14,392
     - +16.6
     - 476,634
     - 17,581 um2 at 73.8%
   * - kept: floorplan of 80d5b0b, A-scan and delay banks on the strap grid
     - -64.9 / -229.7
     - 29,798
     - +43.8
     - 535,155
     - none

The fence did what it was meant to: no solver cell outside, and 9 to 12% less wire. But the rest
of the logic, about 6,300 um2, then gathered in a band along the fence and in the channels next to
it, and left the south and west bands nearly empty. The worst paths before repair moved to that
band and changed with every small change of the floorplan: the spline's multiplier in variant 1,
whose cells were pulled apart between the extractor and the fence (-92.7 ps), the sequencer's
straight-ray divider and the extractor's row window in variant 2, the accumulator's word register
and the delay bank 0 address in variant 3, and the register file's read multiplexer in variant 4
(-143.5 ps). Only variant 2 was better before repair than the floorplan of 80d5b0b, and by a
margin smaller than the spread between the variants. The count of cells that the repair changes
says little here, because the repair sizes every cell for slack and area together, and most of
its changes are threshold swaps on paths that met (38,797 of 44,356 in variant 2).

So the region was not adopted. The floorplan of 80d5b0b was kept, with one change from this work:
the A-scan and delay banks stand on the power grid's strap pitch, which is the fix for the static
IR drop (``ir-drop.rst``). The design review of the arrangement (DR-20 to DR-25 in
``doc/design_review.rst``) found the region too full once the spline joined it, and the image
stream's pins inside it. The pocket of variant 3 answered the second, and the first stays open
with the arrangement.

Variant 4 was also carried on to the final database with the flow's scripts, for the record and
not for the decision. It ended with +10.7 ps of setup and +9.6 ps of hold, 7,486 hold cells, 124,531
cells and 727.7 mm of routed wire, against +14.2 ps, +9.6 ps, 5,564 hold cells, 122,093 cells and
688.1 mm for the kept floorplan. The shorter wire of global placement did not survive the repairs
and the hold cells, most of which go to the SRAM inputs and the cross-unit paths along the fence.

Each variant ran the placement stage on eight threads (variant 4's back end on four) in a results
folder of its own, from the two-lane synthesis.
