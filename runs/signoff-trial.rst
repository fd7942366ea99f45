First sign-off trial on a routed layout
=======================================

The first routed layout (the 23:51 netlist, before the RTL timing fixes) was given to the
sign-off command for the logic, timing, layout and deck groups, with four cores
(``signoff run signoff/tfm_engine.toml -j 4 --only logic,timing,layout,decks``), to find the
layout checks' faults early. The RTL had moved on by then, so the ``rtl`` check was not expected
to pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - size
     - pass (2 of 2)
     - 101 s
   * - structure
     - pass (7 of 7), after listing 8 unread inputs (paddr[1:0], pwdata[30:25])
     - 119 s
   * - equiv
     - pass (6 of 6), compared with scan_en = 0
     - 407 s
   * - placement
     - pass (4 of 4)
     - 1,034 s
   * - crossings
     - pass (7 of 7)
     - 1,324 s
   * - lvs
     - pass (7 of 7), macros as black boxes, metal traced to every pin
     - 1,449 s
   * - grid
     - pass (7 of 7)
     - 1,504 s

The run then died: the kernel killed its main process (16 GB resident) for lack of memory at
about 26 minutes, while a second sign-off run on another layout and two Verilator builds were
using the rest of the 48 GB. Timing, routing, DRC, power and IR drop were therefore not judged in
this run. Since then one whole sign-off runs alone on the machine.

An earlier run of ``--only crossings,structure`` on the placed DEF had failed because the scan
enable buffer tree gave a cell and its net the same name, which the netlist reader refuses
(``Cannot add cell `\scan_en_tree_0_0'``). The stitching script now names the nets
``scan_en_tree_L_N_net``.
