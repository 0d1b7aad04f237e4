Layout runs
===========

Each run that decided something about the layout after placement has a page of its own. WNS, TNS and hold are in
ns, func mode at the slow corner unless the page says otherwise. Overflow counts the gcell edges over the adjusted
capacity after global routing that have no free track. DRC counts the router's markers on the final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit or state
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - :doc:`r00_placement`
     - 2026-12-20
     - 7d67cd8
     - detail_place, ideal clocks
     - 1.44
     - 0.000
     - -0.64
     - not routed
     - not routed
     - 59% of the core
   * - :doc:`r01_first_route`
     - 2026-12-20
     - 7d67cd8 with the new stages, func repair only
     - GDS, whole sign-off stopped in the extra DRC rules (slack: one hold miss)
     - 0.87
     - 0.000
     - 0.10
     - 0
     - 0
     - 60% of the core
   * - :doc:`r02_modes_corners`
     - 2026-12-20
     - r01 with hold by mode and corner, port buffers, extracted ECO
     - GDS, views, sign-off of slack, electrical, clocks and routing (FAIL: one capacitance pin)
     - 0.65
     - 0.000
     - 0.19
     - 0
     - 0
     - 60% of the core
   * - :doc:`r03_long_wires_eco_margin`
     - 2026-12-20
     - r02 on the RTL after 6c60dc0, long wires cut, ECO setup margin
     - GDS, views, whole sign-off (FAIL: structure, crossings, antenna, record)
     - 0.41 (sign-off 0.04)
     - 0.000
     - 0.23 (sign-off 0.08)
     - 0
     - 0
     - 60% of the core
   * - :doc:`r04_eco_antennas`
     - 2026-12-20
     - r03 with antenna repair after each ECO reroute
     - GDS, views, whole sign-off (FAIL: bench, scan_clk period)
     - 0.41 (sign-off 0.04)
     - 0.000
     - 0.23 (sign-off 0.08)
     - 0
     - 0
     - 60% of the core
   * - :doc:`r05_reset_tree`
     - 2026-12-20
     - r04 with buffer trees on the reset nets before the first repair
     - GDS, whole sign-off: FAIL, one pin 301 fF over 300 fF
     - 0.658 (sign-off)
     - 0.000
     - 0.081 (sign-off)
     - 0
     - 0
     - 60% of the core
   * - :doc:`r06_release`
     - 2026-12-20
     - c1c7e6b, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS
     - 0.040
     - 0.000
     - 0.079
     - 0
     - 0
     - 60% of the core
   * - :doc:`r07_eco_cap_margin`
     - 2026-12-20
     - r05 with a 15% capacitance margin in every ECO round
     - GDS, whole sign-off: FAIL on record only
     - 0.658 (sign-off)
     - 0.000
     - 0.085 (sign-off)
     - 0
     - 0
     - 60% of the core
   * - :doc:`r08_release`
     - 2026-12-20
     - 6f4de99, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS
     - 0.658
     - 0.000
     - 0.085
     - 0
     - 0
     - 60% of the core
   * - :doc:`r09_correlation`
     - 2026-12-20
     - 800b5af, flow on sign-off's parasitics, ECO margins from the correlation
     - GDS, sign-off of slack and electrical, flow against sign-off on the r08 and r09 databases
     - 0.468 (sign-off)
     - 0.000
     - 0.050 (sign-off)
     - 0
     - 0
     - 60% of the core
   * - :doc:`r10_signoff`
     - 2026-12-20
     - cbe07c0, clean checkout beside the working tree
     - GDS, views, whole sign-off and own checks: SIGNOFF PASS
     - 0.468
     - 0.000
     - 0.050
     - 0
     - 0
     - 60% of the core
   * - :doc:`r10_views`
     - 2026-12-20
     - r10's database
     - hand-off views, Liberty views against flat timing
     - 0.468
     - 0.000
     - 0.050
     - 0
     - 0
     - 60% of the core
   * - :doc:`r11_release`
     - 2026-12-20
     - 3b8e58b, clean checkout, ``--release``
     - whole sign-off: SIGNOFF PASS; own checks: FAIL, clock arrival
     - 0.468
     - 0.000
     - 0.050
     - 0
     - 0
     - 60% of the core
   * - :doc:`r12_release`
     - 2026-12-20
     - ff8946f, clean checkout, ``--release``, release 1.0
     - whole sign-off and own checks: SIGNOFF PASS, every own check passed
     - 0.468
     - 0.000
     - 0.050
     - 0
     - 0
     - 60% of the core
   * - :doc:`r13_development`
     - 2026-12-21
     - working tree after f848b5c, three layouts
     - timing sign-off of each layout: all slack and electrical items passed in func, shift and capture
     - 0.510 (r13b)
     - 0.000
     - 0.052 (r13b)
     - 0
     - 0
     - 60% of the core
   * - :doc:`r14_record`
     - 2026-12-21
     - 7fcd3bf, working tree, ``--record``
     - whole sign-off: SIGNOFF PASS; own checks: FAIL, Liberty check without capture ports
     - 0.818
     - 0.000
     - 0.052
     - 0
     - 0
     - 60% of the core
   * - :doc:`r14_record` (trials r14a to r14d)
     - 2026-12-21
     - working tree and clean checkouts of 409f68e and fda5fba, one change each
     - final stage, flow timing only, not signed off: the recovery loss follows the long-net step; none kept
     - 0.33 to 0.83 before the ECO rounds
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - :doc:`r15_release`
     - 2026-12-21
     - 691f833, clean checkout, ``--release``, release 1.1
     - whole sign-off and own checks: SIGNOFF PASS, every own check passed
     - 0.818
     - 0.000
     - 0.052
     - 0
     - 0
     - 60% of the core
   * - :doc:`r16_eco`
     - 2026-12-21
     - working tree between da92ecb and b1ec30c, four ECO stages on release 1.1's database
     - ECO stage and sign-off without the bench: logic, timing, layout and decks passed on the third, slack on the
       fourth
     - 0.818
     - 0.000
     - 0.052
     - not global-routed again
     - 0
     - 60% of the core
   * - :doc:`r17_record`
     - 2026-12-21
     - 28be054, working tree, ``--record``, ECO configuration
     - whole sign-off: SIGNOFF PASS; own checks: all passed
     - 0.818
     - 0.000
     - 0.052
     - not global-routed again
     - 0
     - 60% of the core
   * - :doc:`r18_release`
     - 2026-12-21
     - 2f173c1, clean checkout, ``--release``, release 1.2
     - whole sign-off of the ECO configuration and own checks: SIGNOFF PASS, every own check passed, trial top
       routed and timed
     - 0.818
     - 0.000
     - 0.052
     - not global-routed again
     - 0
     - 60% of the core
   * - :doc:`r19_development`
     - 2026-12-21
     - a2a5810, empty build folder
     - whole sign-off of the ECO configuration and own checks: SIGNOFF PASS, databases equal to r18's, trial top
       and its DRC on the ECO's views, correlation on the ECO's database
     - 0.818
     - 0.000
     - 0.052
     - not global-routed again
     - 0
     - 60% of the core
   * - :doc:`r20_development`
     - 2026-12-21
     - b0b5b6f to c45c3fd, working tree
     - release 1.3 layout from the folded sources, die fixed at release 1.2's outline, pins equal to 1.2's, layout
       groups of sign-off and own checks passing, correlation and trial top
     - 0.555
     - 0.000
     - 0.030
     - 0
     - 0
     - 60% of the core
   * - :doc:`r21_record`
     - 2026-12-21
     - 63bc4c0, working tree, ``--record``
     - whole sign-off and own checks: SIGNOFF PASS
     - 0.555
     - 0.000
     - 0.030
     - 0
     - 0
     - 60% of the core
   * - :doc:`r22_release`
     - 2026-12-21
     - 6250f94, clean checkout, ``--release``
     - whole sign-off and own checks from an empty build folder: SIGNOFF PASS, layout equal to r21's, trial top and
       its DRC, correlation
     - 0.555
     - 0.000
     - 0.030
     - 0
     - 0
     - 60% of the core
   * - :doc:`closure`
     - 2026-12-21
     - r01 to r15, no new run
     - classes of violation closed up to r15, worst endpoints of each path group of r14 and r15
     - 0.818 (r15)
     - 0.000 (r15)
     - 0.052 (r15)
     - 0 (r15)
     - 0 (r15)
     - 60% of the core (r15)
   * - :doc:`r23_first_run_200`
     - 2026-12-21
     - 5792eec, ``clk_ck`` at 5.0 ns
     - GDS, path classes after placement, tree and routing, sign-off ``--only timing``: all passed
     - 0.077 (sign-off)
     - 0.000
     - 0.050 (sign-off)
     - 0
     - 0
     - 60% of the core
   * - :doc:`r24_record`
     - 2026-12-21
     - cc6f0ae, then 781ee46 with the routing ECO stage, ``--record``
     - whole sign-off and own checks: first SIGNOFF FAIL (one Metal2 spacing fault in routing), then SIGNOFF PASS
     - 0.077 (sign-off)
     - 0.000
     - 0.050 (sign-off)
     - 0
     - 0
     - 60% of the core
   * - :doc:`r25_release`
     - 2026-12-21
     - 1633870, clean checkout, ``--release``
     - whole sign-off and own checks from an empty build folder: SIGNOFF PASS, layout equal to r24's, trial top and
       its DRC, 175 MHz timing, correlation, headroom
     - 0.077
     - 0.000
     - 0.050
     - 0
     - 0
     - 60% of the core
   * - :doc:`r26_census`
     - 2026-12-21
     - 1e3f70c on r25's layout
     - census of power, cells, hold buffers and enables of release 2.0, no layout run
     - 0.077
     - 0.000
     - 0.050
     - 0
     - 0
     - 60% of the core
   * - :doc:`r27_first_runs_21`
     - 2026-12-21
     - b81748c to ddb4444
     - whole sign-off: clock gates alone (SIGNOFF FAIL: crossings, slew of scan_mode), trials at cts, then gates,
       shared tie cells and the scan_mode tree (all but the record pass)
     - 0.409 (sign-off)
     - 0.000
     - 0.035 (sign-off)
     - 0
     - 0
     - 59% of the core
   * - :doc:`r28_record`
     - 2026-12-21
     - 5b0eeee, ``--record``
     - whole sign-off and own checks: SIGNOFF PASS, goals 7 of 7, census, path classes, 175 MHz timing,
       correlation, routing ECO cases, trial top from 51f16b4
     - 0.409 (sign-off)
     - 0.000
     - 0.035 (sign-off)
     - 0
     - 0
     - 59% of the core
   * - :doc:`r29_release`
     - 2026-12-21
     - 57a6b5e, clean checkout, ``--release``
     - whole sign-off and own checks from an empty build folder: SIGNOFF PASS, layout equal to r28's
     - 0.409
     - 0.000
     - 0.035
     - 0
     - 0
     - 59% of the core
   * - :doc:`r30_release`
     - 2026-12-21
     - 60db7fd, clean checkout, ``--release``
     - whole sign-off and own checks from an empty build folder: SIGNOFF PASS, layout equal to r28's; CI 9 of 9
     - 0.409
     - 0.000
     - 0.035
     - 0
     - 0
     - 59% of the core
   * - :doc:`r31_compact_trials`
     - 2026-12-22
     - 0b2e53b to 0828114, working tree, ``VARIANT=compact`` and trial folders
     - five trials of the compact derivative to the final layout, judged at placement and at the first clock tree;
       trial 4 taken, 727,302 um\ :sup:`2`
     - 0.10 (flow)
     - 0.000
     - 0.05 (flow)
     - 2 (trial 1)
     - 0
     - 66% of the core
   * - :doc:`r32_compact_record`
     - 2026-12-22
     - ba3fb7d, working tree, ``VARIANT=compact``, ``--record``
     - whole sign-off and own checks of the derivative: SIGNOFF PASS after a routing ECO of one DRC marker
     - 0.186
     - 0.000
     - 0.039
     - 10
     - 0
     - 66% of the core
   * - :doc:`r33_release`
     - 2026-12-22
     - 878e5ed, clean checkout, ``--release``
     - whole sign-off and own checks of release 2.1's layout from an empty build folder: SIGNOFF PASS, layout equal
       to r28's
     - 0.409
     - 0.000
     - 0.035
     - 0
     - 0
     - 59% of the core
   * - :doc:`r34_release`
     - 2026-12-22
     - 878e5ed, clean checkout, ``VARIANT=compact``, ``--release``
     - whole sign-off and own checks of the derivative from an empty build folder: SIGNOFF PASS, layout equal to
       r32's
     - 0.186
     - 0.000
     - 0.039
     - 10
     - 0
     - 66% of the core
   * - :doc:`r35_refresh_development`
     - 2026-12-22
     - d78ffab to d2da517, working tree, both layouts
     - release 3.1's ECO on the released databases: spares chosen, the rename tried and dropped, slack and electrical
       checks, whole sign-offs failing only the record
     - 0.409, 0.186
     - 0.000
     - 0.037, 0.039
     - incremental route
     - 0
     - released layouts
   * - :doc:`r36_refresh_record`
     - 2026-12-22
     - d2da517, working tree, both layouts, ``--record``
     - whole sign-off and own checks of both ECOs: SIGNOFF PASS, every frozen figure 0, extra DRC rules run
     - 0.409, 0.186
     - 0.000
     - 0.037, 0.039
     - incremental route
     - 0
     - released layouts
   * - :doc:`r37_release`
     - 2026-12-22
     - c7d1545, clean checkout, ``--release``
     - release 2.1's layout and its ECO from an empty build folder: SIGNOFF PASS on both, layouts equal to r28's and
       r36's
     - 0.409
     - 0.000
     - 0.037
     - incremental route
     - 0
     - 59% of the core
   * - :doc:`r38_release`
     - 2026-12-22
     - c7d1545, clean checkout, ``VARIANT=compact``, ``--release``
     - the derivative and its ECO from an empty build folder: SIGNOFF PASS on both, layouts equal to r32's and r36's
     - 0.186
     - 0.000
     - 0.039
     - incremental route
     - 0
     - 66% of the core
   * - :doc:`r39_development`
     - 2026-12-22
     - 5bcfb0b to 22581c7, clean clone and working tree
     - release 4.0's default layout in three trials through sign-off, the deep layout through its views
     - 0.054 (trial 3)
     - 0.000
     - 0.039
     - 0
     - 0
     - 59% of the core
   * - :doc:`r40_record`
     - 2026-12-22
     - 8a1cf34, working tree, ``--record``
     - release 4.0's default layout: SIGNOFF PASS and every own check
     - 0.054
     - 0.000
     - 0.039
     - 0
     - 0
     - 59% of the core
   * - :doc:`r41_record`
     - 2026-12-22
     - 8a1cf34, working tree, ``VARIANT=deep``, ``--record``
     - release 4.0's deep layout: SIGNOFF PASS and every own check
     - 0.209
     - 0.000
     - 0.035
     - 0
     - 0
     - 63% of the core
   * - :doc:`r42_release`
     - 2026-12-22
     - 745699f, clean checkout, ``--release``
     - release 4.0's default layout from an empty build folder: SIGNOFF PASS, equal to r40's
     - 0.054
     - 0.000
     - 0.039
     - 0
     - 0
     - 59% of the core
   * - :doc:`r43_release`
     - 2026-12-22
     - 745699f, clean checkout, ``VARIANT=deep``, ``--release``
     - release 4.0's deep layout from an empty build folder: SIGNOFF PASS, equal to r41's
     - 0.209
     - 0.000
     - 0.035
     - 0
     - 0
     - 63% of the core
   * - :doc:`r44_development`
     - 2026-12-22
     - 9685d1e to 2a47e43, working tree, both layouts
     - release 4.1's layouts through the layout checks: a port buffer removed by repair, then one M2 notch, mended
     - 0.067, 0.023
     - 0.000
     - 0.051, 0.047
     - 0
     - 1, then 0
     - 59% and 63% of the core
   * - :doc:`r45_record`
     - 2026-12-22
     - c417f43, working tree, ``--record``
     - release 4.1's default layout: SIGNOFF PASS and every own check, after a first run that the bench's drain check
       failed in gate simulation
     - 0.067
     - 0.000
     - 0.051
     - 0
     - 0
     - 59% of the core
   * - :doc:`r46_record`
     - 2026-12-22
     - c417f43, working tree, ``VARIANT=deep``, ``--record``
     - release 4.1's deep layout: SIGNOFF PASS and every own check
     - 0.023
     - 0.000
     - 0.047
     - 0
     - 0
     - 63% of the core
   * - :doc:`r47_release`
     - 2026-12-22
     - 1a22a81, clean checkout, ``--release``
     - release 4.1's default layout from an empty build folder: SIGNOFF PASS, equal to r45's
     - 0.067
     - 0.000
     - 0.051
     - 0
     - 0
     - 59% of the core
   * - :doc:`r48_release`
     - 2026-12-22
     - 1a22a81, clean checkout, ``VARIANT=deep``, ``--release``
     - release 4.1's deep layout from an empty build folder: SIGNOFF PASS, equal to r46's
     - 0.023
     - 0.000
     - 0.047
     - 0
     - 0
     - 63% of the core
   * - :doc:`r49_development`
     - 2026-12-23
     - ce0dc96 to 107df28, working tree, both layouts
     - release 4.2's layouts through sign-off: a stale routing ECO list, then a slew miss on the deep layout that a
       fast hold round made, mended in the ECO rounds
     - 0.301, 0.085
     - 0.000
     - 0.029, 0.046
     - 0
     - 0
     - 59% and 63% of the core
   * - :doc:`r50_record`
     - 2026-12-23
     - a3044ab, working tree, ``--record``
     - release 4.2's default layout: SIGNOFF PASS and every own check
     - 0.301
     - 0.000
     - 0.029
     - 0
     - 0
     - 59% of the core
   * - :doc:`r51_record`
     - 2026-12-23
     - a3044ab, working tree, ``VARIANT=deep``, ``--record``
     - release 4.2's deep layout: SIGNOFF PASS and every own check
     - 0.085
     - 0.000
     - 0.046
     - 0
     - 0
     - 63% of the core
   * - :doc:`r52_release`
     - 2026-12-23
     - 240cf81, clean checkout, ``--release``
     - release 4.2's default layout from an empty build folder: SIGNOFF PASS, equal to r50's
     - 0.301
     - 0.000
     - 0.029
     - 0
     - 0
     - 59% of the core
   * - :doc:`r53_release`
     - 2026-12-23
     - 240cf81, clean checkout, ``VARIANT=deep``, ``--release``
     - release 4.2's deep layout from an empty build folder: SIGNOFF PASS, equal to r51's
     - 0.085
     - 0.000
     - 0.046
     - 0
     - 0
     - 63% of the core

.. toctree::
   :hidden:

   r00_placement
   r01_first_route
   r02_modes_corners
   r03_long_wires_eco_margin
   r04_eco_antennas
   r05_reset_tree
   r06_release
   r07_eco_cap_margin
   r08_release
   r09_correlation
   r10_signoff
   r10_views
   r11_release
   r12_release
   r13_development
   r14_record
   r15_release
   r16_eco
   r17_record
   r18_release
   r19_development
   r20_development
   r21_record
   r22_release
   r23_first_run_200
   r24_record
   r25_release
   r26_census
   r27_first_runs_21
   r28_record
   r29_release
   r30_release
   r31_compact_trials
   r32_compact_record
   r33_release
   r34_release
   r35_refresh_development
   r36_refresh_record
   r37_release
   r38_release
   r39_development
   r40_record
   r41_record
   r42_release
   r43_release
   r44_development
   r45_record
   r46_record
   r47_release
   r48_release
   r49_development
   r50_record
   r51_record
   r52_release
   r53_release
   closure
