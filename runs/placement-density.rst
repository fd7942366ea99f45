Placement density
=================

The first placement of the full design (the 23:38 netlist) used a target density of 0.55, close
to the core's own fill, and missed 889 ps by 92 ps (TNS -3,131 ps). One netlist was then placed at four densities:

.. list-table::
   :header-rows: 1

   * - Density
     - WNS (ps)
   * - 0.55
     - -92
   * - 0.65
     - -68
   * - 0.75
     - -28
   * - 0.85
     - -41

We took 0.75, the best of the four; the cause of the loss at 0.85 was not analysed. The congestion at global
route stayed low (9.1% of the tracks used, 1.2% of the die above 100%). On the RTL of commit
3698b9b the placed design has 120,836 cells, 55.5% utilization, and WNS -22.8 ps (TNS -205 ps)
at SS with 5% OCV and 25 ps uncertainty, before any timing repair.
