=======================================
r06: global route to a routed GDS
=======================================

1. Runs
=======

Every run took the netlist of the frozen RTL through floorplan, slices,
placement, clock tree, repair and global route on the outline of r05.
Trials ran on copies of the flow outside the repository on 3 threads, and
the committed run (930abbf and be5de56) ran in the repository through
``make gds`` on 8 threads. Timing is at SS with hold at FF, estimated on
global routes and extracted after detailed routing.

2. Detailed routing
===================

The first detailed routes, made on trial global routes with one or two
overflowing edges, stopped on two faults of the floorplan and one of fill.

* The router found no access point on any of the 1,248 pins of the six
  macros (DRT-0073). The pins lie on M4 at the macro's west edge, on the
  M4 track grid of the macro (0.048 um), while the macros stood on rows
  whose origin is 0.012 um off that grid. The floorplan now moves each
  macro to the nearest row where every pin centre is on its track: the
  south row from y 9.180 to 8.640 um and the north row from 53.190 to
  54.000 um.
* The port pins were 0.048 um squares. M4 to M7 allow only the widths of
  their width tables, so every port wire left 522 markers (Width Table,
  Rect Only). Each pin is now as wide as its layer's wire (0.024 um on M4
  and M5, 0.032 um on M6 and M7) and 0.096 um long.
* Filler placement stopped on LVT rows (DPL-0050), since fillers must match
  the flavour of their row. Fillers of all three flavours are now given.

With these, the router reached zero markers in its sixth round, on the
last trial and in the committed run. The committed route is shown below.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4061.
   [INFO DRT-0199]   Number of violations = 675.
   [INFO DRT-0199]   Number of violations = 189.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 387989 um.
   Total number of vias = 563377.
   route: no antenna violations
   route: 0 routing violations
   route: every row filled

3. Overflow
===========

The six edges of r03b lay at the west edges of the coverage register
columns in the middle of the core, one track over the reserve. The column
flops block M2, so each west-to-east net crosses a column on M4 or M6, and
the middle slices also carry the traffic into the gap between the two macro
rows. The density limit over the middle slices alone was tried first. The
table below gives the runs that followed, in order. Each row states its
change against the flow of r03b (stripe at 55%, columns three flops apart,
seed 1, reserve 25% with 15% on M6).

.. list-table:: Overflowing gcell edges by change
   :header-rows: 1

   * - Change
     - Overflow
     - Setup (ps)
   * - none, outline fixed
     - 6
     - +16.5
   * - slices 6 to 9 at 45%
     - 8
     - +14.0
   * - limit over slices 6 to 9 only
     - 20
     - +13.9
   * - slices 7 and 8 at 40%
     - 1
     - +16.0
   * - macros on track, none else
     - 8
     - +13.6
   * - macros on track, slices 7 and 8 at 40% or 35%
     - 10, 2
     - +17.0, +13.8
   * - macros on track, slices 6 to 9 at 40%
     - 6
     - +14.2
   * - routability-driven placement
     - 1
     - +18.4
   * - port pins to width, routability-driven placement
     - 1
     - +12.5
   * - as above, slices 7 and 8 at 40%
     - 9
     - +13.6
   * - as above, columns four flops apart, with or without
       routability-driven placement
     - 5, 13
     - +14.6, +15.0
   * - as above, reserve 15% on M4 over the columns
     - 21 to 24
     - +10.8 to +14.6
   * - routability-driven placement, seeds 2 to 5
     - 2, 1, 3, 8
     - +13.8 to +16.3
   * - routability-driven placement, reserve 10% on M6
     - 1
     - +17.9
   * - as above, reserve 20% on M4
     - 1
     - +11.8
   * - as above, new scan chains
     - 1
     - +10.1
   * - as above, seed 2 (committed)
     - 0
     - +13.4
   * - as above, seed 3
     - 1
     - +5.5
   * - routability-driven placement, reserve 15% on M4 and 10% on M6
     - 0
     - +14.2

Every density setting moved the count by a few edges either way, and so
did the seed, so none of them was a cure. The region setting for M4 lowered
the capacity over the columns instead of raising it (17 to 15 tracks), and
was dropped. The global router stops once every overflowing edge still has
free tracks below the reserve, so the count is set by the reserve where the
demand peaks. M6 holds no cell pins and M4 none over the columns, so their
reserves were cut to 10% and 20%. The router's estimate of detailed
routability stays at 0.0% of the die above what detailed routing can fill.

.. code-block:: text

   [INFO GRT-9011] Tightest area (71.8, 39.9) (74.1, 42.2) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
   overflow: 0 gcell edges over capacity

The zero rests on the seed as well: seed 3 with the same settings left one
edge, within the reserve, which the router would route. The 3-thread trial
of the committed settings gave the same count as the 8-thread run.

4. Results
==========

The figures of the committed run are given below beside those of r03b.

.. list-table:: Global route of r03b and routed layout
   :header-rows: 1

   * - Figure
     - r03b, global route
     - Committed, global route
     - Committed, routed
   * - Worst setup slack, SS
     - +16.5 ps
     - +13.4 ps
     - +28.1 ps (extracted)
   * - Total negative setup slack, SS
     - 0
     - 0
     - 0
   * - Worst hold slack, FF
     - +10.3 ps
     - +10.4 ps
     - +8.7 ps (extracted)
   * - Overflowing gcell edges
     - 6
     - 0
     - \-
   * - Router violations, antenna violations
     - \-
     - \-
     - 0, 0
   * - Standard cells
     - 56,746
     - 55,809
     - 55,809
   * - Hold cells
     - 4,334
     - 3,800
     - 3,800
   * - Design area (cells and macros)
     - 9,982 um2
     - 9,900 um2
     - 9,900 um2 (63%)
   * - SLVT share
     - 16.6%
     - 15.6%
     - 15.6%

The chains now end on valid flops that the reset clears and are walked in
bands of four rows, which took the hold cells from 4,334 to 3,800. The
routed timing is the layout tool's own extraction. The sign-off run on
these views is recorded in r07.

5. Not checked
==============

The kit's LEFs state no antenna rules, so the antenna check finds nothing
by construction. The macros have an abstract view and a typical-only
Liberty, so the routed slack at their pins is an estimate, and their cells
in the GDS are empty. The picture ``layout.png`` was reduced to 32 colours
for the repository.
