RTL timing fixes at placement
=============================

The first placements of the full RTL missed 889 ps by up to 89 ps at SS (5% OCV, 25 ps
uncertainty, scan flops and clock gates in). The worst paths were all in the RTL's own structure:

.. list-table::
   :header-rows: 1

   * - Path
     - Placed slack
     - Cause
     - Fix
   * - ``u_corner_fetch.pixel[8]`` to ``pixel[10]``
     - -89 ps
     - the pixel counter also fed the cell, weight and address logic
     - a copy of the counter (``cell_pixel``) feeds that logic
   * - ``solver.v1_product.result`` to ``w1_product.squares``
     - -50 ps
     - one product register drove every multiplier that reads it
     - one register copy per consumer (``COPIES`` parameter of ``product_sum`` and ``reciprocal``)
   * - ``solver.step_divider.step[5]`` to ``step[7]``
     - -48 ps
     - two radix-2 steps with a 31-bit divisor in one stage
     - radix-4 steps, one a stage after the first, still ten stages
   * - ``g_lane[3].u_lane.lane_sum`` to ``u_image_accumulate.pixel_sum``
     - -41 ps
     - the lane sums crossed the die and were added in the same cycle
     - the sums are registered on arrival and added a cycle later, still ahead of the word update
   * - lane and corner-fetch bilinear
     - -45 ps
     - four products and their sum in one stage
     - radix-4 weight digits with the products kept in carry-save form

No unit's latency at its ports changed, so the bench gave the same 624,965 frame cycles and 25,728
turnaround cycles. Every array read was also made provably in range (the knot read-back table is
padded to 32 entries and the firing element is held one-hot), which the equivalence check had
flagged as unknown values.

Synthesis redraws the netlist on any change of the text and meets its own estimate with 0 to 7 ps
to spare, so the placed slack moves by 20 to 50 ps from run to run. Both RTLs were therefore
placed with three synthesis seeds:

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 0 (the flow's)
     - Seed 1
     - Seed 2
   * - before (WNS / TNS, ps)
     - -45.0 / -977.1
     - -40.5 / -1,251.4
     - -55.6 / -395.4
   * - after (WNS / TNS, ps)
     - -22.8 / -205.1
     - -43.2 / -311.8
     - -13.3 / -114.9

The cost was 2% more cells (115,260 against 112,800) and 4% more cell area (16,780 against
16,081 um2). Still open at placement: the reciprocals, three of whose eight stages hold two
radix-4 steps (-4 to -43 ps), the lane's delay add and gate compare (-17 to -32 ps), and the APB
read multiplexer (-38 ps in one run). None of these figures includes the repair that the flow
runs from the clock tree on.
