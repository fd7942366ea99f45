Metal-only change of release 1.2
================================

Release 1.2 adds STREAM_CAUSE and the ID revision to release 1.1's layout with routing alone
(:doc:`../doc/eco`). This record gives the base, the spares that the change used, the wiring it
added, the new paths' timing and the masks that change. Unless a line names another run, the
figures come from the closure run of release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit c73dee6 with an empty build folder, which built the base, applied the change
and ran the whole sign-off (``runs/signoff.rst``). An earlier build of commit 1852e92, whose stage
inputs are the same, gave every figure here alike. File paths are those of that commit;
:doc:`../doc/eco` gives where the change's files lie now.

The base is release 1.1
-----------------------

``make base`` built release 1.1 from the 1.2 commit with ``REVISION = 1``, and we built commit
115093b, release 1.1, from a fresh clone with an empty build folder (``make gds``, 2 min 44 s on 8
threads). The two agree:

.. list-table::
   :header-rows: 1

   * - File
     - 1.2 commit, ``REVISION = 1``, against a fresh clone of 115093b
   * - synthesized netlist
     - identical (``cmp``), SHA-256 5b82508e...
   * - final DEF
     - identical (``cmp``), SHA-256 1ed924db...
   * - final netlist
     - identical, SHA-256 a738c8ec...
   * - GDS
     - equal on every layer and in every cell and instance (``scripts/gds_compare.py
       --expect-equal``), the files differing only in their timestamps

The fresh build of 115093b also gave the same DEF as the release 1.1 closure run's build folder.
flow/base_release_1v1.sha256 holds the three hashes, and ``make base`` checks them after each
build; in the closure run of release 1.2, on another machine, all three were ``OK``. Seen failing: with one cell of a copy of the DEF moved by one site the check printed
``build/base/final/tfm_engine.def: FAILED`` and exited 1.

The change
----------

flow/eco_patch.py found every tapped net of the patch in the base netlist and checked its function
over all values of the registers it depends on. The taps with more than one computing net took the
nearest net with room under the fanout limit, so the reset and the scan enable are tapped at leaves
of their trees. The registers that the 1.2 synthesis has and the base lacks are exactly
``u_regs.stream_cause[0..2]``. Seen failing: a patch whose address tap asked for
``access_addr == 0x123`` stopped with ``tap outer_54: no net of the base computes ...``.

.. code-block:: text

   eco_patch: tap mp = _090818_, D of u_capture.stream_error$_SDFF_PP0_
   eco_patch: tap last_index: 1 nets compute c=u_capture.beat_count[10:0] : c == 0x7FF
   eco_patch: tap outer_54: 1 nets compute a=u_regs.access_addr[11:0] : (a & 0xF0F) == 0x004
   eco_patch: tap rst: 28 nets compute run=u_reset_sync.u_core_sync.q : 1 - run
   eco_patch: tap scan_en: 416 nets compute s=port:scan_en : s
   eco_patch: u_cause_0 joins chain 2 between u_corner_fetch.transmit_sum[12]$_DFF_P_ and u_corner_fetch.transmit_carry[13]$_DFF_P_, 2.6 um more wire
   eco_patch: u_cause_1 joins chain 2 between u_corner_fetch.transmit_carry[13]$_DFF_P_ and u_corner_fetch.transmit_row_carry[0][5]$_DFF_P_, 4.1 um more wire
   eco_patch: u_cause_2 joins chain 3 between u_refill_sequencer.solver.x[42][12]$_DFF_P_ and u_refill_sequencer.solver.part_reciprocal.step[7].iterate.quotient_out[8]$_DFF_P_, 0.9 um more wire
   eco_patch: 48 patch cells on spares, 6 pins moved

The 48 cells come from 13 of the 164 clusters, all within 100 um of the capture's control
registers and the register file. 1,754 spares stay free (the 164 ties aside), among them 159
flops and 160 AO22 cells.

Spares used
-----------

Place is the cell's origin in um. The table is ``build/flow/metal/spares_used.tsv`` as
flow/eco_patch.py writes it, with the function said in words.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 42

   * - Spare
     - Kind
     - Place
     - Function
   * - ``spare_x02y07a_nand2_0``
     - NAND2x1
     - 59.2, 186.0
     - ``u_set_2``: set of bit 2, inverted
   * - ``spare_x02y07a_nor2_1``
     - NOR2x1
     - 59.1, 185.5
     - ``u_rule_2``: rule 2: ``~beat_last & last_index``
   * - ``spare_x02y08a_inv_0``
     - INVx1
     - 60.0, 210.1
     - ``u_hunting``: ``hunting``
   * - ``spare_x02y08a_inv_2``
     - INVx4
     - 59.6, 210.6
     - ``u_beat_last``: ``beat_last``
   * - ``spare_x02y08a_nand2_0``
     - NAND2x1
     - 59.6, 210.1
     - ``u_set_1``: set of bit 1, inverted
   * - ``spare_x02y08a_nand2_1``
     - NAND2x1
     - 59.6, 209.8
     - ``u_set_0``: set of bit 0, inverted
   * - ``spare_x02y08a_nor2_0``
     - NOR2x1
     - 59.3, 210.6
     - ``u_rule_1``: rule 1: ``beat_last & ~last_index``
   * - ``spare_x02y08a_nor2_1``
     - NOR2x1
     - 59.9, 209.8
     - ``u_rule_0``: rule 0: ``beat_user & ~hunting``
   * - ``spare_x03y07a_inv_2``
     - INVx4
     - 93.3, 185.2
     - ``u_hold_2_n``: bit 2 kept, inverted
   * - ``spare_x03y07a_nand2_0``
     - NAND2x1
     - 93.7, 186.0
     - ``u_next_2``: bit 2 next state
   * - ``spare_x03y07b_mux_0``
     - AO22x1
     - 101.8, 185.5
     - ``u_scan_mux_2``: scan multiplexer of bit 2
   * - ``spare_x03y08a_inv_0``
     - INVx1
     - 96.6, 209.8
     - ``u_hold_1_n``: bit 1 kept, inverted
   * - ``spare_x03y08a_inv_1``
     - INVx1
     - 96.7, 209.8
     - ``u_scan_en_n_0``: scan enable inverted, for bit 0
   * - ``spare_x03y08a_inv_2``
     - INVx4
     - 96.0, 209.5
     - ``u_hold_0_n``: bit 0 kept, inverted
   * - ``spare_x03y08a_mux_0``
     - AO22x1
     - 95.1, 209.8
     - ``u_scan_mux_0``: scan multiplexer of bit 0
   * - ``spare_x03y08a_nand2_0``
     - NAND2x1
     - 95.4, 210.1
     - ``u_next_1``: bit 1 next state
   * - ``spare_x03y08a_nand2_1``
     - NAND2x1
     - 95.6, 209.8
     - ``u_next_0``: bit 0 next state
   * - ``spare_x03y08a_nor2_0``
     - NOR2x1
     - 95.9, 209.8
     - ``u_hold_2``: bit 2 kept
   * - ``spare_x03y08a_nor2_1``
     - NOR2x1
     - 96.2, 209.8
     - ``u_hold_1``: bit 1 kept
   * - ``spare_x03y09b_inv_2``
     - INVx4
     - 94.3, 236.0
     - ``u_cause_0_inv``: ``stream_cause[0]``
   * - ``spare_x03y09b_nor2_0``
     - NOR2x1
     - 94.0, 236.2
     - ``u_d2_n``: ``ack_rdata[2]`` next state, inverted
   * - ``spare_x03y09b_nor2_1``
     - NOR2x1
     - 94.0, 236.0
     - ``u_read_bit_2``: read data bit 2 at 0x054
   * - ``spare_x04y07b_flop_1``
     - DFFHQNx1
     - 110.0, 185.8
     - ``u_cause_2``: register ``stream_cause[2]``
   * - ``spare_x04y08a_flop_0``
     - DFFHQNx1
     - 104.9, 209.8
     - ``u_cause_0``: register ``stream_cause[0]``
   * - ``spare_x04y08a_flop_1``
     - DFFHQNx1
     - 105.6, 210.1
     - ``u_cause_1``: register ``stream_cause[1]``
   * - ``spare_x04y08a_inv_0``
     - INVx1
     - 105.6, 210.3
     - ``u_scan_en_n_1``: scan enable inverted, for bit 1
   * - ``spare_x04y08a_inv_1``
     - INVx1
     - 105.8, 210.3
     - ``u_scan_en_n_2``: scan enable inverted, for bit 2
   * - ``spare_x04y08a_inv_2``
     - INVx4
     - 105.9, 209.8
     - ``u_keep_n``: keep, inverted
   * - ``spare_x04y08a_mux_0``
     - AO22x1
     - 105.1, 210.1
     - ``u_scan_mux_1``: scan multiplexer of bit 1
   * - ``spare_x04y08a_nor2_0``
     - NOR2x1
     - 105.3, 210.3
     - ``u_hold_0``: bit 0 kept
   * - ``spare_x04y08a_nor2_1``
     - NOR2x1
     - 105.1, 209.5
     - ``u_keep``: keep: ``~rst & ~clear``
   * - ``spare_x04y09a_inv_0``
     - INVx1
     - 109.1, 235.7
     - ``u_read_cause_n``: read of 0x054, inverted
   * - ``spare_x04y09a_inv_1``
     - INVx1
     - 109.0, 236.0
     - ``u_read_bit_1_n``: read data bit 1, inverted
   * - ``spare_x04y09a_inv_2``
     - INVx4
     - 108.4, 236.5
     - ``u_d2``: ``ack_rdata[2]`` next state
   * - ``spare_x04y09a_nor2_0``
     - NOR2x1
     - 108.3, 236.2
     - ``u_read_bit_1``: read data bit 1 at 0x054
   * - ``spare_x04y09a_nor2_1``
     - NOR2x1
     - 108.8, 235.7
     - ``u_read_bit_0``: read data bit 0 at 0x054, which drives nothing (see below)
   * - ``spare_x05y08a_nand2_0``
     - NAND2x1
     - 141.5, 209.8
     - ``u_high_54``: 0x054 with ``outer_54``, inverted
   * - ``spare_x05y08a_nand2_1``
     - NAND2x1
     - 141.8, 209.8
     - ``u_write_54``: write strobe at 0x054, inverted
   * - ``spare_x05y08a_nor2_0``
     - NOR2x1
     - 141.7, 210.3
     - ``u_clear``: clearing write
   * - ``spare_x05y08a_nor2_1``
     - NOR2x1
     - 141.7, 210.1
     - ``u_low_54``: ``access_addr[7:4]`` is 0101, with ``addr6``
   * - ``spare_x05y09a_inv_0``
     - INVx1
     - 137.6, 236.2
     - ``u_read_go_n``: read strobe, inverted
   * - ``spare_x05y09a_inv_1``
     - INVx1
     - 137.9, 236.8
     - ``u_read_id_n``: read of ID, inverted
   * - ``spare_x05y09a_mux_0``
     - AO22x1
     - 137.2, 236.2
     - ``u_d0``: ``ack_rdata[0]`` next state
   * - ``spare_x05y09a_nand2_0``
     - NAND2x1
     - 137.2, 236.8
     - ``u_read_54_n``: read strobe at 0x054, inverted
   * - ``spare_x05y09a_nand2_1``
     - NAND2x1
     - 137.5, 236.8
     - ``u_d1``: ``ack_rdata[1]`` next state
   * - ``spare_x05y09a_nor2_0``
     - NOR2x1
     - 137.5, 235.7
     - ``u_read_54``: read of 0x054
   * - ``spare_x05y09a_nor2_1``
     - NOR2x1
     - 137.5, 236.5
     - ``u_read_id``: read of ID
   * - ``spare_x06y09a_nor2_1``
     - NOR2x1
     - 156.8, 237.3
     - ``u_d1_a``: ``ack_rdata[1]`` old next state or ID, inverted

One of the 48 is dead logic. ``u_read_bit_0`` computes bit 0 of the new read data, but the
patch's ``u_d0`` takes ``read_54`` and ``stream_cause[0]`` itself, so the net ``eco_read_bit_0``
has the gate's output as its only pin and no wire. The gate is harmless to the function (both
equivalence proofs and the sign-off's ``equiv`` include it) and to timing (its inputs' load is in
every figure here), but it holds a spare that a later change could have used, and
flow/eco_patch.py does not look for gates without a load. It is listed among the weaknesses of
the release.

Wiring
------

The ECO stage (flow/eco_metal.tcl, 15 s on 8 threads) connected the 48 spares, moved the D pins of
``ack_rdata[0..2]`` and the SI pins of the two chain registers after the new flops, took out the
wires of the 84 nets whose pins changed and routed the 83 with more than one pin again, global
route incrementally and then the detailed router. The router ended with 0 violations and
``check_antennas`` with 0, and the stage proved that every cell, fill included, kept its master,
place and orientation.

``scripts/def_route_diff.py`` compared the nets of the two final DEFs:

.. code-block:: text

   def_route_diff: 91 nets with other wiring: 48 new, 36 changed by intent, 7 moved by the router; wire 706.9 um before, 1592.0 um after, +885.2 um
   def_route_diff: moved, the longest change first: _055046_ +0.3 um, _076772_ +0.2 um, _055030_ +0.1 um, _055044_ -0.1 um, _055020_ +0.0 um

The 7 nets that the router moved lie beside the new wires, in the register file's decoder, and
changed by at most 0.3 um. The block's wire grew from 683,231 um to 684,116 um.

.. figure:: eco.png

   The 83 nets routed again, in magenta, over the cells between the A-scan and delay banks
   (45 to 170 um east, 170 to 250 um north), from ``make eco-picture`` on the closure run's layout.

Timing of the new paths
-----------------------

The ECO stage timed every path through a pin of a used spare on its own extraction, SS for setup
and FF for hold:

.. list-table::
   :header-rows: 1

   * - Paths through the patch
     - Worst slack
     - Path
   * - setup, SS
     - +40.2 ps
     - ``u_regs.access_addr[6]`` to ``ack_rdata[1]``: the old read multiplexer, then
       ``u_d1_a`` (NOR2, 61.9 ps) and ``u_d1`` (NAND2, 54.7 ps)
   * - hold, FF
     - +22.8 ps
     - ``u_cause_1`` (``spare_x04y08a_flop_1``) to the scan input of the next flop of chain 2,
       ``u_corner_fetch.transmit_row_carry[0][5]``: 52.8 ps of clock-to-output and 0.7 ps of
       wire, with the spare's clock 37.4 ps earlier

The block's worst slacks stayed at +22.8 ps (setup) and +9.7 ps (hold) in the flow's own final
report, the same as release 1.1's, so no new path is the worst.

Port timing against release 1.1
-------------------------------

``make REVISION=1 views views-check`` wrote and read back release 1.1's views from ``build/base``
on the machine of the closure run, and the closure run's ``make views-check`` did the same for
release 1.2. Compared figure by figure (210 port figures of each model and 213 of each flat run),
the two releases differ by at most 0.1 ps in the models (output delays of the image outputs) and
0.2 ps flat (setup of some A-scan inputs at SS); the mean ``clk`` arrival at the stream port
registers is 260.5 ps at SS and 181.9 ps at FF in both. The cause of the 0.1 to 0.2 ps was not
traced. Flat in shift mode at SS the worst setup slack went from 1,563.5 ps to 1,560.6 ps and the
worst hold slack stayed at 42.1 ps. Release 1.1's views check gave the same port table as its
closure run.

Masks that change
-----------------

``scripts/gds_compare.py`` compared the GDS of release 1.1 (build/base) with release 1.2's, layer by
layer. Shapes count a cell's own polygons, boxes and paths, and cells count the vias that DEF
streaming places as cell instances, on each layer of the via:

.. code-block:: text

   =========  ================  ==========  ==========  =========  =========  =========  =========  =======
   layer      name              shapes old  shapes new  removed    added      cells out  cells in   differs
   =========  ================  ==========  ==========  =========  =========  =========  =========  =======
     1/0      well drawing             240         240          0          0          0          0  no     
     1/251    well pin                 235         235          0          0          0          0  no     
     2/0      fin drawing             2430        2430          0          0          0          0  no     
     3/251    P_SUB pin                235         235          0          0          0          0  no     
     7/0      Gate drawing            2483        2483          0          0          0          0  no     
    10/0      GCut drawing             995         995          0          0          0          0  no     
    11/0      Active drawing           666         666          0          0          0          0  no     
    12/0      Nselect drawing          243         243          0          0          0          0  no     
    13/0      Pselect drawing          243         243          0          0          0          0  no     
    16/0      LIG drawing             1711        1711          0          0          0          0  no     
    17/0      LISD drawing            3705        3705          0          0          0          0  no     
    18/0      V0 drawing              7980        7980          0          0          0          0  no     
    19/0      M1 drawing              6475        6475          0          0        119        168  yes    
    19/251    M1 pin                  1475        1475          0          0          0          0  no     
    20/0      M2 drawing            503194      503285        236        327        256        461  yes    
    20/251    M2 pin                    42          42          0          0          0          0  no     
    21/0      V1 drawing             22065       22065          0          0        119        168  yes    
    25/0      V2 drawing                 4           4          0          0        137        293  yes    
    30/0      M3 drawing            426614      426752        160        298        198        456  yes    
    35/0      V3 drawing                 3           3          0          0         61        163  yes    
    40/0      M4 drawing            116058      116167         58        167         83        265  yes    
    40/2      M4 label                 104         104          0          0          0          0  no     
    40/251    M4 pin                   104         104          0          0          0          0  no     
    45/0      V4 drawing                 3           3          0          0         22        102  yes    
    50/0      M5 drawing             53448       53575         37        164         35        170  yes    
    55/0      V5 drawing                 3           3          0          0         13         68  yes    
    60/0      M6 drawing             15766       15806         12         52         21         97  yes    
    65/0      V6 drawing                29          29          0          0          8         29  yes    
    70/0      M7 drawing              4917        4928          4         15          8         29  yes    
    70/2      M7 label                 121         121          0          0          0          0  no     
    70/251    M7 pin                   121         121          0          0          0          0  no     
    75/0      V7 drawing               147         147          0          0          0          0  no     
    80/0      M8 drawing                30          30          0          0          0          0  no     
    85/0      V8 drawing               196         196          0          0          0          0  no     
    88/0      SDT drawing             3816        3816          0          0          0          0  no     
    90/0      M9 drawing                27          27          0          0          0          0  no     
    90/2      M9 label                   2           2          0          0          0          0  no     
    90/251    M9 pin                    26          26          0          0          0          0  no     
    97/0      SLVT drawing              87          87          0          0          0          0  no     
    98/0      LVT drawing               69          69          0          0          0          0  no     
   100/0      BOUNDARY drawing         240         240          0          0          0          0  no     
   235/0                                 1           1          0          0          0          0  no     
   =========  ================  ==========  ==========  =========  =========  =========  =========  =======

Thirteen masks change: M1 to M7 and V1 to V6. M1 changes only inside the V1 vias at the new pin
connections. Every base layer (well, fin, gate, active, implants, the threshold layers, LIG, LISD
and V0), and V7, M8, V8 and M9 are unchanged, and no cell or instance other than vias differs.
