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

``tfm_engine_compact`` (release 1.3) is release 1.2's design in a smaller hard macro of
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
* The clock tree is the derivative's own. The mean ``clk`` arrival at the registers is |c_clk_ss| at
  SS and |c_clk_ff| at FF, the port registers lie within |c_port_skew| of it, and the stream port
  registers see a mean of |c_pin_mean_ss| (SS) and |c_pin_mean_ff| (FF) from the pin, which is what a
  top balances its capture and display trees to.
* The scan chains hold the same flops in another order: 15 ``clk`` chains of 1,475 flops, one of
  1,464 and the ``pclk`` chain of 83. Patterns must be generated from the derivative's netlist.
* The base layers carry their own spares: 1,455 cells in 121 clusters (1,210 gates, 124 flops,
  121 tie cells), all free, listed in ``tfm_engine_spares.txt``.
* The block's own IR drop is |c_ir_vdd| on VDD and |c_ir_vss| on VSS, so the SoC may lose at most
  |c_ir_left_vdd| and |c_ir_left_vss| at its straps. Power on the sustained workload is |c_power| per
  instance at TT (|c_power_macros| in the SRAMs, |c_power_clock| in the clock tree, |c_power_leak| of
  leakage).

Port timing of the derivative's views, from ``make CONFIG=compact views-check`` on the closure
layout, counted from the ``clk`` edge at the pin as in `Port timing`_:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - A-scan inputs, setup (worst)
     - -2.3
     - -2.5
     - -60.6
     - -60.6
   * - A-scan inputs, hold (worst)
     - 150.9
     - 151.1
     - 133.0
     - 133.1
   * - image_tready, setup
     - 75.4
     - 75.0
     - -7.6
     - -7.8
   * - image_tready, hold
     - 139.0
     - 139.0
     - 121.1
     - 121.1
   * - ascan_tready, clock to output, latest
     - 511.0
     - 510.6
     - 299.3
     - 299.1
   * - ascan_tready, clock to output, earliest
     - 425.8
     - 426.1
     - 257.2
     - 257.3
   * - image outputs, clock to output, latest
     - 487.7
     - 487.4
     - 290.5
     - 290.3
   * - image outputs, clock to output, earliest
     - 392.1
     - 392.5
     - 244.6
     - 244.8
   * - clk insertion, earliest sink
     - 230.0
     - 230.1
     - 161.8
     - 161.8
   * - clk insertion, latest sink
     - 293.5
     - 293.7
     - 206.7
     - 206.8
   * - clk mean at the stream port registers
     -
     - 266.6
     -
     - 184.0

The models agree with the flat block within 0.60 ps at SS and 0.30 ps at FF over all 210 figures
of each corner, ``image_tready`` hold included, and the shift-mode SDC read back flat at SS gives
+1,666.3 ps of setup and +29.7 ps of hold. Against the block, an A-scan beat may reach the pin
3.6 ps later at SS, and ``ascan_tready`` changes 28.4 ps later. Its flop stands in the lane
channel across A-scan bank 0 from the pins, as in the block, but its clock arrives 7.6 ps later and
an INVx1 instead of an INVx2 drives the 6.1 fF wire to the pin's buffer, 21.8 ps slower from the
flop to the pin (the flow's extraction of both layouts at SS). With the trees balanced, the capture block may spend
889 - 25 + 2.3 - 266.6 = 599.7 ps on clock to output and wire, and ``ascan_tready`` changes
511.0 - 266.6 = 244.4 ps after the capture block's own edge, which leaves it 889 - 25 - 244.4 =
619.6 ps, both against the budget of 320 ps.

The derivative's figures come from its closure run (``runs/signoff.rst``, "Release 1.3") and the
views check on the same layout, on commit |c_commit|.

Speed grade
-----------

``tfm_engine_fast`` (release 1.4) is release 1.2's design with ``clk`` at 800 ps (1.25 GHz) in the
block's outline, for the instrument's high-end variant. It has the same module name, outline,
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
* The clock tree is the speed grade's own. The mean ``clk`` arrival at the registers is 296.7 ps
  at SS and 198.6 ps at FF in the sign-off's clocks check (280.4 and 189.8 ps in release 1.2), the
  port registers lie within 4.3 ps of it at SS and 4.6 ps at FF, and the stream port registers
  see a mean of 270.2 ps (SS) and 185.5 ps (FF) from the pin in the views check, which is what a
  top balances its capture and display trees to. A top built to release 1.2's figures
  must move its trees by the difference.
* The scan chains hold the same flops in another order: 15 ``clk`` chains of 1,475 flops, one of
  1,464 and the ``pclk`` chain of 83. Patterns must be generated from the speed grade's netlist.
* The base layers carry their own spares, on release 1.1's grid: 2,027 cells in 169 clusters
  (1,690 gates, 168 flops, 169 tie cells), all free, listed in ``tfm_engine_spares.txt``.
* The speed grade's own static IR drop is 0.78% on VDD and 0.96% on VSS (estimate), against
  0.76% and 0.85% in release 1.2, so the SoC may lose at most 1.22% and 1.04% up to the block's
  supply pins. Power on the sustained workload is 80.51 mW per instance at TT (estimate: 63.33 mW
  in the SRAMs with their fixed power, 6.85 mW in the clock tree, 1.63 mW of leakage), or 64.4 pJ
  per cycle, against 86.6 mW allowed.

Port timing of the speed grade's views, from ``make CONFIG=fast views-check`` on the closure
layout, counted from the ``clk`` edge at the pin as in `Port timing`_:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - A-scan inputs, setup (worst)
     - -13.1
     - -13.2
     - -64.8
     - -64.8
   * - A-scan inputs, hold (worst)
     - 161.4
     - 161.6
     - 135.4
     - 135.6
   * - image_tready, setup
     - -14.7
     - -14.9
     - -42.6
     - -42.6
   * - image_tready, hold
     - 196.0
     - 195.8
     - 144.8
     - 144.8
   * - ascan_tready, clock to output, latest
     - 470.1
     - 469.8
     - 284.5
     - 284.3
   * - ascan_tready, clock to output, earliest
     - 398.5
     - 398.8
     - 246.0
     - 246.1
   * - image outputs, clock to output, latest
     - 477.3
     - 477.3
     - 293.4
     - 293.3
   * - image outputs, clock to output, earliest
     - 374.9
     - 375.2
     - 241.2
     - 241.5
   * - clk insertion, earliest sink
     - 230.6
     - 230.8
     - 160.4
     - 160.5
   * - clk insertion, latest sink
     - 304.6
     - 304.8
     - 211.4
     - 211.5
   * - clk mean at the stream port registers
     -
     - 270.2
     -
     - 185.5

The models agree with the flat block within 0.70 ps at SS and 0.30 ps at FF over all 210 figures
of each corner, and the shift-mode SDC read back flat at SS gives +1,620.7 ps of setup and
+34.0 ps of hold. The stream paths inside the block are faster than release 1.2's, because the
repair worked them to the shorter period. With the trees balanced, the capture block may spend
800 - 25 + 13.1 - 270.2 = 517.9 ps on clock to output and wire, and ``ascan_tready`` changes
470.1 - 270.2 = 199.9 ps after the capture block's own edge, which leaves it 800 - 25 - 199.9 =
575.1 ps, both against the budget of 320 ps.

The speed grade's figures come from its closure run (``runs/signoff.rst``, "Release 1.4") and the
views check on the same layout, on commit 875adf1.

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
budget is timed from the same mean arrival as before, and that mean moved from 295.6 ps to
|clk_ss| at SS and from 198.8 ps to |clk_ff| at FF, so a top built to release 1.0's figures
must take the new ones. The gating is functional only: with ``scan_en`` at 1 every SRAM and unit
clock runs.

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
     - 1.3
     - 1.3
     - -60.1
     - -60.1
   * - A-scan inputs, hold (worst)
     - 171.1
     - 171.1
     - 139.0
     - 139.1
   * - image_tready, setup
     - 84.8
     - 84.7
     - -5.3
     - -5.3
   * - image_tready, hold
     - 134.9
     - 119.8
     - 122.4
     - 114.5
   * - ascan_tready, clock to output, latest
     - 482.6
     - 482.2
     - 286.4
     - 286.2
   * - ascan_tready, clock to output, earliest
     - 404.8
     - 405.0
     - 246.3
     - 246.4
   * - image outputs, clock to output, latest
     - 484.0
     - 483.9
     - 293.2
     - 293.0
   * - image outputs, clock to output, earliest
     - 386.5
     - 386.8
     - 245.3
     - 245.4
   * - clk insertion, earliest sink
     - 223.9
     - 223.9
     - 151.8
     - 151.8
   * - clk insertion, latest sink
     - 295.9
     - 296.0
     - 203.9
     - 203.9
   * - clk mean at the stream port registers
     -
     - 260.5
     -
     - 181.9

The model and the flat block agree to within |model_gap_ss| at SS and |model_gap_ff| at FF over
209 of the 210 figures of each corner. The check fails beyond 2 ps, except on the safe side, where
it allows 20 ps. The one figure beyond 2 ps is the hold of ``image_tready``, which the model asks
|tready_hold_ss| more of at SS and |tready_hold_ff| at FF than the flat block needs, because the
router that writes the model takes a faster conditional arc of one cell on that path than the
sign-off's timer does. The model's clock insertion is
given in the table with the top's derate applied (x 0.95 for the earliest sink, x 1.05 for the
latest). Without the top's derate the model's clock to output would read 5% too narrow on each
side, about 27 ps at SS, which would hide hold misses at the capture block. The trial top's
timer gave no warning while it read the views. The only warnings held back are those of the kit's
own SIMPLE libraries, which put timing groups on output pins (STA-1212). The shift-mode SDC read
back flat at SS gives a worst setup slack of |shift_setup| and a worst hold slack of |shift_hold|,
against |so_shift_setup| and |so_shift_hold| in the sign-off run.

As an example, with the trees balanced at SS the capture block's registers see ``clk``
|pin_mean_ss| after the block's pin. An A-scan beat launched there must reach the pin 1.3 ps
before the next edge at the pin, so the capture block may spend up to 889 - 25 - 1.3 - 260.5 =
602.2 ps on clock to output and wire, against its budget of 320 ps, before the variation of its
own tree. In the other direction ``ascan_tready`` changes 482.6 - 260.5 = 222.1 ps after the
capture block's own edge, which leaves it 641.9 ps against the same budget.

The flat figures come from the flow's own extraction, which is also the hand-off SPEF. The
sign-off run extracts the layout again with its own via resistances, and its port slacks differ
from those of the hand-off SPEF by up to 10 ps at SS and 7 ps at FF, in both directions (a
comparison made by hand on the 80d5b0b views, not part of ``make views-check``). The worst port
slacks of the sign-off run are the ones that count.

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

Every register is a scan flop, or a spare flop with a scan multiplexer in front of it. The chains
are stitched by location after placement, and ASAP7's flops have only an inverted output, so each
chain inverts its data at every flop. The three STREAM_CAUSE registers of release 1.2 are spare
flops whose multiplexers (an AO22 with ``scan_en`` and its inverse) take the chain, two of them on
chain 2 and one on chain 3, between the registers that runs/eco.rst names.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 16
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - |chain_long| flops (13 chains), |chain_2|, |chain_3| and |chain_short| (chains 2, 3
       and 15)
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
The spare flops that no change has used are not on the chains.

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
     - 13 of |chain_long|, one each of |chain_2|, |chain_3| and |chain_short|, one of |chain_apb|
       flops
     - scan shift check

The runs, all on the layout of the release 1.2 closure run on commit c73dee6:

* sign-off: the closure run of the whole sign-off, which ended SIGNOFF PASS (``runs/signoff.rst``),
* views: ``make views``,
* views check: ``make views-check``, which also prints the port timing table,
* scan shift check: ``make scanshift`` on the routed netlist (``runs/own-checks.rst``).

.. |clk_ss| replace:: 280.4 ps
.. |clk_ff| replace:: 189.8 ps
.. |clk_skew_ss| replace:: 7.5 ps
.. |clk_skew_ff| replace:: 6.5 ps
.. |pclk_ss| replace:: 111.1 ps
.. |pclk_ff| replace:: 72.7 ps
.. |pclk_skew_ss| replace:: 2.0 ps
.. |pclk_skew_ff| replace:: 1.5 ps
.. |ir_vdd| replace:: 0.76% (5.3 mV)
.. |ir_vss| replace:: 0.85% (6.0 mV)
.. |ir_left_vdd| replace:: 1.24%
.. |ir_left_vss| replace:: 1.15%
.. |power| replace:: 76.6 mW
.. |power_macros| replace:: 61.5 mW
.. |power_clock| replace:: 6.0 mW
.. |power_leak| replace:: 1.5 mW
.. |pin_mean_ss| replace:: 260.5 ps
.. |pin_mean_ff| replace:: 181.9 ps
.. |model_gap_ss| replace:: 0.50 ps
.. |model_gap_ff| replace:: 0.30 ps
.. |tready_hold_ss| replace:: 15.1 ps
.. |tready_hold_ff| replace:: 7.9 ps
.. |shift_setup| replace:: 1560.6 ps
.. |shift_hold| replace:: 42.1 ps
.. |so_shift_setup| replace:: 1558.1 ps
.. |so_shift_hold| replace:: 25.2 ps
.. |west_low| replace:: 136.956
.. |west_high| replace:: 201.276
.. |west_pitch| replace:: 0.960
.. |west_width| replace:: 0.024
.. |east_low| replace:: 180.828
.. |east_high| replace:: 194.268
.. |north_low| replace:: 4.432
.. |north_high| replace:: 262.864
.. |chain_long| replace:: 1,475
.. |chain_short| replace:: 1,461
.. |chain_2| replace:: 1,477
.. |chain_3| replace:: 1,476
.. |chain_apb| replace:: 83
.. |c_west_low| replace:: 104.556
.. |c_west_high| replace:: 168.876
.. |c_east_low| replace:: 180.828
.. |c_east_high| replace:: 194.268
.. |c_north_low| replace:: 4.432
.. |c_north_high| replace:: 234.064
.. |c_clk_ss| replace:: 284.4 ps
.. |c_clk_ff| replace:: 191.8 ps
.. |c_port_skew| replace:: 5.6 ps (SS) and 5.0 ps (FF)
.. |c_pin_mean_ss| replace:: 266.6 ps
.. |c_pin_mean_ff| replace:: 184.0 ps
.. |c_ir_vdd| replace:: 0.84% (5.8 mV)
.. |c_ir_vss| replace:: 0.80% (5.6 mV)
.. |c_ir_left_vdd| replace:: 1.16%
.. |c_ir_left_vss| replace:: 1.20%
.. |c_power| replace:: 76.0 mW
.. |c_power_macros| replace:: 61.5 mW
.. |c_power_clock| replace:: 5.6 mW
.. |c_power_leak| replace:: 1.5 mW
.. |c_commit| replace:: a1b3bea
