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
