Runs
====

Each row is a run of the flow that decided something. Slack is setup at the
SS corner with ideal clocks, 5% derates and the specification's
uncertainty, as the placement stage reports it. Hold, overflow and DRC are
not measured before routing. The records beside this table give the paths
and the reasoning.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - SURV
     - Stage reached
     - Synthesized cells
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`r01_surv2_first_pass`
     - 9f91c3f
     - 2
     - placement
     - 150,249
     - -329.3
     - -723,452
     - not run
     - not run
     - not run
     - 35,153
   * - :doc:`r02_surv1_first_pass`
     - 6ef1a17
     - 1
     - placement
     - 71,106
     - -71.9
     - -7,976
     - not run
     - not run
     - not run
     - 25,083
   * - :doc:`r03_leaf_op_copies`
     - 5b3a799
     - 1
     - placement
     - 70,839
     - -187.6
     - -36,560
     - not run
     - not run
     - not run
     - 25,001
   * - :doc:`r04_sign_magnitude_leaf`
     - 9dd38b4
     - 1
     - placement
     - 64,745
     - -16.9
     - -32.0
     - not run
     - not run
     - not run
     - 24,196
   * - :doc:`r05_first_route`
     - b57a17e
     - 1
     - GDS
     - 64,541
     - +21.2
     - 0.0
     - +9.3 at FF
     - 3, then 0
     - 0
     - 10,620
   * - :doc:`r06_first_signoff`
     - b57a17e
     - 1
     - sign-off
     - 64,529
     - +24.9
     - 0.0
     - +9.7
     - 0
     - 0
     - 10,620
   * - :doc:`r07_clock_gating_and_grid`
     - c7bab93
     - 1
     - sign-off
     - 61,738
     - +28.9
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,517
   * - :doc:`r08_release`
     - 1a247b9
     - 1
     - sign-off, release
     - 61,738
     - +28.9
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,517
   * - :doc:`r09_after_release`
     - 1a247b9
     - 1
     - reports, DRC and mutant draws
     - 61,738
     - +28.9
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,517
   * - :doc:`r10_grade_1g25`, 1g25 baseline (10b)
     - 4c5c7bb
     - 1
     - global route, 800 ps, SLVT barred
     - 63,242
     - -59.0
     - -3,360
     - +8.3 at FF, global routes
     - 0
     - not run
     - not measured
   * - :doc:`r10_grade_1g25`, 1g25 with release 1.0's pins (10d)
     - a1ab040
     - 1
     - GDS, 800 ps
     - 63,230
     - -82.5
     - -11,192
     - +7.1 at FF
     - 0
     - 0
     - 10,766
   * - :doc:`r11_release_1_1`, 1g25 (11a)
     - a1ab040
     - 1
     - sign-off, release
     - 63,230
     - +13.9 (sign-off)
     - 0.0
     - +7.8
     - 0
     - 0
     - 10,766
   * - :doc:`r11_release_1_1`, 1g10 (11b)
     - a1ab040
     - 1
     - sign-off, release
     - 61,738
     - +28.9 (sign-off)
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,517
   * - :doc:`r12_s2_first_pass`, baseline (12b)
     - d25fa53
     - 2
     - global route
     - 123,477
     - -76.6
     - not kept
     - +8.3 at FF
     - 0
     - not run
     - not kept
   * - :doc:`r12_s2_first_pass`, loop changes (12d)
     - 7d8cb62
     - 2
     - global route
     - 120,935
     - -78.6
     - -2,368
     - +8.1 at FF
     - 0
     - not run
     - not kept
   * - :doc:`r12_s2_first_pass`, first full pass (12e)
     - 2d12bb3
     - 2
     - sign-off
     - 120,923
     - +24.2 (sign-off)
     - 0.0
     - +5.3
     - 0
     - 0
     - 18,666
   * - :doc:`r12_s2_first_pass`, 1g25 after the derivative (12g)
     - a3e8f7f
     - 1
     - sign-off
     - 63,230
     - +13.9 (sign-off)
     - 0.0
     - +7.8
     - 0
     - 0
     - 10,766
   * - :doc:`r13_release_1_2`, derivative release run (13a)
     - 6c4e251
     - 2
     - sign-off
     - 120,923
     - +24.2 (sign-off)
     - 0.0
     - +5.3
     - 0
     - 0
     - 18,666
   * - :doc:`r13_release_1_2`, 1g10 release run (13b)
     - 6c4e251
     - 1
     - sign-off
     - 61,738
     - +28.9 (sign-off)
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,517
   * - :doc:`r13_release_1_2`, 1g25 release run (13c)
     - 6c4e251
     - 1
     - sign-off
     - 63,230
     - +13.9 (sign-off)
     - 0.0
     - +7.8
     - 0
     - 0
     - 10,766
   * - :doc:`r14_release_1_3`, derivative ECO, first release run (14a)
     - f3f3e4a
     - 2
     - sign-off, failed on slew at 4 pins of the ECO's new flop's net
     - 121,787
     - +24.2 (sign-off)
     - 0.0
     - +5.3
     - 0
     - 0
     - 18,670
   * - :doc:`r14_release_1_3`, derivative ECO release run (14b)
     - 35df87c
     - 2
     - sign-off
     - 121,787
     - +24.2 (sign-off)
     - 0.0
     - +6.6
     - 0
     - 0
     - 18,670
   * - :doc:`r14_release_1_3`, 1g10 ECO release run (14c)
     - 35df87c
     - 1
     - sign-off
     - 61,766
     - +28.9 (sign-off)
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,522
   * - :doc:`r14_release_1_3`, 1g25 ECO release run (14d)
     - 35df87c
     - 1
     - sign-off
     - 63,223
     - +11.9 (sign-off)
     - 0.0
     - +7.8
     - 0
     - 0
     - 10,771
   * - :doc:`r15_release_1_4`, derivative revision 2 release run (16e)
     - 6cf4cf1
     - 2
     - sign-off
     - 120,966
     - +24.2 (sign-off)
     - 0.0
     - +6.1
     - 0
     - 0
     - 18,670
   * - :doc:`r15_release_1_4`, 1g10 revision 2 release run (16f)
     - 6cf4cf1
     - 1
     - sign-off
     - 61,655
     - +28.9 (sign-off)
     - 0.0
     - +8.8
     - 0
     - 0
     - 10,522
   * - :doc:`r15_release_1_4`, 1g25 revision 2 release run (16g)
     - 6cf4cf1
     - 1
     - sign-off
     - 63,089
     - +11.9 (sign-off)
     - 0.0
     - +7.8
     - 0
     - 0
     - 10,771
