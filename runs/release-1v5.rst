Release 1.5: repairs and three layouts again
============================================

Release 1.5 repairs a register read cut by a core reset, the timing bound of the APB request
payload and the clock period in the hand-off SDC, and judges the clock-tree targets as goals. The
block, the compact derivative and the speed grade all take the same RTL and constraints, so all
three were laid out again from synthesis. This record gives the faults, the tests that showed
them, the layouts and their sign-off. Unless a line names another run, the figures come from the
builds of fresh clones of commit 56e020c with empty build folders (``make signoff CONFIG=...``,
whose own checks all passed) and from the closure runs of the sign-off command on those builds
(``runs/signoff.rst``).

Read data cut by a core reset
-----------------------------

The register file loads its read data with the acknowledge, and the bridge takes it two ``pclk``
edges after its synchronizer first sees the acknowledge. The core reset cleared both the
acknowledge and the read data. Where ``rst_n`` fell after the core had answered a read but before
the bridge had taken the answer, the bridge still completed the read from its synchronized
acknowledge, while the core's reset state had not yet reached it through the other synchronizer,
and returned the cleared data: ``pslverr`` 0 and ``prdata`` 0. We keep the read data out of the
core reset. A read that the core performed before its reset now returns what it read, and every
access that the bridge waits on once it sees the reset still ends with the error.

The unit bench of the bridge and register file (tests/unit/control_tb.sv) now sweeps ``rst_n``
across a read in steps of a sixteenth of a ``clk`` period, from 5 to 30 ns after the read starts,
for ID, SLOW_WATER, PROBE_Z and FLAW_GATE (455 offsets each at 889 ps, seed 1):

==========================  ==============  ==============  ===============================
register file               held value      error           failing reads
==========================  ==============  ==============  ===============================
before (read data reset)    132 to 133      157 to 159      164 to 166 (13.3 to 23.1 ns),
                                                            each with data 0 and no error
after                       296 to 298      157 to 159      none
==========================  ==============  ==============  ===============================

The old register file failed at every seed tried (1 to 20, 661 to 667 errors) and at 800 ps; the
new one passes at seeds 1 to 20 and at 800 ps. The figures of both rows are from seed 1 at 889 ps,
the old row from the bench of this release run on release 1.4's register file.

APB request payload
-------------------

The bridge loads address, write data and write flag on the ``pclk`` edge that raises the
request. The register file samples them on the ``clk`` edge after its synchronized request rises,
two ``clk`` periods after the first edge that can take the request: 1,778 ps at 889 ps and 1,600
ps at 800 ps. The constraints bounded every ``pclk`` to ``clk`` path to 2 ns, so a layout that
met them could sample a payload that had not yet arrived. constraints/func.sdc now bounds the
payload paths to 1 ns with their reason. In the unit bench, with the request 100 ps late and the
payload 1,900 ps late, 4 to 6 of 192 accesses at 889 ps and about 50 at 800 ps were performed with
the previous access's payload; with the payload 1,000 ps late every access was its own, with at
least 726 ps to spare. The sign-off's exceptions check counts the new bound (14 exceptions, 377
endpoints under one, against 13 and 338). The longest payload path at SS, from the final DEF and
SPEF of each configuration:

======================  ==========  =====================
configuration           longest     slack to 1 ns
======================  ==========  =====================
block                   467.7 ps    +494.5 ps
compact derivative      484.7 ps    +476.5 ps
speed grade             352.7 ps    +619.8 ps
======================  ==========  =====================

Hand-off SDC
------------

flow/views.tcl copied the functional SDC with its ``set clk_period [expr {[info exists
::env(CLOCK_PERIOD_PS)] ? ...}]``, and ``make views-check`` ran under make, which sets that
variable, so the speed grade's views read back 800 ps while a top-level session without it timed
the block at 889 ps. The views now state the period as a number, and the views check runs without
the variable and compares each mode's clock periods with the configuration's. On release 1.4's
views (a rebuild of 5bc0727) it failed with ``func constraints: clock clk has period 889.000000
ps, the configuration's is 800 ps``; on release 1.5's views of all three configurations it passes.

Layouts
-------

Each configuration ran the whole flow with 8 threads. A build of the working tree before the
release commit and the builds of the release clones gave the same final DEF, byte for byte. The
compact derivative's first layout placed 22 of its north pins up to 6.5 um away from release
1.3's, so its floorplan now takes every pin from release 1.3's list (flow/pins_release_1v3.txt),
as the block and the speed grade take release 1.2's; ``make views`` then found the outline and all
227 pins equal in each configuration.

================  =========  ==========  =========  =============  ==========  ========
configuration     setup      hold        clock      global route   router      cells
                  (flow)     (flow)      mean/skew  overflow       violations  placed
================  =========  ==========  =========  =============  ==========  ========
block             +17.5 ps   +9.7 ps     277.8/28.5 1 track        0           125,088
compact           +23.0 ps   +9.7 ps     279.3/48.1 7 tracks       0           122,946
speed grade       +21.0 ps   +8.9 ps     270.6/32.2 7 tracks       0           125,200
================  =========  ==========  =========  =============  ==========  ========

The clock figures are the flow's own clock report of the final stage at SS, over the registers.
The solver lies 31.9% outside its east column in the block (32.7% in release 1.2), 2.6% in the
compact derivative (19.3%) and 58.4% in the speed grade (34.0%); placement's repair made up for
the longer wires in each.

``make released`` rebuilt releases 1.1 to 1.4 from release 1.4's commit and found all eleven
hashes and digests equal.

Sign-off
--------

The closure runs of the sign-off command on the three builds ended SIGNOFF PASS with 29 checks
passed each (``runs/signoff.rst``, "Release 1.5"): setup +24.0, +28.4 and +31.5 ps at SS, hold
+9.7, +8.8 and +8.9 ps at FF, ``clk`` mean arrival 282.1, 281.3 and 274.8 ps and skew 28.1, 26.5
and 31.7 ps against the new goals of 350 and 80 ps, power 76.44, 76.00 and 80.07 mW, for the
block, the compact derivative and the speed grade. The release runs on commit 0ea0632, on the
same builds, ended SIGNOFF PASS with 30 checks passed each and every recorded figure equal.

The pictures show the cells of each final layout by unit (``make unit-picture``, from the same
DEFs): ``units.png`` the block's, ``compact-1v5-units.png`` and ``fast-1v5-units.png`` the
derivatives'. ``layout.png`` shows the block's routed wires (``make layout-picture``).

.. image:: fast-1v5-units.png

In the speed grade the solver reaches into the A-scan lane channels, 58.4% of its cells west of
its column, and its worst setup path still leaves +31.5 ps.

What was not run
----------------

No formal proof covers the 1 ns payload bound or the read-data rule; both rest on the written
reasons and the unit bench. The top-level bench, locked as released, has no test of either.
