====================================
r03b: timing repair and global route
====================================

1. Runs
=======

Each run rebuilt the block from synthesis or from the stage that changed
through ``make groute``: clock tree, repair of setup at SS and hold at FF
(flow/repair.tcl, 10 ps hold margin), global route, repair on global routes
and an incremental route (flow/global_route.tcl). The RTL changed several
times during the study, so runs are compared only on one netlist. Timing is
from the layout tool's estimates on global routes, with setup at SS and hold
at FF. Detailed routing waits for a global route without overflow, which no
run reached, so the block stops at global route.

2. Final figures
================

The last run took the netlist of the working tree over aaa9aff (9,620
registers). Its figures are given below. The cell count leaves out taps and
the macros, and the design area holds both.

.. list-table:: Global route, working tree over aaa9aff
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, SS
     - +16.5 ps
   * - Total negative setup slack, SS
     - 0
   * - Worst hold slack, FF
     - +10.3 ps
   * - Overflowing gcell edges
     - 6, each one track over the reserve
   * - Design area, of which macros
     - 9,982 um2 (64% of the core), 1,404.5 um2
   * - Standard cells
     - 56,746
   * - SLVT share
     - 16.6%
   * - Hold cells
     - 4,334
   * - Register skew, SS and FF
     - 22.0 ps and 21.4 ps
   * - Mean insertion delay, SS and FF
     - 215.1 ps and 125.0 ps
   * - Port registers from the mean, SS and FF
     - within 14.6 ps and 13.3 ps
   * - Macro clock pins from the mean, SS
     - +0.2 to +15.1 ps
   * - Slice measurement
     - pass, 2,352 registers, worst distance 0.000 um

Repair met setup before the global route (+16.8 ps at SS) and again on
global routes. SLVT rose from 16.1% after placement to 16.6%. The netlist of
the global route was proved equal to the RTL by equivalence checking with
``scan_en`` held low, after the repairs had rebuilt logic cones, and so was
that of the run before it (f9b2e47).

Of the 4,334 hold cells, 2,642 end at a scan input and 986 more feed other
hold cells, mostly on the same chain links, because a scan flop's QN drives
the next SI over a few microns and the FF corner needs 18 ps there (8 ps of
uncertainty and the 10 ps margin). 240 end at macro inputs, which need 50 ps
of hold, and 462 at functional inputs.

The worst setup paths on global routes are given below, with the logic and
wire of each from the layout tool's report.

.. list-table:: Worst setup paths on global routes, SS
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Logic (ps)
     - Wire (ps)
     - Gates
   * - 16.5
     - ``u_block_scan.scan_edge_b3_q[5]``
     - ``u_coverage.row_sum_q[15][2][23]``
     - 594
     - 100
     - 18
   * - 17.8
     - ``u_block_scan.first_q``
     - ``u_block_scan.edge_row_q[1][40]``
     - 599
     - 42
     - 19
   * - 19.3
     - ``u_tri_in.main_q[153]``
     - ``u_tri_setup.g_ctx[1].held_depth_reject_q[26]``
     - 627
     - 65
     - 22

3. Congestion
=============

The global router's capacity keeps a reserve of 25% on every layer for
detailed routing. Its overflow is the number of gcell edges whose routes
exceed that reduced capacity. In every run all such edges still had free
tracks below the reserve (GRT-9010). The tool's own estimate of detailed
routability, the share of the die above what detailed routing can fill
(GRT-9011), is given beside it.

The first congestion report on the netlist of 9b454fc (working tree) showed
three groups: a line of edges at the west edge of the first column of
coverage sums (33 edges over the middle of the core), edges over and along
the macro ``u_depth_ram_row1_col0`` (16) and a few in the channel of
``u_depth_ram_row0_col0``. The coverage flops block M2, and the first
column held one bit in every row over the whole core height, so every
west-to-east net had to cross it on M4 and M6.

The table below gives the runs on that netlist and on the three that
followed. Each row names every change that its run had against the
stock flow (reserve 0.25 on M2 to M7, flops of a sum filling a first column
and the rest in a second, columns two flops apart). Density limits hold for
global placement alone.

.. list-table:: Overflow by change
   :header-rows: 1

   * - Netlist
     - Changes against the stock flow
     - Overflow
     - Above fill
   * - 9b454fc
     - none
     - 58
     - 0.1%
   * - 9b454fc
     - sum bits alternating between two columns
     - 68
     - \-
   * - 9b454fc
     - channels at 60%, sums in columns of 13 and 12 bits, reserve 0.10 on
       M5 to M7 over the macros
     - 330
     - 0.1%
   * - 9b454fc
     - channels at 60%
     - 82
     - 0.0%
   * - 9b454fc
     - channels at 60%, reserve 0.15 on M4 to M7
     - 36
     - 2.7%
   * - 9b454fc
     - channels at 60%, columns of 13 and 12 bits
     - 74
     - 0.1%
   * - 9b454fc
     - as above, coverage columns at 55%
     - 40
     - 0.0%
   * - 9b454fc
     - as above, columns three flops apart
     - 13
     - 0.1%
   * - 9b454fc
     - as above, placement density 0.62 instead of 0.68
     - 45
     - 0.0%
   * - 6e11f7c
     - channels at 60%, columns of 13 and 12 bits three flops apart at
       55%, reserve 0.15 on M6 (the committed flow)
     - 2
     - 0.0%
   * - 6e11f7c
     - as above, coverage columns at 50%
     - 9
     - 1.6%
   * - 6e11f7c
     - committed flow with the columns between the M5 straps
     - 2
     - 0.4%
   * - f9b2e47
     - committed flow
     - 20
     - 1.7%
   * - aaa9aff
     - committed flow
     - 6
     - 0.0%

The region reserve over the macros made every gcell edge along the macro
sides overflow, and the lower reserve on M4 to M7 left 2.7% of the die above
what detailed routing can fill, so both were taken back. Alternating bits
moved the wall to the second column, where each column's nets crossed the
other. Half-height columns three flops apart, with their adders between
them and the stripe held at 55%, left the coverage wall at 13 edges and then
at 2. M6 carries no cell pins, so its reserve is 15%.

On the netlist of f9b2e47 the 20 edges lay in two places:

* 11 along the pin edge of ``u_depth_ram_row1_col0`` and over its west
  part (x 122.5 to 125.4 um, y 65 to 74 um). The gcell over the pin edge
  has only M6 for horizontal routes, and every net into those pins crosses
  it; the nets from the depth section's west part to the channels of
  columns 1 and 2 cross the macro on M6 too. GRT-9011 placed the tightest
  area there, at 112% of what detailed routing can fill.
* 9 at the west edges of the first coverage columns (x 79.2 and 87.2 um),
  in the gcell rows of the M6 straps, where horizontal capacity is lowest.

On the last netlist (aaa9aff) the 6 edges lie at the west edges of the first
two coverage columns (x 79.8 and 83.8 um) in the middle of the core (y 41.6
to 47.9 um), each one track over a capacity of 17, as the picture
``r03b_global_route.png`` shows (crosses). The first route, before repair on
routes, had 13. No area is above what detailed routing can fill.

4. Next changes
===============

The following changes are proposed for the next run, in order:

* Keep the horizontal crossings off ``u_depth_ram_row1_col0``. The row gap
  between the two macro rows (about 16 um) can take them, if the depth
  section's west logic for bytes 1 and 2 is placed beside the macro rows'
  gap, or the column pitch grows so that the channel of column 1 holds its
  own byte's logic.
* Put the macro pin edges on a gcell boundary of the global router, so that
  the pin gcell is not a sliver over the macro.
* Spread the west-to-east traffic of the core's middle over the coverage
  stripe's height, for example by taking the stripe's density limit only
  over the middle slices, since the last six edges lie there.
* Order the scan chains so that consecutive flops are not neighbours of a
  few microns, which removes most of the 3,600 chain hold cells and the
  area they take beside the coverage columns and in the channels.

5. Not checked
==============

No detailed route, so no DRC count, antenna check, fill, GDS or sign-off
timing. Timing is the layout tool's estimate on global routes, and the
figures at the macros rest on their typical-only view and are estimates.
Clock figures are from placement estimates.
