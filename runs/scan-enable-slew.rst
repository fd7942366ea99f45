Scan enable tree slews
======================

The whole sign-off run on commit 07e4808 failed electrical on eleven inputs of level-1 buffers of
the scan_en tree, at 322 to 327 ps against the library's 320 ps, at SS in both modes. Each level-2
BUFx4 drove about 20 level-1 buffers spread over up to 100 um. The flow's own extraction had seen
them just under the limit.

A repair with a 10% slew margin in the ECO stage changed six other cells and left the eleven pins
as they were (``--only electrical,slack`` on that layout: the same 0.3271 ns worst), so it was
taken back. The stitching script now builds the tree's levels from the second up of BUFx12f, and
keeps BUFx4 for the two levels next to the flops.

.. list-table::
   :header-rows: 1

   * - Layout
     - electrical
     - Setup / hold slack (ps)
     - clk insertion / skew (ps)
   * - 07e4808, BUFx4 throughout
     - FAIL, 11 pins over, worst 327.1 ps
     - +20.8 / +8.2
     - 298.0 / 37.9
   * - BUFx12f from level 2 up
     - pass (19 of 19 items), worst slew 263.4 ps
     - +26.8 / +9.0
     - 284.3 / 37.8

The check of the new layout was ``signoff run signoff/tfm_engine.toml --only electrical,slack``;
the whole sign-off has not been repeated on it.
