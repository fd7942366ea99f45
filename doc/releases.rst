Releases
========

Each release of ``tfm_engine`` is one commit of this repository, named by its hash, whose
checkout rebuilds the released layout with ``make signoff`` and passes ``signoff run
signoff/tfm_engine.toml --release``. The layout and the figures of a release come from the
whole sign-off run recorded in ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 10 36 30 16

   * - Release
     - Commit
     - What changed and why
     - Figures that moved
     - Run
   * - 1.0
     - 3b41b09
     - First release to chip integration: the full design at two lanes in the outline frozen at
       RTL freeze, with the hand-off views (GDS, LEF, SS and FF Liberty, scan-inserted netlist,
       SPEF, SDC of both modes, west pin order) and the integration notes. Its layout was built
       from commit c929f24. Later commits up to 3b41b09 change only documents and run records.
     - setup +21.7 ps, hold +9.6 ps, ``clk`` 295.6 ps mean and 21.0 ps skew, 90.05 mW on the
       sustained workload, IR drop 0.95% (VDD) and 0.93% (VSS), 122,093 placed cells, frame
       1,149,253 cycles, turnaround 25,728 cycles
     - closure run on c929f24 (``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS) and release
       run on d3fd2f4 (``--release``, SIGNOFF PASS, figures equal)
   * - 1.1
     - 115093b
     - Power: each SRAM clocked through a gate enabled by its chip enable, and clock gates for
       corner fetch and image out, to meet the specification's new goal of at most 78 mW on the
       sustained workload. Spare cells in the base layers (164 clusters, 1,966 cells) for later
       metal-only changes. The SRAM gates are sized for the macro's clock pin, the scan enable
       tree was rebuilt for the new gates, and the views check allows a model to err on the safe
       side by up to 20 ps.
     - power 90.05 to 76.63 mW (SRAMs from the views 31.58 to 17.52 mW), setup +31.9 ps, hold
       +9.7 ps, ``clk`` 280.4 ps mean and 26.6 ps skew, IR drop 0.76% (VDD) and 0.85% (VSS),
       123,193 placed cells, 683.2 mm of wire; frame and turnaround unchanged
     - closure run on 6320e28 (``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS) and release
       run on 115093b (``--release``, SIGNOFF PASS, figures equal)
