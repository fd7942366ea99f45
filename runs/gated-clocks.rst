Gated SRAM clocks and the corner and out gates
==============================================

Release 1.1 clocks each SRAM through a clock gate enabled by its chip enable, and puts corner fetch
and image out behind unit gates. The RTL change leaves the bench's five runs passing, bit-exact,
with the same frame (1,149,253 cycles) and turnaround (25,728 cycles). These runs took the change
through the tree stage and routing on the release 1.0 floorplan, judged each step at the tree
stage, and measured the power.

Placement
---------

Global placement puts each SRAM gate where its pins pull it, and the placement stage then moves it
to the macro's clock pin, right outside the halo on the pin's side, for detailed placement to
legalize. At placement, with ideal clocks, the gated design gave -181.5 ps before the setup repair
(in the solver's step divider; the floorplans of ``solver-region.rst`` read -36 to -144 ps there)
and +38.3 ps of setup and +16.7 ps of hold after it, with 115,478 cells. The chip enable paths
into the gates were not among the worst.

Tree stage
----------

The tree stage used to take the ten SRAM clock pins off the tree builder's sinks and hang each on
the ungated register tree by a buffer at a tap. It now does the same with each SRAM's gate, which
global placement leaves beside its macro's clock pin. The first run kept the taps within 80 um, as
in release 1.0, and the delay banks came out late:

.. code-block:: text

   cts: g_dbank[0].u_dbank.u_macro/clk fed from clknet_4_0_0_clk, measured 349.5 ps
   cts: g_dbank[3].u_dbank.u_macro/clk fed from clknet_5_2__f_clk, measured 384.0 ps
   insertion_ps 385.1
   skew_ps 92.9

Corner fetch's 1,518 registers, which sit below the delay banks, now hang behind the corner gate,
so only 748 pins were left on the ungated tree against 2,685 before. Near the delay banks that tree
arrives at 224 ps about 97 um away and at 251 ps about 109 um away, and a tap needs about 235 ps
to land the pin near the registers' mean of 300 ps after a buffer, the gate and the wire. The
reach went to 120 um, and every SRAM then came within 17 ps of the mean.

The first gates were ICGx2. On the routed layout they gave 71 to 81 ps of gate delay and a 102 to
106 ps edge at the macro pins at SS, against the sign-off's 60 ps at TT. An x2 gate is too weak
for the macro's 25 fF clock pin, and a review of the change showed the same for the RTL's ICGx1.
Each size was tried in the routed trial layout, at SS with its extracted parasitics:

.. code-block:: text

   cell                      gate delay (ps)  pin edge (ps)
   ICGx2_ASAP7_75t_SL        71 to 81         102 to 106
   ICGx3_ASAP7_75t_SL        55 to 64          70 to 73
   ICGx4_ASAP7_75t_SL        47 to 57          54 to 56
   ICGx5p33DC_ASAP7_75t_SL   37 to 48          41 to 43
   ICGx8DC_ASAP7_75t_SL      31 to 42          29 to 31

The tree stage now sizes every SRAM gate to ICGx5p33DC, and the tap estimate carries 45 ps for it.
The chip enables reach their gates with more than 520 ps of slack at SS, from a unit register
through one gate at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ps)
     - Skew (ps)
     - Setup (ps)
     - Hold (ps)
     - Hold cells
   * - release 1.0, tree stage
     - 340.9
     - 33.6
     - +27.5
     - +9.5
     - 3,892
   * - ICGx2, taps within 80 um
     - 385.1
     - 92.9
     - +29.5
     - +9.8
     - 3,910
   * - ICGx2, taps within 120 um
     - 322.0
     - 29.8
     - +29.7
     - +9.4
     - 3,526
   * - ICGx5p33DC, with spare cells
     - 313.8
     - 26.9
     - +25.3
     - +9.8
     - 3,001

Insertion and skew are the tree stage's own report over every sink at SS, placement parasitics.

Power at the tree stage
-----------------------

The tree stage was priced with ``make cts-power``, which reads the stage's DEF with placement
parasitics at TT and sets every pin's activity from a sign-off power run's simulation of the same
netlist. That simulation came from ``signoff run --only power`` on the tree stage's DEF, which
simulates the workload on the netlist and then stops at extraction, since nothing is routed. With
the ICGx2 gates and the spare cells, 98.8% of the pins carried the workload's activity:

.. code-block:: text

   Sequential           6.9818e-03  21.1%
   Combinational        2.0672e-03   6.2%
   Clock                6.5262e-03  19.7%
   Macro                1.7501e-02  52.9%
   Total                3.3081e-02 100.0%

That is 33.08 mW from the views and 77.08 mW with the specification's 44 mW of macro power.
The sign-off's power check on the routed layout of the same netlist then gave 32.71 mW, or
76.71 mW in all, against 90.05 mW in release 1.0 and the goal of 78.0 mW. Its breakdown is in
``power.rst``.

Not run
-------

The tree stage's power was estimated once, with the ICGx2 gates. The larger gates were judged by
their timing alone, and their power comes from the closure run.
