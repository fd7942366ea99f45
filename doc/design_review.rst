Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who worked
concrete cases through it. Each row below is a fault they could show, with the fix that is now in
the plan and the test or run that covers it. The bench runs are those of ``tb/tfm_tb.sv``
(see :doc:`verification`); the flow runs are recorded under ``runs/``.

Rows DR-1 to DR-12 come from the review of the plan. Rows DR-13 to DR-15 come from the solver's
model, which was checked against a brute-force minimum of the flight time before the RTL was
written; each changed the solver's algorithm, so each is kept here with its failing case.
Rows DR-16 to DR-19 come from a second review of the plan, after RTL freeze. Each case was run on
the design as it then stood. Three were already handled and got a directed test, and one
(DR-18) changed the design. Rows DR-20 to DR-25 come from a review of the corrected size and of a
floorplan that gave the solver a region of its own in the east column, with the image banks as a
facing pair in the south-east corner. That floorplan was tried at placement and not adopted
(``runs/solver-region.rst``). Rows DR-26 to DR-29 come from a review of release 1.1, which gates
each SRAM's clock with its chip enable and adds clock gates to corner fetch and image out. Rows
DR-30 to DR-38 come from a review of release 1.2 before its RTL was written: the specification of
STREAM_CAUSE and the ID revision, and the plan to make them as a metal-only change on release 1.1's
spare cells (:doc:`eco`). The reviewer simulated the planned gates against the planned RTL and
evaluated the tapped nets on the release 1.1 netlist. Rows DR-39 to DR-48 come from a review of
the compact derivative's floorplan (:doc:`compact`) before its first placement, by a reviewer who
had the requirements, the plan and the kit's macro views. Rows DR-49 to DR-62 come from a review of
the speed grade's timing plan (:doc:`fast`), before any RTL change, by a reviewer who had the
requirements, the plan, the first attempt's layout with its slack classes and a trial sign-off of
it, and who ran the bench at 0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Flat surface at 20.5 rows: columns up to 31 peak at row 20 and the rest at row 21, so the
       spline gets second derivatives of +0.137 and -0.137 around x = 32. For probe z = 10,
       s_p = s_w/4, element x = 30 and node (36, 40), T'' is negative at the start point, the step
       is -40.9 pixels and the solve cycles; the written delay is 36.15 s_w against a minimum of
       35.60 s_w. On a 7 degree slope 1,722 of 2,592 solves see T'' <= 0.
     - high
     - Each column peak is refined to 1/16 row by a parabola through the peak and its two
       neighbours (``surface_extract``).
     - Bench runs ``workload`` (flat surface at 20.5 rows) and ``reset_core`` (7 degree slope), compared bit-exactly
       with the model; the solver unit test compares the model's delays with a brute-force
       minimum of the flight time.
   * - DR-2
     - Same surface, element x = 28, node (28, 48), probe z = -10: at x = 32, T'' = -0.064 s_w.
       A floored divisor gives steps of hundreds of pixels and a correction of T'^2/(2 f); 298 of
       1,280 delays were off by more than one water pixel-time, the worst 68 low, which wraps the
       unsigned field.
     - high
     - Divisor max(T'', G) with G the non-negative part of T'' without z''; steps limited to
       STEP_MAX = 4 pixels; the written delay is the quadratic model at the applied step,
       saturated to 16 bits.
     - Bench runs ``workload``, ``reset_apb`` (slope 0.2) and ``backpressure`` (slope 0.3); model unit tests of the clamp and
       saturation cases; mutants on the solver.
   * - DR-3
     - A toggle handshake across the APB crossing: a core reset returns the acknowledge toggle to
       0, which the APB side reads as an acknowledge, so a START write completes with OKAY and is
       lost; an APB reset alone flips the request and the core performs an access nobody issued.
     - high
     - Four-phase level handshake with both signals reset to 0, issue only while the acknowledge
       is low, completion on acknowledge high while request is high, and the core-in-reset state
       taking priority.
     - Bench runs ``reset_core``, ``reset_apb`` and ``handshake`` (each reset alone in mid-access and mid-frame,
       an access in the first cycle after it ends); ``tests/unit/control_tb.sv``.
   * - DR-4
     - The unit enables reset on the third clock edge and then close every idle unit's clock gate
       for the rest of reset, so counters, queue pointers, valid bits, extractor state and spline
       coefficients keep their power-up values, and the first frame captures from a random beat
       count.
     - high
     - Every clock gate enable is ORed with its domain's synchronized reset.
     - The four-state simulation from power-up with every unit idle (``make xcheck``); gate-level
       simulation from random and all-ones starts in sign-off's gatesim.
   * - DR-5
     - Plane z = 25 + 0.2 x, probe z = -10, element x = 20, node (28, 50): the minimum is at
       x = 18.1, outside [20, 28], so clamping to the element-node span gives a delay 0.06 s_w
       late (0.30 for the node below the element, 0.68 at slope 0.3). An element outside the
       image puts the span where the spline has no segment.
     - high
     - x is clamped to the spline's domain [0, 64] and each step is limited.
     - Bench runs ``reset_apb`` (slope 0.2, elements outside the image on both sides) and ``backpressure`` (slope 0.3).
   * - DR-6
     - A registered image_tready cannot sustain one beat a cycle: with the pattern 1, 1, 0 either
       a beat is dropped or each beat is sent twice, and half rate makes image out 8,192 cycles.
     - medium
     - A two-entry skid buffer at the east pins whose load enables take image_tready directly.
     - Bench run ``backpressure`` (patterns 1, 1, 0 and random; every pixel once; image-out cycle
       count); ``tests/unit/stream_tb.sv``.
   * - DR-7
     - The macro stack is taller than the die: 46.8 + 166.6 + 84.0 = 297.4 um against 267 um, and
       no macro can turn because every pin is on M4.
     - high
     - The image banks stand one above the other in the east column; the A-scan columns hold
       213.4 um of macros with room for the corner registers and the south band.
     - The floorplan check script in CI (column stacks, pin-edge channels, orientation) and the
       placed layout picture in ``runs/``.
   * - DR-8
     - Pin edges facing another macro: an image bank beside the other puts 512 pins against its
       blockage; a row of delay banks with no gaps does the same to 518 pins each.
     - medium
     - Delay banks in two facing pairs around pin channels; image banks stacked with pins facing
       the logic.
     - The floorplan check script and global-route congestion at the channel mouths.
   * - DR-9
     - SRAM hold buffers were missing from the size: the typical-only SRAM views ask 50 ps of hold
       on each of 1,796 inputs at every corner, which takes 2 to 5 buffers an input.
     - medium
     - Hold buffers in the size table, delay cells allowed for hold repair, SRAM clock pins
       tapped early within the 80 ps skew target.
     - The first synthesis and placement cell counts, and the hold buffer count in the run
       record.
   * - DR-10
     - A node just below the surface given the water delay: knot 23, node (32, 24), element
       x = 30, probe z = 10 gives 34.06 s_w against a refracted minimum of 33.30 s_w.
     - medium
     - Such nodes are solved normally, with d2 clamped to at least D_MIN.
     - Bench run ``workload`` (a node on the surface) and the solver unit test.
   * - DR-11
     - Taking column 63 as the last knot at x = 64: on a slope of 0.25 knot 16 sits 0.25 row low,
       the spline is 0.17 row shallow at x = 63, and rays crossing between 60 and 64 move by
       about 0.13 s_w.
     - low
     - y16 = y(63) + (y(63) - y(60))/3.
     - Bench runs ``reset_apb`` and ``backpressure`` (slopes 0.2 and 0.3) compared with the model; the surface unit test
       against a real-arithmetic spline.
   * - DR-12
     - A four-deep capture write queue overflows on the last beat: beat 2047 produces eight writes
       for bank 3 while a write from beat 2043 may still wait.
     - low
     - An eight-deep write queue per bank.
     - The queue-overflow assertion in ``capture`` during every bench run at full stream rate,
       and the bit-exact image.
   * - DR-13
     - A straight-ray start far to the side of the refraction point: for elements well outside the
       node's column, six steps of at most 4 pixels cannot reach the minimum, and the model's
       delay was up to 1,040/16 sample late.
     - high
     - The start offset is also limited to the critical cone of a flat interface,
       abs(x0 - x_e) <= (y_i - z_e) s_p / s_w, with the ratio s_p / s_w formed once per refill by
       the sequencer's divider.
     - ``tests/unit/solver_model_tb.sv`` (brute-force comparison, worst 0.714/16 sample on the
       plan's surfaces); bench runs ``reset_apb`` and ``backpressure``.
   * - DR-14
     - A node 0.8 pixel below a surface of slope 0.3: the Newton step swung between two points
       for all six iterations and the written delay was up to 111/16 sample off.
     - high
     - The step limit starts at 4 pixels and halves each time T' changes sign within a solve, down
       to 0.5 pixel.
     - ``tests/unit/solver_model_tb.sv``; bench run ``backpressure`` (slope 0.3).
   * - DR-15
     - A plain clamp of d2 at D_MIN for a node on the surface leaves T, T' and T'' inconsistent
       (the derivative of a clamped distance is zero), so the step is wrong there.
     - medium
     - Below low = min(max(D_MIN, 0.5), 16) pixels, d2 is replaced by (d2^2 + low^2) / (2 low),
       which meets d2 with the same slope at low; the cost is at most s_p low / 2 against the
       true minimum.
     - ``tests/unit/solver_tb.sv`` (D_MIN of 0 and 40); bench run ``workload`` (a node on the
       surface).
   * - DR-16
     - Flat surface at row 20, element at (0, -40), node (60, 24), s_w = 2 and s_p = 0.5 samples
       a pixel. The straight ray crosses the surface at x = 56.25 and the minimum lies at
       x = 15.4. Six steps of at most 4 pixels from x = 56.25 end at x = 32.25 with a delay of
       about 150.3 samples against 146.3.
     - high
     - Already handled by DR-13. The start is limited to the critical cone, x0 = 15, and the
       delay written is 2340/16 = 146.25 samples against a minimum of 146.28.
     - ``tests/unit/solver_model_tb.sv`` (this pair, and every pair of the same geometry against
       the brute-force minimum); ``tests/unit/solver_tb.sv`` refills that geometry in the RTL.
       Without the cone limit the test fails with 2404/16 samples.
   * - DR-17
     - ``ascan_tready`` is a flop and falls one beat ahead of the firing's end. If
       ``ascan_tvalid`` is low in the cycle after beat 2046, beat 2047 is offered only once
       ready is already low, and the firing would hang.
     - high
     - Already handled. Ready for the next cycle counts the current cycle as a beat only while
       it may still be one, so ready drops for one cycle and rises again for beat 2047
       (doc/streams.rst, Ready and the beat count).
     - ``tests/unit/stream_tb.sv`` runs ``gap before beat 2047`` and ``gap before beat 2046``
       (2061 and 2060 busy cycles) and random gaps; bench run ``backpressure``. A ready that
       never rises again hangs the gaps runs.
   * - DR-18
     - ``rst_n`` alone in mid-firing while the source offers beat 1000 of firing 5. The source
       keeps that beat valid, and after the reset the block took it as beat 0 of firing 0.
       Every later firing was split at the wrong beat and paired with the wrong element, in
       every later frame, and a misplaced ``ascan_tlast`` only counted an error.
     - high
     - New port ``ascan_tuser`` marks beat 0 of each frame's first firing. That firing drops
       beats until the marker. A misplaced ``tlast`` or ``tuser`` abandons the frame, and the
       next frame finds the marker again (doc/streams.rst, doc/interface.rst).
     - Bench run ``reset_core`` (source keeps its place across the reset, then a stray
       ``tlast`` in continuous mode); ``tests/unit/stream_tb.sv`` and
       ``tests/unit/control_frame_tb.sv``.
   * - DR-19
     - Track window 1 after a peak at row 20, rows 20 to 22 at 40, 60 and 79. The search picks
       row 21 and the parabola's vertex lies 19.5 rows away. With 80 at row 22, or a column
       without an echo, the divisor is zero, and rows 0 and 63 lack a neighbour.
     - medium
     - Already handled. The offset is 0 when the second difference is not negative or the peak
       is on an image edge, and is limited to half a row otherwise (doc/surface.rst, Sub-row
       refinement), so the three columns give 21.5, 21 and 19 rows.
     - ``tests/unit/surface_tb.sv`` scene ``weld toe`` and the model checks of these triples;
       an RTL copy without the zero-divisor test fails it.
   * - DR-20
     - The region of 16,025 um2 holds the solver and sequencer at 68.6% of their synthesized area,
       but the plan also draws the spline and its coefficient registers into it: 79.6% at
       synthesis and about 88% once scaled to placed cells, above the 75% placement density that
       the solver's paths need.
     - high
     - The region was widened by the 9.7 um strip beside the last A-scan bank (17,581 um2) and the
       spline fenced in it, which gave 73.9% at placement. The floorplan was not adopted, so the
       point stays with the arrangement.
     - ``runs/solver-region.rst``, variants 2 to 4 (placement stage).
   * - DR-21
     - The region's query takes the registers of ``u_refill_sequencer``. If the solver were a
       sibling instance, its registers would stop the fan-in cones and the region would hold only
       the sequencer.
     - medium
     - Already handled: the solver is instantiated inside the sequencer
       (``u_refill_sequencer.solver``), and the query found 72,573 cells and 11,353 um2, the
       size the region was drawn for.
     - ``runs/solver-region.rst``, variant 1 (cell count and area printed by the query).
   * - DR-22
     - The region starts at the image pair's halo, so the image stream's pins on the east edge,
       the output flops and the skid buffer fall inside it. As a fence it pushes them away from
       their pins and the 445 ps port budget.
     - medium
     - A pocket of 12.96 um by the pins' height was cut out of the region (variant 3). The
       floorplan was not adopted; in the kept floorplan the pins sit above the image column, in
       no region.
     - ``runs/solver-region.rst``, variant 3; port budgets in the sign-off run.
   * - DR-23
     - The corrected size of about 110,000 synthesized cells is set against a limit of 1.5 times
       100,000, a figure that the requirements do not give; against 1.5 times 50,000 the netlist
       fails by 47%.
     - high
     - No change to any limit. The plan keeps the requirements' 50,000 as the first figure and
       states the corrected plan and the measured count beside it. The cell limit is the one in
       the specification's limits file, which sign-off applies. Two lanes remain the count that
       comes nearest 50,000.
     - Sign-off's cell count check; ``runs/synthesis.rst``.
   * - DR-24
     - The size table's unit rows add up to 107,200 cells, 3,015 fewer than the whole block, so
       the whole is not smaller than the sum, and the solver's share is 69%, not about 60%.
     - low
     - The plan now says the units add up to 3% below the whole block and gives the solver and
       sequencer as about two thirds of the cells and of the area.
     - ``doc/plan.rst``, Size.
   * - DR-25
     - With 48 solves in flight and 256 node words, one slot group of the sequencer carries 86
       words, so the refill runs about 24,780 cycles, not 24,576, and the estimated turnaround
       margin is about 1,470 cycles.
     - low
     - The plan now gives the turnaround as an estimate and the measured figure beside it.
     - Bench run ``workload``: ``FIGURE turnaround_cycles`` 25,728 in the sign-off run on
       commit 80d5b0b, against 28,000.
   * - DR-26
     - Each SRAM wrapper's ICGx1 drives the macro's 25 fF clock pin alone. At SS that gives about
       196 ps of delay and a 385 ps edge, beyond the macro view's 227 ps limit, and the enable path
       loses about 212 ps, not the 25 ps that the plan said.
     - high
     - The tree stage sizes each SRAM gate to ICGx5p33DC once it hangs on the tree. On the routed
       trial layout that gave 37 to 48 ps of gate delay and a 41 to 43 ps edge at SS, with the
       enable paths at +525 ps of slack. The plan gives the gate its own delay in the tap estimate.
     - Sign-off clocks check (clock pin slew at TT) and electrical check; ``runs/gated-clocks.rst``.
   * - DR-27
     - The plan shows no breakdown of the 90.05 mW, so whether gating the SRAM clocks can reach
       78 mW depends on whether the SRAM clock pins carry Liberty power at all (about 12.9 mW of
       saving if they do, about 0.1 mW if only the fixed macro power counted).
     - medium
     - ``runs/power.rst`` breaks release 1.0 down: 30.26 of the 46.05 mW from the views is the ten
       SRAM clock pins, and the sign-off's power check takes the gated clock's activity from its
       own simulation of the netlist.
     - Sign-off power check and the power goal; ``runs/power.rst``.
   * - DR-28
     - The SRAM clock rule said no bank sees an edge in a core reset "from the third edge on",
       but a bank whose chip enable was 1 in the cycle before that edge still gets it.
     - low
     - The rule now says "after the third edge", and only the unit gates are said to be open in a
       core reset.
     - ``make powercheck``, run ``reset_core``: the clock check counts every SRAM edge against
       its chip enable through each core reset.
   * - DR-29
     - In a scan capture cycle an SRAM whose chip enable bit is 1 is clocked, and the registers
       that load its read data (the corner registers, the lanes' A-scan words, the accumulator's
       read word) capture a value that pattern generation cannot know. This was so before the
       SRAM clocks were gated.
     - low
     - None in this release. Pattern generation must treat those registers as unknown after a
       capture, as doc/integration.rst says under Scan.
     - Not covered: the scan check shifts only and runs no capture.
   * - DR-30
     - The planned gates decode 0x050, not 0x054: the address tap was ``access_addr[11:8] == 0 &&
       access_addr[3:0] == 0``, but 0x054 has 4 in its low digit. A write to 0x054 would not clear
       STREAM_CAUSE, a read of 0x054 would return 0, and a read of STREAM_ERRS would return its
       count ORed with the cause bits (111 for a count of 110 and cause 001). The gate model
       mismatched the RTL in 111,413 of 200,000 random cycles, and in none with the tap fixed.
     - high
     - The tap is ``(access_addr & 0xF0F) == 0x004``, which release 1.1 already computes.
     - The equivalence checks of the final netlist against the 1.2 RTL (own and sign-off's
       ``equiv`` and ``rtl``), and the bench run ``stream_cause``, which reads 0x054 and
       STREAM_ERRS after each abandon.
   * - DR-31
     - The requirements keep an ECO's frozen RTL and scripts as they are, with the RTL change as a
       patch that make applies to a copy. The plan puts a ``REVISION`` parameter into the RTL and
       the build files instead.
     - high
     - Kept as planned, with the check of DR-32: the 1.2 RTL is the design that the sign-off's
       bench, coverage, mutation and ``rtl`` checks read from design.json, which a patched copy
       under build/ would not give them in CI. ``REVISION = 1`` synthesizes to release 1.1's
       netlist byte for byte, and the 1.1 scripts run unchanged with the revision as their one
       new setting.
     - ``make base``: the hash check of DR-32, which ran up to release 1.4 (commit 5bc0727).
   * - DR-32
     - Nothing ties ``build/base`` to the signed-off release 1.1 layout. A base that drifted (from
       the RTL edit, a script or a tool) would still be taken as the start of the change and of
       the ``[frozen]`` comparison.
     - medium
     - ``make base`` checks the rebuilt synthesis, final DEF and final netlist against the SHA-256
       hashes of release 1.1's own build, and fails otherwise.
     - ``make base`` in every ``make signoff`` up to release 1.4 (commit 5bc0727); runs/eco.rst
       records the DEF and GDS comparison with a clean build of release 1.1.
   * - DR-33
     - The scan tracers stop at a spare flop's multiplexer ("leads to nothing" at the AO22) and
       count a used spare flop as a flop without scan. A tracer that steps through any AO22 would
       also accept a multiplexer whose select is not the scan enable.
     - medium
     - tests/scan/scan_chains.py steps through an AO22 only when A1 is on the scan enable's buffer
       tree and Y drives a plain flop's D, and checks the lengths against the change's log.
       doc/integration.rst gives the new chain lengths.
     - ``make scanshift`` on the final netlist, and a copy of it with the select moved off the
       scan enable, which must fail.
   * - DR-34
     - Any write clears every bit. In continuous mode a host reads 001 after one abandoned frame,
       a second frame is abandoned for a missing ``tlast`` about 4,150 cycles later, and the host's
       clearing write then loses bit 2 while STREAM_ERRS reads 2.
     - medium
     - The register stays write-clear as specified, and doc/interface.rst now states the loss and
       that STREAM_ERRS still counts those frames.
     - Bench run ``stream_cause``: two abandons with a clearing write after both.
   * - DR-35
     - "The cycle in which bits are set" could mean the judging cycle or the first cycle that shows
       the bits, and the cases before and after were not given, so a bench that sees only the ports
       could not aim a write at it.
     - medium
     - doc/interface.rst states the edges: for a misplaced beat taken on edge E, the bits show from
       E + 1, STREAM_ERRS and IRQ_STATUS change on E + 3, a write performed on E + 1 or before
       leaves the new bits, one on E + 2 or later clears them, and an access is performed on the
       fourth ``clk`` edge after the first ``pclk`` edge at which ``psel`` and ``penable`` are both
       1 (fifth where a synchronizer takes an extra cycle).
     - Bench run ``stream_cause``: the write sweep against a misplaced beat.
   * - DR-36
     - An APB reset during the access phase of a write to 0x054 that the core has already seen
       still performs the write, so STREAM_CAUSE reads 0 afterwards, against the table's row that
       said an APB reset keeps it.
     - low
     - The row now names that exception.
     - Bench run ``stream_cause``: APB reset with set bits, read back.
   * - DR-37
     - A read of 0x054 performed in the cycle in which bits are set returns the old bits, a case
       missing from the table of requests that meet.
     - low
     - Row added.
     - The equivalence proofs (the read multiplexer takes the register's present value).
   * - DR-38
     - ``clk`` was not a port of the patch netlist, so a standalone simulation or proof of it saw
       unclocked flops.
     - low
     - ``clk`` is a port, tapped as the clock that the spare flops already have, and the file
       sets the default net type to none. The ECO stage checks that each used spare flop's clock
       comes from ``clk`` through buffers.
     - eco_patch.py (``eco/release_1v2/``), every ECO run up to release 1.4 (commit 5bc0727).

   * - DR-39
     - The requirements fix the outline at a starting utilization of 53%. The same cells and
       macros at 53% need 77,889 um2 of core, the derivative's die cap allows about 62,100, so the
       derivative starts at 66.5%, which the plan listed without calling it a departure. A
       floorplan check held to 52.8% would fail it.
     - high
     - The plan states that 66.5% is the derivative's own start, forced by the specification's die
       cap. The floorplan check holds each configuration to its own start and placed utilization
       (75% for the derivative, 70% for the block).
     - ``make CONFIG=compact check``, in CI and every whole run.
   * - DR-40
     - The plan took the block's drop as 0.76% and 0.85%, while the block's plan still gave the
       0.95% and 0.93% of release 1.0, which leaves about 0.05% inside a 1.0% share. With 18% more
       current a strap (11 straps against 13) or 26% more a unit of area, the drop could reach
       1.12 to 1.20% and, with the SoC's 1.0%, pass the 2% limit.
     - high
     - Releases 1.1 and 1.2 measured 0.76% and 0.85%, so the same scaling gives 0.90 to 1.07%.
       The plan holds the derivative's share to 1.0%; a drop above it in the first routed run gets
       a denser M8 and M9 pitch over the east column before closure.
     - Sign-off ``ir`` of the derivative's closure run, compared with 1.0% in runs/compact.rst.
   * - DR-41
     - The corner band has 1,337 um2 of rows over the A-scan row, not the 1,875 um2 that the 46%
       counted, because 538 um2 under delay banks 2 and 3 were also counted in the east column.
       The corner registers fill 63% of the first alone, 84% at the target density, and their
       overflow would go to the delay pin channels.
     - medium
     - The plan budgets both parts and takes the 538 um2 out of the solver's room. If the band is
       too full at placement, it grows by one 2.16 um step from the south band.
     - Placed density of the corner band and delay channels in each floorplan's record
       (runs/compact.rst).
   * - DR-42
     - The east column's budget left out the accumulator and image out at the image banks' pins
       (736 um2), and nothing fences the solver. With them the column is 95% full at the target
       density, so the solver's overflow goes to the corner band, delay channel 1 and the south
       band.
     - medium
     - Budget corrected in the plan. The first placement is judged on the solver's share outside
       the east column and on the slack before and after repair.
     - The unit count and picture of each floorplan in runs/compact.rst.
   * - DR-43
     - The plan does not say which RTL the derivative builds. Release 1.2 was a metal-only change,
       so the frozen RTL could give revision 1 without STREAM_CAUSE.
     - medium
     - The RTL carries both revisions (DR-31), and the derivative synthesizes ``REVISION = 2``,
       the default, to the same netlist as release 1.2's synthesis. The plan now says so.
     - The bench run ``stream_cause`` on the derivative's netlist (ID 0x54464D02) and the
       equivalence proofs against the RTL with ``REVISION = 2``.
   * - DR-44
     - A-scan banks 1 and 2 stand 1.27 um apart, inside each other's 2 um halo.
     - low
     - Kept: they stand back to back, no pin faces the gap, and the halo is a keep-out for
       standard cells. The plan says so.
     - The floorplan check's halo keep-out, and the router's check at the macros.
   * - DR-45
     - With a west band of 1.78 um of rows, the A-scan input flops may stand across bank 0 in
       lane channel 0, 28 um from the pins, and neither plan derived that path.
     - low
     - The plan gives the path: 889 - 320 - 25 = 544 ps, of which a 30 um crossing on M5 to M7
       takes about 15 ps.
     - Sign-off port budgets (``slack``, ``clocks``) and the views check's port timing.
   * - DR-46
     - Hold at FF is not covered, although the sequencer's write registers stand next to delay
       channel 1, whose 512 write pins want 50 ps of hold.
     - low
     - The plan names the case, and each floorplan's record gives the hold buffers and those on
       SRAM inputs beside the block's.
     - Hold at FF in the closure run; hold cell counts in runs/compact.rst.
   * - DR-47
     - The spare grid and cluster count were not given for the smaller core.
     - low
     - The plan gives the grid (10 x 10 squares of 23.76 x 26.14 um) and the expected count.
     - The placement stage's spare count and ``make views``' spare list, in runs/compact.rst.
   * - DR-48
     - Figures of the plan disagreed with the block's: the block's west and south bands, the move
       of the west pins (32.4 um, not 37), the delay row's extent and the grid step's wording.
     - low
     - Corrected from the block's floorplan log. The M7 straps at 21.6 um are in the block's grid
       (flow/pdn.tcl); the block's plan names only the other layers.
     - None needed beyond the plan.
   * - DR-49
     - The plan's RTL fallback for the solver split the reciprocals' double stages, which would add
       three stages. The solver's ring is 48 cycles from issue to write-back and the sequencer
       reissues each slot exactly 48 cycles later, so x would come back after its next issue and
       the results would be wrong. The plan's cost (96 cycles a frame) was also wrong: a 51-cycle
       ring costs 1,536 refill cycles a frame.
     - high
     - Candidate removed. The plan states that the solver's stages can only trade steps between
       neighbours inside the ring.
     - The solver's write-back assertion in every bench run that refills.
   * - DR-50
     - Every figure of the plan came from attempt 1, whose 21 north pins the router placed anew, up
       to 9.6 um from release 1.2's places, although the plan called the pins equal by
       construction.
     - high
     - The floorplan takes each signal pin from release 1.2's final DEF, and the plan's figures
       were taken again on that layout (attempt 2).
     - ``make CONFIG=fast views`` compares the outline and all 227 pins; the closure run.
   * - DR-51
     - The worst path at sign-off was ``image_tready`` to the skid buffer's enables (+21.7 ps in
       the trial), which the plan counted as covered by the placed port slack. Its real room is
       258.5 ps, not 330 ps, since the input delay counts from the late-derated mean, the capture
       clock is early-derated, setup comes off and a port path gets no reconvergence credit. A hold
       cell sat on it.
     - high
     - The plan derives the port room from the trial's path, gives ``image_tready`` a class of its
       own and names the levers for it (later skid clock within the port skew, SLVT port buffer,
       copied enable, the hold cell).
     - ``make CONFIG=fast slack-classes`` and the sign-off's slack check of the closure run.
   * - DR-52
     - The plan judged "no RTL change" on placement slack only, although the final layout lost up
       to 11 ps in the solver classes and 55 ps in the stream port class, and it named no sign-off
       slack below which the fallbacks start.
     - medium
     - The class table has the final layout's column, and the plan names the trigger (sign-off
       below +10 ps at SS).
     - ``make CONFIG=fast slack-classes``; the closure run's slack check.
   * - DR-53
     - The trial read 1.03% on VSS, above the block's customary 1.0% share of the 2% limit, at a
       clock trunk buffer, while the plan expected about 0.9%.
     - medium
     - The plan quotes the trial, and the integration notes give the SoC the share the closure
       leaves it.
     - The closure run's ir check; doc/integration.rst.
   * - DR-54
     - The speed grade's own netlists were not planned to be proved equal to the RTL, and its CI
       job had no equivalence step.
     - medium
     - CI proves the speed grade's synthesized and placed netlists; the closure proves the
       synthesized and final ones and runs the sign-off's equiv, rtl, gatesim and structure.
     - ``make CONFIG=fast equiv`` in CI and in ``make signoff CONFIG=fast``.
   * - DR-55
     - The remaining fallbacks named no parameter, no reset of a new write-enable stage (a core
       reset in mid-refill would leave a write pending) and no new frame or turnaround figure, and
       the change of constraints/func.sdc and the Makefile had no ``make released`` behind it.
     - medium
     - The plan gives each candidate's parameter rule, resets and cycle cost. ``make released``
       runs in the closure clone.
     - ``make released`` (releases 1.1, 1.2 and 1.3 to their hashes).
   * - DR-56
     - The plan did not tell the SoC that the speed grade's mean clock arrival moved (292.0 ps at SS
       against 280.4 ps), nor which views it delivers, and the views' corner names (``_fast``)
       can be taken for the speed grade's name.
     - medium
     - A section of the integration notes for the speed grade: its views, their folder and what
       ``_slow`` and ``_fast`` name, the new arrivals and the port timing.
     - ``make CONFIG=fast views views-check``; doc/integration.rst.
   * - DR-57
     - The plan gave the port register skew bar as 30 ps; the sign-off's is 5% of the period,
       40 ps.
     - low
     - Corrected, and the 36 ps left by the trial's 3.8 ps named as a lever.
     - The clocks check.
   * - DR-58
     - Clock insertion was quoted from the block, not measured on the new tree.
     - low
     - The plan quotes the trial (292.0 ps mean, 304.8 ps latest, 27.2 ps skew at SS) and says the
       mean is what the limit is judged on.
     - The clocks check; ``scripts/clock_report.tcl``.
   * - DR-59
     - The SLVT share was quoted at placement (10.6%) and the gain of a swap understated; how the
       share is counted was not said.
     - low
     - The plan quotes the final share, the room to 28% and what the count includes.
     - ``scripts/cell_counts.py --max-slvt 28`` on the final DEF, in ``make signoff``.
   * - DR-60
     - The power room was 6.5 mW by the plan's scaling; the trial measured 80.48 mW, 6.1 mW under
       the limit.
     - low
     - The plan quotes the trial.
     - The closure run's power check and goals.
   * - DR-61
     - The plan said hold gets harder, with no figure; the first attempt had fewer hold cells than
       release 1.2 (4,485 against 4,580) and its run record did not exist.
     - low
     - The plan quotes the hold cells and slack; runs/fast.rst records the attempts.
     - Each stage's summary; the closure run's slack check at FF.
   * - DR-62
     - The plan said both modes set the period variable (only ``func`` does, ``shift`` keeps
       10 ns) and did not say that the trial was partial.
     - low
     - Corrected; runs/fast.rst says what the trial ran and what it did not.
     - None needed beyond the plan.

What the derivative's runs answered (runs/compact.rst, and the closure run on a1b3bea in
runs/signoff.rst): DR-39, the floorplan check passed at a start of 66.5% and a placed utilization
of 70.6%. DR-40, the sign-off drop was 0.84% on VDD and 0.80% on VSS, inside the 1.0% share, so the
grid kept the block's pitches. DR-41, the corner band placed at 60.5% over the A-scan row and 67.4%
under delay banks 2 and 3, and the delay pin channels at 69.1% and 73.2%, so the band kept its
width. DR-42, 19.3% of the solver lay outside the east column in the floorplan kept, against 39.0%
in the other. DR-43, the sign-off's bench and gate-level runs passed six of six with ID
0x54464D02, and both equivalence proofs passed against ``REVISION = 2``. DR-44, the halo check and
the router (0 violations) passed. DR-45, every port budget was met, 5.6 ps of port skew at SS.
DR-46, hold at FF was +7.6 ps after 3,983 hold cells (1,879 on SRAM inputs, against 2,476 in the
block). DR-47, 121 spare clusters with 1,455 cells, all in ``tfm_engine_spares.txt``.

What the speed grade's runs answered (runs/fast.rst, and the closure run on 875adf1 in
runs/signoff.rst): DR-49, no RTL change was made, so the solver's ring and every bench run that
refills are release 1.2's, and all six runs passed at 0.8 ns. DR-50, ``make CONFIG=fast views``
found the outline and all 227 pins equal to release 1.2's. DR-51 and DR-52, the sign-off's setup
slack was +21.8 ps at SS, inside the solver, above the +10 ps trigger, and ``image_tready`` to the
image registers held +35.1 ps in the final layout's class table, so no lever was applied. DR-53,
the drop was 0.78% on VDD and 0.96% on VSS, inside the 1.0% share, and doc/integration.rst gives
the SoC 1.22% and 1.04%. DR-54, both equivalence proofs of the speed grade's netlists passed (42 s
and 46 s) and the sign-off's equiv, rtl, gatesim and structure passed. DR-55, ``make released``
found releases 1.1, 1.2 and 1.3 equal to their hashes (all seven ``OK``). DR-56, the views check
passed on the speed grade's views and doc/integration.rst has its section. DR-57, 4.3 ps of port
skew at SS against 40 ps. DR-58, 296.7 ps mean arrival and 37.1 ps of skew at SS against 350 and
80 ps. DR-59, 18.0% SLVT in the final layout. DR-60, 80.51 mW against 86.6 mW. DR-61, hold +9.2 ps
at FF after 4,190 hold cells. DR-62, the trial is recorded as partial in runs/fast.rst.

The same review worked these cases of release 1.2 through the RTL and the planned gates and found
them correct. Each is answered by a test or a run too.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case worked
     - Covered by
   * - The planned set gates equal the capture's ``misplaced`` terms, and the tap of
       ``stream_error``'s D equals ``~rst & misplaced`` over all 2^18 states of its inputs.
     - The equivalence proofs of the final netlist and eco_patch.py's check of each tap, which
       ran up to release 1.4 (commit 5bc0727).
   * - Beats dropped during the hunt set nothing, ``tlast`` included. A marker that carries
       ``tlast`` sets bit 1 only, and ``tuser`` on a later beat sets bit 0.
     - Bench run ``stream_cause``.
   * - Two rules on one beat: ``tuser`` and ``tlast`` on beat 5 give 011, ``tuser`` without
       ``tlast`` on beat 2047 gives 101.
     - Bench run ``stream_cause``.
   * - The beat taken after a misplaced beat sets nothing, even with ``tuser`` and ``tlast``. At
       beat 2047 no further beat is taken.
     - Bench run ``stream_cause``.
   * - With the capture's clock gate closed, ``receiving`` is 0, so ``misplaced`` is 0 and nothing
       is set, and when the gate opens ``beat_ready`` is 0 in the start cycle, so stale pin flops
       are never judged.
     - Bench runs (every frame start), and the equivalence proofs.
   * - A core reset clears the register on its third edge, safe with unknown inputs, and undoes a
       write cut off by it. An APB reset alone leaves it.
     - Bench run ``stream_cause``, and ``make xcheck``.
   * - The first access after a core reset ends with an error while the bridge sees the core in
       reset, and later reads give 0 at 0x054 and 0x54464D02 in ID.
     - Bench runs ``reset_core`` and ``stream_cause``.
   * - ID bits 0 and 1 are right in the gates, and with ``REVISION = 1`` a read of 0x054 returns 0.
     - The equivalence proofs of both revisions' netlists and ``make base``, which ran up to
       release 1.4 (commit 5bc0727).
   * - In continuous mode, beats dropped in the next frame's hunt set nothing and several abandons
       OR their bits together.
     - Bench run ``stream_cause``.
   * - The set path from the capture's gated clock to the spare flops on ``clk`` had 433 ps of slack
       in release 1.1, and the spare flops are balanced sinks of the tree (290 to 296 ps against
       297 ps at the capture's flops).
     - Sign-off ``slack`` and ``clocks``, and the new paths' timing in runs/eco.rst.
   * - The scan multiplexer's function and the chain's inversion count are right, and scan capture
       behaves as in the RTL.
     - ``make scanshift`` on the final netlist.
   * - 1,044 of the 1,266 scan enable leaves carry 20 loads, and 12 carry 23 or 24, the limit.
     - eco_patch.py taps only leaves with room under the limit, and sign-off ``electrical``
       checks them; both ran up to release 1.4 (commit 5bc0727).

