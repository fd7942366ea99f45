Checks beside sign-off
======================

Five checks of our own sit beside the sign-off command, and ``make released`` rebuilds the
released layouts (see below). The equivalence job proves that each
netlist the flow makes still computes what the RTL does. The four-state reset check shows that
the block comes out of reset with no unknown value on a port or a unit control. The scan shift
simulation pushes a pattern through every scan chain of the stitched netlist. The power check runs
the testbench with its chip-enable and clock-gate rules, which look inside the design. The views
check reads the hand-off views back and compares their port timing with the block's own. Each runs
from the Makefile, writes only under ``build/`` and fails on anything but a clean pass. The
commands and options of the tools behind them are kept in ``tools/``.

=================  ==============================================  ============================
target             what runs                                        passes when
=================  ==============================================  ============================
``equiv-synth``    synthesized netlist against the RTL              the proof ends equivalent
``equiv-placed``   placed, scan-stitched netlist against the RTL    the proof ends equivalent
``equiv``          both of the above
``xcheck``         four-state power-up and reset of the RTL top     all four runs print PASS
``scanshift``      shift simulation of the placed netlist           every chain matches
``powercheck``     the bench's six runs with ``POWER_CHECKS``       every run passes, checked at
                   and tests/power/clock_checks.sv                  least one cycle and has no
                                                                    clock violation
``views-check``    LEF and timing models at a trial top, netlist   no warning in a read-back,
                   timed flat at each corner                        every model figure within
                                                                    2 ps of the flat block, or
                                                                    within 10 ps on the safe side
=================  ==============================================  ============================

Equivalence
-----------

The reference is the RTL read as a flat word-level design, with the ten SRAMs as black boxes
that are compared at their pins. The netlist is proved against it with registers free to be
merged or recoded, both clocks listed, and ``scan_en`` held at 0. Synthesis keeps every register
under its own name and polarity, so the proof mostly pairs registers by name. It is guided by the
inner stages that synthesis writes beside the netlist in the same run. A netlist older than any
RTL file is refused before the proof, because it was made from other RTL and its proof would only
end without an answer.

The placed netlist is written from the placement's DEF without taps and fill. The scan outputs are
taken off the reference and off a copy of the netlist, because the RTL ties them to 0 while the
stitched netlist drives them from the last flop of each chain. Scan inputs stay, and with
``scan_en`` at 0 every scan flop must behave as the plain flop it replaced.

What a pass does not cover:

* Glitches and clock domain crossings. With two clocks the checker's pulse rule must be off, so
  the crossings rest on the crossing check of the sign-off command.
* Scan mode itself, which the scan shift simulation covers.
* Power-up state. The netlist may power up in any state that the RTL can also take.
* Values that the RTL leaves unknown. The RTL holds a few reads that can pass the end of an array
  (the register file's knot read, the refill sequencer's lane tables, the corner fetch's transmit
  field and the spline fit's reduced rows). There the reference holds x, which may match any
  value of the netlist, so the job is run with unknown reference values as don't-care. The job
  prints the findings that caused this on every run.

The whole synthesized design (about 110,000 cells) is proved in one job on four threads, in 25
seconds for the two-lane netlist and 60 to 80 seconds for earlier four-lane ones, and the placed
netlist takes as long. Taking the design unit by unit was not needed.

The check was seen to fail on a copy of the synthesized netlist in which the AO21 gate in front of
the ``pready`` flop of the APB bridge was replaced by an OA21 gate. The proof ended not equivalent
after 4 minutes 20 seconds, with the difference at ``pready`` and that gate named as the suspect.
A proof guided by the stages of a synthesis run older than the netlist, after the refill sequencer
and the product unit had changed, ended with no answer (453 registers without a partner). That is
a failure too. So is a proof of a netlist older than the RTL, which is why ``equiv-stages``
refuses such a netlist before any proof.

Four-state reset check
----------------------

``tests/xcheck/xcheck_tb.sv`` powers up the RTL top with every register and memory unknown. Both
resets are held low for 10 ``pclk`` cycles with both clocks running, every stream idle and the
APB bus quiet, and are then released together. The testbench then runs 400 ``clk`` cycles idle and
reads every register of the map, two unused offsets included. From the release on it fails on an
unknown value at any of these:

* every output port (``ascan_tready``, ``image_t*``, ``prdata``, ``pready``, ``pslverr``, ``irq``,
  ``scan_out`` and ``scan_apb_out``), sampled on each falling edge of both clocks and during
  each register read,
* inside the top, the synchronized resets, every unit's start and busy, every clock gate enable,
  the phase and firing, the bridge handshake, and the chip enable and write enable of all ten
  SRAMs.

The ports are judged at the ports alone. The internal signals are read by their names in the top,
so renaming one of them there stops the testbench from compiling, which fails the check.

The kit's clock gate model passes an unknown enable on as an unknown clock, and the simulator takes
a rise from 0 to x as a rising edge. A unit whose gate is closed during reset is then reset anyway
in simulation, while in silicon it keeps its power-up state. For that reason every case also runs
with ``tests/xcheck/clock_gate_closed_on_x.sv``, a gate model of the kit's cell name that keeps the
clock low while its enable is unknown. Each of the two models runs once with the idle data inputs
at 0 and once with them unknown (``+x_data``), which shows that no control depends on idle data.

The check was seen to fail once, on a copy of ``frame_control`` in which the surface extractor's
gate enable was ``extract_start | extract_busy`` without ``rst``. With the closed-on-x gate model the
extractor was never clocked during reset. Its busy, the extractor and spline gate enables and the
image bank chip and write enables stayed unknown after reset, and the run failed with 2,020 unknown
samples. With the kit's gate model alone the same copy passed, which is why both models run.

What it does not cover: only the idle state after a reset from power-up is checked. A reset in the
middle of a frame and each reset on its own are left to the top-level testbench.

Where spare flops have been made into registers by a metal-only change, as in release 1.2, the
checker's copy of the netlist gives each the name of the register that synthesis made
(``REGISTER_NAMES``), so that the proof pairs them. Renaming changes nothing that is proved.
Without it release 1.2's proof was still searching after 14 minutes. With it the job ended
equivalent in 33 s.

Scan shift simulation
---------------------

``tests/scan/scan_shift_tb.sv`` runs the placed netlist with the kit's cell models and our SRAM
models, with ``scan_en`` at 1 and both clocks at the shift rate of 100 MHz. It drives a random
pattern of its own into each of the 16 ``clk`` chains and the ``pclk`` chain for the longest chain
plus 64 cycles, and compares each output from the cycle in which the first bit can arrive. After
rising edge m a chain of length L shows bit m - L + 1 of its pattern. The scan flops have only an
inverted output, and the stitcher connects it to the next scan input, so a chain inverts once per
flop and a chain of odd length delivers the pattern inverted.

The chain lengths and their inversion come from ``tests/scan/scan_chains.py``, which traces each
chain in the netlist from its scan input port through the scan inputs and inverted outputs, and
through any buffer or inverter on the way, to its scan output port. It fails if a chain forks or
stops, if a scan flop is on no chain, if a plain flop is left, or if a length differs from the
stitcher's report in the placement log.
A spare flop is followed when an AO22 reads the chain on A2, with A1 on the scan enable's buffer
tree, and drives the flop's D. The kit models only its regular threshold cells, so the
low and super-low threshold names are copies of those models under ``build/checks/scan/cells/``.

The check was seen to fail once, on a copy of a stitched netlist in which one scan flop of chain 2
(``u_regs.access_addr[0]``) had its ``SE`` pin tied to 0, as if the ``scan_en`` tree had lost a
load. The tracer still found the chain whole, and the simulation failed with every one of the 65
compared bits of ``scan_out[2]`` unknown, because the flop loaded its functional input.

A copy of release 1.2's netlist with one spare flop's multiplexer select moved from the scan
enable to a functional net failed the tracer with ``scan_in[2] after 1167 flops: net _004304_
leads to nothing``.

What it does not cover: capture and the shift timing of the routed design. The simulation has no
delays, so hold on the chains rests on the timing of the shift mode in sign-off. A race between a
gated and an ungated flop in the zero-delay simulation would show as a mismatch, so it cannot
make a chain pass.

Released layouts
----------------

A later release must not change what an earlier one released, and every released layout must
still build. ``make released`` takes release 1.4's commit (5bc0727) into ``build/released/1v4``
with ``git archive`` and runs its own ``make released`` there, which rebuilds release 1.1, release
1.2 (release 1.1's layout with the metal-only change of doc/eco.rst) and release 1.3 and checks
them against the hashes kept in that commit. It then builds the speed grade of that commit
(``make CONFIG=fast gds``) and compares its final DEF and GDS digest with flow/release_1v4.sha256
and flow/release_1v4_gds.sha256, taken from a build of a clean clone of 5bc0727 whose layout
picture is byte for byte release 1.4's ``runs/fast-layout.png``. The older tree is built with a
clean environment, so that nothing the current Makefile exports reaches it.

``scripts/gds_digest.py`` hashes the GDS stream with the dates of the library and of every
structure set to zero, because the GDS writer stamps the time of each build. A copy of release 1.2's GDS with every date changed gave the recorded
digest, and a copy with one coordinate of one shape changed by one database unit did not, so the
check failed on it. The digest script also
fails on a stream cut short or without its end record.

The block and the speed grade must keep release 1.2's outline and pins. ``scripts/def_pins.py``
writes a DEF's units, die area and pins, one pin a line, and fails on a PINS section it cannot
read or whose count differs from the pins found (seen on a DEF with one pin's first line removed).
Its list of release 1.2's final DEF is flow/pins_release_1v2.txt, from which both floorplans place
every signal pin, and ``make views`` and ``make CONFIG=fast views`` compare the final DEF's list
with it and fail on any difference. It failed on the speed grade's first attempt, whose north pins the router had placed
anew (21 pins up to 9.6 um away), and passes on every layout since.

``scripts/slack_classes.py`` sorts the endpoint tables that placement and ``make CONFIG=fast
slack-classes`` write into the speed grade's timing classes. It fails on a line it cannot read, a
table without its header and a path that no class takes (each seen on a bad table).

Two scripts make the records of the change and judge nothing: ``scripts/gds_compare.py`` compares
two GDS files layer by layer (and with ``--expect-equal`` fails on a difference), and
``scripts/def_route_diff.py`` lists the nets whose wiring differs between two DEFs.

Power check
-----------

The rules for the SRAM chip enables and the unit clock gates (doc/interface.rst, "Chip enables and
clock gates") show at no port, and the sign-off's bench may not look inside the design. So
``make powercheck`` builds the bench with ``POWER_CHECKS`` defined, runs its five runs and fails
unless each ends with ``BENCH PASS`` and checked at least one cycle. doc/verification.rst gives
the rules as the bench checks them. The target was seen to fail on a copy of the RTL whose spline
gate enable was tied to 1: ``workload`` failed with "spline gate open while its unit is idle"
and 2,301,821 cycles of that violation.

The target also compiles tests/power/clock_checks.sv, bound into the bench, which counts the clock
edges at the ten SRAM macros against their chip enables and applies the gate rule to the corner and
out gates. Each run must end with ``clock checks:`` and at least one cycle, and with ``clock
violations: total 0``. On the working tree (2026-12-20) all five runs passed, ``workload`` with
2,303,642 cycles and clock duties of 41.7 to 42.4 % for the A-scan banks, 91.0 % for the delay
banks and 1.6 % for the image banks. It failed on a copy of sram_256x256.sv with the gate enable
tied to 1 ("clock: image 0 SRAM clock rose after a cycle without its chip enable, phase 0") and
on a copy of frame_control.sv with ``out_enable`` tied to 1 ("clock: out gate open while its unit
is idle, phase 0").

Views check
-----------

``make views-check`` loads the LEF and each timing model at a trial top of two instances, placed
as the SoC places them, and times the hand-off netlist, SPEF and SDC flat, one corner a session.
It fails on any warning while the views are read back, on a missing figure, and on a model figure
more than 2 ps from the flat block, unless the model errs on the safe side (a larger setup or hold
requirement, a later latest or an earlier earliest clock to output) by at most 20 ps. Each such
figure is printed. That allowance came with release 1.1, whose views check failed at the hold of
``image_tready``, the one stream input that passes logic (the skid buffer's load enables) before
its registers. On the first layout the model asked 162.5 ps at SS against 156.4 ps flat, and on
the layout of the closure run 134.9 ps against 119.8 ps (122.4 and 114.7 ps at FF). The router
that writes the model and the sign-off's timer agree on every slew and load of those paths but
not on the arcs of the ``AO32x1`` cells in front of the skid buffer's registers. For a hold path
the router takes the fastest of a cell's conditional arcs (22.6 ps from A2 falling, in the closure
layout), while the sign-off's timer takes the arc that the cell's other inputs allow (37.1 ps,
with A3 on the same net as A2), so the model asks for more hold than the block needs. The check
still fails on a model 3 ps optimistic or 21 ps pessimistic at that figure (seen on copies of the
model's table). doc/integration.rst
gives its table. It was seen to fail on a
model written with the SDC's driving cells kept (199 figures apart, the largest by 91.7 ps) and on a
read-back log with a warning added. ``make views`` also fails when the west-edge pins of the layout
differ from ``flow/pins_west.txt``, as it did on a copy of that file with two pins swapped.

A top level reads the hand-off SDC without the build's environment, so the check does too. It runs
without ``CLOCK_PERIOD_PS`` and fails when a mode's clock periods differ from the configuration's
(``clk`` 889 ps, 800 ps in the speed grade, and ``pclk`` 5 ns in the functional mode, both 10 ns in
shift). ``flow/views.tcl`` writes the period as a number and fails if a line of the hand-off SDC
still reads the environment. Release 1.4's speed grade views, whose SDC took the period from that
variable, failed the check with ``func constraints: clock clk has period 889.000000 ps, the
configuration's is 800 ps``.

Results
-------

The closure run of release 1.1 on commit 6320e28 ran every own check on its final layout from a
fresh clone, and all passed: the views check with every model figure within 0.50 ps (SS) and
0.30 ps (FF) of the flat block but the hold of ``image_tready``, 15.1 ps and 7.7 ps on the safe
side, both proofs in 34 s and 29 s, the four reset runs, the scan shift of all 17 chains (1,539
bits) and the five power-check runs with the SRAM clock check. The closure run of release 1.0 on
commit c929f24 had passed the same checks (``runs/own-checks.rst``): the views check with every model figure within 0.50 ps of the
flat block, both proofs in 31 s and 26 s, the four reset runs, the scan shift of all 17 chains and
the five power-check runs. Earlier, the final layout of commit 80d5b0b (two lanes) was checked with
``make equiv xcheck scanshift PLACED_DEF=build/flow/final/tfm_engine.def``.

=====================  ===================================  ====================  ===========
check                  design                               result                proof or run
=====================  ===================================  ====================  ===========
``equiv-synth``        synthesized, 110,215 cells           equivalent            25 s
``equiv-placed``       routed, 23,669 scan flops            equivalent            27 s
``scanshift``          15 chains of 1,475 flops, one of     all 17 chains match   2 s
                       1,461 and a ``pclk`` chain of 83
``xcheck``             RTL with two lanes, four runs        4 of 4 pass           a few s
=====================  ===================================  ====================  ===========

An earlier RTL also passed these checks in one call from a clean folder, synthesized and placed
with the flow's scripts into ``build/checks/flow/``, in 3 minutes 51 seconds. The four-lane layout
of commit 2ed4ac7 passed all four checks as well.
