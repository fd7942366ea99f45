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
