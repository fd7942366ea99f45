First synthesis and the lane count
==================================

The first synthesis of the full RTL (commit 2cd9422's RTL, four lanes) at SS with RVT, LVT and
SLVT cells:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Cell area (um2)
     - Registers
     - SLVT
   * - 4
     - 121,476
     - 17,191
     - 24,357
     - 14.7%
   * - 2
     - 117,265
     - 16,557
     - 23,536
     - 16.2%

Both counts are about 2.4 times the planned 50,000 cells. The refraction solver and its sequencer
alone are about 75,000 cells in a unit synthesis: 14,000 registers carry one iteration's operands
through 48 stages, and its 32 products hold about 12,000 partial-product bits. Narrower formats
would save only 3 to 5%.

Two lanes come nearer to 50,000, by 4,211 cells (3.5%). We kept four lanes, because the lane
count cannot bring the block near its planned size, and two lanes double the imaging time of each
firing: the frame grows from 625,000 to 1.15 million cycles, and the bench's four runs took 43 s
against the 40 s that gate-level simulation and mutation testing repeat (four lanes: 39.7 s in the
same check). That two-lane run also failed the bench's turnaround cross-check, whose imaging time
of one firing is the four-lane figure. This decision is listed as open in ``signoff/pending``.

The outline was fixed from the four-lane count: core 270.000 x 298.080 um at 52.9%.

Two lanes again, after the frame marker
---------------------------------------

With the bench now faster on this machine, two lanes were tried once more on commit 2ed4ac7's RTL,
through the whole flow in a separate build folder (``LANES = 2`` and the bench's imaging time of a
firing taken from the lane count). The bench runs were timed in Verilator side by side on the same
loaded machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 2 lanes
   * - synthesized cells
     - 114,848
     - 110,215
   * - placed cells, before the tree
     - 120,641
     - 115,121
   * - cells in the final layout
     - 127,895
     - 121,284
   * - starting utilization in the frozen outline
     - 52.4%
     - 51.3%
   * - placed WNS, ideal clocks (ps)
     - -15.8
     - -18.4
   * - final setup / hold slack (ps)
     - +24.9 / +8.5
     - +21.8 / +10.4
   * - frame (bench, cycles)
     - 624,965
     - 1,149,253
   * - bench, five runs (s)
     - 30.9
     - 48.8

Both designs close. Two lanes come 4,633 synthesized cells (4.0%) nearer 50,000, while the bench
and with it every gate-level and mutation run take 1.6 times as long (the sign-off's bench check measured 21.1 s
for four lanes, so two would be about 33 s there), and the frame uses 64% of its budget instead of
35%. The outline was frozen from the four-lane synthesis, and two lanes leave 51.3% of it used at
the start, which the floorplan check fails (53% within 1.5 points). Four lanes stay, and
``signoff/pending`` keeps the lane count open.


The lane count set to two
-------------------------

The lane count is the block's one size parameter, and it is to be set to the count that comes
nearest 50,000 cells. Two lanes do, so ``LANES`` now defaults to 2 (commit 8aa371b). That count
was known at the first synthesis, so the outline is derived again from the two-lane synthesis by
the same rule (cell and macro area at 53%, 1.1 times as tall as wide) and frozen with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes, outline of the first synthesis
     - 2 lanes, outline of commit 8aa371b
   * - synthesized cells
     - 114,848
     - 110,215
   * - cell area (um2)
     - 16,783
     - 15,923
   * - core (um)
     - 270.000 x 298.080
     - 266.112 x 293.760
   * - starting utilization
     - 52.4%
     - 52.8%

The bench passes all five runs with two lanes in 22.8 s in the sign-off's bench check, with a
synthesis running beside it, against 21.1 s for four lanes in an earlier sign-off run. The frame
takes 1,149,253 cycles of its 1,800,000. The layout is in ``two-lanes.rst``.
