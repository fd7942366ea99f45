Integration notes
=================

``tfm_engine`` is a hard macro of 270.432 x 298.080 um that the SoC places twice, once for each
probe port. Each instance takes the A-scan stream from its own capture block, which abuts its west
edge, and sends the image to the display path from its east edge. APB, the interrupt, both clocks,
both resets and the scan pins sit on the north edge. Supply comes in only through its M9 straps.
Everything here holds for release 1.5 of the block, and for its compact derivative and its speed
grade but for the figures of their own sections (`Compact derivative`_, `Speed grade`_). Each
figure names the run that gave it, and all of them are collected at the end, so that a later run
can replace them in one place.

Release 1.5
-----------

Release 1.5 lays out the block, the compact derivative and the speed grade again from synthesis,
with two repairs of the register access and one of the hand-off SDC:

* A register read that the core performed before a core reset, and whose acknowledge the bridge
  sees first, now completes with the value it read. It could complete with data 0 and no error
  before. Every other access rule of doc/interface.rst stands.
* The APB request payload is bounded to 1 ns from ``pclk`` to ``clk`` (see `Views`_ for the
  constraints).
* The hand-off SDC states the core clock's period as a number (see `Views`_).

What the SoC sees:

* Ports, registers, function, ID (0x54464D02), outlines, pin layers, places and order are
  unchanged. The block's and the speed grade's pins are release 1.2's and the compact
  derivative's release 1.3's, and ``make views`` compares each layout's pins with that list.
* Every mask changes, since each layout is built anew, and every view must be replaced: the GDS,
  the netlist and SPEF, the timing models, the SDC and the spare list. The block's layout is its
  own again, no longer release 1.1's with a change of the routing layers.
* Clock latency, port timing, power and IR drop are those of the new layouts, given in the
  figures at the end and in each configuration's section.

Compact derivative
------------------

``tfm_engine_compact`` is release 1.5's design in the smaller hard macro of release 1.3,
241.920 x 265.680 um (64,273 um2 against 80,610), for an SoC that wants the area. It has the same
module name, ports, registers, ID (0x54464D02), function, port budgets and clocking rules as the
block, and everything in this document holds for it but the figures that this section gives. Its
views are built by ``make CONFIG=compact views`` into ``build/compact/views/``, with the same file
names as the block's, and ``make CONFIG=compact views-check`` reads them back. A top uses either
macro, never a mix of the two sets of views. doc/compact.rst gives its floorplan.

What the SoC sees differently:

* The outline is 28.5 um narrower and 32.4 um lower. Orientations, edges and pin layers are the
  block's, and the A-scan pins keep their order and pitch.
* The west pins stand 32.4 um lower, at y = |c_west_low| to |c_west_high| um, so the capture block
  must line its pins up with the derivative's LEF or ``tfm_engine_west_pins.txt``, not with the
  block's. The east pins are at y = |c_east_low| to |c_east_high| um, as in the block, and the north
  pins span x = |c_north_low| to |c_north_high| um.
* The supply pins are 11 VDD and 11 VSS straps on M9, 1.6 um wide, VSS at x = 3.36 + 21.6 k um and
  VDD at x = 6.56 + 21.6 k um (k = 0 to 10), running from y = 2.151 um to the north edge of the
  core.
* The clock tree is the derivative's own. The stream port registers see a mean of |c_pin_mean_ss|
  (SS) and |c_pin_mean_ff| (FF) from the pin, which is what a top balances its capture and display
  trees to. The mean ``clk`` arrival at the registers is |c_clk_ss| at SS and |c_clk_ff| at FF, and
  the port registers lie within |c_port_skew| of it.
* The scan chains hold the same flops in another order: 15 ``clk`` chains of 1,475 flops, one of
  1,464 and the ``pclk`` chain of 83. Patterns must be generated from the derivative's netlist.
* The base layers carry their own spares: 1,392 cells in 116 clusters (1,160 gates, 116 flops,
  116 tie cells), all free, listed in ``tfm_engine_spares.txt``.
* The block's own IR drop is |c_ir_vdd| on VDD and |c_ir_vss| on VSS, so the SoC may lose at most
  |c_ir_left_vdd| and |c_ir_left_vss| at its straps. Power on the sustained workload is |c_power| per
  instance at TT (|c_power_macros| in the SRAMs, |c_power_clock| in the clock tree, |c_power_leak| of
  leakage).

Port timing of the derivative's views, from ``make CONFIG=compact views-check`` on the release 1.5
build of commit 56e020c, counted from the ``clk`` edge at the pin as in `Port timing`_:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - A-scan inputs, setup (worst)
     - -15.1
     - -15.2
     - -65.6
     - -65.6
   * - A-scan inputs, hold (worst)
     - 161.5
     - 161.6
     - 138.7
     - 138.9
   * - image_tready, setup
     - 77.0
     - 76.5
     - 5.2
     - 4.9
   * - image_tready, hold
     - 146.8
     - 147.0
     - 121.6
     - 120.7
   * - ascan_tready, clock to output, latest
     - 489.5
     - 489.1
     - 294.6
     - 294.4
   * - ascan_tready, clock to output, earliest
     - 409.9
     - 410.1
     - 253.5
     - 253.4
   * - image outputs, clock to output, latest
     - 552.3
     - 552.0
     - 327.3
     - 327.1
   * - image outputs, clock to output, earliest
     - 383.7
     - 384.1
     - 242.2
     - 242.3
   * - clk insertion, earliest sink
     - 216.1
     - 216.2
     - 150.7
     - 150.7
   * - clk insertion, latest sink
     - 301.2
     - 301.3
     - 213.5
     - 213.5
   * - clk mean at the stream port registers
     -
     - 260.6
     -
     - 181.4

The models agree with the flat block within 0.52 ps at SS and 0.87 ps at FF over all 210 figures
of each corner, ``image_tready`` hold included, and the shift-mode SDC read back flat at SS gives
+1,476.5 ps of setup and +41.0 ps of hold. Against the block, an A-scan beat may reach the pin
30.3 ps later at SS, ``ascan_tready`` changes 8.9 ps earlier and the image outputs up to 71.5 ps
later. The latest of them is ``image_tvalid``. Its flop drives about 56 um of wire to an INVx1,
which drives the rest to the pin's buffer, so the path takes 274 ps from the flop's clock pin to
the port against 187 ps in the block, where an INVx3 beside the flop drives the whole wire (path
reports by hand on each layout's hand-off netlist and SPEF at SS). With the trees balanced, the
capture block may spend 889 - 25 + 15.1 - 260.6 = 618.5 ps on clock to output and wire, and
``ascan_tready`` changes 489.5 - 260.6 = 228.9 ps after the capture block's own edge, which leaves
it 889 - 25 - 228.9 = 635.1 ps, both against the budget of 320 ps. The image outputs change
552.3 - 260.6 = 291.7 ps after the display path's own edge, which leaves it 572.3 ps against its
budget of 445 ps.

The derivative's port timing, pins, spares and scan chains come from the release 1.5 build of
commit 56e020c (views, views check and scan shift check on that build). Its mean clock arrival at
the registers, the port registers' spread from it, its IR drop and its power come from the closure
run of the whole sign-off on the same build (``runs/signoff.rst``, "Release 1.5").

Speed grade
-----------

``tfm_engine_fast`` is release 1.5's design with ``clk`` at 800 ps (1.25 GHz) in the block's
outline, for the instrument's high-end variant. It has the same module name, outline,
pins (each at release 1.2's coordinates, on the same edge and layer and in the same order), ports,
registers, ID (0x54464D02), function, port budgets and clocking rules as the block, so an SoC
floorplan built for the block takes it as it stands. Its layout, netlist, clock tree and timing are
its own. Its views are built by ``make CONFIG=fast views`` into ``build/fast/views/`` with the
block's file names, so ``tfm_engine_slow.lib`` and ``tfm_engine_fast.lib`` there are the speed
grade's SS and FF models and the suffix names the corner, not the speed grade. Keep each
configuration's views in a folder of its own, and never mix two sets in one top. ``make CONFIG=fast
views-check`` reads them back, and doc/fast.rst gives the timing plan.

What the SoC sees differently:

* The SoC's ``clk`` is 800 ps at the block's pin. The port budgets stay as absolute delays
  (``ascan_*`` 320 ps, ``image_*`` 445 ps, the rest 2.0 ns), so a capture block and a display path
  built for the block keep their share and the block's side takes the whole cut of the period.
* The clock tree is the speed grade's own. The stream port registers see a mean of 250.0 ps (SS)
  and 172.5 ps (FF) from the pin in the views check, against the block's |pin_mean_ss| and
  |pin_mean_ff|, which is what a top balances its capture and display trees to. A top built to the
  block's figures must move its trees by the difference. The mean ``clk`` arrival at the registers
  is 274.8 ps at SS and 185.7 ps at FF in the sign-off's clocks check (|clk_ss| and |clk_ff| in
  the block), and the port registers lie within 9.4 ps of it at SS and 8.8 ps at FF.
* The scan chains hold the same flops in another order: 15 ``clk`` chains of 1,475 flops, one of
  1,464 and the ``pclk`` chain of 83. Patterns must be generated from the speed grade's netlist.
* The base layers carry their own spares, on the block's grid: 2,108 cells in 176 clusters
  (1,760 gates, 172 flops, 176 tie cells), all free, listed in ``tfm_engine_spares.txt``.
* The speed grade's own static IR drop is 0.78% on VDD and 0.90% on VSS (estimate), against
  the block's |ir_vdd| and |ir_vss|, so the SoC may lose at most 1.22% and 1.10% up to the block's
  supply pins. Power on the sustained workload is 80.07 mW per instance at TT (estimate: 63.33 mW
  in the SRAMs with their fixed power, 6.55 mW in the clock tree, 1.58 mW of leakage), or 64.1 pJ
  per cycle, against 86.6 mW allowed.

Port timing of the speed grade's views, from ``make CONFIG=fast views-check`` on the release 1.5
build of commit 56e020c, counted from the ``clk`` edge at the pin as in `Port timing`_:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - A-scan inputs, setup (worst)
     - 0.1
     - 0.0
     - -53.6
     - -53.6
   * - A-scan inputs, hold (worst)
     - 157.7
     - 157.8
     - 129.0
     - 129.1
   * - image_tready, setup
     - -29.1
     - -28.9
     - -38.9
     - -38.8
   * - image_tready, hold
     - 192.7
     - 187.4
     - 138.8
     - 138.9
   * - ascan_tready, clock to output, latest
     - 437.6
     - 437.3
     - 269.5
     - 269.3
   * - ascan_tready, clock to output, earliest
     - 370.7
     - 371.0
     - 233.2
     - 233.2
   * - image outputs, clock to output, latest
     - 466.3
     - 466.0
     - 288.6
     - 288.4
   * - image outputs, clock to output, earliest
     - 357.0
     - 357.5
     - 230.0
     - 230.3
   * - clk insertion, earliest sink
     - 221.2
     - 221.2
     - 154.3
     - 154.4
   * - clk insertion, latest sink
     - 290.4
     - 290.6
     - 204.7
     - 204.7
   * - clk mean at the stream port registers
     -
     - 250.0
     -
     - 172.5

The models agree with the flat block within 0.40 ps at FF over all 210 figures, and within
0.50 ps at SS over 209 of them. The one figure beyond 2 ps is the hold of ``image_tready`` at SS,
which the model asks 5.3 ps more of than the flat block needs (192.7 against 187.4 ps). That is on
the safe side and within the check's 20 ps. Its worst flat path enters the skid buffer through
the B1 input of an AO32 (a path report by hand at SS), a cell with conditional arcs of the kind
described under `Port timing`_. The shift-mode SDC read back flat at SS gives +1,619.8 ps of setup
and +45.1 ps of hold. The stream paths inside the block are faster than the block's, because every
stage of the flow works them to the shorter period. With the trees balanced, the capture block may
spend 800 - 25 - 0.1 - 250.0 = 524.9 ps on clock to output and wire, and ``ascan_tready`` changes
437.6 - 250.0 = 187.6 ps after the capture block's own edge, which leaves it 800 - 25 - 187.6 =
587.4 ps, both against the budget of 320 ps.

The speed grade's port timing, pins, spares and scan chains come from the release 1.5 build of
commit 56e020c (views, views check and scan shift check on that build). Its mean clock arrival at
the registers, the port registers' spread from it, its IR drop and its power come from the closure
run of the whole sign-off on the same build (``runs/signoff.rst``, "Release 1.5").

Views
-----

Every view is built from the signed-off database by ``make views`` into ``build/flow/views/``.
The timing models are written one corner per session, because a session with both corners loaded
gives the fast model the slow clock-to-output. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tfm_engine.gds``
     - layout, merged with the standard cells (the kit's fakeram7 SRAMs have no layout, so their
       ten cells are empty)
   * - ``tfm_engine.lef``
     - abstract: pins, M9 supply straps, every layer blocked over the outline
   * - ``tfm_engine_slow.lib``, ``tfm_engine_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``tfm_engine.v``
     - netlist of the final layout, with its scan chains, clock tree and hold cells
   * - ``tfm_engine_slow.spef``, ``tfm_engine_fast.spef``
     - parasitics of the final layout (the kit has one set of extraction rules, so both hold the
       same extraction)
   * - ``tfm_engine_func.sdc``, ``tfm_engine_shift.sdc``
     - the block's constraints of each mode
   * - ``tfm_engine_west_pins.txt``
     - west-edge pins of the layout, south to north, with layer, position and width
   * - ``tfm_engine_spares.txt``
     - the 1,966 spare cells of the base layers, by name, cell, origin and orientation, each marked
       free, used or tie, for a later change of the metal layers (generated by
       ``flow/views.tcl``)

``make views`` also compares the west-edge pins of the layout with the committed order in
``flow/pins_west.txt`` and fails on any difference. ``make views-check`` reads the views back as
described under `Port timing`_.

The constraints of each mode are the committed ones with two changes. The committed SDC finds the
mean clock arrival of the layout through a helper of the sign-off machine, which the SoC does not
have, so the hand-off copy propagates the clocks itself and names the register that the helper
chose as the reference pin of every port budget. The committed SDC also takes the core clock's
period from the build (``CLOCK_PERIOD_PS``), and the hand-off copy states it as a number instead:
``create_clock -name clk -period 889`` for the block and the compact derivative, ``-period 800``
for the speed grade. A top-level session therefore needs no variable, and one of that name set for
its own use does not change the block's clock.

Two points matter when the models are used:

* The models' delay arcs (clock to output and the clock tree path) are nominal. The SoC's own 5%
  OCV derate on cell delays must reach the instances, as it does by default. Their setup and hold
  constraints already hold the block's derates, so a derate on timing checks would count them
  twice.
* The models were written from the functional SDC without its driving cells. A driving cell on
  the clock pin would otherwise be counted into every arc.

The router warns, while it writes each model, that path exceptions with ``-to`` or ``-through``
are left out. Those are the 2 ns bound on ``scan_out``, the 1 ns bound on the APB request payload
and the hold cuts between ``clk`` and ``pclk``. None of them lies on a path between a stream port and a register, so the stream arcs are
unaffected.

Floorplan
---------

Orientation
~~~~~~~~~~~

Each instance must face its capture block with its west edge. Two orientations keep the A-scan
pins in their committed order from south to north:

* ``R0``, with the capture block to the west of the instance,
* ``MY``, with the capture block to the east of the instance, whose west edge is then on that side.

``MX`` and ``R180`` reverse the pin order, and ``R90`` and ``R270`` put the M4 pins on a
horizontal edge, so none of them can abut the capture block. The views check places the two
instances as ``R0`` and ``MY``, with the display path between them, and checks that every A-scan
pin of each lies on the edge facing its capture block, in the committed order.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span
   * - west
     - M4
     - ``ascan_tdata[0]`` to ``[63]``, ``ascan_tvalid``, ``ascan_tlast``, ``ascan_tuser``,
       ``ascan_tready``, in that order from south to north
     - y = |west_low| to |west_high| um
   * - east
     - M4
     - ``image_tdata``, ``image_tvalid``, ``image_tlast``, ``image_tuser``, ``image_tready``
     - y = |east_low| to |east_high| um
   * - north
     - M7
     - APB, ``irq``, ``pclk``, ``presetn`` and the APB scan pins at the west end, then ``clk``,
       ``scan_en`` and ``rst_n``, then ``scan_in[i]`` and ``scan_out[i]`` in pairs, chain 0 at
       the west end
     - x = |north_low| to |north_high| um

The west pins stand on a pitch of |west_pitch| um, each |west_width| um wide and 0.24 um deep from
the edge, so the capture block must put its pins at the same heights. ``tfm_engine_west_pins.txt``
gives the height of each, and the LEF gives every pin's shape.

Halo and keep-outs
~~~~~~~~~~~~~~~~~~

The block keeps its cells, taps and straps at least 2.15 um inside its outline, so no halo is
needed for its own sake and the capture block can abut the west edge directly. The LEF blocks
every layer from M1 to M9 over the whole outline. The SoC therefore routes nothing across the
block, and reaches the north pins on M7 and the east pins on M4 from outside the outline.

Power
-----

The supply pins are 13 VDD and 13 VSS straps on M9, each 1.6 um wide and running from y = 2.151
to 295.929 um. Each net repeats every 21.6 um, VSS at x = 3.36 + 21.6 k um and VDD at
x = 6.56 + 21.6 k um (k = 0 to 12) in the block's own coordinates. The SoC's M9 straps must land
on them. In an ``MY`` instance each VSS strap lies east of its VDD strap instead of west, so the
top grid over that instance follows the mirrored order. The views check places ``u_probe0`` at
x = 60 um, whose first straps fall at 63.36 (VSS) and 66.56 um (VDD), and the mirrored
``u_probe1`` at x = 370.432 um, whose first straps fall at 373.504 (VDD) and 376.704 um (VSS).

The block's own static IR drop in the sign-off run was |ir_vdd| on VDD and |ir_vss| on VSS, with
the supply ideal at every M9 strap. The SoC's drop up to those straps adds to it. For the two
together to stay within the specification's 2% per rail, the SoC may lose at most |ir_left_vdd| on
VDD and |ir_left_vss| on VSS at the straps of each instance.

On the sustained workload the sign-off run gives |power| per instance at TT, |power_macros| of it
in the SRAMs, |power_clock| in the clock tree and |power_leak| of leakage.

Clocks
------

The capture block and the display path exchange their streams with the block without
resynchronizers, so the SoC builds their ``clk`` trees to the block's own latency. The sign-off run
gives the mean ``clk`` arrival over the block's registers, from which the port budgets count, as
|clk_ss| at SS and |clk_ff| at FF, and every register on a port path lies within |clk_skew_ss|
(SS) and |clk_skew_ff| (FF) of it. These arrivals count from an ideal clock that drives the ``clk``
pin through a BUFx2, as the block's SDC assumes. From the pin itself, with a 30 ps edge, the
stream port registers alone see a mean of |pin_mean_ss| at SS and |pin_mean_ff| at FF (views
check). The SoC's tree should therefore reach the capture block's and the display path's
registers that much later than it reaches the block's ``clk`` pin. The clock tree path of the
timing models spans the earliest and the latest sink, SRAM clock pins included, and is not the
figure to balance to.

Since release 1.1 each SRAM is clocked through a clock gate of its own, enabled by its chip
enable, and corner fetch and image out sit behind unit gates. None of this shows at the ports.
The SRAM gates hang on the block's own tree, which still presents one buffer at the ``clk`` pin,
and the image stream's registers, now behind the out gate, are balanced with the rest. Every port
budget is timed from that mean arrival, which differs from one layout to the next, so a top must
be balanced to the figures of the release that it takes. The gating is functional only: with
``scan_en`` at 1 every SRAM and unit clock runs.

``pclk`` reaches the APB registers at |pclk_ss| (SS) and |pclk_ff| (FF) in the sign-off run, within
|pclk_skew_ss| and |pclk_skew_ff| of the mean. ``clk`` and ``pclk`` are asynchronous, and every
crossing between them is inside the block.

Port timing
-----------

Every stream input lands in a flop next to its pin and every stream output leaves from one. The
budgets outside the block count from the mean clock arrival at the registers on both sides, so
they hold once the trees are balanced as above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside
     - Registers behind the pins
   * - ``ascan_tdata``, ``ascan_tvalid``, ``ascan_tlast``, ``ascan_tuser``
     - west
     - 320 ps
     - ``u_capture.beat_data``, ``beat_valid``, ``beat_last``, ``beat_user``
   * - ``ascan_tready``
     - west
     - 320 ps
     - ``u_capture.ascan_tready``
   * - ``image_tdata``, ``image_tvalid``, ``image_tlast``, ``image_tuser``
     - east
     - 445 ps
     - ``u_image_out.image_tdata``, ``image_tvalid``, ``image_tlast``, ``image_tuser``
   * - ``image_tready``
     - east
     - 445 ps
     - load enables of those four and of the skid buffer ``u_image_out.skid_*`` (70 registers)
   * - APB inputs
     - north
     - 2.0 ns of ``pclk``
     - ``u_apb_bridge``
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - north
     - 2.0 ns of ``pclk``
     - ``u_apb_bridge.prdata``, ``pready``, ``pslverr``, ``irq``
   * - ``rst_n``, ``presetn``
     - north
     - 2.0 ns to the first synchronizer stage
     - ``u_reset_sync``
   * - ``scan_in``, ``scan_out``, ``scan_apb_in``, ``scan_apb_out``
     - north
     - 2.0 ns in ``func``, 2.0 ns of the 10 ns shift clock in ``shift``
     - the first and last flop of each chain

``make views-check`` reads the LEF and each timing model with the kit at a trial top of two
instances, and times the hand-off netlist, SPEF and functional SDC flat at the same corner, one
corner a session, in OpenROAD, whose timer the sign-off uses. Both sides see a 30 ps clock edge and
15 ps data edges at the pins in place of the SDC's driving cells, the loads of the block's SDC and
5% OCV on delays. Every figure counts from the ``clk`` edge at the block's own pin. A setup or hold
figure is how long the data must be stable before or after that edge, and clock to output is when
the output changes after it. The table shows the worst port of each group.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - A-scan inputs, setup (worst)
     - 15.2
     - 15.1
     - -52.4
     - -52.4
   * - A-scan inputs, hold (worst)
     - 142.0
     - 142.0
     - 128.7
     - 128.8
   * - image_tready, setup
     - 86.9
     - 87.1
     - 1.3
     - 1.3
   * - image_tready, hold
     - 150.3
     - 149.6
     - 124.5
     - 124.5
   * - ascan_tready, clock to output, latest
     - 498.4
     - 498.0
     - 299.8
     - 299.6
   * - ascan_tready, clock to output, earliest
     - 417.5
     - 417.6
     - 257.4
     - 257.5
   * - image outputs, clock to output, latest
     - 480.8
     - 480.6
     - 293.6
     - 293.5
   * - image outputs, clock to output, earliest
     - 382.5
     - 382.9
     - 243.1
     - 243.2
   * - clk insertion, earliest sink
     - 230.2
     - 230.2
     - 157.5
     - 157.5
   * - clk insertion, latest sink
     - 297.7
     - 297.8
     - 208.7
     - 208.8
   * - clk mean at the stream port registers
     -
     - 260.9
     -
     - 182.5

The model and the flat block agree to within |model_gap_ss| at SS and |model_gap_ff| at FF over
all 210 figures of each corner, so no figure of the block lies beyond 2 ps. The check fails beyond
2 ps, except on the safe side, where it allows 20 ps, because the router that writes the model can
take a faster conditional arc of a cell on a hold path than the sign-off's timer does, and so ask
more hold than the block needs. The model's clock insertion is given in the table with the top's
derate applied (x 0.95 for the earliest sink, x 1.05 for the latest). Without the top's derate the model's clock to output would read 5% too narrow on each
side, about 27 ps at SS, which would hide hold misses at the capture block. The trial top's
timer gave no warning while it read the views. The only warnings held back are those of the kit's
own SIMPLE libraries, which put timing groups on output pins (STA-1212). The shift-mode SDC read
back flat at SS gives a worst setup slack of |shift_setup| and a worst hold slack of |shift_hold|,
against |so_shift_setup| and |so_shift_hold| in the sign-off run.

As an example, with the trees balanced at SS the capture block's registers see ``clk``
|pin_mean_ss| after the block's pin. An A-scan beat launched there must reach the pin 15.2 ps
before the next edge at the pin, so the capture block may spend up to 889 - 25 - 15.2 - 260.9 =
587.9 ps on clock to output and wire, against its budget of 320 ps, before the variation of its
own tree. In the other direction ``ascan_tready`` changes 498.4 - 260.9 = 237.5 ps after the
capture block's own edge, which leaves it 626.5 ps against the same budget.

The flat figures come from the flow's own extraction, which is also the hand-off SPEF. The
sign-off run extracts the layout again with its own via resistances, and its port slacks differ
from those of the hand-off SPEF by up to 10 ps at SS and 7 ps at FF, in both directions. That
comparison was made by hand on the views of commit 80d5b0b, an earlier layout, and has not been
repeated on release 1.5's. It is not part of ``make views-check``. The worst port slacks of the
sign-off run are the ones that count.

Resets
------

Both resets are active low, asserted asynchronously by the SoC, and synchronized inside the block
by two flops in their own domain, after which each acts as a synchronous reset. Both clocks must
therefore run while a reset is asserted. A reset takes effect on the third rising edge of its clock
after the pin falls, and the domain leaves reset on the second or third edge after the pin rises.

Core reset alone (``rst_n``)
   The frame in progress is abandoned and every ``clk`` register returns to its reset value, the
   geometry working set and the knots included. ``ascan_tready`` and ``image_tvalid`` are 0, so
   the capture block holds its beat and no image beat is taken. Every APB access that the bridge
   starts or waits on once it sees the core reset ends at once with ``pslverr`` 1 and read data 0.
   One that the core performed before its reset, and whose acknowledge the bridge sees first,
   completes normally, a read with the value that it read. ``irq`` falls within 4 ``pclk`` cycles.
   The SRAMs keep their contents, which the next frame overwrites.

APB reset alone (``presetn``)
   The bridge drops its request and holds ``pready``, ``pslverr``, ``prdata`` and ``irq`` at 0. An
   access cut off by the reset gets no response. The core finishes a register access that it had
   already seen, and the frame, the registers and the interrupt state are not touched.

The SoC must keep this order:

#. Assert both resets at power-up, in any order, with both clocks running.
#. Hold each reset low for at least 8 ``pclk`` cycles (40 ns), so that the other domain sees it
   and the bridge can withdraw a request before the core leaves reset. This holds for a reset of
   one domain alone too.
#. Release them in either order.
#. Start APB accesses once the core is out of reset. An access up to 3 ``pclk`` cycles after the
   core has left reset, or before ``rst_n`` rises, ends with ``pslverr`` and can be repeated.

The full behaviour of each reset is in :doc:`interface`.

APB and interrupt
-----------------

The APB slave follows APB3 without ``pprot`` and ``pstrb``, runs on ``pclk`` (5 ns) and adds wait
states through ``pready``. Every access is a full 32-bit word at a word address of the 12-bit
``paddr``. At the nominal clock periods an access has 4 wait states, or 5 when a synchronizer
takes an extra cycle. Reads have no side effects. The register map is in :doc:`interface`.

``irq`` is an active-high level from a ``pclk`` flop. It is 1 while any bit of IRQ_STATUS is set
together with the same bit of IRQ_ENABLE (frame done, stream error, uncorrectable A-scan read).
After a change of either register, ``irq`` changes on the third ``pclk`` edge after the ``clk`` edge
that follows the change, or on the fourth where a synchronizer takes an extra cycle. The handler
clears the bits by writing 1 to them.

Scan
----

Every register is a scan flop. The chains are stitched by location after placement, and ASAP7's
flops have only an inverted output, so each chain inverts its data at every flop. A chain of even
length (chain 15) therefore passes its data through uninverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 16
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - |chain_long| flops (chains 0 to 14) and |chain_short| (chain 15)
   * - 1
     - ``pclk``
     - ``scan_apb_in`` to ``scan_apb_out``
     - |chain_apb| flops

``scan_en`` at 1 selects every scan input and opens every clock gate through its test enable. It
reaches about 23,700 pins through a buffer tree and is not timed, so it must settle before the
shift clocks start. In shift mode both clocks run at 100 MHz from separate tester pins, and no
chain crosses between them. In functional mode ``scan_en`` must be 0. The chain lengths were
confirmed by shifting through every chain of the routed netlist (scan shift check).

The SRAMs are not on the chains. In shift their clock gates are open and the banks are written
with chain data, so their contents are undefined after scan. In a capture cycle a bank whose chip
enable bit is 1 is read, and the registers that load its read data (the corner registers of
corner fetch, the lanes' A-scan words and the accumulator's read word) then hold a value that
pattern generation cannot predict. Those registers must be masked on the chains after a capture.
The spare flops are not on the chains.

Estimates
---------

The ten SRAMs have typical-only timing and power views, and their power comes from those views and
from the specification's figures (5 mW for each A-scan bank, 3 mW for each delay bank and 6 mW for
each image bank). The figures that rest on them are estimates: the power and its share in the
SRAMs, the IR drop, and the slack of the internal paths through the SRAMs, which carry a 10% derate
for that reason. No port figure of this document passes through an SRAM.

Figures and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - mean ``clk`` arrival at the registers, SS and FF
     - |clk_ss|, |clk_ff|
     - sign-off
   * - port registers from that mean, SS and FF
     - within |clk_skew_ss|, |clk_skew_ff|
     - sign-off
   * - mean ``pclk`` arrival, SS and FF
     - |pclk_ss|, |pclk_ff|
     - sign-off
   * - APB registers from that mean, SS and FF
     - within |pclk_skew_ss|, |pclk_skew_ff|
     - sign-off
   * - static IR drop, VDD and VSS
     - |ir_vdd|, |ir_vss|
     - sign-off (estimate)
   * - power on the sustained workload, at TT
     - |power| (|power_macros| in the SRAMs, |power_clock| clock, |power_leak| leakage)
     - sign-off (estimate)
   * - mean ``clk`` at the stream port registers from the pin, SS and FF
     - |pin_mean_ss|, |pin_mean_ff|
     - views check
   * - largest model against flat difference, SS and FF
     - |model_gap_ss|, |model_gap_ff|
     - views check
   * - shift mode, worst setup and hold slack at SS, flat
     - |shift_setup|, |shift_hold|
     - views check
   * - shift mode, worst setup and hold slack at SS
     - |so_shift_setup|, |so_shift_hold|
     - sign-off
   * - west pins, first and last centre, pitch, width
     - |west_low|, |west_high|, |west_pitch|, |west_width| um
     - views
   * - scan chains
     - 15 of |chain_long|, one of |chain_short|, one of |chain_apb| flops
     - scan shift check

The runs:

* sign-off: the closure run of the whole sign-off on the release 1.5 build of commit 56e020c,
  which ended SIGNOFF PASS (``runs/signoff.rst``, "Release 1.5"),
* views: ``make views`` on the release 1.5 build of commit 56e020c,
* views check: ``make views-check`` on the same build, which also prints the port timing table,
* scan shift check: ``make scanshift`` on the routed netlist of the same build.

.. |clk_ss| replace:: 282.1 ps
.. |clk_ff| replace:: 189.1 ps
.. |clk_skew_ss| replace:: 5.7 ps
.. |clk_skew_ff| replace:: 7.6 ps
.. |pclk_ss| replace:: 95.4 ps
.. |pclk_ff| replace:: 56.9 ps
.. |pclk_skew_ss| replace:: 1.6 ps
.. |pclk_skew_ff| replace:: 1.7 ps
.. |ir_vdd| replace:: 0.74% (5.2 mV)
.. |ir_vss| replace:: 0.85% (6.0 mV)
.. |ir_left_vdd| replace:: 1.26%
.. |ir_left_vss| replace:: 1.15%
.. |power| replace:: 76.4 mW
.. |power_macros| replace:: 61.5 mW
.. |power_clock| replace:: 5.8 mW
.. |power_leak| replace:: 1.5 mW
.. |pin_mean_ss| replace:: 260.9 ps
.. |pin_mean_ff| replace:: 182.5 ps
.. |model_gap_ss| replace:: 0.75 ps
.. |model_gap_ff| replace:: 0.20 ps
.. |shift_setup| replace:: 1494.5 ps
.. |shift_hold| replace:: 41.4 ps
.. |so_shift_setup| replace:: 1497.7 ps
.. |so_shift_hold| replace:: 20.8 ps
.. |west_low| replace:: 136.956
.. |west_high| replace:: 201.276
.. |west_pitch| replace:: 0.960
.. |west_width| replace:: 0.024
.. |east_low| replace:: 180.828
.. |east_high| replace:: 194.268
.. |north_low| replace:: 4.432
.. |north_high| replace:: 262.864
.. |chain_long| replace:: 1,475
.. |chain_short| replace:: 1,464
.. |chain_apb| replace:: 83
.. |c_west_low| replace:: 104.556
.. |c_west_high| replace:: 168.876
.. |c_east_low| replace:: 180.828
.. |c_east_high| replace:: 194.268
.. |c_north_low| replace:: 4.432
.. |c_north_high| replace:: 234.064
.. |c_clk_ss| replace:: 281.3 ps
.. |c_clk_ff| replace:: 190.3 ps
.. |c_port_skew| replace:: 5.8 ps (SS) and 5.0 ps (FF)
.. |c_pin_mean_ss| replace:: 260.6 ps
.. |c_pin_mean_ff| replace:: 181.4 ps
.. |c_ir_vdd| replace:: 0.87% (6.1 mV)
.. |c_ir_vss| replace:: 0.87% (6.1 mV)
.. |c_ir_left_vdd| replace:: 1.13%
.. |c_ir_left_vss| replace:: 1.13%
.. |c_power| replace:: 76.0 mW
.. |c_power_macros| replace:: 61.5 mW
.. |c_power_clock| replace:: 5.5 mW
.. |c_power_leak| replace:: 1.5 mW
