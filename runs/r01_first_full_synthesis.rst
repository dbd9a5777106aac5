==========================================
r01: first full synthesis and placement
==========================================

1. Runs
=======

The complete RTL of commit 9d57233 was synthesized at both legal coverage
widths and taken through floorplan, scan swap, slice placement, timing-driven
global placement, chain stitching, electrical repair and legalization with
``make place``. Each width took under two minutes on 8 threads. The clock is
ideal. Every flow check passed, the slice measurement passed with all 2,256
scripted registers on their sites, and the placed netlist of width 4 was
proved equal to the RTL (equivalence checking, scan_en held low).

2. Cells by unit
================

The table below gives the synthesized and placed cells of each unit. Placed
cells leave out taps, end caps and the six macros, and count the buffers that
placement repair adds, most of them in the top (scan enable tree, long nets).

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized, width 4
     - Synthesized, width 2
     - Placed, width 4
     - Placed, width 2
   * - u_tri_in
     - 900
     - 1,911
     - 1,921
     - 1,865
     - 1,865
   * - u_tri_setup
     - 6,000
     - 13,261
     - 13,342
     - 13,125
     - 13,174
   * - u_block_scan
     - 3,500
     - 3,281
     - 4,110
     - 3,207
     - 3,961
   * - u_hiz
     - 4,500
     - 5,916
     - 5,951
     - 5,874
     - 5,904
   * - u_coverage
     - 19,000
     - 18,424
     - 15,053
     - 17,929
     - 14,640
   * - u_quad_queue
     - 800
     - 3,604
     - 3,784
     - 3,545
     - 3,710
   * - u_depth_interp
     - 4,000
     - 4,673
     - 4,527
     - 4,536
     - 4,393
   * - u_depth_test
     - 5,500
     - 5,370
     - 5,195
     - 5,283
     - 5,131
   * - u_merge_window
     - 1,500
     - 1,301
     - 1,267
     - 1,297
     - 1,265
   * - u_quad_out
     - 400
     - 453
     - 453
     - 452
     - 452
   * - u_rast_ctrl
     - 500
     - 24
     - 23
     - 24
     - 23
   * - u_depth_ram_* and top
     - \-
     - 214
     - 170
     - 7,324
     - 7,033
   * - Total
     - 46,600
     - 58,432
     - 55,796
     - 64,461
     - 61,551

Both widths lie above the 48,000 placed cells of the estimate, width 2 by
13,551 and width 4 by 16,461. The coverage array shrinks by 3,300 cells at
width 2, but the block scanner grows by 830, so width 2 saves 2,900 placed
cells. The largest excess over the plan is triangle setup (13,261 against
6,000) and the quad queue (3,604 against 800).

3. Outline
==========

The table below gives the outline that each width's synthesis sizes at 54%
starting utilization of cells and macros, with a die twice as wide as tall.

.. list-table:: Outline at 54% starting utilization
   :header-rows: 1

   * - Width
     - Cell area (um2)
     - Die (um)
     - Core (um)
     - Starting utilization
   * - 4
     - 7,816
     - 189.000 x 94.500
     - 186.840 x 92.340
     - 0.534
   * - 2
     - 7,518
     - 185.760 x 92.880
     - 183.600 x 90.720
     - 0.536

4. Placed timing
================

At width 4 the worst setup slack is -201.0 ps and the total -286.9 ns. The
table below gives, for each pair of launching and capturing units, the worst
path and where its time goes, from the layout tool's report of failing
registers. Registers counts failing register words.

.. list-table:: Worst placed paths by unit, width 4
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
     - Registers
     - Logic (ps)
     - Wire (ps)
     - Gates
   * - u_tri_setup
     - u_block_scan
     - -201.0
     - 1
     - 788
     - 156
     - 21
   * - u_tri_in
     - u_tri_setup
     - -158.5
     - 50
     - 854
     - 42
     - 30
   * - u_tri_in
     - u_block_scan
     - -151.1
     - 3
     - 820
     - 83
     - 22
   * - u_block_scan
     - u_coverage
     - -142.1
     - 45
     - 752
     - 98
     - 24
   * - u_coverage
     - u_hiz
     - -128.0
     - 1
     - 731
     - 119
     - 27
   * - u_tri_setup
     - u_coverage
     - -126.6
     - 7
     - 787
     - 76
     - 25
   * - u_tri_setup
     - u_depth_interp
     - -122.5
     - 3
     - 685
     - 132
     - 26
   * - u_quad_queue
     - u_depth_interp
     - -114.2
     - 13
     - 716
     - 123
     - 27
   * - u_coverage
     - u_quad_queue
     - -104.1
     - 51
     - 607
     - 95
     - 26
   * - u_depth_test
     - u_hiz
     - -98.6
     - 4
     - 651
     - 126
     - 24
   * - u_depth_interp
     - u_depth_test
     - -90.5
     - 18
     - 737
     - 110
     - 28
   * - u_hiz
     - u_hiz
     - -56.8
     - 80
     - 631
     - 103
     - 29

Logic takes 600 to 850 ps of the 888.8 ps period on every failing path, and
wire 40 to 160 ps, so the misses lie in the RTL's logic depth, not in the
floorplan. At SS a gate of these paths costs about 37 ps, and a stage has
about 680 ps for logic once clock-to-output (55 to 80 ps), setup (35 to
45 ps), uncertainty (27 ps) and about 80 ps of wire are paid, so about 18
gates. The worst stages hold 21 to 30.

The causes by stage:

* IN to TS (u_tri_in to u_tri_setup, 50 words): the setup products and
  offsets (held_dzdx3_q, held_quad_offset_q, held_row_offset_q,
  held_sample_offset_q) are computed from the raw beat in one cycle, 30 gates.
* TS to SCAN (u_tri_setup and u_tri_in to u_block_scan): edge_row_q and
  depth_row_q take a sum and a choice of the context in one cycle.
* SCAN to CV1 (u_block_scan to u_coverage, 45 words): row_sum_q and
  quad_base_q add the scanner's block offset to the row terms after a choice
  on scan_ctx_q and scan_bx_q, which also fan out to the 48 sums across
  100 um.
* CV2 to the queue (u_coverage to u_quad_queue, 51 words): the masks go
  through 176 ps of buffers over 100 um to the queue entries.
* D0 (u_quad_queue and u_tri_setup to u_depth_interp): 26 to 27 gates and
  120 to 130 ps of wire from the queue to the depth channels.
* D1 (u_depth_interp to u_depth_test, 18 words): 28 gates of forwarding and
  compare.
* Farthest-depth update (u_depth_test and u_coverage to u_hiz, and within
  u_hiz, 80 words): the maximum tree.

5. Floorplan notes
==================

The placed centre of each unit follows the planned order from west to east
(u_tri_in at 13 um, u_tri_setup 44, u_block_scan 40, u_coverage 77,
u_quad_queue 82, u_depth_interp 135, u_depth_test 153, u_merge_window 171,
u_quad_out 185), except the farthest-depth registers: u_hiz sits at 115 um,
between the coverage array and the depth section, where its writers are,
rather than beside the scanner (40 to 67 um). Placement is not fenced, since
the layout tool treats a region as exclusive and the repair buffers of the
top would then have no room. clk lies at 75 um against a placed register
centre of 89 um, within the check's tenth of the die width.

6. Not checked
==============

No clock tree, no hold at FF, no global route (so no overflow), no detailed
route and no DRC. SLVT rose from 9.7% after synthesis to 24.3% after
placement repair, close to the 28% limit.
