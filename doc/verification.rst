Verification
============

The top-level testbench ``tfm_tb`` (tb/tfm_tb.sv) drives ``tfm_engine`` only through its ports and
checks everything it can see there against the reference model. It generates its own A-scans from
a small scene (a surface and a few point flaws under it), computes what the block must produce
from those A-scans with the model, and compares the image stream, the knot registers, the
counters and the interrupt with that result bit for bit. It writes no files, uses no DPI and
never looks inside the design. Each run is selected with ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``.

The bench was written from doc/interface.rst, doc/streams.rst, doc/imaging.rst, doc/surface.rst
and doc/solver.rst. The solver's own assertion, that every Newton iteration is written back at
most 48 cycles after its issue, lives in the RTL, and every run below refills the delay banks
twice, so every run checks it.

Testbench
---------

=====================  ========================================================================
part                   function
=====================  ========================================================================
clocks and resets      ``clk`` from ``+period_ns`` (0.889 ns by default), ``pclk`` at 5 ns
                       starting 1.37 ns late and asynchronous to ``clk``, ``rst_n`` and
                       ``presetn`` active low, ``scan_en`` and ``scan_in`` at 0
A-scan source          the 16 firings of a frame twice (surface pass, then flaw pass), 2048
                       beats each, ``ascan_tvalid`` whenever it has a beat, optional random gaps,
                       a stray or missing ``ascan_tlast``, and a pause at a chosen beat
image sink             ``image_tready`` always 1, or 1, 1, 0 for the first half of the image and
                       random (60 %) for the second
image checker          every beat against the model: pixel order z outer and x inner, each pixel
                       once, ``image_tuser`` only on (0, 0), ``image_tlast`` only at x = 63, the
                       beat held stable while ``image_tready`` is 0, no beat that the run does
                       not expect
port monitors          no A-scan beat accepted and ``image_tvalid`` 0 from the fourth ``clk``
                       edge of a core reset on
APB master             APB3 accesses with a time-out, abandoned when ``presetn`` falls
model                  model/tfm_model_pkg.sv on the generated A-scans and the programmed
                       geometry
watchdog               3 ms of simulated time (a frame takes about 0.56 ms)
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
``/*verilator unroll_disable*/`` and are kept rolled. The model takes about 0.75 s per frame.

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
                               of two frames, TURNAROUND equal to the gap from the last surface
                               beat to the first flaw beat less 16,402 cycles of imaging and 12
                               to 20 cycles of capture drain and start, the same gap in both
                               frames
image out rate                 4095 cycles from the first to the last beat with ``image_tready``
                               at 1, and never a cycle inside the image with ``image_tready`` 1
                               and ``image_tvalid`` 0
interrupts                     ``irq`` rises for each enabled IRQ_STATUS bit, IRQ_STATUS holds the
                               expected bits, a write of 1 clears them and ``irq`` falls
status                         STATUS polled through a frame shows every phase 1 to 6 in order,
                               firing 0 outside phases 2 and 5, and 0 when idle
ECC                            ECC_SINGLE and ECC_DOUBLE equal to the model's read counts,
                               ECC_INJECT arm cleared after the injected write, counters cleared
                               by any write
tlast                          TLAST_ERRORS counts the firings with a misplaced tlast, IRQ bit 1,
                               cleared by a write, and the frame's image is unchanged
registers                      geometry read back, reset values after a core reset, ID read-only,
                               an unmapped offset reads 0 without PSLVERR
resets                         see the runs below
=============================  ==================================================================

Runs
----

A full frame takes about 5 s in Verilator, and all runs together must stay under 40 s, so each
run is built around one full frame (two for the workload) and carries several of the features
that the design review asks for. Times are wall-clock seconds in Verilator 5.046 with one thread,
one run after another, and the spread is what we saw with the machine more or less loaded. The
build takes 55 to 70 s. The sign-off bench check, which builds with its own options, measured
37.7 s for the four runs on a loaded machine, so the margin to 40 s is small.

=================  ==========================================  ===========  ========  =========
run                scene                                       review rows  cycles    seconds
=================  ==========================================  ===========  ========  =========
``workload``       flat, imaged between rows 20 and 21         1, 10, 12    1.33 M    12.0-14.6
``reset_core``     7 degree slope                              1, 3, 10     0.65 M    6.0-8.0
``reset_apb``      slope 0.2, elements from -12 to 78          3, 5, 11     0.63 M    4.8-7.6
``backpressure``   slope 0.3, elements from 0 to 82.5          2, 5, 6, 12  0.66 M    4.8-8.1
=================  ==========================================  ===========  ========  =========

``workload`` runs two frames back to back in CONTINUOUS mode at full stream rate and prints the
figures. STATUS is polled through the first frame, CONTINUOUS is cleared early in the second, and
no third frame may follow. The flaw-pass geometry (SLOW_PART, D_MIN, FLAW_GATE) is rewritten in
the surface pass of the first frame and must show only in the second image. D_MIN is 4 pixels,
so the nodes of row 24, 3 to 4 pixels under the surface, take the solver's quadratic leg.

``reset_core`` starts a frame and pulls ``rst_n`` alone in the middle of firing 1 while a read
waits for the core. It checks the read's outcome, the refused accesses during the reset, an
access in the first ``pclk`` cycle after the reset ends, and the reset values. A clean frame on
the 7 degree slope follows, with a stray ``ascan_tlast`` in firing 2 and none at the end of
firing 5. Knot 1 of this surface is 20.000, so node (1, 5) lies on it.

``reset_apb`` pulls ``presetn`` alone while a write waits for the core in the surface pass of a
frame on the 0.2 slope. The APB outputs and ``irq`` must be idle during the reset, an access
starts in the first cycle after it, the cut write is found either done or not done, a START
while busy is ignored, and the frame completes. The elements reach 12 pixels beyond each edge of
the image.

``backpressure`` runs a frame on the 0.3 slope with 30 % gaps in ``ascan_tvalid`` and an
``image_tready`` of 1, 1, 0 for the first half of the image and random for the second. It injects
a single-bit error into the surface pass and a double-bit error into the flaw pass.

The injection pauses the source in front of the beat that carries sample n + 1 of bank g, arms
ECC_INJECT and lets the beat go, so the flipped word is word (4g, n), the first of the four that
the beat writes. The bench picks n at the echo of that channel, so the model counts 11 corrected
and 17 uncorrectable reads, and the double error changes the flaw image where the model says.

Results
~~~~~~~

All four runs pass in Verilator, in the sign-off bench check and in the simulator. The workload
prints::

    FIGURE frame_cycles 624965
    FIGURE turnaround_cycles 25728

against the specification's 1,800,000 and 28,000. FRAME_CYCLES reads the same 624,965, and the
port gap of 42,142 cycles from the last surface beat to the first flaw beat is TURNAROUND plus
16,402 cycles of imaging plus 12.

The model's refracted delays against the brute-force minimum, in 1/16 sample:

================  ===============  ===============  =====
run               refracted pairs  above 0.75       worst
================  ===============  ===============  =====
``workload``      2608             76               18.2
``reset_core``    2480             109              12.4
``reset_apb``     2112             151              4.8
``backpressure``  2240             88               25.4
================  ===============  ===============  =====

doc/solver.rst gives a worst case of 0.714 for surfaces built from exact knots. The knots here
come from the extractor and step by up to a row between neighbours, and on them six iterations
leave some pairs short of the minimum, and in the 7 degree case one pair below it (node (1, 5) on
the surface, where the quadratic prediction undershoots). These figures are reported and not
judged, apart from the two-sample bound.

The bench has been seen to fail on a bad design. A lane that rounds the interpolation's ties down
instead of to even fails ``reset_apb`` with 4032 errors from pixel (0, 0) on, and a register file
that also counts uncorrectable reads in ECC_SINGLE fails ``backpressure`` on ECC_SINGLE (28
against 11).

Running
-------

From the repository root, the design files with rtl/tfm_pkg.sv first, the SRAM models, the ICG
model of tb/models/ and the bench files of design.json::

    files="rtl/tfm_pkg.sv $(ls rtl/*.sv | grep -v tfm_pkg) rtl/models/*.sv
        tb/models/ICGx1_ASAP7_75t_R.sv model/arith_model_pkg.sv model/secded_model_pkg.sv
        model/imaging_model_pkg.sv model/surface_model_pkg.sv model/solver_model_pkg.sv
        model/tfm_model_pkg.sv tb/tfm_scene_pkg.sv tb/tfm_tb.sv"
    verilator --binary --timing -Wno-fatal --top-module tfm_tb -Mdir build/tb/obj $files -j 4
    build/tb/obj/Vtfm_tb +test=workload +period_ns=0.889

The simulator takes the same files and plusargs.

Not covered
-----------

* Two lanes. The bench cannot override ``LANES``, and the unit bench of the imaging datapath
  covers LANES = 2.
* A core reset during image out, and a reset of both domains together.
* An IRQ_STATUS write meeting a new event in the same cycle, a counter write meeting an
  increment, a geometry write in the cycle of a frame start, and START in the cycle after a frame
  ends. The bench cannot aim an APB access at one core cycle.
* Counter saturation at 65,535 and FRAME_COUNT wrapping, which would take far more frames.
* CONTINUOUS set during a frame, which would need a third frame.
* Scan and the four-state start from power-up, which other checks cover.
