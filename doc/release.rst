==========================
Milos-RAST releases
==========================

1. Release 1.7
==============

Release 1.7 of the Milos-RAST fine rasterizer is release 1.6 with one mend,
of the quad rate at ``COVERAGE_WIDTH`` = 2 where the queue credit held the
scanner back. Its layout at ``COVERAGE_WIDTH`` = 4 is release 1.6's:
synthesis of its RTL gives the same netlist byte for byte, the flow the same
final DEF, and the sign-off's rtl check proves the new RTL equal to that
netlist. Every target and goal of release 1.6 stands. Release 1.7 is commit
03b82ae, from which ``make signoff`` in a clean checkout with the release bars
(run r28) passed, with the record of run r25 compared, every own check, the
bench at ``COVERAGE_WIDTH`` = 2 with its group checker, the views with their
read-back and the setup gap.

1.1 Changes
-----------

.. list-table:: Changes of release 1.7
   :header-rows: 1

   * - Change
     - How it is made
   * - Queue entries at ``COVERAGE_WIDTH`` = 2
     - The quad queue has nine entries at width 2 and six at width 4. A
       group of halves is charged two entries before coverage has tested
       it, so nine entries leave at least four items queued whenever the
       credit is short of a pair (Milos-RAST block specification, section
       9.8)
   * - Window streams
     - The workload run holds the rule in every window of 100 cycles on two
       more streams at both widths: a triangle of 8 quads over four block
       rows whose half groups reach the next block in consecutive cycles,
       and a long sliver of 8 quads with its vertices far outside the tile
   * - Rate search on the RTL
     - ``make rate-search`` (outside CI) builds the RTL at both widths and
       climbs to the triangles of 8 to 24 quads with any box whose streams
       hold the fewest quads in a window of 100 cycles, so the queue, its
       credit and the contexts are measured with the scanner; it fails on a
       window below 95
   * - Group checker
     - In every cycle in which the credit is short of a pair, the width-2
       bench requires at least four items in the queue; ``make
       fault-half-groups`` shows it failing on a copy with six entries

1.2 Sign-off
------------

The runs below judge the release.

.. list-table:: Runs behind release 1.7
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r25
     - f762d35
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone (release
       1.5)
     - SIGNOFF PASS, record written
   * - r28
     - 03b82ae
     - ``make signoff`` in a clean clone, with the release bars
     - SIGNOFF PASS, 30 passed, record compared (18 of 18); the final DEF
       equal to r25's; own checks, the bench at width 2 with the group
       checker, views and setup gap pass

The CI entry point (``.ci/run``, which runs ``make ci``) passed on a clean
clone of 03b82ae with an empty HOME in 6 minutes (379 s). The commits after
03b82ae change documents only. The rate search (``make rate-search``, 8.5 minutes at 8 threads) ran
at 04eeab5, whose search program 03b82ae keeps. The figures that change
against release 1.6 are given below. Every other figure of release 1.6
(section 2.2) stands, and figures that rest on the macros' abstract views
are estimates.

.. list-table:: Release 1.7 (run r28) against release 1.6 (run r27)
   :header-rows: 1

   * - Figure
     - 1.6
     - 1.7
   * - Worst window of 100 cycles at ``COVERAGE_WIDTH`` = 2, the triangle
       over four block rows and the far sliver (streams added in release
       1.7)
     - 88, 88
     - 100, 100
   * - Rate search on the RTL at width 2, climbed triangles below 95
     - 9 of 361, worst window 88 (release 1.6's RTL)
     - 0 of 6,000, worst window 99
   * - Rate search on the RTL at width 4
     - 0 of 361, worst window 99 (the same RTL)
     - 0 of 6,000, worst window 99
   * - rtl check, compare points on random cycles
     - 259 of 32,910
     - 259 of 32,910

1.3 Not run and limits
----------------------

The limits of release 1.6 (section 2.3) hold for release 1.7, except that
the rule of the quad rate now rests on a search of the RTL at both widths,
not on a model of the scanner alone, and is not proven for every shape and
box at either width. At width 4 the credit can hold a pair with one entry
queued. The review of the change (Milos-RAST design review, section 10)
found that at width 4 release 1.7, like every earlier release, misses the
rule on streams that alternate two triangles: 88 quads in the worst window
of 100 cycles for the first pair of R54 and 94 for the second, where the
rate search of release 1.7, which scored each triangle only on its copies
and after the 8-quad triangle, found nothing below 99 (R55). The width-2
latency run still fails on one flat needle at 17 cycles.

1.4 Open items
--------------

The release is made: ``make signoff`` with the release bars passed on
commit 03b82ae (run r28). No item of its sign-off is open. Of the project's
own fault targets, ``make fault-equivalence`` is a listed miss (section
4.3).

The mend of R54 follows release 1.7 on the main line and is not yet a
release: since 52a8d70 the queue has seven entries at width 4, as many as
the outline's starting utilization leaves room for, both alternating
streams give 100 at both widths, and the rate search, which now climbs
pairs of triangles (a6976a5), found no pair below 95 in 4,000 at each
width (worst 99). The width-4 RTL changes, so this needs a new layout. Its
record run r29 (``make signoff`` with ``--record`` in a clean clone of
52a8d70) failed one item, the hold of ``scan_en`` at a spare flop's scan
enable in ``shift`` at FF, -2.72 ps, because the flow repairs hold in
``func`` alone, where ``scan_en`` is held low. The item stands in
``signoff/pending``.

2. Release 1.6
==============

Release 1.6 of the Milos-RAST fine rasterizer is release 1.5 with one mend,
of the quad rate at ``COVERAGE_WIDTH`` = 2 on thin triangles. Its layout at
``COVERAGE_WIDTH`` = 4 is release 1.5's: synthesis of its RTL gives the same
netlist byte for byte, the flow the same final DEF, and the sign-off's rtl
check proves the new RTL equal to that netlist. Every target and goal of
release 1.5 stands. Release 1.6 is commit 95c45f4, from which ``make
signoff`` in a clean checkout with the release bars (run r27) passed, with
the record of run r25 compared, every own check, the bench at
``COVERAGE_WIDTH`` = 2 with its group checker, the views with their
read-back and the setup gap.

2.1 Changes
-----------

.. list-table:: Changes of release 1.6
   :header-rows: 1

   * - Change
     - How it is made
   * - Quad rate at ``COVERAGE_WIDTH`` = 2 on thin triangles
     - The scanner issues the first surviving half block of a row with up to
       two surviving halves east of it, and coverage tests them in the same
       cycle with four more sample columns; halves of the next block take
       the queue's second entry under the pair credit. A half that passes
       every edge at its extent but holds no covered sample now shares its
       cycle with up to two others, where it took one of its own
   * - Window streams
     - The workload run holds the rule in every window of 100 cycles on
       three more streams at both widths: the sliver (0, 3.25), (15, 4),
       (15, 4.625) px, random slivers with a base of at most one pixel, and
       a thin wedge that halves in pairs do not carry
   * - Rate search
     - ``make rate-search`` (outside CI) climbs to the triangles of 8 to 24
       quads with the most scanner cycles beyond their quads, for each way
       of issue (Milos-RAST block specification, section 9.8)
   * - Group checker
     - Bound into ``make bench-width-2``, it checks each group's pair entry
       and the raise and TILE counts of an idle block; ``make
       fault-half-groups`` shows it failing on two faulty copies of the RTL
       (findings R52 and R53 of the Milos-RAST design review, section 9)

2.2 Sign-off
------------

The runs below judge the release.

.. list-table:: Runs behind release 1.6
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r25
     - f762d35
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone (release
       1.5)
     - SIGNOFF PASS, record written
   * - r27
     - 95c45f4
     - ``make signoff`` in a clean clone, with the release bars
     - SIGNOFF PASS, 30 passed, record compared (18 of 18); the final DEF
       equal to r25's; own checks, the bench at width 2 with the group
       checker, views and setup gap pass

The CI entry point (``.ci/run``, which runs ``make ci``) passed on a clean
clone of 95c45f4 with an empty HOME in 7 minutes (447 s). The commits after
95c45f4 change documents only. The rate search (``make rate-search``, 8
minutes at 8 threads) ran at ef26ba0, whose search program 95c45f4 keeps.
The figures that change against release 1.5 are given below. Every other
figure of release 1.5 (section 3.2) stands, and figures that rest on the
macros' abstract views are estimates.

.. list-table:: Release 1.6 (run r27) against release 1.5 (run r26)
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - Worst window of 100 cycles at ``COVERAGE_WIDTH`` = 2, small triangles
       (fixed, random)
     - 99, 99
     - 100, 100
   * - The same, slivers (fixed, random) and the wedge
     - 72, 88 and 56 (streams added in release 1.6)
     - 100, 100, 100
   * - Largest excess of scanner cycles over quads at width 2 (rate search)
     - +6 (14 cycles for 8 quads)
     - -1 (7 cycles for 8 quads)
   * - Latency run at ``COVERAGE_WIDTH`` = 2 (left out of the width-2 bench)
     - fails, up to 21 cycles
     - fails, one flat needle at 17 cycles
   * - rtl check, compare points on random cycles
     - 247 of 32,910 (r25)
     - 259 of 32,910

2.3 Not run and limits
----------------------

The limits of release 1.5 (section 3.3) hold for release 1.6, except that at
``COVERAGE_WIDTH`` = 2 the latency run now fails on one flat needle that
enters the box in block row 3, at 17 cycles, where it failed on thin
needles of up to 21. Its rate search modelled the scanner alone, without
the queue and its credit, and at width 2 the queue of release 1.6 misses
the rule on triangles whose half groups reach the next block in
consecutive cycles (88 quads in the worst window, section 1). At width 2
the array makes up to 96 sample tests a cycle, three quarters of the 128 at
width 4, so the width no longer halves the array's peak rate, only its
region.

2.4 Open items
--------------

The release is made: ``make signoff`` with the release bars passed on
commit 95c45f4 (run r27). No item of the sign-off is open, and
``signoff/pending`` and ``tb/pending`` do not exist. The quad rate at
``COVERAGE_WIDTH`` = 2 misses the rule as section 2.3 states, which release
1.7 mends. Of the project's own fault targets, ``make fault-equivalence``
is a listed miss (section 4.3).

3. Release 1.5
==============

Release 1.5 of the Milos-RAST fine rasterizer is the 1.2 GHz grade of
release 1.4 with three mends, of the scanner at ``COVERAGE_WIDTH`` = 2, of
the scan enable's timing and of the bench's latency bound. Its layout at
``COVERAGE_WIDTH`` = 4 is release 1.4's: synthesis of its RTL gives the same
netlist byte for byte, the flow the same final DEF, and the sign-off's rtl
check proves the new RTL equal to that netlist. Every target and goal of
release 1.4 stands. Release 1.5 is commit 458c907, from which ``make
signoff`` in a clean checkout with the release bars (run r26) passed, with
the record of run r25 compared, every own check, the bench at
``COVERAGE_WIDTH`` = 2, the views with their read-back and the setup gap.

3.1 Changes
-----------

.. list-table:: Changes of release 1.5
   :header-rows: 1

   * - Change
     - How it is made
   * - Quad rate at ``COVERAGE_WIDTH`` = 2
     - The scanner tests each half block over its own sample extent and
       against the box, so that a half outside an edge or the box takes no
       cycle; the workload run holds the rate in every window of 100
       cycles on a fixed and a random stream of small triangles, and ``make
       bench-width-2`` (CI and ``make signoff``) runs the bench at width 2
   * - ``scan_en`` timed
     - ``shift`` leaves ``scan_en`` free against its 4.0 ns budget, so the
       mode times it to every scan flop's enable and every clock gate's
       test enable at SS and FF; the views report it as a port group of its
       own and must time it, and ``make scan-enable`` (CI) checks it on the
       placed design
   * - Latency bound in the bench
     - The latency run fails on any isolated triangle over 16 cycles, with
       no flag; the planted fault ``no_pairs`` (the scanner without its
       pairs) fails the bench, and CI runs the planted faults
   * - Review of the half-block test
     - No functional fault; the lint warnings at width 2 (R51) are fixed,
       and ``make bench-width-2`` lints the RTL at width 2 (Milos-RAST
       design review, section 8)
   * - Power window
     - The sign-off takes the workload's activity from the start of the run
       to the end of its first stream (``FIGURE workload_end_ns``), ahead
       of the window streams

3.2 Sign-off
------------

The runs below judge the release.

.. list-table:: Runs behind release 1.5
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r25
     - f762d35
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone
     - SIGNOFF PASS, 29 passed, record written; the final DEF equal to
       r22's and r24's; own checks, views and setup gap pass
   * - r26
     - 458c907
     - ``make signoff`` in a clean clone, with the release bars
     - SIGNOFF PASS, 30 passed, record compared (18 of 18); the final DEF
       equal to r25's; own checks, the bench at width 2, views and setup
       gap pass

The CI entry point (``.ci/run``, which runs ``make ci``) passed on a clean
clone of 458c907 with an empty HOME in 8 minutes (463 s). The commits
after 458c907 change documents only. The
figures that change against release 1.4 are given below. Every other figure
of release 1.4 (section 4.2) stands, and figures that rest on the macros'
abstract views are estimates.

.. list-table:: Release 1.5 (run r25) against release 1.4 (run r24)
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
   * - Setup slack at SS, ``shift``, sign-off
     - +5.63 ns
     - +4.73 ns, from ``scan_en``
   * - Hold slack at FF, ``shift``, sign-off
     - +6.8 ps
     - +2.2 ps, ``scan_en`` to a spare flop's scan enable
   * - ``scan_en`` in ``shift``, flat timing of the views
     - no timed path
     - setup +4,708.9 ps at SS, hold +3.4 ps at FF
   * - Timed endpoints, exceptions
     - 43,014, 2
     - 53,587, 1
   * - Power in the workload (estimate)
     - 74.9 mW
     - 75.1 mW (the first stream alone)
   * - Worst window of 100 cycles at ``COVERAGE_WIDTH`` = 2, fixed stream
     - 79 quads
     - 99 quads
   * - Planted faults that fail the bench
     - 9 of 9 (``no_pairs`` passes this bench)
     - 10 of 10

3.3 Not run and limits
----------------------

The limits of release 1.4 (section 4.3) hold for release 1.5, with 247 of
the rtl check's 32,910 compare points on random cycles in r25. In
addition, the paths from ``scan_en`` are not hold-repaired by the flow,
which times ``func`` with ``scan_en`` held low. Their worst hold slack at
FF is +2.2 ps in the sign-off, at a spare flop near the port, and every
other endpoint of ``scan_en`` keeps 20 ps or more. At
``COVERAGE_WIDTH`` = 2 the latency run fails on thin needles (up to 21
cycles before it stops at its error limit) and is left out of ``make
bench-width-2``.

3.4 Open items
--------------

The release is made: ``make signoff`` with the release bars passed on
commit 458c907 (run r26). No item of the sign-off is open, and
``signoff/pending`` and ``tb/pending`` do not exist. The scan enable meets
its 4.0 ns budget in ``shift`` at SS and FF, with the thin hold margin of
section 3.3. Of the project's own fault targets, ``make
fault-equivalence`` is a listed miss (section 4.3).

4. Release 1.4
==============

Release 1.4 of the Milos-RAST fine rasterizer is the 1.2 GHz speed grade of
the block: the functional clock is 833.3 ps at SS (0.63 V, 100 C), with
release 1.3's function in the RTL and new base layers. Every other target
of the specification stays as it is, the port budgets in picoseconds
among them (west 355 ps, east 445 ps). Release 1.4 is commit 1a91eb0,
from which ``make signoff`` in a clean checkout with the release bars
(run r24) passed, with the record of run r22 compared, every own check,
the views with their read-back and the setup gap.

4.1 Changes
-----------

.. list-table:: Changes of release 1.4
   :header-rows: 1

   * - Change
     - How it is made
   * - Release 1.3's function in the sources
     - The RTL, reference model, bench and reset check carry the release
       1.3 changes; the packet model has its beat rule; the nine faults of
       the release 1.3 lines are faults of the block's own configuration.
       Releases 1.2 and 1.3 are rebuilt from commit e67e67c.
   * - Clock of 833.3 ps
     - ``design.json``, the ``func`` constraints and every flow stage; the
       configuration's goals hold the period to 0.8334 ns and the setup
       slack of ``func`` at SS to +10 ps or more
   * - Synthesis for speed
     - The default goal kept the partial sums as full-adder ripples under
       a clock that its estimate put out of reach; the speed goal gives
       them carry networks for 2.1% more cell area (run r21)
   * - Repair within the SLVT bar
     - Setup repair gives slack beyond its target back to area and power
       at the repair stage and keeps it on global routes
   * - Scan chains near their pins (R30)
     - Chains start at the flop nearest their ``scan_in`` pin and end on
       the flop nearest their ``scan_out`` pin that is known after reset,
       a spare flop with its tied input where no valid flag is near; the
       clock tree stage stops on any link over 50 um
   * - Macro lead to a figure (R31)
     - 33 ps at FF and 59 ps at SS ahead of the registers' mean, derived
       from the write data's hold and the margin, built by a tap chosen by
       timing, held to windows at both corners by ``make measure-clock``
   * - Hold margin of 10 ps
     - Derived from the grade's worst measured fall (7.4 ps, a scan link),
       and ``make hold-drift`` asks for 2 ps in hand
   * - Register columns between the M5 straps
     - The cause of the marginal global-route column at x = 71 um, found
       and removed; ``make route-usage`` measures a window of columns
   * - Clock skew
     - The tree's skew bound is 8 ps, and ``make measure-clock`` holds the
       register skew to 20 ps at each corner
   * - Checks
     - ``make path-classes`` (setup paths by class), ``make
       fault-scan-links``, the port groups' bar of 5 ps in ``make
       setup-gap``, and the 2 ps in hand of ``make hold-drift``

4.2 Sign-off
------------

The runs below led to the release and judged it.

.. list-table:: Runs behind release 1.4
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r21
     - main from eeeb3ff to 2f95e82
     - trials t0 to t7 of synthesis and layout at 833.3 ps, the base-layer
       items, and the review on trial t6
     - flow chosen; R42 to R50 fixed or stated
   * - r22
     - 2f95e82
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone
     - SIGNOFF PASS, 29 passed, record written; own checks, views and
       setup gap pass
   * - r23
     - fa64b3d
     - ``make signoff`` in a clean clone, with the release bars
     - SIGNOFF FAIL, 25 passed: the final DEF equal to r22's and every
       measured figure equal to the record; clocks, sdc, exceptions and
       constrained ended on the timing audit's time-out, and the record
       check on the three figures that the audit gives
   * - r24
     - 1a91eb0
     - ``make signoff`` in a clean clone, with the release bars and the
       tripled time-outs, on an idle machine
     - SIGNOFF PASS, 30 passed, record compared (17 of 17); the final DEF
       equal to r22's; own checks, views and setup gap pass

The timing audit behind the clock, constraint and exception checks took
79 minutes in r24 on an idle machine (61 minutes in r22), so the time-out
of 60 minutes that ended r23 was too short in any case. The CI entry point
(``.ci/run``, which runs ``make ci``) passed on a clean clone of 1a91eb0
with an empty HOME in 13 minutes (773 s). The commits after 1a91eb0 change
documents only.

The figures of release 1.4 against release 1.3 are given below from the
record runs (r22, and r16 and r19 for release 1.3, whose base layers are
release 1.2's). Figures that rest on the macros' abstract views are
estimates.

.. list-table:: Release 1.4 (run r22) against release 1.3 (runs r16 and r19)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Period of ``func``
     - 888.8 ps
     - 833.3 ps
   * - Setup slack at SS, ``func`` and ``shift``, sign-off
     - +17.8 ps, +5.61 ns
     - +16.1 ps, +5.63 ns
   * - Port groups at SS, flat timing of the views: west inputs,
       ``tri_ready``, east outputs, ``quad_ready``, south inputs,
       ``scan_out``
     - 139.7, 262.4, 174.1, 80.4, 134.4, 160.0 ps
     - 94.3, 246.7, 153.2, 63.7, 126.5, 174.1 ps
   * - Hold slack at FF, both modes
     - +5.8 ps
     - +6.8 ps
   * - Synthesized cells (sign-off count)
     - 59,586 (58,692 for the patched copy)
     - 61,889
   * - Placed cells, of which hold cells, input delay cells, spare cells
       with their ties
     - 68,945, 192, 196, 620
     - 69,942, 127, 195, 620
   * - Cell area, utilization of the core (sign-off)
     - 10,021.2 um2, \-
     - 10,141.0 um2, 63.7%
   * - SLVT share
     - 7.4%
     - 5.4%
   * - Leakage of the standard cells at TT (sign-off) and at SS (layout
       tool)
     - 0.069 mW, 0.517 mW
     - 0.066 mW, 0.506 mW
   * - Power in the workload (estimate)
     - 70.3 mW at 1.125 GHz
     - 74.9 mW at 1.2 GHz
   * - Static drop on VDD and VSS at that power (estimate)
     - 1.65%, 1.31%
     - 1.74%, 1.39%
   * - Clock skew and port skew (sign-off)
     - 30.0 ps, 16.8 ps
     - 17.5 ps, 6.0 ps
   * - Macro lead at SS and FF
     - 26 to 47 ps and 9 to 26 ps, by a tree level
     - 56.6 to 64.7 ps and 30.9 to 34.5 ps, designed 59 and 33 ps
   * - Scan links: total, longest between flops, longest at a pin
     - 18.18 mm, 41.3 um, 103 um
     - 17.46 mm, 42.6 um, 20.6 um
   * - Global route at x = 70.7 to 71.8 um: M4 edges at capacity, share
       of the cut used in the strap's gcell column
     - 45, 56.7% (the release 1.3 flow on the grade's netlist, run r21)
     - 13, 49.1%
   * - Wire length, vias
     - 493,542 um, 728,390
     - 493,841 um, 742,678
   * - Die, outline
     - 194.400 x 97.200 um
     - unchanged

The grade keeps every other target of the specification: latency 16
cycles, quad rate 100%, slices intact (2,400 registers at 0.000 um),
signals on M2 to M7, the coverage block width of 4, and placed cells far
under the ceiling of 96,000.

4.3 Not run and limits
----------------------

The limits of release 1.2 (section 6.3) hold for release 1.4 as well: DRC
on 40 of the die's 200 windows, no antenna rules in the kit, LVS without
device extraction, the macros' typical-only and abstract views (timing
through the macros, their power, the block's power and the drop at the
macros are estimates), 1,074 of 32,910 compare points of the rtl check on
random cycles, and the latency bound from a search. In addition:

.. list-table:: Limits of release 1.4
   :header-rows: 1

   * - Item
     - Limit
   * - Skew of the SS lead window
     - The SS window is the FF window scaled by 1.8 and not bounded by the
       read enable; every macro of r22 stands inside both windows
       (specification, section 5)
   * - Restitch of the chains
     - With the columns between the straps, the restitch found no cut of
       the die on one of four other placement seeds in run r21, and the
       flow stops there; the flow's seed passes
   * - Path classes
     - ``make path-classes`` sorts paths by rule (ports, macros, four or
       more adder cells, 100 um between start and end); a path can fit two
       classes and takes the first
   * - Maximum synthesis effort
     - Not taken: it gave 0.6% less area for 2.4 times the run time, and
       the high effort met every goal
   * - Fault of the equivalence check
     - ``make fault-equivalence`` (the netlist's first AND2x2 made an
       OR2x2) fails on the grade's netlist: the checker finds 7,987
       differing points but no trace to a port and ends INCONCLUSIVE
       (exit 2), where the fault asks for NOT EQUIVALENT (exit 1). The
       equivalence check itself fails on that netlist, since only exit 0
       passes. The fault stays as it is and is listed here.

4.4 Open items
--------------

The release is made: ``make signoff`` with the release bars passed on
commit 1a91eb0 (run r24). No item of the record run's sign-off is open,
and ``signoff/pending`` and ``tb/pending`` do not exist. Every goal of the
grade is met in runs r22 and r24: period 833.3 ps, setup +16.1 ps at SS in
the sign-off, every port group +63.7 ps or more in the views, hold +6.8 ps
at FF in both modes. The base-layer items open since release 1.2 are
closed: no scan link over 50 um (20.6 um the longest at a pin), the macro
lead built to a derived figure within its windows, the hold margin with
4.5 ps in hand over the measured fall, the column at x = 71 um fixed at
its cause, and 17.5 ps of clock skew. The review of the grade (design
review, section 7, R42 to R50) found one fault of high severity, the skew,
fixed before the record run; R45 is stated, not changed. Of the project's
own fault targets, ``make fault-equivalence`` is a listed miss (section
4.3).

5. Release 1.3
==============

Release 1.3 of the Milos-RAST fine rasterizer is release 1.2 with two
functional changes made in metal alone, commit e67e67c. The base
layers of release 1.2 stay as they are: every cell, its place, its flavour
and the fill. Only wires, vias and the connections of 23 spare cells and
three base pins differ, and the GDS differs from release 1.2's on M2 to M7
and V1 to V6 alone. The release 1.2 RTL, constraints, flow scripts,
testbench and reference model are unchanged, and ``make`` still rebuilds
the release 1.2 database bit for bit. From a clean checkout, ``make
signoff`` rebuilds and signs off release 1.2, applies the change, and signs
off the change with its own configuration, ``signoff/milos_rast_eco.toml``
(Milos-RAST release 1.3 metal-only change). Its sign-off is run r20, which
compares the figures of both configurations with the record of run r19.

Releases 1.2 and 1.3 are rebuilt from commit e67e67c. The commits after
release 1.3 bring its changes into the sources themselves (RTL, reference
model, packet model, bench and reset check) and take its patches, gate
patch and change configuration out of main, so ``make signoff`` at a later
commit builds neither release.

5.1 Changes
-----------

The changes below are asked for by the change request of release 1.3. They
are specified in the Milos-RAST interface specification, sections 4.5 and
6.2, and marked there as release 1.3's.

.. list-table:: Changes of release 1.3
   :header-rows: 1

   * - Change
     - How it is made
   * - C1: an unknown beat (codes 0, 5, 6 and 7) between the two beats of a
       triangle no longer drops the held TRI0
     - the held-TRI0 flag does not load on an unknown beat; in metal, seven
       spare gates decode the unknown codes and OR them into the flag's
       hold term
   * - C2: bit 62 of a tile marker is set when no quad word was sent since
       the previous marker, or since the reset ended
     - a flag flop in the output buffer, set by the reset and loaded with
       the marker bit of each accepted word; in metal, the spare flop of
       cluster 57 and fifteen spare gates, feeding bit 62 of the output
       register and of the skid entry
   * - Verification
     - the RTL, reference model, packet model, testbench and reset check of
       release 1.3 are patches in ``eco/``, applied to a copy in the build
       folder; nine faults of the changed lines must each fail the bench
   * - Checks
     - ``make eco-cones``, ``make eco-layers``, ``make eco-spares``, a bar of
       5 ps on the port groups in ``make setup-gap``, and the project's
       checks run on the changed layout

Neither change adds a cycle or a stall: the latency stays at 16 cycles and
the quad rate at 100% in the patched bench.

5.2 Sign-off
------------

The runs below signed the release off.

.. list-table:: Runs behind release 1.3
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r18
     - main from fa5daf5 to 96b79c5
     - four trials of the gate patch on the routed release 1.2 database, a
       partial sign-off of the change on trial 3, and the review on it
     - gate patch chosen; R39 to R41 fixed
   * - r19
     - 7021d2e
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone: release
       1.2 from an empty build, the change, both sign-offs recorded, the
       own checks and the views of both
     - SIGNOFF PASS for both, 28 and 30 passed, records written; own
       checks, views, layers and setup gap pass; release 1.2's final DEF
       equal to r16's
   * - r20
     - e67e67c
     - ``make signoff`` in a clean clone, both configurations with the
       release bars
     - SIGNOFF PASS for both with the release bars, 29 and 31 passed,
       records compared (17 of 17 each); own checks, views, layers and
       setup gap pass; both final DEFs equal to r19's

The CI entry point (``.ci/run``, which runs ``make ci``, now with the
patched model's own cases and the change's lock, design and bench checks)
passed on a clean clone of e67e67c with an empty HOME in 7 minutes (425 s).
Later commits change documents only.
``make fault-eco-layers`` and ``make fault-setup-gap``'s bar on the port
groups were seen to fail as they must on the layout of run r19's change.

The figures of release 1.3 against release 1.2 are given below, from the
record runs of each. The change touches no path near the limits, so the
sign-off's setup and hold slacks are those of release 1.2.

.. list-table:: Release 1.3 (run r19) against release 1.2 (run r16)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup slack at SS, ``func`` and ``shift``, sign-off
     - +17.8 ps, +5.61 ns
     - +17.8 ps, +5.61 ns
   * - Hold slack at FF, ``func`` and ``shift``
     - +5.8 ps
     - +5.8 ps
   * - Least setup slack at SS in the layout tool
     - 15.0 ps
     - 14.2 ps
   * - Port groups at SS, flat timing of the views: west inputs,
       ``tri_ready``, east outputs, ``quad_ready``, south inputs,
       ``scan_out``
     - 139.5, 266.8, 166.0, 89.6, 133.9, 150.5 ps
     - 139.7, 262.4, 174.1, 80.4, 134.4, 160.0 ps
   * - Changed register inputs, setup at SS in the sign-off:
       ``skid_data_q[62]``, ``out_data_q[62]``, ``tri0_held_q``, the
       flag flop
     - not changed
     - +93.2, +115.3, +207.0, +239.9 ps
   * - Placed cells, frozen figures
     - 68,945
     - 68,945; 0 added, removed, moved or resized; 48 nets rerouted
   * - Spare cells free
     - 620
     - 597
   * - Wire length, vias
     - 493,015 um, 728,123
     - 493,542 um, 728,390
   * - Power in the workload (estimate)
     - 70.3 mW
     - 70.3 mW
   * - Clock skew, port skew at FF
     - 30.0 ps, 16.8 ps
     - 30.0 ps, 16.8 ps
   * - Static drop on VDD (estimate)
     - 1.65%
     - 1.65%
   * - Synthesized cells of the sign-off's reference netlist
     - 59,586
     - 58,692 (synthesis of the patched copy)

5.3 Not run and limits
----------------------

The limits of release 1.2 (section 6.3) hold for release 1.3 as well. In
addition:

.. list-table:: Limits of release 1.3
   :header-rows: 1

   * - Item
     - Limit
   * - Gate patch
     - It is written by hand in the spare kinds from the cones that the
       comparison of the two synthesized netlists names, and proved by the
       sign-off's equivalence checks of the result, with the patched
       synthesis and with the patched RTL. No tool derives it.
   * - Spare choice
     - Each spare is the free one of its kind nearest to one anchor
       register, which gives about 535 um of new wire for 23 gates. All
       changed paths keep over 90 ps of setup.
   * - DRC
     - The deck ran on 40 of the die's 200 windows in each sign-off, and on
       three more draws of 40 (seeds 2 to 4) on the changed layout. The
       changed wires are judged by the router's own rule check and, where
       a window falls on them, by the deck.
   * - Checks of the repair stages
     - ``make hold-causes``, ``make hold-drift`` and ``make cell-kinds`` are
       not run on the change, which adds no cell; their release 1.2 results
       stand.
   * - Packet model
     - The release 1.3 packet model runs outside CI (``make eco-model``),
       1,664 states, no error.

5.4 Open items
--------------

No item of either sign-off is open. ``signoff/pending`` and ``tb/pending``
do not exist, and the release bars would fail on any open item.

The review of the change (Milos-RAST design review, section 6) found no
functional fault and three faults of the build and the checks, R39 to R41,
all fixed before the record run. The open items of release 1.2 need
changes in the base layers, so they stay open in this release: chain 3's
first scan link of 103 um (R30), the macros' lead set by a level of the
tree rather than held to a figure (R31), the hold margin with 0.3 ps in
hand in run r16, and the global route's marginal tracks at x = 71 um.

6. Release 1.2
==============

Release 1.2 of the Milos-RAST fine rasterizer is commit 1b1bb2d. It keeps
the RTL, outline, targets and uncertainty of release 1.1, the 5% derates
and the macros' 10% delay derate, gives the block a setup reserve back and
closes the findings R21 to R28 of the review of release 1.1. From a clean
checkout of that commit, ``make signoff`` rebuilds the block from the RTL
to GDS, runs the whole sign-off with the release bars, the project's own
checks and the hand-off views. Its sign-off is run r17, which compares the
figures with the record of run r16.

6.1 Changes
-----------

The changes below are in the constraints, the layout flow and its checks.
The testbench, its models and the reference model are those of release
1.1, unchanged, and the testbench lock passes.

.. list-table:: Changes of release 1.2
   :header-rows: 1

   * - Change
     - Effect
   * - The recovery keeps a guard of 15 ps, 5 ps of cover for the
       sign-off's fall and 10 ps of reserve for metal-only changes, leaves
       the port paths as they are, floors hold at the margin, and first
       brings routed paths under the guard back to it (block
       specification, section 9.13); a run after the ECO does the same
     - setup at SS from +3.4 ps to +17.8 ps in the sign-off, the port
       groups from +1.2 ps to +89.6 ps or more in the views (R24, R25)
   * - Hold repair mends only ends under the margin, port buffers go in
       before the repairs, the pin nets are kept from them, and the ECO
       takes out a hold cell on an input's buffer tree that the routed
       wires no longer need (sections 9.4 and 9.12)
     - hold cells from 420 to 192, none on the port nets (R23)
   * - Delay cells at the inputs one at a time, each input timed again
       with its cell placed (section 9.4)
     - 196 delay cells, one an input, where r13 had 387 (R21, R22)
   * - Macro setup and hold checks derated 10% (sections 5 and 9.3)
     - the read enable keeps 27.1 ps at SS (R26)
   * - A macro clock window for each corner (section 5)
     - a macro that loses its lead fails at FF (R27)
   * - Scan restitch in eight regions (section 7)
     - scan links from 28.35 to 18.18 mm, none between flops over 50 um
       (R28)
   * - Electrical repair with the scan enable free
     - the scan enable tree is buffered before routing
   * - ``make port-cells``, ``make setup-gap`` and ``make spare-table``,
       with their faults
     - reports and checks

6.2 Sign-off
------------

The runs below signed the release off.

.. list-table:: Runs behind release 1.2
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r15
     - the flow changes of main up to 6be5aca, one change a trial
     - ten trials of the flow to the final database, partial sign-off runs
       on trials 1, 6 and 8, and the review on trial 8
     - flow chosen
   * - r16
     - 47125eb
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone
     - SIGNOFF PASS, 28 passed, record written; own checks and view
       read-back pass, ``make setup-gap`` failed on a Makefile path and
       passed once the path was fixed
   * - r17
     - 1b1bb2d
     - ``make signoff`` in a clean clone: flow from an empty build, whole
       sign-off with the release bars, own checks, views, setup gap
     - SIGNOFF PASS, 29 passed with the record compared; own checks, view
       read-back and setup gap pass; final DEF equal to r16's

The CI entry point (``.ci/run``, which runs ``make ci``) passed on a clean
clone of 0e616f1 with an empty HOME in 8 minutes. Later commits change
documents only. ``make check-faults`` passed on the clone of run r16 with
the fault recipes of 0e616f1.

The figures of release 1.2 against release 1.1 are given below, from the
record runs of each.

.. list-table:: Release 1.2 (run r16) against release 1.1 (run r13)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup slack at SS, ``func`` and ``shift``, sign-off
     - +3.4 ps, +5.48 ns
     - +17.8 ps, +5.61 ns
   * - Least port group setup at SS, flat timing of the views
     - +1.2 ps (``quad_ready``)
     - +89.6 ps (``quad_ready``)
   * - Hold slack at FF, ``func`` and ``shift``
     - +8.9 ps
     - +5.8 ps
   * - Placed cells, taps, fill and macros aside
     - 69,586
     - 68,945
   * - Hold cells, on scan links and on functional paths
     - 12 and 408
     - 15 and 177
   * - Delay cells at the inputs
     - 387 at 196 inputs
     - 196 at 196 inputs
   * - SLVT share
     - 5.2%
     - 7.4%
   * - Standard-cell leakage at TT in the workload
     - 0.057 mW
     - 0.069 mW
   * - Power in the workload (estimate)
     - 70.4 mW
     - 70.3 mW
   * - Cell area, wire length
     - 10,096.1 um2, 498,253 um
     - 10,021.2 um2, 493,015 um
   * - Scan links at the clock tree stage
     - 28.35 mm, 50 over 50 um, longest 151.9 um
     - 18.18 mm, none over 50 um, longest 41.3 um
   * - Clock skew, port skew at FF
     - 20.1 ps, 12.2 ps
     - 30.0 ps, 16.8 ps
   * - Static drop on VDD and VSS (estimate)
     - 1.64%, 1.32%
     - 1.65%, 1.31%

Every goal of the release is met: setup at SS of +17.8 ps in the sign-off
(at least +10 ps asked) with every port group at +89.6 ps or more in the
views (at least +5 ps); no hold cell on a port net and no delay cell that
could go (``make port-cells``); every input with delay cells keeps 246 ps
or more of setup in the sign-off (at least 100 ps); scan links of 18.18 mm
(at most 20), none between flops over 50 um, 15 hold cells on scan links
(at most 236); 68,945 placed cells (at most 69,586), 70.3 mW (at most
70.4 mW) and 7.4% SLVT (at most 28%). Every target of release 1.1 is still
met.

6.3 Not run and limits
----------------------

The limits of sections 7.3 and 8.3 hold for release 1.2 as well, except
that of the setup slack. In addition:

.. list-table:: Limits of release 1.2
   :header-rows: 1

   * - Item
     - Limit
   * - Hold margin
     - The worst fall of hold slack near the margin, 6.7 ps from the
       global route to the routed database, leaves 0.3 ps of the 7 ps
       margin in hand. Hold repair no longer pads ends that meet the margin
       narrowly, so more inputs stand near it, and the sign-off's hold
       slack is +5.8 ps.
   * - Clock tree
     - The tree of release 1.2 comes from its own placement, since the
       macro check derate changed the synthesized netlist. Its skew is
       30.0 ps, 10 ps more than release 1.1's, and the macros lead by 9 to
       26 ps at FF where release 1.1's led by 20 to 31 ps. The lead is set
       by a level of the tree, not to a figure.
   * - ECO
     - The ECO's one new route (``scan_in[3]``) moved neighbouring wires
       and cost a path 1.3 ps, which 3 faster cells gave back.
   * - Checks
     - ``make setup-gap`` reads the sign-off's own table of path ends, so it
       runs after a sign-off run on the same DEF, and so does its fault.
       ``make port-cells`` estimates a cell's removal by its own delay and
       judges each cell alone.
   * - Global route
     - The flow routes without overflow, but a gcell column on the west edge
       of the third coverage register column (x = 71 um) came within one or
       two tracks of its reserve in three trials of run r15.

6.4 Open items
--------------

No item of the sign-off is open. ``signoff/pending`` and ``tb/pending`` do
not exist, and the release bars would fail on any open item.

The review of the release's changes (Milos-RAST design review, section 5)
found ten faults on a trial layout before the record run, none of high
severity, R29 to R38. All are fixed or stated, except two parts left open:
the restitch keeps each chain's first flop near its chain end but not near
its ``scan_in`` pin, so chain 3's first link runs 103 um (R30), and the
macros' lead is set by a level of the tree rather than held to a figure
(R31).

7. Release 1.1
==============

Release 1.1 of the Milos-RAST fine rasterizer is commit 22d8068. It has the
RTL, outline, targets, uncertainty and derates of release 1.0, and takes
back the area and power that release 1.0 spent on hold repair and on fast
cells. From a clean checkout of that commit, ``make signoff`` rebuilds the
block from the RTL to GDS, runs the whole sign-off with the release bars,
the project's own checks and the hand-off views. Its sign-off is run r14,
which compares the figures with the record of run r13.

7.1 Changes
-----------

The changes below are in the layout flow and its checks alone. The
testbench and the reference model are those of release 1.0, unchanged.

.. list-table:: Changes of release 1.1
   :header-rows: 1

   * - Change
     - Effect
   * - Scan chains stitched again after the clock tree, depth first along
       the tree (block specification, section 7)
     - 10,024 of 10,466 links within a leaf; hold cells on scan links from
       2,364 to 12
   * - Depth macros clocked ahead of the registers (section 5)
     - hold cells at the macro inputs from 908 (r10) to 149 (r13, with the
       other changes), and the read path gains the lead
   * - Delay cells at the input pins for the hold of the inputs (section
       9.4)
     - 387 delay cells at 196 inputs where hold repair had put 814 cells
       behind the input muxes
   * - Hold margin of 7 ps from the measured fall of hold slack to the
       routed database, held by ``make hold-drift`` (section 9.11)
     - margin from 10 ps to 7 ps, worst fall near it 4.5 ps
   * - Threshold-voltage recovery after routing (section 9.13)
     - SLVT from 26.3% to 5.2% of cells, standard-cell leakage at SS from
       1.108 mW to 0.441 mW
   * - Functional hold cells sorted by group and cause (``make
       hold-causes``, section 9.12), region names of the placement picture
       readable
     - reports

7.2 Sign-off
------------

The runs below signed the release off.

.. list-table:: Runs behind release 1.1
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r12
     - f74de03 with each trial's change in a work tree; trial C0 is
       4967e2d
     - trials of the flow to the routed database, and the sign-off's
       timing groups on the chosen flow
     - flow chosen, hold margin derived
   * - r13
     - 38fd370
     - ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone: flow from
       an empty build, whole sign-off with the record, own checks, views
     - SIGNOFF PASS, 28 passed, record written; own checks and view
       read-back pass
   * - r14
     - 22d8068
     - ``make signoff`` in a clean clone: flow from an empty build, whole
       sign-off with the release bars, own checks, views
     - SIGNOFF PASS, 29 passed with the record compared; own checks and
       view read-back pass

The CI entry point (``.ci/run``, which runs ``make ci``) passed on a clean
clone of 2117781 with an empty HOME in 7 minutes 6 seconds. Later commits
change documents only.

The figures of release 1.1 against release 1.0 are given below, from the
record runs of each.

.. list-table:: Release 1.1 (run r13) against release 1.0 (run r10)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Placed cells, taps, fill and macros aside
     - 72,923
     - 69,586
   * - Hold cells, on scan links and on functional paths
     - 2,364 and 1,816
     - 12 and 408, with 387 delay cells at the inputs
   * - Cell area
     - 10,354.7 um2
     - 10,096.1 um2
   * - Wire length
     - 500,930 um
     - 498,253 um
   * - SLVT share
     - 22.3%
     - 5.2%
   * - Standard-cell leakage at TT in the workload
     - 0.154 mW
     - 0.057 mW
   * - Power in the workload (estimate)
     - 71.5 mW
     - 70.4 mW
   * - Setup slack at SS, func and shift
     - +15.9 ps, +5.52 ns
     - +3.4 ps, +5.48 ns
   * - Hold slack at FF, func and shift
     - +8.7 ps
     - +8.9 ps
   * - Clock skew, port skew at FF
     - 19.3 ps, 12.3 ps
     - 20.1 ps, 12.2 ps
   * - Static drop on VDD and VSS (estimate)
     - 1.65%, 1.32%
     - 1.64%, 1.32%

The three goals of the release are met: 3,337 fewer placed cells than
1.0 (at least 2,000 asked), 70.4 mW of workload power (no more than
71.5 mW), and 12 hold cells on scan links (at most 236). Every target of
release 1.0 is still met.

7.3 Not run and limits
----------------------

The limits of section 8.3 hold for release 1.1 as well. In addition:

.. list-table:: Limits of release 1.1
   :header-rows: 1

   * - Item
     - Limit
   * - Setup slack
     - The recovery spends setup slack down to its guard of 5 ps in the
       layout tool, and the sign-off read the result 1.6 ps lower. The
       worst setup slack is +3.4 ps, and in flat timing of the views
       ``quad_ready`` keeps +1.2 ps at SS and the west inputs +7.3 ps.
   * - Hold margin
     - The margin of 7 ps rests on the falls measured on this flow's own
       databases, which ``make hold-drift`` measures again on every build.
       A change of the flow that moves the estimates must keep that check
       passing.
   * - Recovery
     - The stage times ``func`` only. ``shift`` has 5.48 ns of setup slack,
       and a slower flavour adds hold slack.
   * - Power
     - The workload's activity window is that of release 1.0, since the
       sign-off configuration sets none. Leakage is a small part of the
       workload's power at TT, so most of the 1.1 mW saved comes from fewer
       and slower cells switching.

7.4 Open items
--------------

No item of the sign-off is open. ``signoff/pending`` and ``tb/pending`` do
not exist, and the release bars would fail on any open item.

The review of the release's changes (Milos-RAST design review, section 4)
found eight faults after the release runs, none of high severity: R21 to
R25 in the input delay cells, the hold buffers at two ports and the
recovery's guards, which leave ``quad_ready`` with little setup slack, and
R26 to R28 in the macro derates, the clock measurement's window and the
length of the scan links. The documents were corrected where they were
wrong, and the fixes of the flow are planned for the next release.

8. Release 1.0
==============

8.1 Release
-----------

Release 1.0 of the Milos-RAST fine rasterizer is commit 4c9ed5b. From
a clean checkout of that commit, ``make signoff`` rebuilds the block from the
RTL to GDS, runs the whole sign-off with the release bars, under which
nothing may be open, runs the project's own checks on the final views, and
builds and reads back the hand-off views. Its sign-off is run r11, and it
compares the figures with the record of run r10 (``runs/signoff.csv``).

The release holds the items below.

.. list-table:: Contents of release 1.0
   :header-rows: 1

   * - Item
     - State
   * - RTL
     - frozen at 6dc23bc, ``COVERAGE_WIDTH`` = 4, with the scanner's pairs
   * - Outline
     - die 194.400 x 97.200 um (18,895.7 um2), core 192.240 x 95.040 um,
       fixed at the freeze of 6dc23bc and held as a locked goal
   * - Layout
     - six depth macros in three columns, slice placement of 2,400
       datapath registers, 62 spare-cell clusters, eight scan chains,
       routed on M2 to M7 with power on M8 and M9
   * - Hand-off views
     - GDS, LEF abstract, Liberty timing models and SPEF at SS and FF, the
       final netlist and DEF, and stand-alone SDC for ``func`` and
       ``shift``, all built by ``make views`` from the final database
       (Milos-RAST integration notes, section 7)
   * - Documents
     - block specification, interface specification, integration notes,
       design review (R1 to R20), protocol model check, testbench notes,
       run records r00 to r11

8.2 Sign-off of release 1.0
---------------------------

The runs below signed the release off.

.. list-table:: Runs behind release 1.0
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r10
     - 218ee08
     - ``make signoff`` in a clean clone (flow, own checks, views), then
       ``signoff run signoff/milos_rast.toml --record``, both modes at SS,
       TT and FF
     - SIGNOFF PASS, 28 passed, record written
   * - r11
     - 4c9ed5b
     - ``make signoff`` in a clean clone: flow from an empty build,
       ``signoff run signoff/milos_rast.toml --release``, own checks, views
     - SIGNOFF PASS, 29 passed with the record compared, own checks and view read-back pass

The CI entry point (``.ci/run``, which runs ``make ci``) passed on a clean
clone of d1e5a7d with an empty HOME in 5 minutes 50 seconds. Later commits
change documents only.

The main figures of run r10 are setup +15.9 ps at SS, hold +8.7 ps at FF,
19.3 ps of clock skew, 1.65% static drop on VDD and 1.32% on VSS, 0 router
and DRC violations, LVS pass, 100% line and branch coverage, 30 of 30 and
20 of 20 mutants caught, a first-quad latency of 16 cycles and a quad rate
of 100%. The README gives every target against its figure.

The project's own checks passed on the final views of both runs: a pattern
through all eight scan chains, the control outputs known after a reset from
X, every scripted register on its site, the clock skew and insertion at the
registers, port registers and macro clock pins, the floorplan and scan
targets, the strict latency run with the queue-credit checker, the Vt mix,
the cell count by kind, and the read-back of the views.

8.3 Not run and estimates
-------------------------

The figures below rest on estimates or on checks that do not cover
everything.

.. list-table:: Limits of the sign-off of release 1.0
   :header-rows: 1

   * - Item
     - Limit
   * - Depth macros
     - The kit gives the ``fakeregfile_64x64`` macro as an abstract LEF and
       a typical-only Liberty view. Timing through the macros, their power,
       the block's total power and supply current and the static drop at
       the macros are estimates. The GDS holds no layout for the macros,
       and DRC and LVS do not see inside them.
   * - DRC
     - The deck ran on 40 of the die's 200 windows that it samples, and
       markers in 14 rules that stock blocks break too are not judged.
   * - Antennas
     - The kit's LEFs give no antenna rules, so the antenna check had
       nothing to judge.
   * - LVS
     - The kit has no LVS deck. The sign-off traced the GDS's metal and vias
       to the cells' pins and extracted no device.
   * - Equivalence with the RTL
     - 1,207 of 32,924 compare points rest on 20,000 random cycles, not on
       a proof. Scan mode is compared only with ``scan_en`` low, and the
       scan chains are covered by the project's own shift simulation.
   * - Latency
     - The bound of 16 cycles rests on a search of 1.8 million thin
       needles, not on a closed-form proof. The worst needles found are
       fixed cases of the latency run.
   * - Power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out.
   * - Hand-off constraints
     - The resolved budgets are exact for setup at SS and hold at FF. At
       the other corner each figure is off by the change of insertion
       delay.

8.4 Open items of release 1.0
-----------------------------

No item is open. ``signoff/pending`` does not exist, and the release bars
would fail on any open item.

The work below was planned after release 1.0. The restitch is done in
release 1.1, and the testbench's stimulus is open.

.. list-table:: Planned work
   :header-rows: 1

   * - Item
     - Reason
   * - Scan chains stitched again after the clock tree
     - 2,364 of the 4,180 hold cells sit on scan links between flops on
       different clock leaves (block specification, section 9.10).
   * - Random stimulus of the testbench
     - Built in Verilator, the testbench's drive task draws random bits
       even where the branch that uses them is not taken, so a change of
       timing shifts the later random stimulus, and Verilator and the
       project's simulator run different stimulus. Holding the draw in a
       variable ahead of the branch would end this, and would change every
       run's stimulus and figures.
