Own checks on the routed layout
===============================

On the final two-lane layout of commit 80d5b0b (``make equiv xcheck scanshift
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
