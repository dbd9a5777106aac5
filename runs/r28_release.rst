=====================================================
r28: release 1.7
=====================================================

1. Run
======

Run r28 is ``make signoff`` at 8 threads in a clean clone of 03b82ae with
an empty build folder and the default options, so the sign-off ran with
the release bars and the record of run r25. Builds of other simulations
shared the machine during the sign-off. The run took 41 minutes.

Release 1.7 changes the quad queue at ``COVERAGE_WIDTH`` = 2 only. At that
width release 1.6 charged every item in CV1 and CV2 one entry, or two when
its halves reach the next block, before coverage had tested it, and
stepped the scanner only while that charge and the queue's entries stayed
below six. On a triangle of 8 quads over four block rows, (4688, 3513),
(2213, 2015), (-1127, 215) in 1/256 px with the box x 0..15, y 0..13, the
group of halves 4 to 6 of block row 2 was issued while the group of halves
3 and 4 of row 1 was in CV2. The charge then reached six with two entries
of three quads queued, the scanner waited two cycles before half 7 and
block row 3 one more, and the depth test idled one cycle in nine. A long
sliver with its vertices far outside the tile gave the same figures. The
rate search of release 1.6 modelled the scanner alone, so it could not see
this.

The queue now has nine entries at width 2 (3e521de). With at most four
entries charged in CV1 and CV2, a credit short of a pair leaves at least
four items queued, which covers the four cycles until the scanner's next
item reaches D0; the group checker asserts it in every cycle of the
width-2 bench. At width 4 the queue keeps six entries, and synthesis gives
a netlist byte for byte equal to release 1.6's (sha256 ed4a6e22...).

.. list-table:: Worst window of 100 cycles at ``COVERAGE_WIDTH`` = 2, workload run
   :header-rows: 1

   * - Stream
     - Six entries (release 1.6)
     - Nine entries (release 1.7)
   * - 60 copies of the triangle over four block rows
     - 88 (480 quads in 539 cycles)
     - 100 (480 in 480)
   * - 60 copies of the far sliver
     - 88 (480 in 539)
     - 100 (480 in 480)
   * - the five streams of release 1.6
     - 100
     - 100

The column of six entries comes from 29ff2b6, whose testbench holds both
new streams and whose RTL is release 1.6's. At width 4 both streams give
100 on either RTL.

2. Rate search
==============

The rate search was rewritten to measure the RTL itself (04eeab5). At
width 2 on release 1.6's queue (29ff2b6's RTL with 04eeab5's search, 300
climbs of 300 steps in each of four seeds) ``make rate-search`` failed:

.. code-block:: text

   rate-search: width 2: 361 triangles climbed, 9 below 95
   rate-search: width 2: worst worst 88 lost 26 quads 8: vertices (-1623,355) (3043,2553) (2004,2362) box x 0..14 y 0..15
   rate-search: width 4: 361 triangles climbed, 0 below 95

That search program printed its lines in an earlier format, which 04eeab5
replaced before the run below. At 04eeab5, with the queue of nine entries
and 1,500 climbs of 300 steps in each of four seeds per width (8.5 minutes
at 8 threads), it passed:

.. code-block:: text

   rate-search: width 2: 6000 triangles climbed, 0 below 95
   rate-search: width 2: worst: window 99, 1 idle cycles, 10 quads, vertices (-7337,7411) (-1848,2905) (2603,1956) box x 0..15 y 0..15
   rate-search: width 4: 6000 triangles climbed, 0 below 95
   rate-search: width 4: worst: window 99, 1 idle cycles, 10 quads, vertices (5115,4909) (1397,674) (4155,1926) box x 0..13 y 0..15

Of the climbed triangles 224 at width 2 and 70 at width 4 end at 99, the
rest at 100. Five more seeds per width (5 to 9), run by hand with the same
two builds after the sign-off, climbed 7,500 more triangles at each width,
none below 95. Their worst window at width 2 holds 98, two idle cycles
one and two cycles after the first word of the stream of copies, and at
width 4 99. A trace of the worst triangle of each seed and width, in a
build outside the project, put the idle cycle one or two cycles after the
first word of the stream of copies.

3. Results
==========

The flow rebuilt release 1.6's final DEF bit for bit (sha256
a7f22e3e266096ac125bde5ce06c284b6dfb0d7f8c49b0857b3f74be56f06b1c, as in
runs r22 and r24 to r27). The sign-off passed with the release bars, the
report carries the release flag and leaves nothing out, and every step
after it passed.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 408 s
   PASS  rtl          7 of 7 items passed, 949 s
         note: not a full proof: 259 of 32910 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed, 1576 s
   PASS  clocks       10 of 10 items passed, 1576 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 140 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS milos_rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bench-width-2: workload: BENCH PASS, CHECK half_groups: 5130 items checked, 8 idle counter checks, 3049 credit holds checked
   workload_windows_credit: 60 triangles, 480 quads in 480 cycles, worst window of 100 cycles holds 100 from cycle 11114
   workload_windows_far_sliver: 60 triangles, 480 quads in 480 cycles, worst window of 100 cycles holds 100 from cycle 11632
   setup_gap: pass, the cover of 5.00 ps holds the worst fall of 0.31 ps (sign-off)

The record check found every figure equal to run r25's, so every figure of
run r25 stands for the release. The project's own checks on the final
layout passed: scan shift, reset from X, slices, clock measurement,
floorplan, latency with the credit checker (16 cycles), flavours, cell
kinds, hold causes, hold drift, port cells, the bench at
``COVERAGE_WIDTH`` = 2 with the group checker (all eleven runs, 100 in
every window of the seven streams), the views with their read-back and the
``scan_en`` demand of ``shift``, and the setup gap. On the same clone after
the run, ``make fault-half-groups`` and ``make fault-queue-credit``
passed, each of their damaged copies failing. The queue of six entries at
width 2 failed the workload run with the checker's message:

.. code-block:: text

   fault-half-groups: queue: exit status 1, BENCH FAIL cycle 19: credit short of a pair while the queue holds 3 items, fewer than 4

4. Outcome
==========

Commit 03b82ae is release 1.7. The review of the queue credit that followed
(Milos-RAST design review, section 10) found at width 4 two streams of
alternating triangles below the rule (R54), which this search could not
reach because it scored each triangle only on its copies and after the
8-quad triangle (R55). The queue has seven entries at width 4 since
52a8d70, with a new layout (run r29).

5. Not run
==========

DRC ran on 40 of the die's 200 windows. The other fault targets of the
project's own checks were not run on this clone; they ran on the clone of
run r25, whose layout this run rebuilt bit for bit, with ``make
fault-equivalence`` the listed miss. The width-2 latency run is left out of
``make bench-width-2``; run by hand on 3e521de's RTL it fails on one flat
needle at 17 cycles, as in release 1.6. The rate search is not part of
``make signoff``.
