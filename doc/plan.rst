Waccamaw-TFM plan
=================

Waccamaw-TFM forms one 64 x 64 pixel total focusing method (TFM) image per frame from a
16-element probe. It first images the part surface with straight water delays, fits a cubic spline
to that surface, solves the refracted delay of every element to every node of a 16 x 16 grid, and
then images the flaw region through the surface. The block is one flat level, ``tfm_engine``,
closed on ASAP7 at 1.125 GHz. It is placed twice in the SoC, once per probe port.

This document is the specification's top page: the frame, the units, the memories, the clocks and
the floorplan, with the main sizes and margins derived. The detail lives beside it:

* :doc:`interface` gives every port and register, the reset behaviour and the ordering rules.
* :doc:`streams` gives the A-scan capture, the SEC-DED code and the image stream.
* :doc:`imaging` gives the delay interpolation, the lanes and the image accumulation.
* :doc:`surface` gives the surface extraction and the spline fit.
* :doc:`solver` and :doc:`arithmetic` give the refraction solver and its correctly rounded cores.
* :doc:`verification` gives the testbench runs, and :doc:`design_review` the review table.

Frame
-----

A frame runs five phases in order, then streams the image out. The next frame starts after the
last image beat.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles, 2 lanes
     - Cycles, 4 lanes
   * - water fill
     - 4,096 straight-ray solves, one a cycle
     - 4,150
     - 4,150
   * - surface pass
     - 16 firings, each 2,048 capture beats then 4,096 pixels x 16/L cycles
     - 557,400
     - 295,400
   * - extraction and spline
     - peak tracking, refinement, spline solve
     - 1,700
     - 1,700
   * - refraction refill
     - 4,096 solves x 6 Newton iterations, one iteration a cycle
     - 24,650
     - 24,650
   * - flaw pass
     - as the surface pass, with refracted delays
     - 557,400
     - 295,400
   * - image out
     - 4,096 beats of 32 bits
     - 4,100
     - 4,100
   * - frame
     -
     - about 1,149,500
     - about 625,500

The budget is 16 firings at the 10 kHz pulse rate, 1.6 ms or 1,800,000 cycles, so the design's two
lanes leave 36% of the frame idle, and four lanes would leave 65%. The surface turnaround, from the
last surface-image pixel to the first flaw-pass beat accepted, is extraction plus refill plus a few
cycles of sequencing, about 26,400 cycles by this estimate against the limit of 28,000. The refill
takes at least 24,576 issue cycles (4,096 solves x 6 iterations, one a cycle), and more where a
slot group of the sequencer carries one node word more than the others. The sustained-workload run
measures the whole turnaround: 25,728 cycles in the sign-off run on commit 80d5b0b, a margin of
2,272 cycles (8%).

Each A-scan bank holds exactly one firing, so capture and imaging of one firing never overlap. The
capture block on the SoC side replays the 16 firings of a frame for the flaw pass, so a frame
takes 32 firings from the A-scan stream.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``capture``
     - AXI4-Stream slave on the west edge, pair writes with SEC-DED into the A-scan banks
   * - ``corner_fetch``
     - reads the four corner node words of each pixel, forms the transmit delay, feeds the lanes
   * - ``lane`` x L
     - one channel a cycle: bilinear receive delay, gate, A-scan read, decode, sample interpolation
   * - ``image_accumulate``
     - sums the lanes and accumulates 32-bit pixels in the image banks by read-modify-write
   * - ``surface_extract``
     - tracked peak of the surface image per column, refined to 1/16 row
   * - ``spline_fit``
     - natural cubic spline on 17 knots, coefficients in flops
   * - ``refill_sequencer``
     - water fill and refraction refill, three node words (48 solves) in flight
   * - ``refraction_solver``
     - one Newton iteration issued a cycle, at most 48 cycles from issue to write-back
   * - ``image_out``
     - 32-bit AXI4-Stream on the east edge behind a two-entry skid buffer
   * - ``apb_bridge``, ``tfm_regs``, ``frame_control``
     - APB slave in ``pclk``, register file and frame sequencing in ``clk``

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_2048x39``, ``sram_64x256``,
``sram_256x256``, ``clock_gate`` and ``sync_2ff``. Every SRAM input is registered in the unit that
drives it and is 0 whenever that unit does not access the SRAM, so the top ORs the drivers of each
SRAM together without a select.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Banks
     - Macro
     - Size (um)
     - Content
   * - 4 A-scan
     - ``fakeram7_2048x39``
     - 20.33 x 166.60
     - bank g: channels 4g..4g+3, word (c, n) = {check, s[n+1], s[n]}
   * - 4 delay
     - ``fakeram7_64x256``
     - 33.25 x 46.80
     - node (i, k) in bank {k[0], i[0]}, 16 one-way delays a word
   * - 2 image
     - ``fakeram7_256x256``
     - 33.25 x 84.00
     - rows 0..31 and 32..63, eight 32-bit pixels of one row a word

The macros add up to 25,358 um2. The four corners of any grid cell lie in four different delay
banks, so one cycle reads them all. The A-scan word holds an adjacent-sample pair, so a fractional
delay reads both neighbours at once, and the 39-bit width carries a (39,32) SEC-DED code.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
   * - ``pclk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip variation, 25 ps of setup
and 8 ps of hold uncertainty. The SRAM views are typical-only, so they carry a 10% derate instead.
In ``shift`` mode ``scan_en`` is 1 by case analysis and every clock gate is open through its test
enable.

Both resets are active low and asserted asynchronously by the SoC. Each is synchronized in its own
domain and used as a synchronous reset, and each domain's reset state is synchronized into the
other. Every unit clock gate enable is ORed with its domain's synchronized reset, so an idle unit
still sees the reset. The APB crossing is a four-phase level handshake whose request and
acknowledge both reset to 0. The address and write data are loaded with the request, and the
register file samples them two ``clk`` cycles after its synchronizer first takes the request
(1,600 ps at 800 ps), so their paths are bounded to 1 ns while every other path between the clocks
is bounded to 2 ns. The read data is loaded with the acknowledge and is kept through a core reset,
because the bridge may still take an acknowledge raised before the reset. :doc:`interface` states
what each reset alone does.

The ``clk`` tree targets at most 350 ps of insertion delay and 80 ps of skew at SS. The capture block
and the display path exchange streams with this block without resynchronizers, on trees balanced to
that latency at the top, so the port budgets count from the mean clock arrival at the registers.
Each SRAM's clock passes through a clock gate of its own, enabled by the bank's chip enable, so an
idle bank sees no clock edge (:doc:`interface`, "SRAM clocks"). The gate stands beside its macro
and drives the macro's clock pin alone. The gates are kept off the tree builder's sinks and hang on
the ungated register tree afterwards, each through a buffer at a tap whose arrival puts the SRAM
pin near the registers' mean. That keeps the SRAM read paths as they were and gives the hold margin
that the SRAM views ask for (50 ps on every input at every corner). The gate is sized up in the
tree stage to ICGx5p33DC, because the macro's 25 fF clock pin leaves a smaller gate's edge too
slow (DR-26). The chip enable then reaches its gate about 45 ps earlier than it reached the
macro, which those paths can spare, since each starts at a register in the unit and passes one
OR gate at the top.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside budget
     - Left inside the block
   * - ``ascan_*``
     - west
     - ``clk``
     - 320 ps in and out
     - 544 ps less clock-to-output or setup
   * - ``image_*``
     - east
     - ``clk``
     - 445 ps in and out
     - 419 ps
   * - APB, ``irq``
     - north
     - ``pclk``
     - 2.0 ns
     - 2.975 ns
   * - clocks, resets, scan
     - north
     -
     - 2.0 ns
     - bounded by set_max_delay

The figure left inside is the period less the outside budget and the 25 ps setup uncertainty.
Every stream input lands in a flop next to its pin and every stream output leaves from one, so the
inside path is a flop, a short wire and the port buffer. ``ascan_tready`` is registered, so the
capture lowers it one beat ahead of the end of a firing. ``image_tready`` drives only the load
enables of the skid buffer next to the east pins.

Size
----

The requirements first sized the block at about 50,000 placed cells. The first synthesis of the
full RTL gave 121,476 cells with four lanes and 117,265 with two, and the refraction solver with
its sequencer alone is about 75,700. One Newton iteration issued every cycle needs five correctly
rounded cores, 32 products and about 9,400 pipeline bits that carry the operands past the cores,
and the turnaround limit leaves no room for a slower solver. The planned size is therefore
corrected to the design as built, neither padded nor cut. The lane count, the one size parameter,
is set to two, the count that comes nearest, and ``runs/synthesis.rst`` records both counts.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, unit synthesis at SS
   * - refraction solver and refill sequencer
     - 75,700 (five correctly rounded cores 18,850)
   * - lanes, about 2,400 each
     - 4,800 for two
   * - corner fetch and image accumulation
     - 7,800
   * - capture and image out
     - 4,700
   * - surface extraction and spline
     - 12,200
   * - control, register file and bridge
     - about 2,000
   * - synthesized, whole block with two lanes
     - about 110,000 (110,215 on the RTL of commit 8aa371b)
   * - placed, with scan, clock tree and hold repair
     - about 120,000 (122,093 in the layout of commit c929f24)

The unit syntheses add up to about 107,200 cells, 3% below the whole block, whose synthesis also
holds the top level's SRAM input gates and optimizes across unit boundaries. Scan flops, clock
gates and synchronous resets are in every count. The solver and sequencer are about two thirds of
the cells and of the cell area. The specification's limits file caps synthesized cells at 1.5 times
its own figure of 100,000, which the block meets.

Floorplan
---------

The outline comes from the two-lane synthesis: core area = (cell area + macro area) / 0.53, with
the height 1.1 times the width, snapped to the site and row grid. It was frozen with the lane
count and is not moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area, two-lane synthesis (commit 8aa371b)
     - 15,923 um2
   * - macro area
     - 25,358 um2
   * - core
     - 266.112 x 293.760 um (78,173 um2, ratio 1.104)
   * - die
     - core plus 2.16 um on each side, 270.432 x 298.080 um (80,610 um2)
   * - starting utilization
     - 52.8%

The margin between core and die keeps the supply straps off the die edge. Every fakeram7 pin lies
on one long edge of the macro on M4, and M1 to M4 are blocked over it, so every pin edge faces a
channel of cells. From west to east the core holds a band of 19.44 um for the capture flops at the
west pins, two macro columns of about 82 um with a gap of about 4 um, a logic column of about
46 um, and the image column.

Each macro column holds one facing pair of delay banks at the north edge (a 15.35 um pin channel
between them), a band of about 15 um for the corner registers, and one facing pair of A-scan banks
(a 22.87 um lane channel between them). Each lane reads one pair, so it owns one column. The
A-scan banks' address pins are at their north end and their read data at the south end, so a lane
runs from its delay arithmetic in the north of the channel to its sample interpolation in the
south, and the lane sums leave into the south band of 65 um. Each column stacks 46.8 + 166.6 =
213.4 um of macros in 293.8 um. The image banks stand one above the other at the east edge with
their pins facing west, bank 1 (rows 32 to 63) at the south edge. Only the image stream's skid
buffer sits at the east pins, above the image column.

The A-scan and delay banks stand on the power grid's strap pitch. Rows stop at the 2 um halo, and
an M5 strap that falls inside a halo reaches no rail, so without care the first cell of a row can
sit a whole strap pitch of 18 nm rail (5.4 um) from its via stack. Each of these banks is moved, by
at most 2.7 um, to where the rows on both its sides end equally short of a strap: 0.3 um for the
delay banks and 1.3 um for the A-scan banks. That sets the channel widths above. The image banks
keep the core's east edge.

The solver and sequencer hold about two thirds of the cell area (12,300 of 18,800 um2 in the layout
of commit 80d5b0b) but have only the logic column, 46 um wide, to themselves. The placer spreads
them wherever there is room: about a third of the solver's cells lie west of the column. A region
of their own was tried (``runs/solver-region.rst``): the image banks as a facing pair in the
south-east corner, the east column above them as a fenced region of 17,600 um2 for the solver,
the sequencer and the spline, with a pocket for the image stream's pins. The placer kept every
member inside it, and the wire length fell by 9 to 12%, but the rest of the logic then gathered
along the fence, and the placed slack before repair was no better in three variants. The present
arrangement was kept.

Every macro has a 2 um halo, and taps stand every 25 um. The pins follow the port table: the
A-scan stream on M4 along the west edge at 0.96 um pitch, in the order of ``flow/pins_west.txt``,
which also goes to the capture block's team; the image stream on M4 at the east edge above the
image banks; APB, clocks, resets, scan and ``irq`` on M7 along the north edge.
``scripts/check_floorplan.tcl`` holds the placed design to these rules in CI: utilization, halos,
pin sides, macro orientation, column stacks, pin edges facing channels, row ends beside the banks
within 1.5 um of a strap, scan chains and routing layers. The compact derivative of release 1.3
puts the same design into a smaller outline of its own, with the macro rows packed from the west
edge (:doc:`compact`), and the same check holds it to its own settings. The speed grade of
release 1.4 keeps the block's floorplan and release 1.2's pins with ``clk`` at 800 ps
(:doc:`fast`).

Spare cells
~~~~~~~~~~~

The block carries spare gates and flops in its base layers, so that a late logic change can be
made in the metal layers alone. They are placed in clusters right after the scan chains are
stitched (``flow/spares.tcl``) and legalized with the other cells. Each cluster has a tie cell of
its own that holds every input of the cluster low, and every output is left open. The level
matters to no other cell while the outputs are open, and low gives every spare flop a known state
from its first clock edge. All are RVT cells (``_ASAP7_75t_R``). The kit has no mux, and an AO22
serves as one, with one of the cluster's inverters on its select.

.. list-table::
   :header-rows: 1

   * - Cells of one cluster
     - Count
     - Area (um2)
   * - ``NAND2x1``
     - 2
     - 0.175
   * - ``NOR2x1``
     - 2
     - 0.175
   * - ``INVx1``, ``INVx4``
     - 2 and 1
     - 0.175
   * - ``BUFx2``, ``BUFx4``
     - 1 and 1
     - 0.175
   * - ``AO22x1`` (mux)
     - 1
     - 0.131
   * - ``TIELOx1``
     - 1
     - 0.044
   * - ``DFFHQNx1``, in every other cluster
     - 2
     - 0.583
   * - cluster without and with flops
     - 11 and 13
     - 0.875 and 1.458

The clusters follow a grid over the core of 11 x 12 squares, 24.2 x 24.5 um each, so that a
spare of every kind lies within about 17 um of any cell, half a square's diagonal. A square gets
a cluster when at least a tenth of it (59 um2) is rows outside the macros and their 2 um halos,
which 113 of the 132 squares are. The squares left out lie almost wholly over macros. Late changes
are most likely in the solver and the lanes, so a square where their registers
(``u_refill_sequencer.solver.*`` and ``g_lane[*``) are more than half of the registers after
global placement gets a second cluster. Only registers are counted, because flat synthesis keeps
no other cell's name. The flops go to every other cluster in a checkerboard, and a square with two
clusters holds one pair.

.. list-table::
   :header-rows: 1

   * - Spares in the layout
     - Value
   * - clusters
     - 164, in 113 squares, 51 of them with two
   * - cells
     - 1,966: 164 tie cells, 1,640 gates and 162 flops
   * - area
     - 190.7 um2, 1.0% of the placed cell area

Release 1.2 used 48 of them, in 13 clusters between the capture's control registers and the
register file, for STREAM_CAUSE (runs/eco.rst): 45 gates and 3 flops. 159 flops and 160 AO22
cells are still free.
   * - placed utilization
     - 56.2% with the spares, 56.0% without

The counts depend on the global placement and come from the placement run of ``runs/spares.rst``.
The spares are ordinary placed cells and count in the utilization that
``scripts/check_floorplan.tcl`` measures. The outline was frozen without them and is not moved.

Every spare except the flops is dont_touch, and so are the nets of the tie cells. The repairs of
the later stages then neither size nor remove them, and the tie-cell repair leaves their ties
whole. The flops' D is tied low like every other input, but their clock pin is on ``clk``,
because the placement stage's timing check reports a flop whose clock is tied, open or behind a
clock gate held off as unclocked, and stops. They are therefore sinks of the clock tree, 162 of
about 23,800, and a flop taken into use needs no new clock wire. The flops are left free, because
the tree builder refuses to reconnect the clock pin of a dont_touch cell. A spare flop whose
output is open is not a scan flop, and the floorplan check and the scan shift bench leave it off
the chains. ``make views`` lists every spare by name, cell, origin and orientation in
``tfm_engine_spares.txt``, and fails when a spare of the placed design is missing from the final
database or has another cell there.

Power grid
----------

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um on a 5.4 um pitch,
and M8 and M9 straps of 1.6 um on a 21.6 um pitch. The M9 straps are the block's only supply pins,
and the top level feeds them. Each SRAM gets a macro grid from its M4 pins to M5. Vias from M6 to
M9 and from M8 to M9 use a cut pitch of 0.114 um, which the DRC deck accepts. Signals stay on M1 to
M7.

The IR-drop limit is 2% of the supply on each rail, shared between the block and the SoC's grid
above it. The block's own drop is 0.95% on VDD and 0.93% on VSS with every M9 pin held at the
supply (closure sign-off run on commit c929f24, an estimate on typical-only SRAM views), which
leaves the SoC about 1.0% up to the block's pins. The macro powers of the
specification (5 mW for each A-scan bank, 3 mW for each delay bank and 6 mW for each image bank,
44 mW in all) are added to the cells' power from the sustained workload.

Threshold voltages and scan
---------------------------

Synthesis maps to RVT, LVT and SLVT cells together, with SLVT at most 28% of cells, as
``scripts/cell_counts.py`` measures on every netlist. The first synthesis had 14.7% SLVT. Every
register maps to a DFFHQN cell, which the floorplan stage swaps for its scan twin SDFH. ASAP7's
scan flops have only an inverted output, so each chain inverts at every flop. The chains are
stitched by location after global placement: 16 ``clk`` chains of about 1,475 flops between
``scan_in`` and ``scan_out``, and one ``pclk`` chain of 83 flops between ``scan_apb_in`` and
``scan_apb_out``. No chain ends on a synchronizer's first stage. Every clock gate's test enable is
``scan_en``, which reaches about 23,700 scan-enable pins through a placed buffer tree.

RTL freeze
----------

The RTL was frozen at the commit that wrote the spline's knots and coefficients through constant
indices (commit 1a452ed), with an outline taken from the four-lane synthesis. Later RTL changes
need a reason from a report, a review or a failing test. The lane count was then set to two,
because two lanes come nearer the planned cell count, and the outline was derived again from the
two-lane synthesis and frozen with it (commit 8aa371b):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 270.432 x 298.080 um
   * - core
     - 266.112 x 293.760 um, 78,173.1 um2, height / width 1.104
   * - starting utilization
     - 52.8% of synthesized cells and macros, as ``scripts/check_floorplan.tcl`` measures it

The four-lane outline was 270.000 x 298.080 um (core), in which two lanes would have started at
51.3%.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ================================================================
change                             reason
=================================  ================================================================
frame marker ``ascan_tuser``,      DR-18 of doc/design_review.rst: after a core reset in mid-firing
hunt for the marker, abandoned     the block took a held beat as beat 0 and stayed out of step
frames on a misplaced beat         with the source for good
``LANES`` 4 to 2, outline          runs/synthesis.rst: two lanes come 4,633 synthesized cells
derived again                      (4.0%) nearer the planned 50,000 than four
STREAM_CAUSE and ID revision 0x02  release 1.2: a host could not tell which framing rule an
(release 1.2)                      abandoned frame broke, nor release 1.2 from 1.1. Made in the
                                   metal layers on release 1.1's spares (doc/eco.rst)
=================================  ================================================================

The frame marker adds one west pin, and synthesis gave 114,848 cells against 114,941 before it
(four lanes). Two lanes give 110,215.
