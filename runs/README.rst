Runs
====

Every run that decided something has a short record in this folder. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, from the layout tool's own
timer unless a record says otherwise. Placement slack uses ideal clocks and estimated wires.
Hold is the worse of SS and FF. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01_first_synthesis`
     - chan
     - uncommitted, before 3596ab8
     - synthesis
     - -453 (estimate)
     - 
     - 
     - 
     - 
     - 5,642
   * - :doc:`02_first_placement`
     - chan
     - uncommitted, before 3596ab8
     - placement
     - -316
     - -23.7
     - 
     - 
     - 
     - 6,117
   * - :doc:`03_first_gds`
     - chan
     - uncommitted, before 3596ab8
     - GDS
     - -304
     - -41.4
     - +7.6
     - 0
     - 0
     - 
   * - :doc:`04_depth_and_clock_gates`
     - chan
     - 94c7a2d
     - synthesis
     - +100 (estimate)
     - 0
     - 
     - 
     - 
     - 4,381
   * - :doc:`05_placement`
     - chan
     - 679b652
     - placement
     - +45.7
     - 0
     - 
     - 
     - 
     - 5,163
   * - :doc:`06_top_congestion`
     - lichen
     - uncommitted, before 3596ab8
     - global route
     - 
     - 
     - 
     - 1,981 nets on 1,408 tracks
     - 
     - 
   * - :doc:`07_top_strip`
     - lichen
     - ff3e2f9
     - detailed route
     - +5.5 (global route)
     - 0
     - +11.9
     - 0
     - 5,270
     - 
   * - :doc:`08_bench_marker_restart`
     - RTL
     - f081639
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`09_mutant_survivors`
     - both
     - 84051bb
     - testbench
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`10_first_partition_signoff`
     - chan
     - 94c7a2d (layout), e57d3da (fixes)
     - sign-off
     - 0 (func), -3,781 (shift)
     - 
     - -292 (shift)
     - 0
     - 0
     - 
   * - :doc:`11_partition_signoff`
     - chan
     - 636a004
     - sign-off
     - +108
     - 0
     - +12.2
     - 0
     - 0
     - 
   * - :doc:`12_top_signoff`
     - lichen
     - a9c7a79
     - sign-off
     - 0 (func), -4,946 (shift)
     - 
     - -662 (shift)
     - 0
     - 18,945 (grid)
     - 
   * - :doc:`13_own_checks`
     - both
     - 636a004, a9c7a79
     - flat timing
     - +25.1 (func SS)
     - 
     - -686 (shift SS)
     - 
     - 
     - 
   * - :doc:`14_scan_clock_gates`
     - both
     - eef423c
     - scan shift simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`15_top_power_grid`
     - lichen
     - f108bb6
     - sign-off, power and ir
     - 
     - 
     - 
     - 
     - 0 (grid rules, own check)
     - 
   * - :doc:`16_top_ports_and_shift`
     - lichen
     - d2bda8d
     - sign-off, slack
     - +22 (func), +3,130 (shift)
     - 0
     - +0.3 (shift FF)
     - 0
     - 0 (router)
     - 
   * - :doc:`17_release`
     - both
     - e145a85 (chan), 637d6c7 (lichen)
     - sign-off, from a clean checkout
     - +83.7 (chan), +59.1 (lichen)
     - 0
     - -1.8 (lichen, shift SS)
     - 0
     - 352 (lichen, gds/wires)
     - 
   * - :doc:`18_top_closure`
     - lichen
     - 895f9dc
     - sign-off, slack, ir, power, lvs (drc on run 17's layout merged anew)
     - +28.7 (func), +3,624 (shift)
     - 0
     - +2.1 (shift FF)
     - 0
     - 0 (lvs, gds/wires)
     - 
   * - :doc:`19_release_1_1`
     - both
     - 2b71b1f (record 907320f)
     - sign-off from a clean checkout, and the release bars
     - +83.7 (chan), +23.6 (lichen)
     - 0
     - +1.4 (lichen, shift FF)
     - 0
     - 0
     - 
   * - :doc:`20_release_1_2`
     - both
     - 312ea9c (record 8b81d15)
     - sign-off from a clean checkout, the project's checks, and the release bars
     - +83.7 (chan), +17.4 (lichen)
     - 0
     - +0.4 (lichen, shift FF)
     - 0
     - 0
     - 
   * - :doc:`21_buffer_diagnosis`
     - both
     - run 20's build (312ea9c)
     - report on the stage DEFs of release 1.2
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`22_eco_parasitics`
     - lichen
     - run 20's build (312ea9c)
     - hold of the ECO's extraction against sign-off's
     - 
     - 
     - +0.24 (shift FF, sign-off's parasitics)
     - 
     - 
     - 
   * - :doc:`23_area_recovery`
     - both
     - 79b2296 to 533fe70
     - global route (top trials); GDS and sign-off in part (trials 1 and 2)
     - +131.7 (chan), +65.9 (lichen), trial 2
     - 0
     - +7.1 (chan), +5.4 (lichen), trial 2
     - 0
     - 
     - 
   * - :doc:`24_release_1_3`
     - both
     - cd9b0db (fresh clone at dad747d, record 4d10323)
     - sign-off from a clean checkout, the project's checks, and the release bars
     - +131.7 (chan), +55.4 (lichen)
     - 0
     - +6.9 (lichen, FF both modes)
     - 0
     - 0
     - 
   * - :doc:`25_return_outage`
     - top (RTL)
     - 317485c
     - testbench and message model on the frozen and the patched RTL
     -
     -
     -
     -
     -
     -
   * - :doc:`26_functional_eco`
     - top (ECO)
     - 2e9674e and trials before it
     - GDS and sign-off in part (trials on run 24's build)
     - +56.7 (lichen ECO, the ECO's extraction)
     - 0
     - +6.9 (lichen ECO, FF)
     - 0
     - 0
     - 3,927
   * - :doc:`27_release_1_4`
     - both and the ECO
     - 317485c (fresh clone, record a8fea41)
     - sign-off from a clean checkout, the project's checks, and the release bars
     - +131.7 (chan), +55.4 (lichen), +55.2 (lichen ECO)
     - 0
     - +6.9 (lichen and its ECO, FF both modes)
     - 0
     - 0
     - 3,927 (lichen ECO)
   * - :doc:`28_late_report`
     - top (RTL and model)
     - 876aa08
     - simulation and the message model
     -
     -
     -
     -
     -
     -
   * - :doc:`29_second_eco`
     - top (second ECO)
     - 760a867, on run 27's build
     - GDS and sign-off (figures from run 30)
     - +55.7 (lichen_eco2)
     - 0
     - +6.9 (lichen_eco2, FF)
     - 0
     - 0
     - 3,903
   * - :doc:`30_release_1_5`
     - both and both ECOs
     - a93f700 (fresh clone, record 96adeee)
     - sign-off from a clean checkout and the project's checks
     - +131.7 (chan), +55.7 (lichen_eco2)
     - 0
     - +6.9 (lichen_eco2, FF both modes)
     - 0
     - 0
     - 3,903 (lichen_eco2)
   * - :doc:`30_release_1_5` (run 31)
     - both and both ECOs
     - 876aa08 (fresh clone)
     - sign-off from a clean checkout, the project's checks, the release bars and the hand-off
     - +131.7 (chan), +55.7 (lichen_eco2)
     - 0
     - +6.9 (lichen_eco2, FF both modes)
     - 0
     - 0
     - 3,903 (lichen_eco2)
   * - :doc:`32_report_wait`
     - top (RTL and model)
     - 58d6ed1 (model at d1f71e2)
     - simulation and the message model
     -
     -
     -
     -
     -
     -
   * - :doc:`33_third_eco`
     - top (third ECO)
     - 58d6ed1, on its own build
     - GDS and sign-off (figures from run 34)
     - +56.6 (lichen_eco3)
     - 0
     - +6.9 (lichen_eco3, FF)
     - 0
     - 0
     - 3,892
   * - :doc:`34_release_1_6` (run 34)
     - both and the three ECOs
     - e5085c4 (fresh clone); release bars and hand-off at 2292a2f
     - sign-off from a clean checkout, the project's checks, the release bars and the hand-off
     - +131.7 (chan), +56.6 (lichen_eco3)
     - 0
     - +6.9 (lichen_eco3, FF both modes)
     - 0
     - 0
     - 3,892 (lichen_eco3)
   * - :doc:`34_release_1_6` (run 35)
     - both and the three ECOs
     - 56dc69d (fresh clone); release bars and hand-off at 02163e3
     - sign-off from a clean checkout, the project's checks, the release bars and the hand-off
     - +131.7 (chan), +56.6 (lichen_eco3)
     - 0
     - +6.9 (lichen_eco3, FF both modes)
     - 0
     - 0
     - 3,892 (lichen_eco3)
