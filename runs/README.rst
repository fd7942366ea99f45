Runs
====

One row per run that decided something. Setup is at SS with 5% OCV and 25 ps uncertainty, hold at
FF with 8 ps; a positive figure is the worst slack with nothing failing. Area is the standard-cell
area without macros. The records beside this file give the paths, the causes and the fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, 4 and 2 lanes
     - 2cd9422
     - synthesis
     -
     -
     -
     -
     -
     - 17,191 / 16,557
     - ``synthesis.rst``
   * - density 0.55
     - 23:38 netlist
     - placement
     - -92
     - -3,131
     -
     -
     -
     -
     - ``placement-density.rst``
   * - density 0.75
     - 23:51 netlist
     - placement
     - -45.0
     - -977
     - -9.0 (ideal clocks)
     - 0
     -
     - 18,927
     - ``placement-density.rst``
   * - first back end
     - 23:51 netlist
     - ECO, GDS, views
     - +28.0
     - 0
     - +8.2
     - 0
     - 1,921 on 174 of 868 windows (M7.W.2, V6.S.1-2-3)
     - 18,927 placed
     - ``full-pass.rst``
   * - RTL timing fixes
     - 3698b9b
     - placement
     - -22.8
     - -205
     -
     - 0
     -
     - 19,005
     - ``rtl-timing.rst``
   * - sign-off trial
     - 23:51 netlist
     - sign-off (killed)
     -
     -
     -
     -
     - not reached
     -
     - ``signoff-trial.rst``
   * - full pass and whole sign-off
     - 07e4808
     - sign-off (FAIL: electrical, mutants)
     - +20.8
     - 0
     - +8.2
     - 0
     - pass (no class beyond a stock block's)
     - 19,729
     - ``full-pass.rst``, ``signoff.rst``
   * - scan_en trunk of BUFx12f
     - 1a452ed
     - final, electrical and slack checked
     - +26.8
     - 0
     - +9.0
     - 0
     - not run
     -
     - ``scan-enable-slew.rst``
   * - frame marker, full pass
     - 075d2b8
     - final, sign-off's timing, layout and logic groups (FAIL: electrical)
     - +24.9
     - 0
     - +8.5
     - 0
     - not run
     - 19,862
     - ``frame-marker.rst``
   * - two lanes, frame marker RTL
     - 2ed4ac7 with LANES = 2
     - final (floorplan check FAIL: starting utilization 51.3%)
     - +21.8
     - 0
     - +10.4
     - 0
     - not run
     - 18,717
     - ``synthesis.rst``
   * - whole sign-off after the ECO hold-cell fix
     - 2ed4ac7
     - sign-off (PASS)
     - +28.9
     - 0
     - +5.7
     - 0
     - pass (no class beyond a stock block's)
     - 19,862
     - ``signoff.rst``
   * - two lanes in their own outline, placed
     - 8aa371b
     - placement (placed WNS -48.1 ps, ideal clocks)
     - -48.1
     - -268.8
     - +7.6
     - not run
     - not run
     - 18,030
     - ``two-lanes.rst``
   * - two lanes, setup repair at placement
     - 80d5b0b
     - final, own checks pass
     - +21.0
     - 0
     - +10.5
     - 0
     - 0 (router)
     - 18,816
     - ``two-lanes.rst``
   * - whole sign-off, two lanes
     - 80d5b0b
     - sign-off (PASS)
     - +26.4
     - 0
     - +10.4
     - 0
     - pass (no class beyond a stock block's)
     - 18,816
     - ``signoff.rst``
   * - solver region, four variants
     - 8aa371b netlist
     - placement (one variant to the final database)
     - -36.0 to -143.5 before repair
     - -276 to -3,554 before repair
     -
     - 0
     - 0 (router, variant 4)
     - 18,038 placed (variant 4)
     - ``solver-region.rst``
   * - A-scan and delay banks on the strap pitch
     - 8aa371b netlist
     - final, own checks pass
     - +14.2 (-64.9 before the placement repair)
     - 0
     - +9.6
     - 0
     - 0 (router)
     - 18,774
     - ``ir-drop.rst``
   * - closure: whole sign-off from a fresh clone
     - c929f24
     - sign-off (PASS)
     - +21.7
     - 0
     - +9.6
     - 0
     - pass (no class beyond a stock block's)
     - 18,774
     - ``signoff.rst``
   * - release 1.0 power breakdown
     - 3b41b09
     - sign-off power of release 1.0
     -
     -
     -
     -
     -
     - 18,774
     - ``power.rst``
   * - gated SRAM clocks, ICGx2 gates, taps within 80 um
     - 2a694bb
     - clock tree (insertion 385.1 ps, skew 92.9 ps)
     - +29.5
     - 0
     - +9.8
     - not run
     - not run
     -
     - ``gated-clocks.rst``
   * - gated SRAM clocks, taps within 120 um, with spare cells
     - 2a694bb, fb865cd flow
     - final, sign-off power 76.71 mW
     - +12.1
     - 0
     - +8.4
     - not kept
     - 0 (router)
     -
     - ``gated-clocks.rst``, ``spares.rst``
   * - SRAM gates at ICGx5p33DC
     - 1df71c2
     - final (electrical fails on the scan_en tree)
     - +19.5
     - 0
     - +7.9
     - not kept
     - 0 (router)
     -
     - ``gated-clocks.rst``, ``scan-enable-slew.rst``
   * - scan_en leaf groups within 40 um
     - 83f22d5
     - final, electrical passes
     - +22.8
     - 0
     - +9.7
     - 2 tracks on 2 edges
     - 0 (router)
     - 18,961
     - ``scan-enable-slew.rst``
   * - closure of release 1.1: whole sign-off from a fresh clone
     - 6320e28
     - sign-off (PASS, 76.63 mW)
     - +31.9
     - 0
     - +9.7
     - 2 tracks on 2 edges
     - pass (no class beyond a stock block's)
     - 18,961
     - ``signoff.rst``, ``power.rst``
   * - release 1.1 rebuilt from the release 1.2 commit (``make base``, ``REVISION = 1``)
     - 1852e92
     - final, GDS (synthesis, DEF and netlist equal to a fresh build of 115093b)
     - +22.8
     - 0
     - +9.7
     - 2 tracks on 2 edges
     - 0 (router)
     - 18,961
     - ``eco.rst``
   * - metal-only change of release 1.2 on release 1.1's spares (48 used)
     - 1852e92
     - final, GDS, views
     - +22.8 (new paths +40.2)
     - 0
     - +9.7 (new paths +22.8)
     - none (incremental)
     - 0 (router), 0 antenna
     - 18,961 (no cell changed)
     - ``eco.rst``
   * - closure of release 1.2: whole sign-off from a fresh clone
     - c73dee6
     - sign-off (PASS, 76.63 mW, frozen passed)
     - +31.9
     - 0
     - +9.7
     - 2 tracks on 2 edges (release 1.1's)
     - pass (no class beyond a stock block's)
     - 18,961
     - ``signoff.rst``, ``eco.rst``
   * - compact derivative, floorplan 1 (lane channels 17.47 um)
     - 28ccc97 flow, first ECO stage
     - final; sign-off slack, clocks, power, IR pass, electrical fails (320.9 ps slew on one net)
     - +24.7 (sign-off +33.5)
     - 0
     - +7.5 (sign-off +7.1)
     - 3 tracks on 3 edges
     - 0 (router)
     - 18,825
     - ``compact.rst``
   * - compact derivative, floorplan 2 (lane channels 22.87 um)
     - 28ccc97 flow
     - final
     - +19.2
     - 0
     - +9.0
     - 5 tracks on 5 edges
     - 0 (router)
     -
     - ``compact.rst``
   * - compact derivative, floorplan 1, ECO slew margin 5%
     - 28ccc97
     - final, views; sign-off electrical passes
     - +24.7
     - 0
     - +7.9
     - 3 tracks on 3 edges
     - 0 (router)
     - 18,825
     - ``compact.rst``
   * - closure of the compact derivative: whole sign-off from a fresh clone
     - a1b3bea
     - sign-off (PASS, 76.02 mW, die 64,273 um2)
     - +33.5
     - 0
     - +7.6
     - 3 tracks on 3 edges
     - pass (no class beyond a stock block's)
     - 18,825
     - ``signoff.rst``, ``compact.rst``
   * - speed grade, attempt 1: release 1.2's RTL at 800 ps, router's pins
     - ba3deb0 flow
     - final; trial sign-off of slack, electrical, clocks, sdc, power, IR pass (80.48 mW)
     - +18.2 (sign-off +21.7)
     - 0
     - +8.8 (sign-off +8.5)
     - 3 tracks on 3 edges
     - 0 (router)
     - 18,390 placed
     - ``fast.rst``
   * - speed grade, attempt 2: release 1.2's pins
     - f5887ad
     - final, views; own checks pass
     - +16.5
     - 0
     - +9.9
     - 1 track on 1 edge
     - 0 (router)
     - 18,380 placed
     - ``fast.rst``
   * - closure of the speed grade: whole sign-off from a fresh clone
     - 875adf1
     - sign-off (PASS, 80.51 mW at 800 ps)
     - +21.8
     - 0
     - +9.2
     - 1 track on 1 edge
     - pass (no class beyond a stock block's)
     - 19,060
     - ``signoff.rst``, ``fast.rst``
   * - release 1.5, block: whole flow again, read data and payload repairs
     - 56e020c
     - sign-off (PASS, 76.44 mW)
     - +24.0 (flow +17.5)
     - 0
     - +9.7
     - 1 track on 1 edge
     - pass (no class beyond a stock block's)
     - 19,122
     - ``release-1v5.rst``, ``signoff.rst``
   * - release 1.5, compact derivative, release 1.3's pins
     - 56e020c
     - sign-off (PASS, 76.00 mW)
     - +28.4 (flow +23.0)
     - 0
     - +8.8
     - 7 tracks on 7 edges
     - pass (no class beyond a stock block's)
     - 18,941
     - ``release-1v5.rst``, ``signoff.rst``
   * - release 1.5, speed grade
     - 56e020c
     - sign-off (PASS, 80.07 mW at 800 ps)
     - +31.5 (flow +21.0)
     - 0
     - +8.9
     - 7 tracks on 7 edges
     - pass (no class beyond a stock block's)
     - 19,137
     - ``release-1v5.rst``, ``signoff.rst``
