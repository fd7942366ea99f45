Own checks on the routed layout
===============================

The closure run on commit c929f24 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder) ran every own check on its final layout before the sign-off command, and all
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - views check, LEF and models at a trial top of two instances, flat timing at SS and FF
     - PASS, no warning in 5 read-back runs, every model figure within 0.50 ps of the flat block
     - 4 min
   * - equivalence, synthesized netlist against the RTL
     - exit 0, equivalent
     - 31 s
   * - equivalence, routed netlist (scan outputs removed) against the RTL
     - exit 0, equivalent
     - 26 s
   * - four-state reset check, four runs
     - 4 of 4 XCHECK PASS with two lanes, 40 registers read, 400 idle cycles
     - a few seconds each
   * - scan shift through every chain of the routed netlist
     - SCAN PASS: 23,669 of 23,669 scan flops on 17 chains (1,461 to 1,475 flops, APB chain 83),
       1,539 bits shifted
     - 1 s
   * - power check, the bench's five runs with the chip-enable and clock-gate rules
     - 5 of 5 passed, 2,303,642 cycles checked in ``workload``
     - 1 min

Earlier, on the final two-lane layout of commit 80d5b0b (``make equiv xcheck scanshift
PLACED_DEF=build/flow/final/tfm_engine.def``, run beside the whole sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - equivalence, synthesized netlist against the RTL
     - EQUIVALENT (exit 0), scan_en held at 0, the ten SRAMs compared at their pins
     - 25 s
   * - equivalence, routed netlist (scan outputs removed) against the RTL
     - EQUIVALENT (exit 0)
     - 27 s
   * - four-state reset check, the kit's and a strict clock-gate model, idle data 0 and unknown
     - 4 of 4 XCHECK PASS with two lanes, 40 registers read, 400 idle cycles
     - a few seconds each
   * - scan shift through every chain of the routed netlist
     - SCAN PASS: 17 chains (15 of 1,475 flops, one of 1,461, the APB chain of 83) shifted 1,539 bits
     - 2 s

The equivalence jobs still run with unknown values of the RTL taken as free (``golden_x:
dont_care``), because the checker reports one constant unknown in ``tfm_engine``; a pass there
says nothing about the cycles in which the RTL itself is unknown.

The four-lane layout of commit 2ed4ac7 passed the same four checks.
