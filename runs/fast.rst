Speed grade: attempts and closure
=================================

The speed grade lays out release 1.2's RTL with the core clock at 800 ps in the block's outline
(doc/fast.rst). Synthesis maps the RTL for the shorter clock and every later stage is the block's.
Two attempts were judged at placement and global route and both were carried through routing.
Figures come from the stage logs and reports of each run on this machine, 8 threads, and from
``make CONFIG=fast slack-classes`` (the classes of ``scripts/slack_classes.py``).

Attempts at placement and global route
--------------------------------------

Attempt 1 placed release 1.2's RTL as it is, with every stage and setting of the block, so the
router placed the north pins (APB, interrupt, scan) anew inside the block's pin regions. The
outline check then found 21 north pins up to 9.6 um away from release 1.2's places, which the SoC
floorplan cannot take. Attempt 2 is the same with each signal pin taken from release 1.2's final
DEF (``flow/pins_release_1v2.txt``), which ``make views`` then found equal in all 227 pins and the
die area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1: router's pins
     - Attempt 2: release 1.2's pins
   * - synthesized cells, area, SLVT
     - 111,129, 16,021.5 um2, 17.5%
     - same netlist
   * - placement, before repair: WNS / TNS, failing endpoints
     - -28.7 / -187.5 ps, 18
     - -31.3 / -1,559.5 ps, 145
   * - placement, after repair: worst slack
     - +24.0 ps
     - +20.5 ps
   * - placed cells, cell area, SLVT share
     - 118,486, 18,390.2 um2, 10.6%
     - 118,465, 18,379.8 um2, 9.8%
   * - global route after placement: overflow by layer (M2 to M7)
     - 0 on every layer (37 gcell edges one track short)
     - 0 on every layer (1 gcell edge one track short)
   * - global route after placement: usage M2 / M3 / M4 / M5 / M6 / M7
     - 7.0 / 11.8 / 12.9 / 5.9 / 10.6 / 6.7%
     - 7.1 / 11.6 / 13.0 / 5.8 / 11.3 / 6.5%
   * - global route after placement: wire
     - 898,242 um
     - 901,155 um
   * - tree stage: worst setup / hold after repair, hold cells (on SRAM inputs)
     - +2.4 / +10.0 ps, 2,871 (1,888)
     - +18.5 / +9.5 ps, 2,801 (1,856)
   * - global route after the tree: worst setup before repair, wire
     - -20.1 ps, 923,052 um
     - -5.0 ps, 911,600 um
   * - routed and repaired: worst setup / hold, hold cells (on SRAM inputs)
     - +18.2 / +8.8 ps, 4,485 (2,214)
     - +16.5 / +9.9 ps, 4,190 (2,006)
   * - final SLVT share
     -
     - 18.0%
   * - power on the workload (estimate)
     - 80.5 mW (trial sign-off below)
     - 80.51 mW (closure run)

The global route's table had no overflow on any layer in either attempt. The tracks above are the
router's own count of gcell edges short of a track, at the north pins over the delay banks, as in
the block.

The failing classes before repair differ between the attempts, because the placement moved with
the pins. In both, placement's repair cleared every class with 20 ps or more to spare, and no class
failed at any later stage. Setup slack of attempt 2 by class (failing endpoints, worst slack, TNS):

.. include:: fast-classes.rst

Attempt 2 was kept, because only its pins are release 1.2's. Its slack after routing is 1.7 ps
below attempt 1's and its hold cells 295 fewer.

Trial sign-off of attempt 1
---------------------------

``signoff run signoff/tfm_engine_fast.toml --only slack,electrical,clocks,sdc,power,ir,goals`` on
attempt 1's final layout, before the pins were fixed, checked the figures that the speed grade
could miss at 800 ps: slack 36 of 36 items passed, electrical 19 of 19 (worst slew 301.2 ps
against 320 ps, on lane 0's clock gate test enable, a scan-enable net), and power 4 of 4. The
power table gave 36.48 mW for the netlist and the macros' Liberty power (internal 30.05,
switching 4.85, leakage 1.58 mW), 80.48 mW with the 44 mW of fixed macro power (estimate, since the
SRAM views are typical only), against the 80.1 mW that the plan scaled from the block. Setup was
+21.7 ps at SS (the flow's last report: +18.2 ps), on ``image_tready`` to the skid buffer's valid
flop, and hold +8.5 ps at FF. The clocks check read a 292.0 ps mean arrival at SS, 27.2 ps of skew
and 3.8 ps among the 138 port registers (bar: 40 ps), and the sdc check passed. The IR drop was
0.78% on VDD and 1.03% on VSS, at a clock trunk buffer in the corner band.

The run ended SIGNOFF FAIL, as a partial run must here: the goals check found no frame, turnaround
or die area figure, which only the bench and placement checks measure, and 27 checks were not run.
Its figures served the timing plan's review (doc/design_review.rst, DR-49 to DR-62), and the
closure run below judged the kept layout whole.

Closure
-------

The closure run built attempt 2's flow again from a fresh clone of commit 875adf1 with an empty
build folder (``make signoff CONFIG=fast SIGNOFF_FLAGS=--record``, runs/signoff.rst). Its placed
and final slack by class, its unit picture and its layout picture were the same as attempt 2's,
byte for byte, and the class table above comes from that run's build. The sign-off read:

.. code-block:: text

   setup/func/SS : 0.021752 ns, u_refill_sequencer.solver.leg_29[3]$_DFF_P_/QN to u_refill_sequencer.solver.total_product.products.second_low[18]$_DFF_P_/D
   hold/func/FF : 0.009192 ns, paddr[8] to u_apb_bridge.req_addr[8]$_DFFE_PP_/D
   setup/shift/SS : 1.625386 ns; hold/shift/FF : 0.009192 ns
   power total : 80.51 mW on the run test=workload, mode func, corner TT (goal at most 86.6)
   power : internal 30.03, switching 4.86, leakage 1.63, clock 6.85, macros 63.33 mW
   clock_latency_ns 0.2967, clock_skew_ns 0.03706, clock_slew_ps 20.422, 23850 clock pins
   port_skew/func/SS/clk : 0.0043134 ns (at most 0.04), mean 0.2967; 0 of 138 port registers over
   drop/VDD : 0.781 % (at most 2), 5.47 mV at g_dbank[1].u_dbank.u_macro
   drop/VSS : 0.964 % (at most 2), 6.75 mV at clkbuf_5_0_0_clk (80.136, 245.7)
   electrical slew/func/SS : worst hold13017/A 0.2736 ns (at most 0.32); fanout 24 (at most 24)
   placed_cells 123637, cell_area_um2 19060, utilisation_pct 57.23, wire_length_um 683910, router_violations 0

The speed grade's layout:

.. image:: fast-layout.png

and its cells by unit (the solver 34.0% outside the east column, which the unit picture script
measures):

.. image:: fast-units.png
