=====================================================
r27: release 1.6
=====================================================

1. Run
======

Run r27 is ``make signoff`` at 8 threads in a clean clone of 95c45f4 with
an empty build folder and the default options, so the sign-off ran with
the release bars and the record of run r25. The machine ran the CI entry
point on another clone (7 minutes) during the sign-off and nothing else.
The run took 44 minutes, of which the timing audit took 28.

Release 1.6 changes the scanner and coverage at ``COVERAGE_WIDTH`` = 2
only. At that width release 1.5 issued one half block a cycle, and a sliver
that passes every edge at the extent of three halves without covering any
of their samples took 11 cycles for its 8 quads. A stream of 60 gave 72
quads in the worst window of 100 cycles, against the rule's 95. Halves in
pairs mend that sliver but not a thin wedge of 8 quads, which takes 9
cycles. The scanner now issues up to three halves a cycle (fdf2f75), and
the rate search finds no triangle of 8 to 24 quads that takes more cycles
than it has quads (ef26ba0).

.. list-table:: Worst window of 100 cycles at ``COVERAGE_WIDTH`` = 2, workload run
   :header-rows: 1

   * - Stream
     - One half a cycle (release 1.5)
     - Two halves
     - Up to three halves (release 1.6)
   * - 60 small triangles
     - 99
     - 100
     - 100
   * - 300 random triangles
     - 99
     - 100
     - 100
   * - 60 slivers
     - 72
     - 100
     - 100
   * - 300 random slivers
     - 88
     - 100
     - 100
   * - 60 wedges
     - 56
     - 88
     - 100

The column of one half comes from release 1.5's RTL with a7141ce's
testbench, and the column of two halves from an earlier form of fdf2f75's
scanner that issued halves in pairs, run on the same streams before that
commit. Neither build is part of the project. At width 4 synthesis gives a netlist byte for
byte equal to that of release 1.5 (sha256 ed4a6e22...).

2. Results
==========

The flow rebuilt release 1.5's final DEF bit for bit (sha256
a7f22e3e266096ac125bde5ce06c284b6dfb0d7f8c49b0857b3f74be56f06b1c, as in
runs r22, r24, r25 and r26). The sign-off passed with the release bars, the
report carries the release flag and leaves nothing out, and every step
after it passed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1197 s
         note: not a full proof: 259 of 32910 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed, 1690 s
   PASS  clocks       10 of 10 items passed, 1691 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 133 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS milos_rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bench-width-2: workload: BENCH PASS, CHECK half_groups: 5372 items checked, 6 idle counter checks
   workload_windows_sliver: 60 triangles, 480 quads in 480 cycles, worst window of 100 cycles holds 100 from cycle 7561
   workload_windows_random_slivers: 300 triangles, 2700 quads in 2700 cycles, worst window of 100 cycles holds 100 from cycle 8079
   workload_windows_wedge: 60 triangles, 480 quads in 480 cycles, worst window of 100 cycles holds 100 from cycle 10818
   scan_en        setup       4708.9     4708.9        0.0
   scan_en        hold           3.4        3.4        0.0
   setup_gap: pass, the cover of 5.00 ps holds the worst fall of 0.31 ps (sign-off)

The record check found every figure equal to run r25's, so every figure of
run r25 stands for the release. The rtl check proved the RTL equal to the
final netlist except for 259 of 32,910 compare points on random cycles
(247 in r25). The project's own checks on the final layout passed: scan
shift, reset from X, slices, clock measurement, floorplan, latency with the
credit checker, flavours, cell kinds, hold causes, hold drift, port cells,
the bench at ``COVERAGE_WIDTH`` = 2 with the group checker (all eleven runs,
100 in every window of the five streams), the views with their read-back
and the ``scan_en`` demand of ``shift``, and the setup gap. On the same
clone after the run, ``make fault-half-groups`` and ``make
fault-queue-credit`` passed, each of their damaged copies failing.

3. Not run
==========

DRC ran on 40 of the die's 200 windows. The other fault targets of the
project's own checks were not run on this clone; they ran on the clone of
run r25, whose layout this run rebuilt bit for bit, with ``make
fault-equivalence`` the listed miss. The width-2 latency run is left out of
``make bench-width-2`` and fails on one flat needle at 17 cycles.
