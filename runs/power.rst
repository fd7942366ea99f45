Power breakdown of release 1.0
==============================

Release 1.0 (commit 3b41b09) draws 90.05 mW on the sustained workload in its sign-off run, at the
typical corner with extracted parasitics, on the layout of the closure run on commit c929f24. Of
that, 46.05 mW comes from the Liberty views with the workload's simulated activity and 44 mW is
the specification's fixed macro power (5, 3 and 6 mW per A-scan, delay and image bank), which the
sign-off adds on top. The next release must come in at 78.0 mW or less. It gates each SRAM's clock
with its chip enable and adds clock gates to corner fetch and image out, and this record says
where the 46.05 mW goes and what those changes should save.

Breakdown
---------

The tables below were printed by ``scripts/power_breakdown.py`` from the instance power table of
the release 1.0 sign-off run, the closure run's final DEF (for names, masters and connectivity),
the activity of that sign-off run and the counts of ``make powercheck`` on the release 1.0 clone
(2,303,642 cycles, 4 fills, 64 captured and 64 imaged firings, 2 extractions, 2 image outs):

.. code-block:: text

   eval $(make -s env)
   python3 scripts/power_breakdown.py SIGNOFF/power/instances.tsv FINAL/tfm_engine.def \
     --checks POWERCHECK/workload.log

Here SIGNOFF is the sign-off run's folder, FINAL the closure run's final stage and POWERCHECK the
``make powercheck`` folder of the release 1.0 clone. The script finds the Liberty files and the
activity through the run's own power script.

The units are those of the unit picture, and both take them from ``flow/units.py``. The clock pin shares take
the Liberty's clock pin energy (1.345 pJ per edge on the SRAMs) at each pin's simulated activity,
with the flops' energy weighted by the state of their pins and read at a 20 ps edge. The simulated
clock runs at 0.889 ns, so an SRAM clocked on every cycle draws 3.026 mW at its clock pin. The
SRAM figures rest on typical-only views and are estimates.

.. table:: Power by SRAM, in mW

   ========  ================  =========  =====  =======  =============  =============
   Bank      Macro             Clock pin  Other  Leakage  Liberty total  Fixed (added)
   ========  ================  =========  =====  =======  =============  =============
   A-scan 0  fakeram7_2048x39      3.026  0.134    0.129          3.160          5.000
   A-scan 1  fakeram7_2048x39      3.026  0.135    0.129          3.161          5.000
   A-scan 2  fakeram7_2048x39      3.026  0.134    0.129          3.159          5.000
   A-scan 3  fakeram7_2048x39      3.026  0.137    0.129          3.163          5.000
   delay 0    fakeram7_64x256      3.026  0.130    0.129          3.156          3.000
   delay 1    fakeram7_64x256      3.026  0.130    0.129          3.156          3.000
   delay 2    fakeram7_64x256      3.026  0.130    0.129          3.156          3.000
   delay 3    fakeram7_64x256      3.026  0.130    0.129          3.156          3.000
   image 0   fakeram7_256x256      3.026  0.131    0.129          3.157          6.000
   image 1   fakeram7_256x256      3.026  0.132    0.129          3.158          6.000
   total                          30.259  1.322    1.289         31.581         44.000
   ========  ================  =========  =====  =======  =============  =============

The clock pin takes the Liberty's energy per clock edge at the pin's activity. Other is the rest of
the Liberty total, leakage included. The fixed power is the specification's and is added by the
sign-off on top of the Liberty total. The SRAM views are typical-only, so these are estimates.

.. table:: Power by unit, in mW

   ====================================  =========  ==========  ===============  ===========  =====  =====
   Unit                                  Registers  Clock pins  Registers total  Logic cells  Logic  Total
   ====================================  =========  ==========  ===============  ===========  =====  =====
   refraction solver                         12989       0.421            0.651        54051  0.439  1.089
   refill sequencer                           2470       0.083            0.091         6048  0.013  0.104
   lanes                                      1091       1.253            2.043         4726  1.158  3.201
   corner fetch                               1518       1.931            2.005         2014  0.040  2.045
   accumulation                                906       1.095            1.136         1748  0.058  1.193
   surface extraction and spline              2854       0.003            0.004         9743  0.007  0.011
   capture                                     864       0.063            0.089         2900  0.038  0.128
   image out                                   261       0.356            0.359         1051  0.001  0.360
   control                                     716       0.870            0.887         2090  0.008  0.895
   logic reaching only SRAM inputs                                                      1814  0.027  0.027
   logic reaching only ports or nothing                                                    5  0.000  0.000
   total                                     23669       6.075            7.265        86190  1.788  9.054
   ====================================  =========  ==========  ===============  ===========  =====  =====

Registers go by name, logic by the registers that its output reaches. The clock pins take the
Liberty's clock pin energy at each register's activity. Clock gates, clock buffers and the cells
inserted after synthesis are in the tables below.

.. table:: Clock gates and the buffers below them, in mW

   ==========================  ==================  ======  ==========  =======  =============  =====
   Gate                        Cell                Open    Gate power  Buffers  Buffers power  Sinks
   ==========================  ==================  ======  ==========  =======  =============  =====
   g_lane_gate[0].u_gate_lane  ICGx3_ASAP7_75t_SL  0.9109       0.003       38          0.582    546
   g_lane_gate[1].u_gate_lane  ICGx3_ASAP7_75t_SL  0.9109       0.003       34          0.521    545
   u_gate_accumulate            ICGx3_ASAP7_75t_L  0.9109       0.003       47          0.781    906
   u_gate_capture              ICGx4_ASAP7_75t_SL  0.0572       0.001       45          0.047    864
   u_gate_extract              ICGx3_ASAP7_75t_SL  0.0007       0.001       30          0.003    480
   u_gate_solver               ICGx3_ASAP7_75t_SL  0.0252       0.001      698          0.390  15459
   u_gate_spline               ICGx3_ASAP7_75t_SL  0.0008       0.001      108          0.010   2374
   ==========================  ==================  ======  ==========  =======  =============  =====

.. table:: Free-running clock tree, in mW

   =========================  =======  =====  =====
   Part                       Buffers  Sinks  Power
   =========================  =======  =====  =====
   leaves to SRAM clock pins       10     10  0.264
   leaves to clock gates            6      7  0.106
   leaves to control               49    716  0.494
   leaves to corner fetch          73   1518  1.105
   leaves to image out             12    261  0.194
   trunk buffers                   22      0  0.563
   total                          152   2512  2.726
   =========================  =======  =====  =====

A leaf buffer's power is shared among its sinks' units by their count, so a buffer that drives two
units counts in both rows. The trunk drives only other buffers.

All clock buffers: 1152 cells, 5.061 mW. Clock gates: 7 cells, 0.013 mW.

.. table:: Cells inserted after synthesis, by name, in mW

   ===================================  =====  ========  =========  =======  =====
   Cells                                Count  Internal  Switching  Leakage  Total
   ===================================  =====  ========  =========  =======  =====
   spare cells                              0     0.000      0.000    0.000  0.000
   hold repair                           5487     0.035      0.042    0.000  0.077
   timing repair                         4035     0.027      0.222    0.009  0.257
   slew, capacitance and fanout repair     93     0.001      0.004    0.000  0.004
   port buffers                           213     0.001      0.002    0.000  0.003
   scan enable tree                      1247     0.000      0.000    0.000  0.000
   total                                11075     0.063      0.270    0.009  0.342
   ===================================  =====  ========  =========  =======  =====

.. table:: Totals, in mW

   =======================  =======  ========  =========  =======  ======
   Group                    Cells    Internal  Switching  Leakage  Total
   =======================  =======  ========  =========  =======  ======
   SRAM macros                   10    30.271      0.021    1.289  31.581
   unit registers             23669     6.815      0.438    0.013   7.265
   unit logic                 84371     0.755      0.894    0.112   1.761
   logic outside the units     1819     0.004      0.023    0.000   0.027
   clock buffers               1152     2.540      2.439    0.082   5.061
   clock gates                    7     0.008      0.004    0.000   0.013
   inserted cells             11075     0.063      0.270    0.009   0.342
   filler and tap cells     1014210     0.000      0.000    0.000   0.000
   total                    1136313    40.456      4.088    1.506  46.051
   =======================  =======  ========  =========  =======  ======

The fixed macro power of 44.00 mW comes on top of the table's 46.05 mW, for 90.05 mW in all.

.. table:: Access duty of each bank

   ========  ======  =========  ================  ====================  =======  ===============  ======
   Bank      Duty    Accesses   Expected duty     Expected accesses     Writes   Expected writes  Agrees
   ========  ======  =========  ================  ====================  =======  ===============  ======
   A-scan 0  0.4165    959,508  0.0569 to 0.5121  131,072 to 1,179,648  131,072          131,072     yes
   A-scan 1  0.4236    975,786  0.0569 to 0.5121  131,072 to 1,179,648  131,072          131,072     yes
   A-scan 2  0.4236    975,867  0.0569 to 0.5121  131,072 to 1,179,648  131,072          131,072     yes
   A-scan 3  0.4166    959,704  0.0569 to 0.5121  131,072 to 1,179,648  131,072          131,072     yes
   delay 0   0.9105  2,097,406            0.9105             2,097,408      256              256     yes
   delay 1   0.9105  2,097,406            0.9105             2,097,408      256              256     yes
   delay 2   0.9105  2,097,406            0.9105             2,097,408      256              256     yes
   delay 3   0.9105  2,097,406            0.9105             2,097,408      256              256     yes
   image 0   0.0160     36,768  0.0156 to 0.0191      35,840 to 44,032   16,384           16,384     yes
   image 1   0.0156     35,868  0.0156 to 0.0191      35,840 to 44,032   16,384           16,384     yes
   ========  ======  =========  ================  ====================  =======  ===============  ======

The duty is the chip enable's static probability over 2,303,642 cycles, and the writes come from the
write enable's. The expected figures follow from the power checks' counts (4 fills, 64 captured and
64 imaged firings, 2 extractions, 2 image outs, 2 lanes) and the accesses of each step in
doc/interface.rst, in which the A-scan reads and the surface extraction reads are upper bounds.

The ten SRAMs take 31.58 of the 46.05 mW, and 30.26 mW of that is their clock pins, because every
bank is clocked on every cycle in release 1.0. The Liberty views charge almost nothing for an
access beyond the clock edge (0.013 pJ per input pin transition), so a bank that is idle costs the
same as one that is read. The clock tree takes 5.06 mW, and the registers 7.27 mW, of which
6.08 mW is their clock pins. The logic of all units together draws 1.79 mW.

The access duties agree with the chip enable rules of ``doc/interface.rst``. Each delay bank is
enabled in 91.05% of the cycles, 2 accesses short of the 2,097,408 that the counts give (rounding
of the static probability). The A-scan banks lie between their writes alone and their writes with
every read that the gate allows, and the image banks within the 8,192 extraction reads that the
counts allow (928 of them in bank 0, 28 in bank 1). The writes match the counts on every bank.

Expected savings
----------------

We expect 75.5 mW on the sustained workload, 2.5 mW inside the goal of 78.0 mW. Every figure here
is an estimate from the tables above. The new layout gets a new clock tree and new repair buffers,
and two layouts of the same RTL differed by 0.1 mW in the IR drop runs (``ir-drop.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Basis
     - Expected (mW)
     - Measured (mW)
   * - SRAM clock pins gated by the chip enables
     - 3.026 mW times the idle fraction: A-scan 7.02, delay 1.08, image 5.96
     - -14.06
     - -14.06 (SRAM macros, 31.58 to 17.52)
   * - SRAM clock pin load behind the gates
     - 13.8 uW (25 fF at the full rate) times the idle fraction
     - -0.06
     - in the clock tree below
   * - twelve new clock gates
     - 0.74 uW plus 1.41 uW times the open fraction, each
     - +0.02
     - +0.12 (19 gates draw 0.135 mW, the SRAM gates at x5.33)
   * - corner fetch clock gate
     - (1.931 + 1.105 mW) times 0.089 idle
     - -0.27
     - -0.06 (registers -0.17, its tree +0.11)
   * - image out clock gate
     - (0.356 + 0.194 mW) times 0.996 idle
     - -0.55
     - -0.55
   * - spare cells
     - about 170 spare flops on ``clk`` (1.32 uW at the pin and 0.73 uW of leaves, each), leakage
       0.2 uW
     - +0.35
     - +0.93 (cells 0.22, their tree leaves 0.71)
   * - the rest
     - the tree and the repairs built anew, the SRAM taps, logic
     -
     - +0.19
   * - total
     - 90.05 mW before
     - 75.48
     - 76.63

Gating an SRAM clock with its chip enable leaves the pin one rising and one falling edge in each
access cycle and none in an idle one. The clock pin share therefore falls by the bank's idle
fraction, one less the chip enable's static probability in the duty table: 58% on the A-scan
banks, 9% on the delay banks and 98% on the image banks. The macro's 25 fF clock pin, which the
SRAM clock buffer drives at the full rate today, moves behind the gate and toggles only while it
is open. The gate's own cost is taken from the seven unit gates in the clock gate table. Closed
they draw 0.55 to 0.70 uW of internal power and 0.04 uW of leakage, and the lane gates, open 91% of
the time, draw 1.98 uW. For the ten SRAM gates at the banks' duties that gives 15 uW, and the
corner fetch and image out gates add 4 uW. The SRAM gates are ICGx2 rather than ICGx3, so this
slightly overstates them.

Corner fetch works only in the imaging steps, under the accumulator's busy, whose gate is open
91.09% of the cycles. Its gate saves the registers' clock pin share and that of their leaf buffers
in the other 8.9%. Image out works only during the image out of each frame (8,202 of 2,303,642
cycles, two image outs of about 4,100 cycles), so nearly all of its 0.550 mW goes. The trunk of
the free-running tree stays. The leaf shares split each leaf buffer by its sinks, and the new tree
will group the gated registers under their gates, so these two figures are approximate.

The release 1.0 layout holds no spare cells, so the tables have none. The next release places
clusters of spare cells on a grid of about 25 um, two in a square where solver or lane registers
are the majority, with a pair of flops in every other cluster. Applied to the release 1.0
placement, that rule gives 169 clusters of 11 cells and 170 flops. At the leakage of the same
cells in the table their leakage comes to about 0.2 uW, which does not count. The flops cost more,
because their clock pins are on the free-running ``clk``. With D tied low the Liberty gives 0.588 fJ
per clock edge, or 1.32 uW per flop, and each flop adds a sink to the tree, whose leaves cost about
0.73 uW per register in release 1.0 (1.105 mW for the 1,518 corner fetch registers). Together that
is 0.35 mW. Clocking the spare flops from a gate that is closed nearly all the time, such as the
image out gate, would take most of it back.

Next lever
~~~~~~~~~~

After these changes the SRAM clock pins still draw 16.2 mW, and 11.0 mW of that is the delay
banks at 91% duty. Corner fetch reads all four corner words in every cycle of a pixel (8 cycles
with two lanes), so that its 1,024 corner registers load on every clock and need no enable. Reading
them once per pixel would bring the delay banks to 11% duty and save about 9.6 mW (estimate), at
the cost of an enable on those registers and of the specification's count of 32,768 reads per
imaged firing, which the testbench checks exactly. The next release keeps that count. The
free-running control registers and their leaf buffers (0.87 and 0.49 mW) and the trunk (0.56 mW)
come after it. The 44 mW of fixed macro power does not change with the RTL.

What was run
------------

``scripts/power_breakdown.py`` ran on the release 1.0 sign-off run in 12 s and exited 0. Its totals
add up to the table's 46.051 mW and agree with the sign-off's own figures for the clock network
(5.073 mW), the registers (7.265 mW) and the combinational cells (2.130 mW). It was seen to fail
with exit 1 on a bad input:

.. code-block:: text

   first 1,100,000 lines    power_breakdown: 36314 cells of the DEF are not in the power table, such as clkbuf_leaf_70__025368_
   cut in mid-line          power_breakdown: .../instances.tsv:1123438: 1 fields where the header has 6
   no total_w column        power_breakdown: .../instances.tsv has no column total_w
   one total raised 1 mW    power_breakdown: .../instances.tsv:1100123: internal, switching and leakage do not add up to the total of g_dbank[0].u_dbank.u_macro
   no such file             power_breakdown: .../instances.tsv does not exist
   DEF without USE CLOCK    power_breakdown: 10 SRAMs have no clock buffer on a clock net of the DEF, such as g_abank[0].u_abank.u_macro
   activity line broken     power_breakdown: .../activity.tcl:2: unparsed line: broken line
   counts of another run    power_breakdown: the activity run has 2303642 clk cycles and the power checks 1395367

The check that the groups add up to the table's total cannot be made to fail from the input,
because every instance goes to exactly one group. It guards the script itself and was not seen to
fail. Nor were the checks for an instance listed twice, a cell that differs from the DEF's, filler
counts that differ, a pin or gate missing from the activity, or a cell missing from the Liberty
files. The flop clock pin shares were checked only against image out, whose registers are idle
99.6% of the time: 0.356 of their 0.359 mW. The power run sums each instance's power in single
precision, so the script allows its parts to differ from its total by one part in a million.

The unit picture, moved onto ``flow/units.py``, printed the same counts on the closure run's final
DEF before and after the change and wrote a byte-identical PNG. Spare flops (named ``spare_``) now
stay unassigned, where the old picture stopped with "1 registers match no unit" on a copy of that
DEF with one spare cluster added. On the same copy the new picture and the breakdown both ran and
put the cluster with the unassigned cells and the spare cells. The gates and the clock buffers are
a group of their own in the module, while the picture still draws the gates with control and the
ten SRAM clock buffers as unassigned. The LEF marks the SRAM clock pins as signal pins, so those
buffers are found by the DEF's clock nets instead.

The measured column comes from the closure run of release 1.1 (below).

Release 1.1
-----------

The closure run of release 1.1 (``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
commit 6320e28) gave 76.63 mW on the same workload: 32.63 mW from the views and the same 44 mW of
fixed macro power. The tables below were printed by ``scripts/power_breakdown.py`` from that run's
instance power table, its final DEF and its ``make powercheck`` counts. The activity and the
access duties are those of release 1.0 to the access, since the function did not change.

.. table:: Power by SRAM, in mW

   ========  ================  =========  =====  =======  =============  =============
   Bank      Macro             Clock pin  Other  Leakage  Liberty total  Fixed (added)
   ========  ================  =========  =====  =======  =============  =============
   A-scan 0  fakeram7_2048x39      1.260  0.134    0.129          1.395          5.000
   A-scan 1  fakeram7_2048x39      1.282  0.135    0.129          1.417          5.000
   A-scan 2  fakeram7_2048x39      1.282  0.134    0.129          1.415          5.000
   A-scan 3  fakeram7_2048x39      1.261  0.138    0.129          1.398          5.000
   delay 0    fakeram7_64x256      2.755  0.130    0.129          2.885          3.000
   delay 1    fakeram7_64x256      2.755  0.130    0.129          2.885          3.000
   delay 2    fakeram7_64x256      2.755  0.130    0.129          2.885          3.000
   delay 3    fakeram7_64x256      2.755  0.130    0.129          2.885          3.000
   image 0   fakeram7_256x256      0.048  0.131    0.129          0.179          6.000
   image 1   fakeram7_256x256      0.047  0.132    0.129          0.179          6.000
   total                          16.200  1.323    1.289         17.523         44.000
   ========  ================  =========  =====  =======  =============  =============

Each bank's clock pin now draws its full-rate 3.026 mW times its duty: 1.26 to 1.28 mW on the
A-scan banks, 2.76 mW on the delay banks and 0.05 mW on the image banks.

.. table:: Power by unit, in mW

   ====================================  =========  ==========  ===============  ===========  =====  =====
   Unit                                  Registers  Clock pins  Registers total  Logic cells  Logic  Total
   ====================================  =========  ==========  ===============  ===========  =====  =====
   refraction solver                         12989       0.421            0.653        54060  0.451  1.104
   refill sequencer                           2470       0.083            0.092         6023  0.015  0.107
   lanes                                      1091       1.255            2.038         4746  1.166  3.203
   corner fetch                               1518       1.760            1.834         2016  0.040  1.874
   accumulation                                906       1.095            1.138         1725  0.059  1.196
   surface extraction and spline              2854       0.003            0.004         9704  0.008  0.012
   capture                                     864       0.063            0.091         2889  0.039  0.130
   image out                                   261       0.001            0.003         1050  0.001  0.004
   control                                     716       0.870            0.891         2073  0.010  0.900
   logic reaching only SRAM inputs                                                      1801  0.026  0.026
   logic reaching only ports or nothing                                                    3  0.000  0.000
   total                                     23669       5.552            6.743        86090  1.814  8.557
   ====================================  =========  ==========  ===============  ===========  =====  =====

.. table:: Clock gates and the buffers below them, in mW

   ===============================  =======================  ======  ==========  =======  =============  =====
   Gate                             Cell                     Open    Gate power  Buffers  Buffers power  Sinks
   ===============================  =======================  ======  ==========  =======  =============  =====
   g_abank[0].u_abank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.4165       0.009        0          0.000      1
   g_abank[1].u_abank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.4236       0.010        0          0.000      1
   g_abank[2].u_abank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.4236       0.009        0          0.000      1
   g_abank[3].u_abank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.4166       0.009        0          0.000      1
   g_dbank[0].u_dbank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.9105       0.019        0          0.000      1
   g_dbank[1].u_dbank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.9105       0.019        0          0.000      1
   g_dbank[2].u_dbank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.9105       0.018        0          0.000      1
   g_dbank[3].u_dbank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.9105       0.018        0          0.000      1
   g_ibank[0].u_ibank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.0160       0.002        0          0.000      1
   g_ibank[1].u_ibank.u_clock_gate  ICGx5p33DC_ASAP7_75t_SL  0.0156       0.002        0          0.000      1
   g_lane_gate[0].u_gate_lane             ICGx3_ASAP7_75t_L  0.9109       0.003       39          0.591    546
   g_lane_gate[1].u_gate_lane            ICGx2_ASAP7_75t_SL  0.9109       0.003       31          0.477    545
   u_gate_accumulate                     ICGx2_ASAP7_75t_SL  0.9109       0.004       52          0.799    906
   u_gate_capture                        ICGx3_ASAP7_75t_SL  0.0572       0.001       45          0.047    864
   u_gate_corner                         ICGx2_ASAP7_75t_SL  0.9109       0.004       76          1.212   1518
   u_gate_extract                        ICGx2_ASAP7_75t_SL  0.0007       0.001       32          0.003    480
   u_gate_out                           ICGx8DC_ASAP7_75t_L  0.0036       0.001       14          0.002    261
   u_gate_solver                       ICGx8DC_ASAP7_75t_SL  0.0252       0.002      702          0.392  15459
   u_gate_spline                         ICGx2_ASAP7_75t_SL  0.0008       0.001      109          0.010   2374
   ===============================  =======================  ======  ==========  =======  =============  =====

Each SRAM gate is open in exactly its bank's duty, and draws 2 to 19 uW. Corner fetch's registers
now sit under the corner gate, which is open in the imaging steps, 91.09% of the cycles, so they
save little, and image out's 0.55 mW is gone.

.. table:: Free-running clock tree, in mW

   =====================  =======  =====  =====
   Part                   Buffers  Sinks  Power
   =====================  =======  =====  =====
   leaves to clock gates       15     19  0.288
   leaves to control           61    716  0.651
   leaves to spare flops       75    162  0.709
   trunk buffers               31      0  0.719
   total                      166    897  2.366
   =====================  =======  =====  =====

The spare flops' 162 clock pins hang on 75 leaf buffers of the free-running tree, which draw
0.71 mW, twice the estimate above: each spare cluster lies in a square of its own, so nearly every
flop pair needs a leaf of its own.

.. table:: Totals, in mW

   =======================  =======  ========  =========  =======  ======
   Group                    Cells    Internal  Switching  Leakage  Total
   =======================  =======  ========  =========  =======  ======
   SRAM macros                   10    16.212      0.022    1.289  17.523
   unit registers             23669     6.297      0.430    0.016   6.743
   unit logic                 84286     0.757      0.905    0.127   1.788
   logic outside the units     1804     0.004      0.022    0.000   0.026
   clock buffers               1266     3.289      2.523    0.088   5.900
   clock gates                   19     0.053      0.081    0.001   0.135
   inserted cells             12149     0.267      0.232    0.011   0.511
   filler and tap cells     1007790     0.000      0.000    0.000   0.000
   total                    1130993    26.879      4.215    1.532  32.626
   =======================  =======  ========  =========  =======  ======

Against release 1.0 the block draws 13.42 mW less. The SRAM clocks saved 14.06 mW as expected.
The two unit gates saved 0.61 mW, and the spare cells, the twelve new gates and the rebuilt tree
took back 1.24 mW.
