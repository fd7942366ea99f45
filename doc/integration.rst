Integration notes
=================

``tfm_engine`` is a hard macro of 270.432 x 298.080 um that the SoC places twice, once for each
probe port. Each instance takes the A-scan stream from its own capture block, which abuts its west
edge, and sends the image to the display path from its east edge. APB, the interrupt, both clocks,
both resets and the scan pins sit on the north edge. Supply comes in only through its M9 straps.
Everything here holds for the layout of commit c929f24, the closure run's, which release 1.0 hands
over. Each figure names the run on that layout
that gave it, and all of them are collected at the end, so that a later run can replace them in
one place.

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

``make views`` also compares the west-edge pins of the layout with the committed order in
``flow/pins_west.txt`` and fails on any difference. ``make views-check`` reads the views back as
described under `Port timing`_.

The constraints of each mode are the committed ones with one change. The committed SDC finds the
mean clock arrival of the layout through a helper of the sign-off machine, which the SoC does not
have, so the hand-off copy propagates the clocks itself and names the register that the helper
chose as the reference pin of every port budget.

Two points matter when the models are used:

* The models' delay arcs (clock to output and the clock tree path) are nominal. The SoC's own 5%
  OCV derate on cell delays must reach the instances, as it does by default. Their setup and hold
  constraints already hold the block's derates, so a derate on timing checks would count them
  twice.
* The models were written from the functional SDC without its driving cells. A driving cell on
  the clock pin would otherwise be counted into every arc.

The router warns, while it writes each model, that path exceptions with ``-to`` or ``-through``
are left out. Those are the 2 ns bound on ``scan_out`` and the hold cuts between ``clk`` and
``pclk``. None of them lies on a path between a stream port and a register, so the stream arcs are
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
     - 42.2
     - 42.1
     - -45.7
     - -45.8
   * - A-scan inputs, hold (worst)
     - 157.6
     - 157.7
     - 136.8
     - 136.8
   * - image_tready, setup
     - 72.1
     - 71.8
     - -3.5
     - -3.5
   * - image_tready, hold
     - 132.7
     - 132.8
     - 117.3
     - 117.3
   * - ascan_tready, clock to output, latest
     - 565.1
     - 564.9
     - 326.1
     - 326.0
   * - ascan_tready, clock to output, earliest
     - 475.3
     - 475.4
     - 281.5
     - 281.6
   * - image outputs, clock to output, latest
     - 502.6
     - 502.4
     - 306.3
     - 306.2
   * - image outputs, clock to output, earliest
     - 396.9
     - 397.3
     - 251.5
     - 251.6
   * - clk insertion, earliest sink
     - 228.8
     - 228.9
     - 160.7
     - 160.8
   * - clk insertion, latest sink
     - 302.6
     - 302.6
     - 213.7
     - 213.8
   * - clk mean at the stream port registers
     -
     - 269.8
     -
     - 188.7

The model and the flat block agree to within |model_gap_ss| at SS and |model_gap_ff| at FF over
all 210 figures of each corner. The check fails beyond 2 ps, except on the safe side, where it
allows 20 ps. The one figure beyond 2 ps is the hold of ``image_tready``, which the model asks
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
|pin_mean_ss| after the block's pin. An A-scan beat launched there must reach the pin 42.2 ps
before the next edge at the pin, so the capture block may spend up to 889 - 25 - 42.2 - 269.8 =
552.0 ps on clock to output and wire, against its budget of 320 ps, before the variation of its
own tree. In the other direction ``ascan_tready`` changes 565.1 - 269.8 = 295.3 ps after the
capture block's own edge, which leaves it 568.7 ps against the same budget.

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
   the capture block holds its beat and no image beat is taken. Every APB access ends at once with
   ``pslverr`` 1 and read data 0, and ``irq`` falls within 4 ``pclk`` cycles. The SRAMs keep their
   contents, which the next frame overwrites.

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
together with the same bit of IRQ_ENABLE (frame done, stream error, uncorrectable A-scan read),
and it follows a change of either register 3 to 4 ``pclk`` cycles and one ``clk`` cycle later. The
handler clears the bits by writing 1 to them.

Scan
----

Every register is a scan flop. The chains are stitched by location after placement, and ASAP7's
scan flop has only an inverted output, so each chain inverts its data at every flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length
   * - 16
     - ``clk``
     - ``scan_in[i]`` to ``scan_out[i]``
     - |chain_long| flops (15 chains), |chain_short| (one chain)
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
The spare flops are not on the chains either.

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

The runs, all on the layout of commit c929f24:

* sign-off: the closure run of the whole sign-off, which ended SIGNOFF PASS (``runs/signoff.rst``),
* views: ``make views``,
* views check: ``make views-check``, which also prints the port timing table,
* scan shift check: ``make scanshift`` on the routed netlist (``runs/own-checks.rst``).

.. |clk_ss| replace:: 295.6 ps
.. |clk_ff| replace:: 198.8 ps
.. |clk_skew_ss| replace:: 4.5 ps
.. |clk_skew_ff| replace:: 5.7 ps
.. |pclk_ss| replace:: 106.4 ps
.. |pclk_ff| replace:: 71.1 ps
.. |pclk_skew_ss| replace:: 3.3 ps
.. |pclk_skew_ff| replace:: 4.9 ps
.. |ir_vdd| replace:: 0.95% (6.6 mV)
.. |ir_vss| replace:: 0.93% (6.5 mV)
.. |ir_left_vdd| replace:: 1.05%
.. |ir_left_vss| replace:: 1.07%
.. |power| replace:: 90.1 mW
.. |power_macros| replace:: 75.6 mW
.. |power_clock| replace:: 5.1 mW
.. |power_leak| replace:: 1.5 mW
.. |pin_mean_ss| replace:: 269.8 ps
.. |pin_mean_ff| replace:: 188.7 ps
.. |model_gap_ss| replace:: 0.50 ps
.. |model_gap_ff| replace:: 0.30 ps
.. |tready_hold_ss| replace:: 15.1 ps
.. |tready_hold_ff| replace:: 7.7 ps
.. |shift_setup| replace:: 1594.2 ps
.. |shift_hold| replace:: 30.2 ps
.. |so_shift_setup| replace:: 1609.1 ps
.. |so_shift_hold| replace:: 27.3 ps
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
.. |chain_apb| replace:: 83
