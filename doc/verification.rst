Verification
============

The top-level testbench ``tfm_tb`` (tb/tfm_tb.sv) drives ``tfm_engine`` only through its ports and
checks everything it can see there against the reference model. It generates its own A-scans from
a small scene (a surface and a few point flaws under it), computes what the block must produce
from those A-scans with the model, and compares the image stream, the knot registers, the
counters and the interrupt with that result bit for bit. It writes no files and uses no DPI. It
looks inside the design only for the power checks, which are built on request (see below). Each
run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

The bench was written from doc/interface.rst, doc/streams.rst, doc/imaging.rst, doc/surface.rst
and doc/solver.rst. The solver's own assertion, that every Newton iteration is written back at
most 48 cycles after its issue, lives in the RTL, and every frame run below refills the delay
banks twice, so every frame run checks it.

Testbench
---------

=====================  ========================================================================
part                   function
=====================  ========================================================================
clocks and resets      ``clk`` from ``+period_ns`` (0.889 ns by default) unless a run gives
                       ``+core_period_ns``, ``pclk`` at 5 ns starting 1.37 ns late and
                       asynchronous to ``clk``, ``rst_n`` and ``presetn`` active low,
                       ``scan_en`` and ``scan_in`` at 0
A-scan source          the 16 firings of a frame twice (surface pass, then flaw pass), 2048
                       beats each, ``ascan_tuser`` on the first beat of each frame,
                       ``ascan_tvalid`` whenever it has a beat, optional random gaps, an idle
                       cycle in front of beat 2047 of chosen firings, a stray ``ascan_tlast`` in
                       one chosen frame, framing faults (``ascan_tuser`` or ``ascan_tlast``
                       inverted) on chosen beats of chosen source frames, a pause at a chosen
                       beat, and a restart at a chosen position while paused. A core reset does
                       not reach it, so it keeps its place and holds the beat it offers
image sink             ``image_tready`` always 1, or 1, 1, 0 for the first half of the image and
                       random (60 %) for the second
image checker          every beat against the model: pixel order z outer and x inner, each pixel
                       once, ``image_tuser`` only on (0, 0), ``image_tlast`` only at x = 63, the
                       beat held stable while ``image_tready`` is 0, no beat that the run does
                       not expect
port monitors          no A-scan beat accepted (the source keeps offering one) and
                       ``image_tvalid`` 0 from the fourth ``clk`` edge of a core reset on
APB master             APB3 accesses with a time-out, abandoned when ``presetn`` falls, and
                       the inverse of the last ``pwrite`` and ``pwdata`` outside an access
model                  model/tfm_model_pkg.sv on the generated A-scans and the programmed
                       geometry
watchdog               3 ms of simulated time (a frame takes about 0.56 ms)
power checks           with ``POWER_CHECKS`` defined only: the pins of the ten SRAM macros and
                       of the seven clock gates, the synchronized core reset, the phase and the
                       units' start pulses and busies, read inside ``dut`` at every ``clk`` edge
=====================  ========================================================================

The scene package tb/tfm_scene_pkg.sv holds the geometry as register values and the scene in
pixel units. For firing f and channel c the surface echo arrives at the specular two-way water
time, the least water time over the paths from element f to a surface point and on to element c.
Each flaw echo arrives at the sum of the two refracted one-way times, each the least of
s_w d1 + s_p d2 over the surface points, with d1 the water leg and d2 the part leg. Both
minima are found by a ternary search, since the surfaces are planes and the path costs are convex
along them. The pulse is a Gaussian-windowed cosine (sigma 3 samples, period 24 samples), scaled
by an element directivity of cos^4 at each end, with amplitudes of 6000 for the surface and 2500
for a flaw and a repeatable noise of at most 6. The bench fails a scene whose latest echo lies
beyond sample 505.

The image of a specular plane peaks about half a row above the plane, because the constant-delay
ellipses of the element pairs touch the plane from above. We therefore put the flat echo plane at
20.8 rows, which is imaged with knots between 19.8 and 21.0, so the surface lies between rows 20
and 21 as the flat case of the design review asks.

Reference model
~~~~~~~~~~~~~~~

model/tfm_model_pkg.sv composes the unit models into a frame: the water delay table
(solver_model_pkg, straight mode), the surface-pass image (imaging steps of imaging_model_pkg on
A-scan bank contents coded with secded_model_pkg), extraction and spline (surface_model_pkg), the
refracted delay table, and the flaw-pass image. Bit flips can be placed on any bank word of any
firing of either pass, and the model counts the corrected and the uncorrectable reads. The bench
calls it before the frame, so its results are ready when the image comes out.

The per-pixel loop of one firing is written out in tfm_model_pkg from the imaging model's steps
(``cell_of``, ``bilinear``, ``interpolate``, ``secded_decode_word``), and the delay tables are
filled by calling ``node_delay`` for each node and element. Verilator unrolls every loop of up to
64 iterations and inlines every function, and the whole-firing and whole-table functions of the
unit packages grew into more C++ than it could build. The loops in tfm_model_pkg carry
``/*verilator unroll_disable*/`` and are kept rolled. The model takes about 0.2 s per frame.

Most of the model's time used to go into the 128-bit loop of the square root and the 128-bit
division in arith_model_pkg, and into variable part-selects of the 1536-bit coefficient vector in
solver_model_pkg. Operands below 2^62 now take 64-bit arithmetic (the square root starts from the
double-precision estimate and corrects it), and a segment's coefficients are picked with constant
indices. These are speed-only changes. The 64-bit paths gave the same result as the 128-bit ones
on 1.2 million random and edge-case operands, and every run still matches the RTL bit for bit.
The model's cost per frame fell from about 1.05 s to 0.2 s.

The bench also checks the model against real arithmetic. Every refracted delay is compared with a
brute-force minimum of s_w d1 + s_p leg(d2) over x in [0, 64] on the model's own spline, with the
solver's quadratic leg below D_MIN, and every knot with the generated surface. Both are printed.
A delay more than two samples off, or a knot more than 1.25 rows off, fails the run.

Checks
------

=============================  ==================================================================
item                           check
=============================  ==================================================================
flaw image                     every pixel equal to the model, in order, with tuser and tlast
knots                          KNOT_0 to KNOT_16 equal to the model after each frame
frame and turnaround           FRAME_CYCLES equal to the cycles between the first accepted beats
                               of two frames, and after an abandoned frame equal to the cycles
                               between the first ``ascan_tready`` of that frame and of the next,
                               TURNAROUND equal to the gap from the last surface beat to the
                               first flaw beat less 32,786 cycles of imaging and 12 to 20 cycles
                               of capture drain and start, the same gap in both frames
image out rate                 4095 cycles from the first to the last beat with ``image_tready``
                               at 1, and never a cycle inside the image with ``image_tready`` 1
                               and ``image_tvalid`` 0
interrupts                     ``irq`` rises for each enabled IRQ_STATUS bit, IRQ_STATUS holds the
                               expected bits, a write of 1 clears them and ``irq`` falls
status                         STATUS polled through a frame shows every phase 1 to 6 in order,
                               firing 0 outside phases 2 and 5, and 0 when idle
ECC                            ECC_SINGLE and ECC_DOUBLE equal to the model's read counts,
                               every injected word read in the model, ECC_INJECT arm cleared
                               after the injected write, counters cleared by any write
working set                    every geometry register rewritten during a frame and read back
                               at once, with that frame's image and knots unchanged
APB handshake                  with ``clk`` slower than ``pclk``, a read returns the value just
                               written, for accesses back to back and after gaps of 0 to 13
                               ``pclk`` cycles, an access after a long idle time takes at most
                               12 wait states, a read cut by an APB reset leaves the register
                               alone and a cut write leaves the old value or its own
frame marker                   a frame started with the source out of step takes every beat up
                               to the source's next marker at one beat a cycle, with
                               ``ascan_tready`` never low, and then images that frame as the
                               model does
abandoned frame                a stray ``ascan_tlast`` ends the frame: ``ascan_tready`` 0 from
                               the second cycle after that beat, ``irq`` from IRQ_STATUS bit 1
                               within 40 cycles and not before, STREAM_ERRS 1 and cleared by a
                               write, FRAME_COUNT unchanged, no image, and with CONTINUOUS set
                               the next frame in its water fill at once
STREAM_CAUSE                   after each abandoned frame exactly the bits of the rules that its
                               misplaced beat broke, none from dropped beats, bits adding up over
                               frames until any write clears them, kept by an APB reset and
                               cleared by a core reset, and the edges of a clearing write and of
                               a read against a misplaced beat two cycles before STREAM_ERRS's
ready before beat 2047         after an idle cycle in front of beat 2047, ``ascan_tready`` is 1
                               in that cycle, 0 in the next and 1 again in the one after
registers                      geometry read back, reset values after a core reset, ID 0x54464D02
                               and read-only,
                               an unmapped offset reads 0 without PSLVERR
resets                         see the runs below
chip enables and clock gates   with ``POWER_CHECKS``, the rules of doc/interface.rst, "Chip
                               enables and clock gates", at every ``clk`` edge (see below)
=============================  ==================================================================

Power checks
~~~~~~~~~~~~

The rules for the SRAM chip enables and the unit clock gates (doc/interface.rst, "Chip enables and
clock gates") show at no port, so the bench checks them on names inside ``dut`` when it is built
with ``POWER_CHECKS`` defined. From the first reset on, it samples at every ``clk`` edge the chip
enable, write enable, address and write data at the pins of the ten SRAM macros, the enable and
test enable of each clock gate cell, the synchronized core reset, the phase, and the start pulses
and busies of the units. The run fails on any of these:

* A chip enable outside the steps of the bank's units. That is an A-scan bank written while the
  capture is not busy, an A-scan or delay bank read while the accumulator is not busy, a delay
  bank written outside a fill, an image bank accessed outside the accumulator's imaging step, the
  extraction and the image out, a write in the last two, or one delay bank read without the
  others.
* An input other than 0 at a bank without its chip enable, or write data other than 0 in a read.
* A step with other accesses than the specification gives, counted when the unit's busy falls.
  Each A-scan bank takes 2048 writes in a firing that is not abandoned. Each delay bank takes 64
  writes in a fill and 32,768 reads in an imaged firing. Each image bank takes 256 writes and 256
  reads in an imaged firing, but no read in firing 0. An A-scan bank takes at most 16,384 reads in
  an imaged firing, an extraction at most 4096 image reads, and an image out 2048 reads of each
  image bank. No address may be written twice in one step.
* A chip enable from the second cycle of a core reset on.
* A gate open while its unit is idle or outside its phases, or a gate closed in a core reset.

A core reset drops the counts of the steps in progress. Each run ends with two lines, the cycles
and steps checked and the violations of each rule, and a run that checked no cycle fails. For
``workload`` in Verilator::

    power checks: 2303642 cycles, 4 fills, 64 captured and 64 imaged firings, 2 extractions, 2 image outs
    power violations: enable 0, inputs 0, count 0, reset enable 0, gate idle 0, gate reset 0

The sign-off's design check forbids a bench that reaches inside the design, and its gate-level and
mutant runs build the bench against flat netlists that lack these names. That is why the checks
are built only on request. Built always, the bench failed the sign-off's design check with 43
places that reach inside (``signoff run --only design`` on a copy of the project). The sign-off
therefore runs the bench without them, and its mutation check still counts the power-only
mutants below as survivors.

Each rule was seen to fail on a copy of the RTL changed by hand. Besides the four mutants of the
table below (run in Verilator and in the simulator), three power-only changes were run in the
simulator. With the extractor's gate enable lacking ``rst``, every run fails with "extractor gate
closed in a core reset". An accumulator that also reads in firing 0 fails the four frame runs
with "image bank 0 read 256 times in firing 0". A sequencer that leaves its write data on the
delay bank pins between writes fails them with "delay bank 0 inputs not 0 without its chip
enable". All seven changes pass every run in the simulator without ``POWER_CHECKS``.

The checks cost little. In Verilator the least user time of three runs went from 7.64 s to 7.92
s for ``workload`` and from 4.06 s to 4.10 s for ``backpressure``. The five runs took 22 to 24 s
without the checks and 21 to 28 s with them, on a machine shared with other jobs. The simulator
took 8 to 10 s for the five runs with the checks and 7 to 11 s without.

The SRAM clocks and the corner and out gates (doc/interface.rst, "SRAM clocks" and "Unit clock
gates") are checked by tests/power/clock_checks.sv, one module that ``make powercheck`` compiles
with the bench and binds into ``tfm_tb``, so the bench is unchanged. From the first core reset on,
in every cycle with ``scan_en`` at 0, it counts the rising edges at the clock pin of each of the ten
SRAM macros and fails a cycle that has an edge without its chip enable, its chip enable without an
edge, or two edges. The macro clock rises in the same time step as ``clk``, so each cycle is judged
at the falling ``clk`` edge after it, where the chip enable saved at the falling edge before is that
cycle's own. On the corner and out gates it applies the bench's gate rule: open in every cycle of a
core reset, and otherwise open only while corner fetch works (image start or accumulator busy) in
phase 2 or 5, or image out works (image out start or busy) in phase 6. A violation goes through the
bench's ``fail()``, so the run ends in ``BENCH FAIL``. ``$error`` is not used, because the
Verilator binary stops at the first one before any summary. After the bench's verdict the module
prints the cycles checked with each bank's clock duty, a line for each bank, the cycles each gate
was open, and the violations of each rule. ``make powercheck`` on the working tree (2026-12-20)
gave for ``workload``::

    clock checks: 2303642 cycles, SRAM clock duty %: A-scan 0 41.7, A-scan 1 42.4, A-scan 2 42.4, A-scan 3 41.7, delay 0 91.0, delay 1 91.0, delay 2 91.0, delay 3 91.0, image 0 1.6, image 1 1.6
    clock violations: total 0; edge without enable 0, enable without edge 0, double edge 0, gate idle 0, gate reset 0

In every bank the chip enable cycles equal the clock edges: 959,508, 975,786, 975,866 and 959,704
for the A-scan banks, 2,097,408 for each delay bank, and 36,768 and 35,868 for the image banks.
The check was seen to fail on two copies of the RTL. An image bank wrapper (sram_256x256.sv) with
its gate enable tied to 1 failed ``workload`` with "clock: image 0 SRAM clock rose after a cycle
without its chip enable, phase 0" and 4,534,648 violations. A frame sequencer with ``out_enable``
tied to 1 failed it with "clock: out gate open while its unit is idle, phase 0" and 2,295,417
violations. The bench's own power checks passed both copies.

Runs
----

A full frame takes about 4 s in Verilator, and all runs together must stay under 40 s, so each
run is built around one full frame (two for the workload) and carries several of the features
that the design review asks for. ``reset_core`` also takes and drops most of two of the
source's frames at one beat a cycle, after the reset and after the abandoned frame, which adds
0.12 M cycles. The ``handshake`` run has no frame and takes a few milliseconds. Times are the
sign-off bench check's wall-clock seconds in Verilator 5.046 with one thread, one run after
another, on commit 8aa371b with a synthesis running beside it: 22.8 s for the five runs
(``rtl_simulation_s``). The whole sign-off run on commit 80d5b0b measured 19.5 s, the closure run on
commit c929f24, whose own checks ran four at a time beside the bench, 34.8 s, and CI, which runs the
coverage and mutant simulations beside the bench, 35.0 s on commit 2881a8d and 34.8 s on commit
d3fd2f4 with the release sign-off run beside it. Under load the runs come close to their
40 s budget. Cycles are read from the time of each run's last
reset line at 889 ps.

==============================  ==========================================  ===============  ========  =========
run                             scene                                       review rows      cycles    seconds
==============================  ==========================================  ===============  ========  =========
``workload``                    flat, imaged between rows 20 and 21         1, 10, 12        2.30 M    8.1
``reset_core``                  7 degree slope                              1, 3, 10, 18     1.40 M    4.8
``reset_apb``                   slope 0.2, elements from -12 to 78          3, 5, 11         1.15 M    5.2
``backpressure``                slope 0.3, elements from 0 to 82.5          2, 5, 6, 12, 17  1.18 M    4.6
``handshake``, ``clk`` at 8 ns  none                                        3                750       0.01
``stream_cause``                flat, frames abandoned in firing 0 or 1     30, 34 to 36     0.22 M    1.4
==============================  ==========================================  ===============  ========  =========

The ``stream_cause`` time is from Verilator runs one after another on the working tree, where
the six runs took 22.7 to 33.9 s under a load of 3.5 to 5.

``workload`` runs two frames back to back in CONTINUOUS mode at full stream rate and prints the
figures. STATUS is polled through the first frame, CONTINUOUS is cleared early in the second, and
no third frame may follow. D_MIN is 4 pixels, so the nodes of row 24, 3 to 4 pixels under the
surface, take the solver's quadratic leg. From the last surface firing of the first frame to its
third flaw firing every geometry register holds another value, which is read back at once. That
span covers every phase that reads the working set (surface imaging, extraction, refill and flaw
imaging), and the first image and knots must not change. The second frame's flaw-pass geometry
(SLOW_PART, D_MIN, FLAW_GATE) is then written and must show only in the second image. Its D_MIN
is 16 pixels, so that four rows of nodes take the quadratic leg. That leg ends in a rounding of
21 bits whose ties are frequent when D_MIN is a power of two, and a wrong tie rule changes 3
delays and 36 pixels of the second image.

``reset_core`` starts a frame and pulls ``rst_n`` alone in the middle of firing 1 while a read
waits for the core. It checks the read's outcome, the refused accesses during the reset, an
access in the first ``pclk`` cycle after the reset ends, and the reset values. The source keeps
offering its beat through the reset, none may be taken, and it then stands at beat 712 of
firing 1. A START with CONTINUOUS set makes the engine take and drop the other 62,776 beats of
that frame at one beat a cycle and begin at the source's next marker.

That frame has a stray ``ascan_tlast`` on beat 1000 of firing 2 and is abandoned.
``ascan_tready`` must be 0 from the second cycle after that beat, and ``irq`` must rise from
IRQ_STATUS bit 1 within 40 cycles of it (20 in the run) and not before, so a frame that had not
found the marker would show. STREAM_ERRS then reads 1 and FRAME_COUNT 0, and the next frame is
already in its water fill. That frame drops the 60,438 beats left in the source's frame, takes
the following one from its marker and images it on the 7 degree slope as the model does.
FRAME_CYCLES holds the abandoned frame's length, which the bench takes as the cycles between the
first ``ascan_tready`` of the two frames. CONTINUOUS is cleared during that frame, and no beat
may be taken after it. Knot 1 of this surface is 20.000, so node (1, 5) lies on it.

``reset_apb`` pulls ``presetn`` alone while a write waits for the core in the surface pass of a
frame on the 0.2 slope. The APB outputs and ``irq`` must be idle during the reset, an access
starts in the first cycle after it, the cut write is found either done or not done, a START
while busy is ignored, and the frame completes. The elements reach 12 pixels beyond each edge of
the image.

``backpressure`` runs a frame on the 0.3 slope with 30 % gaps in ``ascan_tvalid`` and an
``image_tready`` of 1, 1, 0 for the first half of the image and random for the second. It injects
20 errors, one per firing, into every bank (and so every lane). The surface pass gets 12 single
errors, five on data bits and one on each check bit. The flaw pass gets three single errors and
five double errors, one on two data bits and four on pairs of check bits. The pair 33 and 34 in bank 2
has the syndrome 0000110, which differs in one bit from the column of check bit 2.

Every third firing of the 32 (11 in all) also gets an idle cycle in front of beat 2047. Because
``ascan_tready`` is a flop and falls one beat ahead, it must be 1 in that idle cycle, 0 in the
next and 1 again for beat 2047, and the run checks that pattern in all 11 firings.

An injection pauses the source in front of the beat that carries sample n + 1 of bank g, arms
ECC_INJECT and lets the beat go, so the flipped word is word (4g, n), the first of the four that
the beat writes. The bench picks n at the echo of that channel (the surface, or the first flaw in
the flaw pass), and fails a word that the model never reads. The model counts 221 corrected and
123 uncorrectable reads, and the data-bit double error changes the flaw image where the model
says.

``handshake`` runs the core at 8 ns, slower than ``pclk``, so that the register file answers
several bridge cycles after each request. It makes back-to-back writes and reads, and accesses
after gaps of 0 to 13 ``pclk`` cycles, so that some reach the bridge while it still sees the
acknowledge high or just as it falls, and every read must return the value just written.

An access that starts with the acknowledge long low must end within 12 wait states: the request
takes at most three ``clk`` edges to cross, the register file one to sample it and one to
acknowledge, the acknowledge three ``pclk`` edges and ``pready`` one more, which is
5 x 8 + 4 x 5 ns. The run sees 9 or 10. A bridge that lets its request fall before the
acknowledge arrives makes the register file perform the access again and again, and takes 15 to
40.

The run then cuts two reads and two writes with an APB reset 1.1 and 4.1 ns after the request is
issued. By the time the slow core samples the request, the master has already put the inverse of
``pwrite`` and ``pwdata`` on the bus. A cut read must leave the register as it was, and a cut
write must leave either the old value or its own.

``stream_cause`` abandons 14 frames, each one water fill long, because the source pauses after the
misplaced beat and restarts at the frame's first beat, so no hunt follows. Each rule is broken
alone in a frame of its own (``ascan_tuser`` on beat 3, ``ascan_tlast`` on beat 3, no
``ascan_tlast`` on beat 2047), then two on one beat (``ascan_tuser`` and ``ascan_tlast`` on beat 5
gives 011, ``ascan_tuser`` without ``ascan_tlast`` on beat 2047 gives 101), and a marker carrying
``ascan_tlast`` gives 010. After each, STREAM_CAUSE, STREAM_ERRS, IRQ_STATUS and FRAME_COUNT are
read, and clearing writes of 0, all ones and single bits must each give 0. The beat taken after a
misplaced one breaks the other rules and must add nothing. Four frames back to back in
CONTINUOUS mode give 001, 001, 011 and 111, reads clear nothing, and an APB reset that cuts a read
keeps 111. A hunt of 3000 beats with two early ``ascan_tlast``, one missing and the natural one
must leave 0. A core reset while a frame waits for its first beat clears the register.

The bench cannot see the cycle in which the register file performs an access, so the timing of
DR-35 is checked against STREAM_ERRS. APB accesses start on a ``clk`` edge whose phase against
``pclk`` repeats exactly, so every access of a sweep is performed in the same cycle, and the
misplaced beat moves one cycle a step. For each register the run finds the first beat offset from
which new bits (or the increment) survive a clearing write, and the first from which a read no
longer sees them. STREAM_ERRS's two edges are found first, by bisection, and both of
STREAM_CAUSE's must lie exactly two offsets later, as doc/interface.rst states. The write steps
alternate between rules 0 and 1, so the write in the cycle of the set meets the other bit and
must clear it.

The run was seen to fail on 14 copies of the RTL, each changed by hand in one place: a marker
in the hunt setting bit 0, bit 1 without the last-beat term, bit 2 without the ``tlast`` term, a
clearing write that wins over new bits, a write ignored, a same-cycle write ignored, the bits set
a cycle late, with and without the write winning, and two cycles late, no core reset of the
register, the beat after a misplaced one setting bit 1, a hunt beat setting bit 1, ID's revision
at 1, a marker allowed on a firing's first beat, and an APB reset clearing the register. Its
weak points: the edges are checked against STREAM_ERRS's, not at the pins; IRQ_STATUS bit 1 is
checked for its value, not swept; the test of the beat after a misplaced one needs that beat to
be taken, which this design does though the specification allows none; and rule 0 on the flaw
pass's first beat and the beat after a missing ``tlast`` are left out for time.

Results
~~~~~~~

All five runs pass in Verilator and in the simulator (seed 1), with and without
``POWER_CHECKS``, and in the sign-off bench check, which builds the bench without them (21.0 s and
22.4 s for the five runs in two runs of ``signoff run --only design,bench`` on this bench). The
sixth run, ``stream_cause``, passes in Verilator with and without ``POWER_CHECKS`` and in the
sign-off bench check, and the five others print the same lines on the release 1.2 RTL as on
release 1.1's, Verilator's timing lines aside. The workload prints::

    FIGURE frame_cycles 1149253
    FIGURE turnaround_cycles 25728

against the specification's 1,800,000 and 28,000. FRAME_CYCLES reads the same 1,149,253, and the
port gap of 58,526 cycles from the last surface beat to the first flaw beat is TURNAROUND plus
32,786 cycles of imaging plus 12. With four lanes the frame took 624,965 cycles and the
turnaround was the same.

The model's refracted delays against the brute-force minimum, in 1/16 sample:

================  ===============  ===============  =====
run               refracted pairs  above 0.75       worst
================  ===============  ===============  =====
``workload``      2608             76               18.2
``reset_core``    2480             109              12.4
``reset_apb``     2112             151              4.8
``backpressure``  2240             88               25.4
================  ===============  ===============  =====

doc/solver.rst bounds the error at 0.75 inside its operating range, where the knots lie on a smooth
surface. The knots here come from the extractor and step by up to a row between neighbours, and on
them six iterations leave some pairs short of the minimum, and in the 7 degree case one pair below
it (node (1, 5) on the surface, where the quadratic prediction undershoots). These figures are
reported and not judged, apart from the two-sample bound.

The bench has been seen to fail on a bad design. A lane that rounds the interpolation's ties down
instead of to even fails ``reset_apb`` with 4032 errors from pixel (0, 0) on, and a register file
that also counts uncorrectable reads in ECC_SINGLE failed ``backpressure`` on ECC_SINGLE (28
against 11, with the two injections that the run had then).

Each check of the frame marker was also seen to fail, on a copy of the RTL changed by hand.
A capture that neither hunts nor checks ``ascan_tuser``, as the block was before the marker,
fails ``reset_core``: the frame after the reset is abandoned long before the stray tlast,
STREAM_ERRS reads 31 and no image arrives. A capture whose ready falls one cycle late after a
misplaced beat fails the stop check, and a register file that never sets IRQ_STATUS bit 1
fails on ``irq``. A sequencer that restarts an abandoned frame without a frame start fails on
FRAME_CYCLES, one that goes idle instead fails on STATUS and on the hunt, one that also ends it
with a frame done fails on IRQ_STATUS and FRAME_COUNT, and one that restarts whatever
CONTINUOUS holds takes 2048 more beats after the last frame. A source whose idle cycle
comes in front of beat 2046 instead of 2047 fails the ready pattern in ``backpressure``.

Mutants
~~~~~~~

The mutation check of the sign-off command draws 30 mutants over the whole design and 20 more in
control logic. With this bench it catches 27 of 30 (bar 26) and 18 of 20 (bar 14), with line
coverage at 98.7 % and branch coverage at 96.7 % (sign-off runs on commits 80d5b0b and c929f24, the
same RTL and the same draw). On the RTL of release 1.1, with the SRAM and unit gates, it catches
28 of 30 and 18 of 20 in the closure run of release 1.1, with line coverage at 98.7 % and branch
coverage at 96.7 %. Its survivors are the divider mutant and the ``words_written`` mutant below,
the spline gate enable stuck open (frame_control.sv:246) and the chip enable of image bank 0 stuck
at 1 (tfm_engine.sv:537), the last two caught by ``make powercheck`` as the table below shows for
their earlier lines. The ``words_written`` mutant, which equals the design, was proved so and
replaced in a run of the function checks alone on the same RTL (29 of 30), but was still
undecided at the proof's time limit in the closure run. On the RTL of release 1.2 the closure
run of release 1.2 caught 29 of 30 and 18 of 20, with line coverage at 98.8 % and branch coverage
at 96.9 %. Its survivors are the divider mutant, the spline gate enable stuck open
(frame_control.sv:246) and the chip enable of image bank 0 stuck at 1 (tfm_engine.sv:544, the
line of 537 moved by the lines that release 1.2 added above it); the ``words_written`` mutant was
proved equal and redrawn. The closure run of the compact derivative of release 1.3, on the same
RTL, caught 28 of 30 and 18 of 20, with line coverage at 98.8 % and branch coverage at 96.9 %; its
survivors are those four, the ``words_written`` mutant among them, which this run neither proved
equal nor caught. The closure run of release 1.4's speed grade, on the same RTL with the bench at
0.8 ns, caught 28 of 30 and 18 of 20, with line coverage at 98.8 % and branch coverage at 96.9 %,
and the same four survivors. The mutants below survived an earlier bench, some of them in a draw on an earlier RTL, and each now has a test
that catches it. We checked each with the same change made by hand in a copy of the RTL, and the
two bridge mutants are also caught by ``handshake`` in the sign-off check itself. The last four
change only power and are caught by the power checks alone, in Verilator and in the simulator.
The sign-off builds the bench without those, so it still counts them as survivors.

==================================================  ================  ==========================================
mutant                                              run               what fails
==================================================  ================  ==========================================
apb_bridge.sv:83, payload capture condition stuck   ``handshake``     a read cut by an APB reset is performed as
at 1 (``req_write`` loads on every edge)                              a write of the read's ``pwdata``
apb_bridge.sv:69, ``if (ack_sync)`` stuck at 1 for  ``handshake``     15 to 40 wait states after an idle time,
``req`` (the request falls after one cycle)                           against at most 12
secded_decode.sv:42, lane 2, ``syndrome[1]`` stuck  ``backpressure``  the pair 33 and 34 in bank 2 is counted
at 0 in the match of check bit 2                                      as corrected, ECC_SINGLE 244 against 221
product_sum.sv:122, ``leg_product``, bit 5 of the   ``workload``      3 delays and 36 pixels of the second image
biased sum stuck at 1 (ties round up)
tfm_regs.sv:254, working-set copy on every cycle    ``workload``      every pixel of the first image
but the frame start
frame_control.sv:244, ``rst`` stuck at 1 in the     all five, with    "spline gate open while its unit is idle,
spline gate enable (the gate always open)           POWER_CHECKS      phase 0", in the first cycle after the
                                                                      reset at power-up
frame_control.sv:247, lane 0 gate enable stuck at   all five, with    "lane 0 gate open while its unit is idle,
1                                                   POWER_CHECKS      phase 0", as above
sram_64x256.sv:11 of delay bank 1, ``ce_in`` stuck  all five, with    "delay bank 1 enabled in a core reset",
at 1                                                POWER_CHECKS      then "read in phase 0 outside an imaged
                                                                      firing"
tfm_engine.sv:514, ``extract_ibank_ce[0]`` stuck    all five, with    "image bank 0 enabled in a core reset",
at 1 in the chip enable of image bank 0             POWER_CHECKS      then "read in phase 0 by no unit at work"
==================================================  ================  ==========================================

The survivors of the sign-off runs on commits 80d5b0b and c929f24 (27 of 30 and 18 of 20 caught, one mutant of
each draw proved equal to the design), with those of the four-lane run on commit 2ed4ac7, and why
no output shows them:

* frame_control.sv:244 and 247, the clock-gate enables of the spline and of lane 0 stuck at 1.
  The units then get clock edges while idle. In a lane every register that reaches an output
  loads only under a bit of the lane's reset valid pipeline (``lane_sum``, ``sum_valid``, the ECC
  events, ``abank_ce`` and its address), and the gate stays open from the image start until the
  accumulator is idle, after the pipeline has drained. The spline fit changes its state only on a
  start, a knot from the extractor or a result of its multiplier's reset valid pipeline, and its
  gate is open whenever any of them can occur. The extra edges move data through registers that
  nothing reads, which is a power change only. The power checks catch both (table above), but the
  sign-off runs the bench without them.
* sram_64x256.sv:11 (delay bank 1) and tfm_engine.sv:514 (image bank 0), the chip enable stuck at
  1. The bank then also reads in cycles when no unit reads it, at the address 0 or at another
  unit's address. Writes are unchanged, because write enable is only 1 together with the writer's
  own chip enable. Every reader takes the read data in the cycle after its own read, and the
  corner registers, which load on every clock, are used by the lanes only under a valid bit that
  follows a read. The sign-off command sets such a change aside for a kit RAM only when its
  analysis of the design finishes, which it does not here. The power checks catch both as well.
* lane.sv:134, bit 0 of ``bias_3`` in lane 3 stuck at 1 (four-lane run only). The bias is twice the count of
  negative weight digits plus 7, so bit 0 is always 1 and the mutant equals the design. The
  sign-off command did not prove it so.
* refill_sequencer.sv:498, bit 1 of ``words_written`` stuck at 0 in the compare with 256. The compare then also holds at 258, but the count starts at 0 on
  every start, rises by one per written node word and stops at 256, so 258 is never reached.
* divider.sv:170, bit 0 of ``shifted`` in the once-trial of radix-4 step 7 of the step divider,
  a constant 0 there, inverted. The trial then compares shifted + 1 with the divisor, which
  differs only when the partial remainder is exactly one below the divisor. The digit then
  becomes 1 with a remainder of 0 instead of 0 with a remainder of d - 1, and the quotient comes
  out about one unit of its last place high. With divisors of the size that the solver produces
  that is rare, and a step longer by about 2^-16 pixel seldom moves a delay. The unit bench of the
  arithmetic cores catches it: with the same change made by hand in a copy of the RTL,
  tests/unit/arith_tb.sv (seed 1) reports 18,813 wrong quotients of 2.8 million, the first on
  its 31st division, because small divisors often leave that remainder.

Bridge and register file
------------------------

tests/unit/control_tb.sv drives ``apb_bridge``, ``tfm_regs`` and ``reset_sync`` with both clocks,
the ``pclk`` phase drawn from the seed, and ``clk`` at 889 ps or at ``+core_period_ps``. Besides
the accesses, registers, interrupts and resets of each domain, it runs two sweeps that a top-level
run cannot aim finely enough:

* ``rst_n`` falls at every sixteenth of a ``clk`` period from 5 to 30 ns after the ``pclk`` edge
  that starts a read, across the request, the acknowledge and the completion, for ID, SLOW_WATER,
  PROBE_Z and FLAW_GATE, each written first with a value that is neither 0 nor its reset value.
  Each read must end with ``pslverr`` 1 and ``prdata`` 0, or without an error and with the value
  the register held, and the register must read its reset value afterwards. Both outcomes must
  occur. At 889 ps and seed 1 each register gave 296 to 298 reads with the held value and 157 to
  159 errors. On a register file that clears its read data on the core reset the sweep failed at
  164 to 166 offsets per register (from 13.3 to 23.1 ns), each a read completed without an
  error and with data 0.
* The request reaches the register file ``+request_delay_ps`` (default 100) and the address, write
  data and write flag ``+payload_delay_ps`` (default 1,000, the bound that constraints/func.sdc
  sets on those paths) after the bridge loads them, every edge delayed alike. 96 writes to the
  geometry registers, each followed by its read-back, must all be performed with their own address
  and data. The bench reports when each request was taken and fails if none fell within a quarter
  ``clk`` period of the worst phase. It passes with the default delays at 889 and 800 ps. With the
  payload at 1,900 ps, inside the 2 ns that bounds the other paths between the clocks, it failed at
  both periods (4 to 6 wrong accesses of 192 at 889 ps, about 50 at 800 ps), each a read-back that
  returned 0 or an old value because the access was performed with the previous access's payload.
  At 889 ps only 22 ps of each period exposes that, so another seed can miss it there; at 800 ps
  the ``pclk`` edges fall on four ``clk`` phases and one of them always exposes it.

``make unit-control`` runs the bench at 889 and at 800 ps, and CI runs it; ``make unit`` runs it
with the other unit benches.

Core resets during surface extraction
-------------------------------------

The sign-off bench resets the core only in phase 2, while the surface extractor is idle. A core
reset in phase 3 must leave nothing behind either: the next extraction has to give the same
depths, knots and timing as one after power-up. Two benches of our own show this, one at the
surface unit and one at the ports of the top.

tests/unit/surface_tb.sv ends with five sweeps over two scenes. Each sweep starts an extraction,
asserts the reset that the extractor and the spline fit share k cycles after the start pulse, for
every k from 0 to the cycle after both units go idle, and then runs the scene again, checked against
the model in depths, knots, coefficients and cycle count. The bench times the reset from the
start pulse alone.

=====================================  ======  =============  ==================================
scene                                  cycles  reset length   restart
=====================================  ======  =============  ==================================
slope 0.45, rows 2 to 50, track 1      788     1 and 2        in the first cycle after the reset
slope 0.45, rows 2 to 50, track 1      788     5              after the image is loaded again
slope -0.4, rows 0 to 63, track 5      1,305   1              in the first cycle after the reset
slope -0.4, rows 0 to 63, track 5      1,305   3              after the image is loaded again
=====================================  ======  =============  ==================================

That makes 4,979 resets, one in every read, drain and spline cycle of both scenes. ``make
unit-surface`` runs the bench alone in about 7 s, and CI runs it.

tests/reset/core_reset_tb.sv drives and watches only the ports of ``tfm_engine``. After power-up
it runs a frame on a 0.17 slope with TRACK_WIN 1 and checks the knots and all 4,096 image beats
against the model. It records these together with FRAME_CYCLES, TURNAROUND, and the cycles from the
frame's first A-scan beat to its last surface beat, its first flaw beat and its first image beat.
During that frame STATUS is read back to back from the last surface beat on, which places phase 3
between 32,772 and 33,599 cycles after that beat at 889 ps. Frames then run back to back. In each
one ``rst_n`` falls one cycle later in phase 3, from 200 to 219 cycles after phase 3 was first
seen, and stays low for 44 ns, a little over the pin's minimum of 8 ``pclk`` cycles.
The bench then programs the registers again and starts a new frame on the same A-scans. Every
recorded figure and image beat must equal those of the first frame, and no image beat or ``irq``
may come between the reset and the new frame's image. The A-scan source drops its beat during the
reset and starts again at the frame's marker. ``make reset-phase3`` runs the bench at the
configuration's period, in about 40 s at 889 ps and 50 s at 800 ps (``CONFIG=fast``), and CI runs
it at both.

Both benches fail when the extractor's first read stage keeps its valid bit through a core reset
(tests/faults/extract_valid_no_reset.patch, which the sign-off's faults check plants in a copy
and runs both targets on). The unit bench failed at 72 to 82 offsets of each sweep. The top bench
failed at 10 of its 20 offsets at 889 ps (204 to 208 and 214 to 218 cycles after phase 3 was
first seen) and at 8 of 20 at 800 ps. A reset that falls while the extractor reads leaves a stale
sample in its read pipeline, and the next extraction takes it. Depending on the cycle, that sample either ends every
column a few cycles early, so phase 3 is 130 cycles shorter (TURNAROUND 25,472 against 25,602) and
the knots are wrong from knot 0 on, or it enters column 0 as a false first peak. Nothing shows this
from a zero start without a reset in phase 3, so the sign-off bench and its mutation check do not.

The top bench resets the core in 20 consecutive cycles of one extraction on one scene, placed
through STATUS reads about 45 cycles apart, so its range moves by 20 cycles between the two
periods. The unit sweeps always reset both units together, as the design does.

Running
-------

From the repository root, the design files with rtl/tfm_pkg.sv first, the SRAM models, the ICG
model of tb/models/ and the bench files of design.json::

    files="rtl/tfm_pkg.sv $(ls rtl/*.sv | grep -v tfm_pkg) rtl/models/*.sv
        tb/models/ICGx1_ASAP7_75t_R.sv model/arith_model_pkg.sv model/secded_model_pkg.sv
        model/imaging_model_pkg.sv model/surface_model_pkg.sv model/solver_model_pkg.sv
        model/tfm_model_pkg.sv tb/tfm_scene_pkg.sv tb/tfm_tb.sv"
    verilator --binary --timing -Wno-fatal +define+POWER_CHECKS --top-module tfm_tb \
        -Mdir build/tb/obj $files -j 4
    build/tb/obj/Vtfm_tb +test=workload +period_ns=0.889

Add tests/power/clock_checks.sv to the files for the SRAM clock and gate checks, as ``make
powercheck`` does. Leave out ``+define+POWER_CHECKS`` to build the bench as the sign-off does,
with the ports alone.
The simulator takes the same files, define and plusargs.

Not covered
-----------

* Four lanes. The bench cannot override ``LANES``, and the unit bench of the imaging datapath
  covers LANES = 4. The same bench with its lane count at 4 passed all five runs on the
  four-lane design (commit 2ed4ac7, runs/signoff.rst of that commit).
* A core reset in phases 1 and 4 to 6, and a reset of both domains together. The bench resets the
  core in phase 2 only, and tests/reset/core_reset_tb.sv does so in phase 3.
* An IRQ_STATUS write meeting a new event in the same cycle, a counter write meeting an
  increment, a geometry write in the cycle of a frame start, and START in the cycle after a frame
  ends. The bench cannot aim an APB access at one core cycle.
* Counter saturation at 65,535 and FRAME_COUNT wrapping, which would take far more frames.
* CONTINUOUS set during a frame, which would need a third frame.
* A stray ``ascan_tuser``, a missing ``ascan_tlast``, a frame abandoned in the flaw pass and an
  abandoned frame with CONTINUOUS at 0. The unit benches of the capture (tests/unit/stream_tb.sv)
  and of the frame sequencer (tests/unit/control_frame_tb.sv) cover them.
* START, a CONTINUOUS change or an armed ECC injection while a frame is being abandoned, and a
  core reset during a hunt for the marker, in the top bench. The unit bench of the frame
  sequencer changes START and CONTINUOUS at three points of an abandon, and the capture's unit
  bench runs ``hunt reset`` and ``inject and misplaced`` (doc/streams.rst). No bench checks that
  ECC_INJECT keeps its arm through a stream error, which is the register file's part.
* Scan and the four-state start from power-up, which other checks cover. The power checks run
  with ``scan_en`` at 0, so the rules for scan shift in doc/interface.rst are not exercised here.
* The power checks in the sign-off's own runs, for the reasons given under Power checks. They
  run in ``make powercheck``, which CI and ``make signoff`` call.
* Clock edges at the unit gates' outputs. The clock check counts edges at the SRAM clock pins
  only, and checks the corner and out gates by their enables, as the bench does for the others.
* Which lane reads an A-scan bank. The power checks take any read in the imaging step and bound
  the count, and a read by the wrong lane would show in the image instead. The extraction's
  reads are bounded, not counted exactly.
