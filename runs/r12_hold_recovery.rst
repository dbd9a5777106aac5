=====================================================
r12: scan restitch, macro clock lead and hold delay
=====================================================

1. Cause
========

Release 1.0 (run r10) spends 4,180 of its 72,923 placed cells on hold
repair. The sort by kind of the final netlist (``make cell-kinds``) puts
2,364 of them on scan links, 2,117 on the 5,128 links that cross between
clock leaves. The chains were stitched by location after global placement,
and the tree builder formed its own leaves afterwards. The remaining 1,816
cells serve functional paths. ``make hold-causes`` times each of them at FF
on the r10 clock-tree database, ahead of hold repair, and sorts it by the
worst path that it serves.

.. list-table:: Functional hold cells of run r10 by path group and cause
   :header-rows: 1

   * - Path group
     - Clock skew
     - Derate spread at FF
     - Short path
     - Met at the tree
     - Cells
   * - Macro inputs
     - 238
     - 227
     - 407
     - 36
     - 908
   * - Port inputs
     - 10
     - 5
     - 798
     - 1
     - 814
   * - Control
     - 1
     - 0
     - 0
     - 83
     - 84
   * - Coverage partial sums
     - 0
     - 0
     - 0
     - 9
     - 9
   * - Output ports
     - 0
     - 0
     - 0
     - 1
     - 1

The macro inputs need a 50 ps hold time, and the macros' own clock
buffers, fed two levels above a register leaf, clocked them up to 25 ps
after the write registers at FF (median need 17.5 ps, nominal skew
10.2 ps). Every input may change at the registers' mean clock arrival, since
its minimum delay is 0, so a path from an input needed a median of 41 ps of
delay. Hold repair put that delay behind the input muxes of ``tri_in``,
where the select path from ``tri_valid`` shares it. The hold margin was
10 ps with no measurement behind it.

2. Fixes and trials
===================

Each trial ran the flow from the clock tree to the routed database at 8
threads (6 for C1), and its figures are the layout tool's own on extracted
parasitics. Trial A is the restitch alone. B1, B2 and B3 each add one change
to A, and C0 takes the changes that held.

- Restitch (A). After the tree is built, the chains are stitched again by a
  depth-first walk of the tree, the latest subtree first (block
  specification, section 7). 10,024 of the 10,466 links stay within a leaf,
  292 go to a sibling leaf and 150 to another leaf. Stitched again on the
  r10 clock-tree database, 35 links stand under 10 ps of hold slack at FF,
  against 1,748 with the old chains.
- Hold margin of 7 ps (B1), derived in section 3.
- Macro clock lead (B2). The macros' buffers are BUFx12f, fed three levels
  above the register leaf, so the macros lead the registers' mean by 21 to
  31 ps at FF and 44 to 54 ps at SS.
- Delay cells at the inputs (C0). Before the repairs, each input whose hold
  slack at FF is under the margin gets delay cells (HB4xp67) at its pin, as
  many as its hold slack asks for and its setup slack allows with 100 ps
  kept. 387 cells went to 196 inputs.
- Delay cells in hold repair (B3, C1). The HB cells were freed for the
  hold repair as well.

.. list-table:: Trials to the routed database
   :header-rows: 1

   * - Run
     - Hold cells (scan, functional)
     - Input delay cells
     - Placed cells
     - Setup at SS
     - Hold at FF
     - SLVT
   * - r10
     - 4,180 (2,364, 1,816)
     - \-
     - 72,923
     - +12.1 ps
     - +8.6 ps
     - 22.3%
   * - A
     - 2,006 (26, 1,980)
     - \-
     - 70,752
     - +16.6 ps
     - +8.9 ps
     - 26.1%
   * - B1
     - 2,410 (7, 2,403)
     - \-
     - 71,562
     - -10.7 ps
     - +8.6 ps
     - 26.8%
   * - B2
     - 1,482 (25, 1,457)
     - \-
     - 70,577
     - -7.6 ps
     - +10.3 ps
     - 23.2%
   * - B3
     - 962 at global route
     - \-
     - \-
     - \-
     - \-
     - \-
   * - C0
     - 420 (12, 408)
     - 387
     - 69,586
     - +18.9 ps
     - +9.0 ps
     - 26.3%
   * - C1
     - 402 (8, 394)
     - 387
     - 69,644
     - +18.7 ps
     - +9.0 ps
     - 24.5%

B1 and B2 missed setup on the path from ``tri_valid`` through the input
muxes to ``main_q``, where hold repair had put up to four buffers of 42 ps
each (SS) behind the mux, for the data bits. B1 alone lowered the margin and
still took more hold cells than A, because its setup repair took another
course. B3 stopped at global route with two overflowing gcell edges. The
delay cells at the pins remove the conflict: in C0 the path from
``tri_valid`` meets setup, and the hold repair adds 420 cells. Freeing the
HB cells for the repair as well (C1) saved 18 hold cells, which does not pay
for opening cells that pin access keeps out, so C0 is the flow.

The sign-off's timing checks on C0 (``signoff run --only
slack,electrical,clocks,corners,parasitics``) pass: setup +24.7 ps at SS,
hold +8.9 ps at FF, clock skew 20.1 ps, port skew 12.2 ps.

3. Hold margin
==============

``make hold-drift`` times the hold slack at FF of every register input on
the repair stage's database with its placement estimate, on the global-route
stage's database with its global-route estimate, and on the routed database
with extracted parasitics, and compares the inputs that a stage left under
a window. On C0:

.. code-block:: text

   hold_drift: repair stage to the routed database
   hold_drift: 21431 inputs in both, 8748 under 30 ps at the earlier stage
   hold_drift: move (ps) worst -9.03, 0.1% -4.22, 1% -1.85, median 0.16, 99% 18.32
   hold_drift: 21431 inputs in both, 731 under 20 ps at the earlier stage
   hold_drift: move (ps) worst -4.46, 0.1% -4.46, 1% -2.14, median 0.31, 99% 25.85
   hold_drift: global_route stage to the routed database
   hold_drift: 21431 inputs in both, 8475 under 30 ps at the earlier stage
   hold_drift: move (ps) worst -4.39, 0.1% -2.91, 1% -1.57, median 0.18, 99% 6.05
   hold_drift: 21431 inputs in both, 478 under 20 ps at the earlier stage
   hold_drift: move (ps) worst -1.91, 0.1% -1.91, 1% -1.37, median 0.10, 99% 1.91

The falls do not grow as slack shrinks. The largest come from long scan
links (-9.0 ps at 29.7 ps of slack). Among the inputs that a stage left under
20 ps the worst fall is 4.5 ps, so a margin of 7 ps covers it with 2.5 ps to
spare, on top of the 8 ps of uncertainty and the 5% derates, which stay.
The check fails when the worst fall under 20 ps exceeds the margin, and it
does fail with a margin of 1 ps (``make fault-hold-drift``). On r10, with
the old chains and the 10 ps margin, the worst fall under 20 ps from the
repair stage was 4.7 ps.

4. Functional hold cells after the fixes
========================================

``make hold-causes`` on C0, with its margin of 7 ps:

.. list-table:: Functional hold cells of trial C0 by path group and cause
   :header-rows: 1

   * - Path group
     - Clock skew
     - Derate spread at FF
     - Short path
     - Met at the tree
     - Cells
   * - Macro inputs
     - 0
     - 20
     - 0
     - 129
     - 149
   * - Control
     - 0
     - 0
     - 0
     - 120
     - 120
   * - Port inputs
     - 5
     - 20
     - 72
     - 11
     - 108
   * - Coverage partial sums
     - 0
     - 0
     - 0
     - 31
     - 31

The remaining port-input cells top up inputs whose setup slack allowed
fewer delay cells than their hold slack asked for, and the macro-input and
control cells serve paths that met the margin on the clock-tree database
and missed it after setup repair had sized and rebuilt them. No path group
is slice to slice: the slice registers of one stage feed the next through
the interpolation or compare logic, which is long enough.

5. Not run
==========

The trials ran no sign-off except the timing groups on C0, and no bench,
equivalence or DRC. The whole sign-off follows in the run that records the
release figures.
