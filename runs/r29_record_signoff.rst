=====================================================
r29: record run of seven queue entries at width 4
=====================================================

1. Run
======

Run r29 is ``make signoff SIGNOFF_OPTIONS=--record`` at 8 threads in a
clean clone of 52a8d70 with an empty build folder. It took 64 minutes,
with the rate search and the bench's mutant check running beside it on 4
and 4 cores for part of the time.

Commit 52a8d70 gives the quad queue seven entries at ``COVERAGE_WIDTH`` = 4,
where releases up to 1.7 had six, to mend finding R54 of the Milos-RAST
design review, section 10: with six entries two streams of alternating
triangles held 88 and 94 quads in their worst window of 100 cycles, and
with seven both hold 100. The width-4 RTL changes, so the flow built a new
layout on the same outline and floorplan. Synthesis puts the starting
utilization at 0.552 (10,083 um2 of cells and macros, the queue 749.3 um2
against 677.7 um2), inside the floorplan check's 0.540 +- 0.015.

2. Results
==========

The layout closed setup and every physical check, and the sign-off failed
one item of 36 in its slack check:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 448 s
         fail hold/shift/FF: -0.00272 ns (at least 0), scan_en to spare_31_sdfh_0/SE; 1 of 32354 endpoints miss, by 0.00272 ns in all
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 245 of 33262 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
         note: survivor 107 (control): rtl/quad_queue.sv:168: 'count_q == 4'(e)' stuck at 0, in the logic of u_quad_queue.second_here
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL milos_rast (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

The next endpoint of the same kind, the scan enable of spare_36_sdfh_0,
keeps +0.7 ps. In flat timing of the views the same path reads -0.8 ps.
Every own check after the sign-off passed, the bench at width 2 with the
group checker among them (100 in every window of the nine streams).

.. list-table:: Run r29 against release 1.7 (run r28)
   :header-rows: 1

   * - Figure
     - r28 (six entries)
     - r29 (seven entries)
   * - Setup at SS, ``func``
     - +16.1 ps
     - +16.9 ps
   * - Hold at FF, ``func`` / ``shift``
     - +6.8 ps / +2.2 ps
     - +9.1 ps / -2.7 ps
   * - Logic cells / placed cells
     - 61,153 / 69,942
     - 61,389 / 70,391
   * - Hold cells
     - 127
     - 157
   * - SLVT share after recovery
     - 5.4%
     - 6.6%
   * - Clock skew (sign-off)
     - 17.5 ps
     - 15.6 ps
   * - Power in the workload
     - 75.1 mW
     - 75.1 mW
   * - Longest scan link at a pin
     - 20.6 um
     - 42.4 um
   * - Control mutants caught
     - 100%
     - 95% (one equivalent survivor)

3. Diagnosis
============

The flow repairs hold in ``func``, where ``scan_en`` is held low, so the
paths from ``scan_en`` to the scan enables of the spare flops near the port
get no hold cell and keep whatever the placement leaves them. In release
1.7's layout the worst of them kept +2.2 ps, a listed weakness; in this
layout spare_31_sdfh_0 lies a little nearer and misses by 2.72 ps. The mend
belongs in the flow: a hold repair of the ``scan_en`` endpoints under the
``shift`` constraints, or a delay on the spare flops' share of the
``scan_en`` tree, and then a record run and a release run. Neither was run
here. The miss stands in ``signoff/pending``. The figures that this run
wrote to its clone's ``runs/signoff.csv`` were not committed, because the
run failed.

4. Not run
==========

No release run was made on this layout. The longest scan link at a pin
grew to 42.4 um (``scan_in[7]``), inside the 50 um goal. ``make
fault-half-groups`` and ``make fault-queue-credit`` were not run on this
clone.
