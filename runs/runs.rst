Runs
====

One row per run that decided something, newest last. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty,
before routing from the global-route estimate, after it from the extracted
parasitics (sign-off's figures, run r11 on). Each run's record is beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - r01_trial_synthesis
     - f46890b
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,400
     - 85,543
   * - r02_first_placement
     - f46890b
     - placement
     - -131.9
     - -21.3
     - not timed
     - 0
     - not run
     - 11,851
     - 94,298
   * - r03_outline_and_repair
     - 3868779
     - placement
     - -20.0
     - -0.13
     - not timed
     - 0
     - not run
     - 11,405
     - 84,185
   * - r04_first_clock_tree
     - working tree before 3868779
     - global route
     - -42.8
     - -1.18
     - +4.0
     - 0
     - not run
     - 12,400
     - about 91,000
   * - r05_revision_b_placement
     - 3868779
     - placement (rev. B)
     - -24.8
     - -0.04
     - not timed
     - 0
     - not run
     - 11,396
     - 84,245
   * - r06_clock_tree_and_global_route
     - 3868779
     - global route
     - -5.2
     - -0.02
     - +9.8
     - 0
     - not run
     - 12,196
     - 90,676
   * - r07_clock_tree_slvt
     - 33a6708
     - clock tree
     - -1.5
     - -0.003
     - +2.1
     - n/a
     - not run
     - not recorded
     - 85,456
   * - r08_first_detailed_route
     - c3ef762
     - detailed route, stopped after 12 passes
     - -2.4
     - -0.02
     - +8.7
     - 0
     - 497 router markers
     - 12,026
     - 86,190
   * - r09_outline_44_leaf_clock
     - 0b3d91a
     - global route
     - -0.5
     - -0.0005
     - +10.0
     - 0
     - not run
     - 12,198
     - 86,712
   * - r10_revision_b_global_route
     - 0b3d91a
     - global route (rev. B)
     - +0.1
     - 0.0
     - +8.8
     - 0
     - not run
     - 12,104
     - 86,166
   * - r11_first_routed_database
     - 14f7c95 (GDS 88bbf47)
     - GDS, full sign-off: FAIL (extracted figures)
     - -78.4
     - -26.4
     - -14.4 (shift), -1.4 (func)
     - 0
     - 0 router markers; 162 deck markers in 99 windows
     - 12,198
     - 86,712
   * - r12_read_out_pick_stage
     - 0fcd3c3, afd98b1
     - global route (kit's estimate)
     - -3.0
     - -0.003
     - +8.2
     - 0
     - not run
     - 12,377
     - 89,774
   * - r13_grid_estimate_eco
     - ba62fd3, dc922de
     - detailed route, unfinished (corrected estimate; figures at global route)
     - -2.1
     - -0.006
     - +10.0
     - 0
     - 4 router markers in the 44th pass
     - 12,584
     - 91,255
   * - r14_route_eco_signoff
     - 389c2db, 3c4de03, fdc534a
     - SIGNOFF PASS of revision A after the ECO and Vt swap stages (own clock check fails at SS)
     - +1.8
     - 0.000
     - +5.6
     - 0
     - 0 in judged rules (99 windows)
     - 12,561
     - 88,037
   * - r15_kit_via_resistance
     - 4581458, c0b440d, 9a1f817
     - SIGNOFF PASS of revision A, from the clock tree with leaf buffers, with the kit's via resistance in the flow's extraction; own checks pass
     - +14.7
     - 0.000
     - +10.0
     - 0
     - 0 in judged rules (99 windows)
     - 12,501
     - 87,576
   * - r16_revision_b_route
     - 04e8523, 81c3854
     - detailed route of revision B, unfinished (figures of revision B at global route)
     - -3.2
     - -0.017
     - +10.0
     - 0
     - 53,726 router violations after the first pass
     - 12,504
     - 90,670
   * - r17_revision_b_routed
     - a17b81c (flow of 81c3854)
     - detailed route of revision B (8 markers); ECO stage stopped in its fourth routing attempt
     - -24.0 (routed, before the ECO)
     - -0.098
     - -1.3 (FF, routed, before the ECO)
     - 0
     - 8 router markers after detailed routing
     - 12,504
     - 90,670
   * - r18_revision_b_eco_signoff
     - bb6be1a
     - revision B to GDS after its ECO stage, SIGNOFF PASS; revision A routed in detail (3 markers)
     - +11.9
     - 0
     - +4.5 (FF)
     - 0
     - 0 router markers; sign-off drc passes (94 of 468 windows)
     - 12,550
     - 91,019
   * - r19_revision_a_eco_signoff
     - 8344d39 (flow of bb6be1a)
     - revision A to GDS after its ECO stage, SIGNOFF PASS; own checks and kept pins on both final databases; a 16 ps hold margin for revision B stopped before routing
     - +14.7
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers; sign-off drc passes (99 of 494 windows)
     - 12,614
     - 91,445
   * - r20_hold_eco_round
     - 2326478
     - both revisions to GDS after a second, hold-only ECO round (A 2, B 6 hold buffers), SIGNOFF PASS for each; own checks and views on both
     - A +15.1, B +11.9
     - 0
     - A +10.0, B +6.8 (FF)
     - 0
     - 0 router markers; sign-off drc passes (A 99 of 494, B 94 of 468 windows)
     - A 12,614, B 12,550
     - A 91,447, B 91,025
   * - r21_release_build
     - 2326478 (clean clone)
     - release build: revision A to GDS, every database equal to run r20's; revision B at global routing
     - A +15.1 (flow's extraction)
     - 0
     - A +10.0 (flow's extraction)
     - 0
     - 0 router markers
     - A 12,614
     - A 91,447
   * - r22_release_revision_b_route
     - 2326478 (clean clone)
     - release build: revision B's detailed routing, database equal to run r20's build; its ECO rounds and final stages not started
     - n/a
     - n/a
     - n/a
     - 0
     - B 8 router markers (repaired by the ECO stage)
     - n/a
     - n/a
   * - r23_release_signoff
     - 2326478 (clean clone)
     - release build: revision B's ECO rounds and GDS, every database equal to run r20's; ``make signoff`` in the clone gives SIGNOFF PASS for each revision, own checks pass
     - A +15.1, B +11.9
     - 0
     - A +10.0, B +6.8 (FF)
     - 0
     - 0 router markers; sign-off drc passes
     - A 12,614, B 12,550
     - A 91,447, B 91,025
   * - r24_read_out_rate
     - 003b122 (read-out mend), flow of 2326478
     - revision A to GDS after both ECO rounds, SIGNOFF PASS and own checks; revision B at global routing
     - A +21.3; B +0.1 (global-route estimate)
     - 0
     - A +10.0 (FF); B +9.4 (estimate)
     - 0
     - A 0 router markers after the ECO stage (1 after detailed routing); sign-off drc passes
     - A 12,607.9; B 12,511.0 (global route)
     - A 91,458; B 90,791 (global route)
   * - r25_revision_b_mended
     - 003b122 (read-out mend), flow of 1699387 (Vt swap setup repair)
     - revision B to GDS after both ECO rounds and the Vt swap, SIGNOFF PASS, own checks and hand-off views
     - B +6.8 (-22.7 routed, before the ECO stage)
     - 0
     - B +10.0 (FF)
     - 0
     - B 0 router markers after the ECO stage (7 after detailed routing); sign-off drc passes
     - B 12,561.8
     - B 91,159
