Interface
=========

``tfm_engine`` is seen from outside through four groups of pins: the A-scan stream on the west
edge, the image stream on the east edge, an APB slave with its interrupt on the north edge, and the
clocks, resets and scan pins. The streams and all of the datapath run on the core clock ``clk``.
The APB slave runs on ``pclk``, which is asynchronous to ``clk``. A thin bridge in the ``pclk``
domain passes each access to the register file in the ``clk`` domain and waits for it to be done.

The data formats carried by the streams, the imaging arithmetic, the surface extraction and the
solver are specified in doc/streams.rst, doc/imaging.rst, doc/surface.rst, doc/solver.rst and
doc/arithmetic.rst. This document covers what a user of the block sees at its ports and registers,
and, in its last section, when the SRAMs and the unit clock gates inside it may be active.

Ports
-----

The parameter ``LANES`` (2 or 4, default 2) sets the number of receive lanes. It changes the frame
length, and nothing else at the ports.

=================  ====  =====  =========  ==========================================================
port               dir   width  clock      function
=================  ====  =====  =========  ==========================================================
``clk``            in    1                 core clock, 889 ps
``pclk``           in    1                 APB clock, 5 ns, asynchronous to ``clk``
``rst_n``          in    1      async      core reset, active low
``presetn``        in    1      async      APB reset, active low
``ascan_tdata``    in    64     ``clk``    A-scan samples, four channels of one sample each
``ascan_tvalid``   in    1      ``clk``    A-scan beat valid
``ascan_tlast``    in    1      ``clk``    last beat of a firing (beat 2047)
``ascan_tuser``    in    1      ``clk``    first beat of a frame (beat 0 of the surface pass's firing 0)
``ascan_tready``   out   1      ``clk``    A-scan beat accepted, from a flop
``image_tdata``    out   32     ``clk``    pixel value, signed, from a flop
``image_tvalid``   out   1      ``clk``    image beat valid, from a flop
``image_tlast``    out   1      ``clk``    last pixel of an image row, from a flop
``image_tuser``    out   1      ``clk``    first pixel of the image, from a flop
``image_tready``   in    1      ``clk``    image beat taken by the display path
``psel``           in    1      ``pclk``   APB select
``penable``        in    1      ``pclk``   APB enable
``pwrite``         in    1      ``pclk``   APB write
``paddr``          in    12     ``pclk``   byte address, bits 1:0 are ignored
``pwdata``         in    32     ``pclk``   write data
``prdata``         out   32     ``pclk``   read data, from a flop
``pready``         out   1      ``pclk``   access done, from a flop
``pslverr``        out   1      ``pclk``   access failed, from a flop
``irq``            out   1      ``pclk``   interrupt, active high, from a flop
``scan_en``        in    1                 scan shift enable, opens every clock gate
``scan_in``        in    16     ``clk``    scan chain inputs of the core domain
``scan_out``       out   16     ``clk``    scan chain outputs, 0 in the RTL
``scan_apb_in``    in    1      ``pclk``   scan chain input of the APB domain
``scan_apb_out``   out   1      ``pclk``   scan chain output, 0 in the RTL
=================  ====  =====  =========  ==========================================================

Both streams follow AXI4-Stream: a beat is transferred on a rising ``clk`` edge at which
``tvalid`` and ``tready`` are both 1. The APB slave follows APB3 (no ``pprot`` or ``pstrb``),
with wait states through ``pready``. The scan chains are stitched after synthesis and
``scan_en`` must be 0 in functional mode.

Registers
---------

Registers are 32 bits wide at word addresses. Every access is a full word. Bits not listed read 0
and ignore writes. An address not in the table reads 0 and ignores writes, and the access ends
with ``pslverr`` 0. Reset values apply after a core reset. An APB reset alone leaves every
register as it is.

==========  ============  =========  ============  ===============================================
offset      name          access     reset value   fields
==========  ============  =========  ============  ===============================================
0x000       ID            RO         0x54464D02    [31:8] block identifier 0x54464D, [7:0] revision
0x004       CTRL          RW         0x00000000    [0] START, [1] CONTINUOUS
0x008       STATUS        RO         0x00000000    [0] busy, [3:1] phase, [7:4] firing, [8] core
                                                   in reset
0x00C       IRQ_STATUS    RW1C       0x00000000    [0] frame done, [1] stream error,
                                                   [2] ECC double error
0x010       IRQ_ENABLE    RW         0x00000000    [2:0], same bits as IRQ_STATUS
0x014       ELEM_X0       RW         0x00000180    [15:0] x of element 0, s8.8 pixels
0x018       ELEM_PITCH    RW         0x00000400    [15:0] element pitch, s8.8 pixels
0x01C       PROBE_Z       RW         0x0000F600    [15:0] depth of every element, s8.8 pixels
0x020       SLOW_WATER    RW         0x00002000    [15:0] water slowness, u4.12 samples per pixel
0x024       SLOW_PART     RW         0x00000800    [15:0] part slowness, u4.12 samples per pixel
0x028       SURF_GATE     RW         0x01FF0000    [8:0] start, [24:16] end, samples, surface pass
0x02C       FLAW_GATE     RW         0x01FF0000    [8:0] start, [24:16] end, samples, flaw pass
0x030       SURF_WINDOW   RW         0x00033F00    [5:0] row min, [13:8] row max, [18:16] track
                                                   window
0x034       D_MIN         RW         0x00000200    [15:0] least part path, u8.8 pixels
0x038       ECC_INJECT    RW         0x00000000    [5:0] bit a, [13:8] bit b, [16] two bits,
                                                   [21:20] bank, [31] arm
0x03C       ECC_SINGLE    RO, WC     0x00000000    [15:0] corrected reads, saturating
0x040       ECC_DOUBLE    RO, WC     0x00000000    [15:0] uncorrectable reads, saturating
0x044       FRAME_COUNT   RO         0x00000000    [31:0] frames completed, wrapping
0x048       FRAME_CYCLES  RO         0x00000000    [31:0] cycles between the last two frame
                                                   starts, saturating
0x04C       TURNAROUND    RO         0x00000000    [31:0] cycles of the last surface turnaround,
                                                   saturating
0x050       STREAM_ERRS   RO, WC     0x00000000    [15:0] frames abandoned for a misplaced beat,
                                                   saturating
0x054       STREAM_CAUSE  RO, WC     0x00000000    [0] marker misplaced, [1] early ``tlast``,
                                                   [2] missing ``tlast``
0x080       KNOT_0        RO         0x00000000    knot 0 depth, s8.8, sign-extended to 32 bits
0x084 ..    KNOT_1 ..     RO         0x00000000    knot k at 0x080 + 4k, as KNOT_0
0x0C0       KNOT_16
==========  ============  =========  ============  ===============================================

RW1C bits are cleared by writing 1 and left alone by writing 0. A WC register is cleared by any
write, whatever the data. ID's revision field reads 0x02. Release 1.1 read 0x01 there and had no
STREAM_CAUSE (0x054 read 0), and was otherwise the same. The reset values of the geometry
registers describe a 16-element probe 10 pixels above the image with a 4 pixel pitch, centred on
the image, with a part slowness of a quarter of the water slowness. They give a complete frame, but a real probe must be programmed.

Control and status
~~~~~~~~~~~~~~~~~~

Writing CTRL with START set starts one frame when the block is idle (STATUS.busy 0). START always
reads 0. CONTINUOUS is an ordinary bit. While it is 1, each frame is followed at once by the next,
so a host sets CONTINUOUS and START together to run frames back to back
and clears CONTINUOUS to stop after the frame in progress.

STATUS.phase gives the frame phase and STATUS.firing the firing being captured or imaged in a pass.
STATUS.busy is 1 whenever the phase is not 0.

=====  ==========================================  ==================================================
phase  work                                        activity at the ports
=====  ==========================================  ==================================================
0      idle                                        none
1      water fill of the delay banks               none
2      surface pass, 16 firings                    ``ascan_tready`` 1 while each firing is captured
3      surface extraction and spline fit           none
4      refraction refill of the delay banks        none
5      flaw pass, 16 firings                       as phase 2
6      image out                                   4096 image beats
=====  ==========================================  ==================================================

STATUS.firing counts 0 to 15 in phases 2 and 5 and is 0 in the other phases. STATUS bit 8 is the
bridge's own view of the core reset. A read while the bridge sees the core in reset ends with an
error, so bit 8 reads 0 in every read that succeeds.

Geometry and the working set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers from ELEM_X0 to D_MIN are copied into a working set in the cycle that starts a frame,
and the datapath reads only the working set. A write to them during a frame is therefore kept and
read back at once, but takes effect at the next frame. A write performed in the same cycle as the
copy goes to the next frame too, because the copy takes the value from before the write. The
fields are defined in doc/solver.rst (element positions, slowness and D_MIN), doc/imaging.rst
(the gates) and doc/surface.rst (the row window and track window). Track window values of 0 are
not supported.

Counters and interrupts
~~~~~~~~~~~~~~~~~~~~~~~

FRAME_COUNT increments when a frame ends. FRAME_CYCLES is loaded at every frame start with the
number of ``clk`` cycles since the frame start before it, so in continuous mode it holds the length
of the last complete frame. It reads 0 until the second frame start after reset. TURNAROUND holds
the number of cycles from the last pixel write of the surface pass to the acceptance of the first
beat of the flaw pass. The capture reports a beat two cycles after it is taken at the pins, so if
the last write is at the image bank pins in cycle A and the first flaw beat is taken on the edge
that ends cycle B, TURNAROUND reads B - A + 2. It is loaded two cycles after that beat.

ECC_SINGLE and ECC_DOUBLE count the A-scan reads in which a lane corrected one bit or found two
bits in error. Several lanes can report in one cycle and each report counts. STREAM_ERRS counts
the frames abandoned for a misplaced A-scan beat (see below).

STREAM_CAUSE tells which framing rule the misplaced beats broke. Each abandoned frame sets the
bit of every rule that its misplaced beat breaks, and the bits stay set until a write clears the
register, so after several abandoned frames it holds the rules broken by any of them. Any write
clears every bit, so bits set between a host's read and its clearing write are lost, while
STREAM_ERRS still counts their frames.

The capture judges a beat in the cycle after the edge on which it is taken at the pins. For a
misplaced beat taken on edge E, STREAM_CAUSE holds the new bits from edge E + 1 on, and
STREAM_ERRS and IRQ_STATUS bit 1 change on edge E + 3. A clearing write performed on edge E + 1
clears the register and leaves the new bits set, as a counter keeps the increments of its own
cycle. A write performed on edge E or before leaves the new bits set too, and one performed on
edge E + 2 or later clears them. A read performed on edge E + 1 returns the bits from before.
With both clocks at their nominal periods, an access is performed on the fourth ``clk`` edge after
the first ``pclk`` edge at which ``psel`` and ``penable`` are both 1, or on the fifth where a
synchronizer takes an extra cycle (see Access latency).

IRQ_STATUS bit 0 is set when a frame ends, bit 1 when a frame is abandoned and bit 2 with
each uncorrectable A-scan read. ``irq`` is 1 while any bit of IRQ_STATUS is set together with the
same bit of IRQ_ENABLE. After a change in IRQ_STATUS or IRQ_ENABLE, ``irq`` changes on the third
``pclk`` edge after the ``clk`` edge that follows the change, or on the fourth where a synchronizer
takes an extra cycle. A host that clears IRQ_STATUS can therefore still see ``irq`` high in the
next few ``pclk`` cycles after its write ends.

Error injection
~~~~~~~~~~~~~~~

Writing ECC_INJECT with arm set makes the capture flip bit a (and bit b when two bits is set) of
the next 39-bit word that it writes into A-scan bank ``bank``. Arm clears itself after that
write, and the flipped word stays in the bank until the next firing overwrites it. Bit a and
bit b must be below 39, and must differ when two bits is set. The other fields must be written
only while arm is 0, because the capture reads them live. Reads of a flipped word are counted in
ECC_SINGLE or ECC_DOUBLE each time a lane reads it, as doc/imaging.rst describes.

Frame sequence at the ports
---------------------------

A frame starts when START is written while idle, or, while CONTINUOUS is 1, as soon as the
previous frame ends. During the water fill nothing happens at the ports. The surface pass then
takes 16 firings from the A-scan stream. For each firing ``ascan_tready`` rises, the block stores
exactly 2048 beats, and ``ascan_tready`` falls after the last one. The first firing may take and
drop beats ahead of its marker, as described below. The firing is then imaged, which
takes 4096 x 16 / ``LANES`` cycles plus a short pipeline tail, and ``ascan_tready`` stays 0 until
the next firing. The beat layout is given in doc/streams.rst.

After the 16th firing has been imaged, the block extracts the surface and solves the refracted
delays with no port activity. This is the surface turnaround, about 26,400 cycles. The flaw pass
then takes 16 more firings exactly as the surface pass did. The source sends the same probe
sequence again for it. Finally the image is sent on the image stream as 4096 beats, row z = 0 to
63 and within a row x = 0 to 63. ``image_tuser`` is 1 on the first beat and ``image_tlast`` on the
last beat of each row. The frame ends three cycles after the edge on which the last beat is
taken. FRAME_COUNT and IRQ_STATUS bit 0 change on the edge that ends that cycle, and in
continuous mode the next frame starts in that cycle.

The source marks each frame with ``ascan_tuser`` on the first beat of the surface pass's first
firing, and on no other beat. The block uses the marker to find the frame: the first firing of
the surface pass takes and drops beats until it has taken a marked beat, which becomes beat 0.
A source in step offers the marker first, so nothing is dropped.

With two lanes and no back-pressure a frame takes about 1,149,500 cycles, and about 625,500 with
four lanes. Back-pressure on either stream only stretches the phase that uses it: a low
``ascan_tvalid`` delays the capture and a low ``image_tready`` holds the image beat on the pins,
with no beat lost or repeated. ``image_tready`` may fall and rise in any cycle.

Abandoned frames
~~~~~~~~~~~~~~~~

A beat that breaks the framing is misplaced. There are three rules, each with its bit in
STREAM_CAUSE:

=====  ======================================================================
bit    rule broken
=====  ======================================================================
0      ``ascan_tuser`` on a beat other than the frame's first
1      ``ascan_tlast`` on a beat other than the 2048th of a firing
2      no ``ascan_tlast`` on the 2048th beat of a firing
=====  ======================================================================

One beat can break two rules, ``ascan_tuser`` and ``ascan_tlast`` on beat 5, say, and then sets
bits 0 and 1 together. The block stores nothing from a misplaced beat on, takes at most one more
beat (which it drops) and abandons the frame. It sends no image, sets IRQ_STATUS bit 1, counts the
frame in STREAM_ERRS, not in FRAME_COUNT, and sets the STREAM_CAUSE bits of the misplaced beat.
The beats that the block drops without abandoning a frame set nothing: those taken while it hunts
for the marker, and the one that it may take after a misplaced beat. A marker taken during the hunt
counts as the frame's first beat, so it breaks rule 0 never, but it breaks rule 1 if it carries
``ascan_tlast``.
Once the capture's last write is done, the block goes idle, or starts the next frame at once
while CONTINUOUS is 1. That frame takes and drops the rest of the abandoned frame from the
source, both passes, up to the next marker. FRAME_CYCLES is loaded at every frame start, so after
an abandoned frame in continuous mode it holds the abandoned frame's length.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one register or resource. Where it says
the order is free, either outcome can happen and both are correct.

=============================================  =====================================================
case                                           outcome
=============================================  =====================================================
APB read or write during a frame               performed at once, the frame is not disturbed
geometry write during a frame                  read back at once, used from the next frame
geometry write in the cycle of a frame start   used from the frame after
START while busy                               ignored, also in the cycle in which the frame
                                               ends; the host can tell from FRAME_COUNT
START while CONTINUOUS restarts a frame        ignored, only one frame starts
START in the first idle cycle                  starts a frame
CONTINUOUS cleared during a frame              the frame completes, and no frame follows
CONTINUOUS set during a frame                  the next frame starts when this one ends
IRQ_STATUS write of 1 with a new event         the event wins, the bit stays 1
in the same cycle
counter write with an increment in the         the counter is cleared and the increment counted,
same cycle                                     so it reads 1 (or the number of reports)
ECC_INJECT write with the injected write       the new ECC_INJECT value is kept, arm included
in the same cycle
KNOT read during phase 3                       may return the old or the new knot; stable outside
                                               phase 3
IRQ_STATUS bit set while already set           stays 1, no count is kept
two APB accesses                               performed in order, one at a time
marker and misplaced ``tlast`` on one beat     the beat is misplaced and the frame is abandoned
START while a frame is being abandoned         ignored, also in the cycle in which the block
                                               goes idle after the capture's last write
CONTINUOUS cleared while a frame is being      no frame follows, CONTINUOUS is read when the
abandoned                                      capture's last write is done
ECC_INJECT armed when a frame is abandoned     the arm stays and flips the next word written to
                                               its bank, in a later frame
core reset while the block hunts for a marker  the hunt ends, the next frame hunts again
STREAM_CAUSE write in the cycle in which a     the register is cleared and the new bits are set
misplaced beat sets bits
STREAM_CAUSE read in the cycle in which a      returns the bits from before, the next read shows
misplaced beat sets bits                       the new ones
misplaced beat breaking a rule whose bit is    the bit stays 1, the others are added
already set
core reset while STREAM_CAUSE holds bits       cleared to 0, like every register of the ``clk``
                                               domain
APB reset while STREAM_CAUSE holds bits        kept, like every register of the ``clk`` domain,
                                               unless the reset cut off a write to STREAM_CAUSE
                                               that the core had already seen, which is performed
                                               and clears it
=============================================  =====================================================

Clocks and resets
-----------------

``clk`` runs at 889 ps (800 ps in the speed grade) and ``pclk`` at 5 ns, in any phase. Other
periods are not supported.

Each reset is asserted asynchronously by the system and is sampled by a two-flop synchronizer in
its own domain. The block then uses it as a synchronous reset. A reset takes effect on the third
rising edge of its clock after the pin falls, and the domain leaves reset on the second or third
edge after the pin rises. Each reset pin must be held low for at least 8 ``pclk`` cycles (40 ns),
so that the other domain sees every reset and the bridge can withdraw a request before the core
leaves its reset. Each domain also passes its reset state to the other domain through a second
synchronizer, so each domain sees the other's reset 2 to 3 of its own cycles late. Every clock
gate is held open while its domain is in reset, so idle units are reset too. No port takes a
transfer while the logic behind it is in reset: the streams are stopped during a core reset, and
``pready`` stays 0 during an APB reset.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset aborts the frame in progress and returns every register of the ``clk`` domain to its
reset value, the working set and the knots included. The memories keep their contents, but they
are overwritten before use by the next frame. While the core is in reset:

* ``ascan_tready`` is 0, so no A-scan beat is accepted, and a firing cut off by the reset is not
  resumed. The source need not restart. It holds the beat it was offering, as AXI4-Stream
  requires, and the next frame started after the reset takes and drops beats up to the source's
  next marker.
* ``image_tvalid`` is 0. A beat that was on the pins is withdrawn without being taken.
* every APB access that the bridge starts or waits on while it sees the core in reset ends at once,
  on the next ``pclk`` edge, with ``pready`` 1, ``pslverr`` 1 and ``prdata`` 0. A write in such an
  access may or may not have been performed before the reset, and the reset undoes it in either
  case. This state takes priority over an acknowledge from the core. An access that the core
  performed before its reset, and whose acknowledge the bridge sees before it sees the reset,
  completes normally, a read with the value that it read.
* ``irq`` falls within 4 ``pclk`` cycles, because IRQ_STATUS and IRQ_ENABLE are 0.

The first access after a core reset ends with an error while the bridge still sees the core in
reset, up to 3 ``pclk`` cycles after the core has left it. From then on accesses complete
normally, and the first one is performed on the reset values.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears the bridge. It drops its request to the core and holds ``pready``,
``pslverr``, ``prdata`` and ``irq`` at 0. An access cut off by the APB reset is ended without a
response. If the core had already seen its request, the core completes that register access
(a write is performed and a read has no effect) and then lowers its acknowledge. The frame in
progress, the registers and the interrupt state in the core are not touched by an APB reset.

After the APB reset, the bridge issues nothing new until it sees the core's acknowledge low. An
access in the first cycle after the APB reset ends therefore completes normally. If the
acknowledge is still seen high at that time, the access waits in its access phase, with ``pready``
0, until it falls. Once the APB reset has ended, ``irq`` again shows the core's interrupt state
within 4 ``pclk`` cycles.

Both resets
~~~~~~~~~~~

When both resets are asserted, the block behaves as after a core reset and an APB reset together.
Either may end first. An access made after the APB reset ends and before the core reset has ended,
as seen by the bridge, ends with an error.

Access latency
~~~~~~~~~~~~~~

The bridge passes an access to the register file through a four-phase handshake. Request and
acknowledge are both 0 at reset, the bridge issues a request only while it sees the acknowledge
low, and the access completes when it sees the acknowledge high while its request is high. Each
direction crosses through a two-flop synchronizer, and the address, write data and read data are
held stable while their qualifying signal is high. A toggle handshake is not used because a reset
of one side alone would make a false edge. With both clocks at their nominal periods an access
has 4 wait states, or 5 where a synchronizer takes an extra cycle to resolve. Reads have no side
effects, so a host can poll STATUS freely.

Chip enables and clock gates
----------------------------

The ten SRAMs and the unit clocks take most of the block's power. Each SRAM is therefore enabled
only in a cycle in which one of its units reads or writes it, its clock pin gets an edge only at
the end of such a cycle, and each unit behind a clock gate gets no clock edge while it is idle. None of this shows at the ports, so the rules below are
stated on the SRAM and clock gate pins inside the block. doc/verification.rst says how the
testbench checks them.

Units at work
~~~~~~~~~~~~~

The frame sequencer starts each unit with a start pulse of one cycle. The unit raises its busy on
the edge that samples the pulse and lowers it once its last SRAM access and its last output are
done. A unit works in the cycle of its start pulse and in every cycle in which its busy is 1, and
is idle in all other cycles. In phases 2 and 5 each firing has a capture step, in which the
capture works, followed by an imaging step, in which corner fetch, the lanes and the accumulator
work. The lanes and corner fetch have no busy of their own and use the accumulator's, which
stays 1 until after the firing's last image write.

==============================  ==========  ======================  ================================
unit                            phases      start pulse             busy
==============================  ==========  ======================  ================================
refill sequencer and solver     1 and 4     water or refill start   sequencer busy
capture                         2 and 5     capture start           capture busy
corner fetch, lanes and         2 and 5     image start             accumulator busy
accumulator
surface extractor               3           extraction start        extractor busy
spline fit                      3           extraction start        extractor busy or spline busy
image out                       6           image out start         image out busy
==============================  ==========  ======================  ================================

SRAM chip enables
~~~~~~~~~~~~~~~~~

Each bank is accessed only by the units in the table below, and only while that unit works. A
chip enable is 1 only in a cycle in which one of these units reads or writes the bank, and it is
0 in every other cycle, so all ten are 0 while the block is idle. The write enable is 1 only in a
write. In a cycle without an access the write enable, address and write data of the bank are all
0, and in a read the write data is 0, so that an idle bank sees no input toggle. Each step makes
the accesses of the last column, counted from its start pulse to the fall of its busy.

==============  =================  ======  ==================================================
bank            unit               access  accesses in one step
==============  =================  ======  ==================================================
A-scan 0 to 3   capture            write   2048 in each firing, every address once (fewer in
                                           an abandoned firing, but never one address twice)
A-scan 0 to 3   its own lane       read    at most 16,384 in each imaged firing, one for each
                                           pixel and channel of the bank whose sample lies
                                           inside the gate
delay 0 to 3    refill sequencer   write   64 in each fill, every address once
delay 0 to 3    corner fetch       read    4096 x 16 / LANES in each imaged firing (32,768
                                           with two lanes), all four banks in the same cycles
image 0 and 1   accumulator        read,   256 writes in each imaged firing, every address
                                   write   once, and 256 reads, but none in firing 0 of a pass
image 0 and 1   surface extractor  read    at most 4096 for both banks together
image 0 and 1   image out          read    2048, one for each pixel of the bank
==============  =================  ======  ==================================================

Lane l owns A-scan banks l x 4 / LANES to (l + 1) x 4 / LANES - 1, so with two lanes lane 0
reads banks 0 and 1. The corner fetch reads the four corner words in every cycle of a pixel, and
the accumulator reads each image word once before its first pixel update, except in firing 0,
which writes without reading.

SRAM clocks
~~~~~~~~~~~

Each SRAM's clock pin is driven by a clock gate of its own, whose enable is the bank's chip enable
and whose test enable is ``scan_en``. Outside scan shift the clock pin of a bank therefore rises at
the end of exactly those cycles in which its chip enable is 1, and stays low through every other
cycle. An idle bank sees no clock edge at all, and neither does any bank after the third edge of a
core reset, which still ends an access made in the cycle before it. Read data stays as the last read left it while the clock is stopped, as it did when a bank
was clocked with its chip enable at 0, so nothing at the ports changes.

A check that counts edges at the SRAM clock pins against the chip enable sampled on the block's
``clk`` fails in a cycle that has either without the other.

Unit clock gates
~~~~~~~~~~~~~~~~

A gate that is open in a cycle passes the rising edge that ends it. Outside a core reset and scan
shift, each gate is open only in a cycle in which its unit works, and is closed in every cycle in
which the unit is idle. The units that the table leaves out (the frame sequencer, the register
file and the bridge) run on the free-running clocks.

===============  ===========================  ===================================
gate             unit                         open only in
===============  ===========================  ===================================
solver           refill sequencer and solver  phases 1 and 4
capture          capture                      the capture steps of phases 2 and 5
accumulate       accumulator                  the imaging steps of phases 2 and 5
one per lane     that lane                    the imaging steps of phases 2 and 5
corner           corner fetch                 the imaging steps of phases 2 and 5
extract          surface extractor            phase 3
spline           spline fit                   phase 3
out              image out                    phase 6
===============  ===========================  ===================================

The lane gates and the corner gate follow the accumulator's busy, which covers the corner fetch
and each lane's pipeline from the image start to its last sum. The out gate follows the image
out's own busy, which falls only once the last beat has left the pins, so the skid buffer and
``image_tvalid`` are at rest whenever that gate is closed. The spline gate is open while the extractor works as well as while the
spline fit itself is busy, because the fit takes its knots from the extractor as they come.

Reset and scan shift
~~~~~~~~~~~~~~~~~~~~

During a core reset every unit gate is open, from the second rising ``clk`` edge after ``rst_n``
falls until the core leaves reset, so the third edge resets every unit, idle or not. The SRAM
inputs are registers in the units and are cleared by that edge, so every chip enable is 0 from
the third edge on until the sequencer starts a unit after the reset. An access in the cycle
before that edge is completed as usual. An APB reset alone changes no chip enable or gate.

In scan shift (``scan_en`` 1) every gate is open through its test enable, whatever its unit
does, so that every scan flop shifts. The SRAM clock gates are open too. The SRAM input registers are on the chains too, so the
chip enables and write enables carry chain data and a bank can be read or written in any shift
cycle. The banks' contents are undefined after scan. That does no harm, because every frame
writes each word of a bank before it reads it. The rules of the sections above hold in
functional mode, with ``scan_en`` at 0.
