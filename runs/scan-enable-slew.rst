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

Release 1.1
-----------

The layout of release 1.1, with the SRAM clock gates, the corner and out gates and the spare
cells, failed electrical again on the first back end after commit 1df71c2 (``--only electrical``
on that layout, and the same without the spares):

.. code-block:: text

   fail slew/func/SS: 25 pins over; worst load_slew11443/A 0.3437 ns (at most 0.32),
        u_gate_corner.u_icg/SE 0.3434 ns (at most 0.32)

Two causes showed in the slew report. The leaf buffer ``scan_en_buffer_0_812`` drove 19 enables
spread over 100 x 56 um: the corner gate at (98, 240) had been grouped by count with flops of the
sequencer up to x = 202 um, and all 19 loads read 342 to 344 ps. The inputs of four level-1
buffers read 322 to 330 ps, with about 20 of them on each level-2 net as in commit 07e4808. The
stitcher now cuts a leaf group wider than 40 um again (``SCAN_ENABLE_SPAN``), builds every level
above the leaves of BUFx12f, and gives those levels at most 8 loads
(``SCAN_ENABLE_TRUNK_FANOUT``). The tree grew from 3 to 4 levels.

.. list-table::
   :header-rows: 1

   * - Layout
     - electrical
     - Setup / hold slack, flow's own (ps)
     - clk insertion / skew, flow's own (ps)
   * - after 1df71c2, one span-free leaf level, BUFx12f 20 to a net
     - FAIL, 25 pins over, worst 343.7 ps
     - +19.5 / +7.9
     - 292.5 / 29.4
   * - leaf groups within 40 um, trunk of BUFx12f 8 to a net
     - pass (19 of 19 items), worst slew 263.0 ps at ``u_gate_accumulate.u_icg/SE``
     - +22.8 / +9.7
     - 293.0 / 35.0

The check of the new layout was ``signoff run signoff/tfm_engine.toml --only electrical``; the
closure run then took it into the whole sign-off.
