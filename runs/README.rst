=================
Milos-RAST runs
=================

1. Runs
=======

Each run that decided something is recorded beside this file, failed runs
too. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
27 ps of setup uncertainty. Until the clock tree is built the clock is
ideal, and hold is then read at SS only as a sanity figure, since it is
signed off at FF. From the clock tree on, hold is read at FF (0.77 V) with
8 ps of uncertainty. Overflow counts the gcell edges over the global
router's reduced capacity, and cell area leaves out the macros.

The table below gives the figures of each recorded run. A dash marks a
figure of a stage that the run did not reach.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r00_synthesis_settings
     - 9d57233
     - synthesis
     - -207 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 7,816
   * - r01_first_full_synthesis, width 4
     - 9d57233
     - global placement
     - -201.0
     - -286.9
     - -8.2
     - \-
     - \-
     - 8,939
   * - r01_first_full_synthesis, width 2
     - 9d57233
     - global placement
     - -148.3
     - -245.7
     - -9.6
     - \-
     - \-
     - 8,624
   * - r02b_clock_tree
     - aaa9aff (working tree)
     - clock tree
     - -63.6
     - -1.2
     - -68.6 (FF)
     - \-
     - \-
     - 7,969 (placed)
   * - r03b_global_route, first netlist
     - 9b454fc (working tree)
     - global route
     - +11.5
     - 0.0
     - +10.5 (FF)
     - 58
     - \-
     - 8,562
   * - r03b_global_route, last netlist
     - aaa9aff (working tree)
     - global route (stopped)
     - +16.5
     - 0.0
     - +10.3 (FF)
     - 6
     - \-
     - 8,578
   * - r05_outline_freeze
     - 789101c (first freeze)
     - floorplan
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,038 (synthesized, scan swapped)
   * - r06_route_to_gds, global route
     - 789101c (first freeze)
     - global route
     - +13.4
     - 0.0
     - +10.4 (FF)
     - 0
     - \-
     - 8,496
   * - r06_route_to_gds, routed
     - 789101c (first freeze)
     - detailed route, fill, GDS
     - +28.1 (extracted)
     - 0.0
     - +8.7 (FF, extracted)
     - \-
     - 0
     - 8,496
   * - r07_first_signoff, first run
     - 789101c (first freeze)
     - sign-off (be5de56)
     - +32.4
     - 0.0
     - +8.1 (FF)
     - \-
     - 0
     - 8,412
   * - r07_first_signoff, second run
     - 789101c (first freeze)
     - sign-off (f918954)
     - +27.8
     - 0.0
     - +8.3 (FF)
     - \-
     - 0
     - 8,417
   * - r08_slew_eco
     - 789101c (first freeze)
     - slew ECO, sign-off without drop and simulation
     - +28.1
     - 0.0
     - +8.3 (FF)
     - \-
     - 0
     - 8,417
   * - r09_scanner_pairs, first outline
     - 6dc23bc
     - global route
     - +10.3
     - 0.0
     - +10.1 (FF)
     - 2
     - \-
     - 10,242 (74% of the first core with macros)
   * - r09_scanner_pairs, new outline
     - 6dc23bc
     - global route, seven trials
     - +7.6 to +11.5
     - 0.0
     - +10.0 to +10.1 (FF)
     - 0 to 24
     - \-
     - 10,353 to 10,457
   * - r09_scanner_pairs, routed
     - 6dc23bc
     - detailed route, fill, GDS
     - +15.0 (extracted)
     - 0.0
     - +8.7 (FF, extracted)
     - 0
     - 0
     - 10,415
   * - r10_spares_signoff, routed with spares
     - 6dc23bc
     - detailed route, fill, GDS, whole sign-off
     - +15.9 (sign-off)
     - 0.0
     - +8.7 (FF, sign-off)
     - 0
     - 0
     - 10,355 (sign-off count)
   * - r11_release, make signoff at 4c9ed5b
     - 6dc23bc
     - detailed route, fill, GDS, sign-off with the release bars, views
     - +15.9 (sign-off)
     - 0.0
     - +8.7 (FF, sign-off)
     - 0
     - 0
     - 10,355 (sign-off count)
   * - r12_hold_recovery, trials A to C1
     - 6dc23bc
     - detailed route and fill (B3 global route)
     - -10.7 to +18.9 (extracted)
     - 0.0 where met
     - +8.6 to +10.3 (FF, extracted)
     - 0 (B3 2)
     - 0
     - 11,593 to 11,793 (layout tool's count)
   * - r12_hold_recovery, C0, timing groups of the sign-off
     - 6dc23bc
     - detailed route, fill, GDS, sign-off timing groups
     - +24.7 (sign-off)
     - 0.0
     - +8.9 (FF, sign-off)
     - 0
     - 0
     - 11,593 (layout tool's count)
   * - r13_recovery_signoff, make signoff with --record at 38fd370
     - 6dc23bc
     - detailed route, threshold-voltage recovery, GDS, whole sign-off, views
     - +3.4 (sign-off)
     - 0.0
     - +8.9 (FF, sign-off)
     - 0
     - 0
     - 10,096 (sign-off count)
   * - r14_release, make signoff at 22d8068
     - 6dc23bc
     - detailed route, threshold-voltage recovery, GDS, sign-off with the
       release bars, views
     - +3.4 (sign-off)
     - 0.0
     - +8.9 (FF, sign-off)
     - 0
     - 0
     - 10,096 (sign-off count)
   * - r15_setup_reserve, trial 1
     - 6dc23bc
     - ECO, partial sign-off (timing, power, drop)
     - +18.2 (sign-off)
     - 0.0
     - +8.3 (FF, sign-off)
     - 0
     - 0
     - 11,673 (layout tool, macros in)
   * - r15_setup_reserve, trial 2
     - 6dc23bc
     - global route, stopped
     - \-
     - \-
     - \-
     - 1
     - \-
     - \-
   * - r15_setup_reserve, trial 3
     - 6dc23bc
     - ECO, under the guard
     - +8.3
     - 0.0
     - +7.2 (FF)
     - 0
     - 0
     - 11,566 (layout tool, macros in)
   * - r15_setup_reserve, trials 4 and 5
     - 6dc23bc
     - detailed route, recovery stopped
     - +13.1, +11.8
     - 0.0
     - +7.6, +6.8 (FF)
     - 0
     - 0
     - 11,518, 11,525 (layout tool, macros in)
   * - r15_setup_reserve, trial 6
     - 6dc23bc
     - ECO, partial sign-off (timing, power, drop)
     - +17.8 (sign-off)
     - 0.0
     - +5.8 (FF, sign-off)
     - 0
     - 0
     - 11,518 (layout tool, macros in)
   * - r15_setup_reserve, trials 7 and 9
     - 6dc23bc
     - global route, stopped
     - \-
     - \-
     - \-
     - 2, 2
     - \-
     - \-
   * - r15_setup_reserve, trial 8 (reviewed)
     - 6dc23bc
     - ECO, partial sign-off (timing, power, drop)
     - +17.2 (sign-off)
     - 0.0
     - +6.9 (FF, sign-off)
     - 0
     - 0
     - 11,629 (layout tool, macros in)
   * - r15_setup_reserve, trial 10
     - 6dc23bc
     - ECO with hold cell removal and the guard's flavours
     - +15.0
     - 0.0
     - +7.5 (FF)
     - 0
     - 0
     - 11,518 (layout tool, macros in)
   * - r16_record_signoff, make signoff with --record at 47125eb
     - 6dc23bc
     - detailed route, recovery, ECO, GDS, whole sign-off, views
     - +17.8 (sign-off)
     - 0.0
     - +5.8 (FF, sign-off)
     - 0
     - 0
     - 10,021 (sign-off count)
   * - r17_release, make signoff at 1b1bb2d
     - 6dc23bc
     - detailed route, recovery, ECO, GDS, sign-off with the release bars,
       views, setup gap
     - +17.8 (sign-off)
     - 0.0
     - +5.8 (FF, sign-off)
     - 0
     - 0
     - 10,021 (sign-off count)
   * - r18_metal_eco_trials, release 1.3 gate patch, trial 1
     - 6dc23bc with the release 1.3 RTL patch
     - metal-only change on the release 1.2 database
     - -17.2 (layout tool)
     - \-
     - +7.5 (FF, layout tool)
     - \-
     - 0
     - 10,021
   * - r18_metal_eco_trials, trial 3 (kept), partial sign-off
     - 6dc23bc with the release 1.3 RTL patch
     - metal-only change, sign-off without bench, mutants and record
     - +14.2 (layout tool), +17.8 (sign-off)
     - 0.0
     - +7.5 (FF, layout tool)
     - \-
     - 0
     - 10,021
   * - r19_record_signoff, make signoff with --record at 7021d2e
     - 6dc23bc, and with the release 1.3 RTL patch
     - release 1.2 from an empty build and its sign-off; the change, its
       sign-off, own checks, views, layers and setup gap
     - +17.8 (sign-off, both)
     - 0.0
     - +5.8 (FF, sign-off, both)
     - 0
     - 0
     - 10,021 (sign-off count, both)
   * - r20_release, make signoff at e67e67c
     - 6dc23bc, and with the release 1.3 RTL patch
     - as r19, with the release bars
     - +17.8 (sign-off, both)
     - 0.0
     - +5.8 (FF, sign-off, both)
     - 0
     - 0
     - 10,021 (sign-off count, both)
   * - r21_grade_trials, t1, 833.3 ps, default goal of synthesis
     - eeeb3ff
     - repair, stopped on the SLVT bar (28.7%)
     - -25.5 (layout tool)
     - -0.09
     - +7.4 (FF, layout tool)
     - \-
     - \-
     - 9,771 (placed)
   * - r21_grade_trials, t3, speed goal of synthesis
     - eeeb3ff
     - final database, sign-off timing only
     - +15.0 (layout tool), +18.6 (sign-off)
     - 0.0
     - +6.6 (FF, sign-off)
     - 0
     - 0
     - 9,839 (placed)
   * - r21_grade_trials, t6, scan ends, macro lead, hold margin 10 ps
     - eeeb3ff
     - final database
     - +15.0 (layout tool)
     - 0.0
     - +8.8 (FF, layout tool)
     - 0
     - 0
     - 9,839 (placed)
   * - r21_grade_trials, t7, columns between straps, skew bound 8 ps
     - eeeb3ff
     - detailed route
     - +20.7 (layout tool)
     - 0.0
     - +6.6 (FF, layout tool)
     - 0
     - 0
     - 9,821 (placed)
   * - r22_record_signoff, make signoff with --record at 2f95e82
     - eeeb3ff
     - release 1.4 from an empty build, its sign-off, own checks, views
       and setup gap
     - +16.1 (sign-off)
     - 0.0
     - +6.8 (FF, sign-off)
     - 0
     - 0
     - 10,141 (sign-off count)
   * - r23_release, make signoff at fa64b3d
     - eeeb3ff
     - as r22, with the release bars; final DEF equal to r22's
     - +16.1 (sign-off)
     - 0.0
     - +6.8 (FF, sign-off)
     - 0
     - 0
     - 10,141 (sign-off count)
   * - r24_release, make signoff at 1a91eb0
     - eeeb3ff
     - as r23, on an idle machine with the tripled time-outs; SIGNOFF
       PASS, release 1.4
     - +16.1 (sign-off)
     - 0.0
     - +6.8 (FF, sign-off)
     - 0
     - 0
     - 10,141 (sign-off count)
   * - r25_record_signoff, make signoff with --record at f762d35
     - 4caef62
     - release 1.5 from an empty build, its sign-off, own checks, views
       and setup gap; final DEF equal to r22's
     - +16.1 (sign-off)
     - 0.0
     - +2.2 (FF, sign-off, ``shift``)
     - 0
     - 0
     - 10,141 (sign-off count)
   * - r26_release, make signoff at 458c907
     - 4aebf6c
     - as r25, with the release bars; final DEF equal to r25's; SIGNOFF
       PASS, release 1.5
     - +16.1 (sign-off)
     - 0.0
     - +2.2 (FF, sign-off, ``shift``)
     - 0
     - 0
     - 10,141 (sign-off count)
   * - r27_release, make signoff at 95c45f4
     - fdf2f75
     - as r26, with the half groups at width 2; final DEF equal to r25's;
       SIGNOFF PASS, release 1.6
     - +16.1 (sign-off)
     - 0.0
     - +2.2 (FF, sign-off, ``shift``)
     - 0
     - 0
     - 10,141 (sign-off count)
   * - r28_release, make signoff at 03b82ae
     - 3e521de
     - as r27, with nine queue entries at width 2; final DEF equal to
       r25's; SIGNOFF PASS, release 1.7
     - +16.1 (sign-off)
     - 0.0
     - +2.2 (FF, sign-off, ``shift``)
     - 0
     - 0
     - 10,141 (sign-off count)
   * - r29_record_signoff, make signoff with --record at 52a8d70
     - 52a8d70
     - seven queue entries at width 4, new layout from an empty build;
       SIGNOFF FAIL on one hold item in ``shift``
     - +16.9 (sign-off)
     - 0.0
     - -2.7 (FF, sign-off, ``shift``)
     - 0
     - 0
     - 10,262 (sign-off count)
   * - r02_back_half_timing, before
     - 80489c8
     - global placement
     - -177.8
     - -149.9
     - \-
     - \-
     - \-
     - 9,041
   * - r02_back_half_timing, after
     - 066e8e7
     - global placement
     - -50.6
     - -2.3
     - -9.5
     - \-
     - \-
     - 8,615
   * - r03_front_half_timing, committed
     - 6f753b8
     - global placement
     - -29.3
     - -0.4
     - -10.0
     - \-
     - \-
     - 8,065
   * - r04_depth_issue_timing, before
     - 6e11f7c
     - global placement
     - -29.3
     - -0.42
     - -10.0
     - \-
     - \-
     - 8,065
   * - r04_depth_issue_timing, after
     - 789101c
     - global placement
     - -8.0
     - -0.018
     - -9.3
     - \-
     - \-
     - 7,925

2. Records
==========

The records below hold the paths or report lines, the diagnosis, the fix
and the figures before and after.

.. list-table:: Records
   :header-rows: 1

   * - Record
     - Decision
   * - r00_synthesis_settings.rst
     - units kept apart in synthesis, leak price 0.15
   * - r01_first_full_synthesis.rst
     - cell counts by unit for the choice of ``COVERAGE_WIDTH``, first
       placed paths by unit for the RTL
   * - r02b_clock_tree.rst
     - register tree from the south pin, macro clock pins on buffers of
       their own two levels above an ungated leaf
   * - r03b_global_route.rst
     - repair at SS and FF, density limits and half-height coverage columns
       three flops apart, 15% reserve on M6; stopped at global route on
       6 overflowing edges
   * - r05_outline_freeze.rst
     - die fixed at 180.360 x 90.180 um at RTL freeze
   * - r06_route_to_gds.rst
     - macros and port pins on their tracks, routability-driven placement,
       reserves of 20% on M4 and 10% on M6, chains ending on reset-cleared
       flops; no overflow, a clean detailed route, fill and GDS
   * - r07_first_signoff.rst
     - sign-off on the routed block: slews, bare ports, static drop at the
       macros and unread reserved inputs fail; port buffers and a slew margin
       added
   * - r08_slew_eco.rst
     - the two scan-enable repeaters behind the slew misses sized up to
       INVx2 on the routed block; no pin over the slew limit
   * - r09_scanner_pairs.rst
     - the scanner's first survivor issued with its east neighbour, outline
       derived again at 54% for the grown RTL, coverage columns at half a
       band's rows, regions where placement puts the units, M8 straps at a
       5.4 um pitch; routed clean and signed off
   * - r10_spares_signoff.rst
     - spare-cell clusters after global placement, the global route's
       overflow counted from its last route only, hand-off views in
       ``make signoff``; routed clean and signed off again
   * - r11_release.rst
     - ``make signoff`` from a clean clone with the release bars, the own
       checks and the view read-back; release 1.0
   * - r12_hold_recovery.rst
     - scan chains stitched again along the clock tree, macro clock lead,
       delay cells at the inputs, hold margin derived from the measured fall;
       hold cells from 4,180 to 420
   * - r13_recovery_signoff.rst
     - threshold-voltage recovery after routing (SLVT 26.3% to 5.2%), whole
       sign-off recorded; 69,586 placed cells, 70.4 mW
   * - r14_release.rst
     - ``make signoff`` from a clean clone with the release bars, the own
       checks and the view read-back; release 1.1
   * - r15_setup_reserve.rst
     - trials of release 1.2: the recovery's guard from the measured setup
       gap, port paths kept, hold repair without padding, delay cells one
       at a time, scan regions, the ECO's hold cell removal and the guard's
       session after it; the global route's hot column at x = 71 um
   * - r16_record_signoff.rst
     - whole sign-off of release 1.2 recorded; setup +17.8 ps, 68,945
       placed cells, 70.3 mW
   * - r17_release.rst
     - ``make signoff`` from a clean clone with the release bars, the own
       checks, the view read-back and the setup gap; release 1.2
   * - r18_metal_eco_trials.rst
     - trials of the release 1.3 gate patch: the taps of the type bits on
       the pop path, the cones from the two synthesized netlists, a
       partial sign-off and the review
   * - r19_record_signoff.rst
     - both sign-offs recorded from a clean clone; the change keeps every
       release 1.2 figure but the views' port slacks and the wire
   * - r20_release.rst
     - ``make signoff`` from a clean clone with the release bars for both
       configurations; release 1.3
   * - r21_grade_trials.rst
     - the 1.2 GHz grade: synthesis for speed, paths by class, repair
       within the SLVT bar, scan pin links, macro lead, register columns
       between the straps, skew bound and hold margin
   * - r22_record_signoff.rst
     - release 1.4 recorded from a clean clone, against release 1.3, with
       the global route's usage at x = 71 um and its congestion map
   * - r23_release.rst
     - release run of the 1.2 GHz grade: SIGNOFF FAIL on the time-out of
       the sign-off's timing audit under load; time-outs tripled
   * - r24_release.rst
     - ``make signoff`` from a clean clone with the release bars, the own
       checks, the view read-back and the setup gap; release 1.4
   * - r25_record_signoff.rst
     - release 1.5 recorded from a clean clone: the half-block test at
       width 2, ``scan_en`` timed in ``shift``, the latency bound in the
       bench; the same layout as release 1.4
   * - r26_release.rst
     - ``make signoff`` from a clean clone with the release bars, the own
       checks, the bench at width 2, the view read-back and the setup gap;
       release 1.5
   * - r27_release.rst
     - ``make signoff`` from a clean clone with the release bars and the
       record of r25: up to three half blocks a cycle at width 2, the
       window streams of slivers and a wedge, the group checker; release 1.6
   * - r28_release.rst
     - ``make signoff`` from a clean clone with the release bars and the
       record of r25: nine queue entries at width 2, two more window
       streams, the rate search on the RTL, the checker's credit rule;
       release 1.7
   * - r29_record_signoff.rst
     - seven queue entries at width 4 (finding R54): a new layout that
       closes setup, fails the hold of ``scan_en`` at a spare flop's scan
       enable in ``shift`` by 2.72 ps, since the flow repairs hold in
       ``func`` alone; listed in ``signoff/pending``
   * - r02_back_half_timing.rst
     - one-compare maxima in the farthest-depth update, D1 sources chosen
       in D0, row writes formed in W
   * - r03_front_half_timing.rst
     - first row read from the context, CV1 and D0 terms formed a cycle
       after setup, 32-bit block edge bound, clock gates on the scanner and
       input registers, synthesis at high effort with a 10% derate
   * - r04_depth_issue_timing.rst
     - D0 terms from queue head registers loaded a cycle ahead, block
       origin alone per queue entry, registered W read selects in hiz,
       fewer setup terms, origin saturated ahead of the quad steps

3. Pictures
===========

The pictures of this folder are generated and then reduced to 64 colours
with ImageMagick (``convert FILE -colors 64 PNG8:OUT``), which keeps each
under 150 kB.

.. list-table:: Pictures
   :header-rows: 1

   * - File
     - Generator
   * - placement.png
     - ``make layout-picture`` on the final database of run r22
   * - layout.png
     - ``make route-picture`` on the final database of run r22
   * - r22_congestion.png
     - ``make congestion-picture`` on the global route of run r22
   * - eco.png
     - ``make eco-picture`` on the release 1.3 change of run r19, at
       e67e67c
   * - r03b_global_route.png
     - the global-route picture of run r03b
