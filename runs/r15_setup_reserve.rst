=====================================================
r15: setup reserve, port cells and scan regions
=====================================================

1. Cause
========

Release 1.1 (runs r13 and r14) signs off with +3.4 ps of setup at SS. The
threshold-voltage recovery brought every path with slack down to its 5 ps
guard, the port paths too, and flat timing of the hand-off views then read
``quad_ready`` at +1.2 ps. The review of release 1.1 left findings R21 to
R28 (design review, section 4). Run r15 is the series of trial runs that
led to the flow of release 1.2. Each trial ran the whole flow from
synthesis or from the stage that its change touched, at 8 threads unless
noted, and was judged on the stage reports, the project's own checks and,
for trials 1 and 6, a partial sign-off run (timing, power and drop).

2. Setup gap on the r13 database
================================

Before any change, ``make setup-gap`` was run on the routed database of r13
against its sign-off. Of the 21,505 path ends, 3,304 stood under 30 ps in
the layout tool. Their worst fall in the sign-off was 2.8 ps (``quad_ready``
to ``u_quad_out.skid_data_q[25]``), and 0.1% of them fell more than
0.4 ps. Flat timing of the views read every input group 4.2 ps lower than
the layout tool, and the outputs 2.4 ps higher, because the views time one
corner a session and take as reference register the one nearest the mean
at SS alone. The guard became 15 ps, a cover of 5 ps and a reserve of
10 ps, and the port paths were kept out of the recovery.

::

    setup_gap: sign-off minus layout tool (ps) worst -2.82, 0.1% -0.39, 1% 3.20, median 8.57, 99% 20.62
    setup_gap: worst at u_quad_out.skid_data_q[25]$_DFFE_PP_/D, 6.21 ps in the layout tool, 3.39 ps in the sign-off
    setup_gap: west inputs       11.49     7.28     4.21
    setup_gap: quad_ready         5.39     1.19     4.21

3. Trials
=========

The trials below each add one change to the one before, unless a change
was taken back. The slacks are the layout tool's at SS (setup) and FF
(hold), on the global route and on the final database.

.. list-table:: Trials of run r15
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1 (6 threads)
     - Delay cells one at a time, port buffers ahead of the repairs,
       recovery guard 15 ps with the port paths kept, hold floor at the
       margin, macro check derate
     - Routed +19.4 ps, final +14.7 ps, sign-off +18.2 ps at SS and
       +8.3 ps hold at FF, views' port groups +90.9 ps or more. 192 delay
       cells, but 720 hold cells, 184 of them on the port nets
   * - 2
     - Per-corner macro windows; hold repair only at ends under the margin
     - Global route left one gcell edge over its reserve (x = 71 um),
       stopped
   * - 3
     - Scan restitch by region
     - Links 18.18 mm, routed +23.7 ps, 193 hold cells, 69,021 cells. The
       slew ECO mended the scan enable tree (9 pins) and its new routes cost
       a path 7 ps: final +8.3 ps, under the guard
   * - 4
     - Electrical repair with the scan enable free
     - ECO found nothing, but routing left +13.1 ps, under the guard, and
       the recovery stopped
   * - 5
     - Setup repair aimed 5 ps higher
     - Routed +11.8 ps, stopped; taken back
   * - 6
     - The recovery first brings paths under the guard back to it with
       faster flavours
     - Final +15.0 ps, sign-off +17.8 ps and +5.8 ps hold, 68,946 cells,
       193 hold cells; one hold cell at ``scan_in[3]`` could go, and the
       macros led by less than the release 1.1 windows
   * - 7
     - Electrical repair ahead of the delay cells
     - ``scan_in[3]`` still lost its cell on setup; global route left two
       edges over (x = 71 um), stopped
   * - 8
     - Global route without timing-driven critical nets
     - No overflow, final +15.0 ps, but 69,755 cells, 315 hold cells and a
       hold fall of 8.05 ps from the global route; 7 and 8 taken back
   * - 9
     - Delay cells at the middle of their loads; macro windows from both
       trees
     - Global route left two edges over (x = 71 um), stopped; the cell
       placement taken back
   * - 10
     - The ECO takes out a hold cell on an input's buffer tree that the
       routed wires no longer need
     - The ECO took out the cell at ``scan_in[3]`` (10.8 ps of hold left)
       and routed its net again, which took setup from 15.0 to 13.7 ps
   * - 10, guard
     - After the ECO, a session of its own brings setup back to the guard
       with faster flavours
     - 3 cells raised, setup +15.0 ps and hold +7.5 ps; the commit of this
       flow is the one of run r16

4. Findings
===========

The global route's overflow sits on the west edge of the third coverage
register column (x = 70.7 to 71.3 um), the crossing that the column fill of
section 8.4 was set for. It came and went with changes that moved no cell
near it (trials 2, 7 and 9), so the flow keeps the order that routed
without it. The routed slack lies 2.7 to 8.8 ps above the global route's,
but twice under the guard. The recovery now raises such paths first, which
trial 5's larger setup margin did not achieve (it routed lower).

The review of these changes was made on trial 8 and is entered in the
design review, section 5 (R29 to R38). Trials 6 and 10 are the flow of
release 1.2 without and with the ECO's hold cell removal. Partial sign-off
runs (timing, power and drop) on trials 1, 6 and 8 passed: setup at SS
+18.2, +17.8 and +17.2 ps, hold at FF +8.3, +5.8 and +6.9 ps. The whole
sign-off of the flow is run r16.

::

    vt_recovery: 8 cells took a faster flavour for the guard, setup at SS 13.1 to 15.4 ps
    eco: hold18407 on scan_in[3] can go, 10.8 ps of hold left at FF
    eco: 1 nets routed again
    vt_recovery: 3 cells took a faster flavour for the guard, setup at SS 13.7 to 15.0 ps
