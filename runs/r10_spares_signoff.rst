=====================================================
r10: spare cells, hand-off views, whole sign-off
=====================================================

1. Cause
========

The block signed off in run r09 without spare cells, so a functional fix
after release would have needed new base layers. The outline of r09 has
since become a locked goal on the die area, the review of the scanner's
pairs asked for a queue-credit check (R17), and ``make signoff`` did not yet
build the hand-off views.

2. Fix
======

A script creates spare-cell clusters after global placement and before the
scan chains are stitched (Milos-RAST block specification, section 8.7): 62
clusters of two inverters, two buffers, two NAND2, two NOR2 and one scan
flop, each with its own tie cell, on a 17.5 um grid over every region and
one in each depth channel. The spare flops are in the chains and on the
root clock. Equivalence of the placed netlist, the floorplan and scan check,
the slice measurement and the whole sign-off needed no allowance for them.

The first flow with spares stopped before detailed routing with two
overflowing gcell edges at the first coverage register columns (x = 63.3
and 71.3 um, y = 73 um). The global-route log showed that the last,
incremental route had stored no congestion marker, and that the report
held the two markers of the first route's fifth round. A full route on the
same placement in a scratch session also ended at 0 in its final table,
with the same stale report. The overflow count now destroys the router's
old markers before the last route, and the route of the same placement
reads 0.

``make signoff`` builds the hand-off views after the checks and reads them
back, and runs the sign-off with the release bars. The sign-off command
refuses ``--release`` together with ``--record``, so r10 is the recording
run, in a clone of 218ee08, and the release run follows on the commit that
holds its record.

3. Results
==========

The whole sign-off ran in a clean clone of 218ee08 at 8 threads after
``make signoff`` had built the layout there (6 minutes from an empty build;
its DEF equals the working tree's, sha256 db50c0a7...). The run took 24
minutes. Its last lines are below.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_quad_rate_pct=100 bench_cycles=3091 bench_first_quad_latency=16
     synth_cells=59352 die_area_um2=18896 core_area_um2=18270 cell_area_um2=10355
     wire_length_um=5.0093e+05 power_mw=71.455 period_ns=0.8888
     setup_slack_ns=0.015888 hold_slack_ns=0.008741 timed_endpoints=43010
     exceptions=2 excepted_endpoints=0
   SIGNOFF PASS milos_rast: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The goals item reads ``die_area_um2: 18896 (at most 18896)``. In the same
clone the project's own checks passed on the final views (scan shift through
8 chains of 1,309 and 1,310, reset from X, slice measurement, clock
measurement, floorplan check, strict latency with the credit checker, Vt
mix, cell kinds), and the hand-off views were built and read back
(``sdc_check: pass within 1 ps`` in both modes, ``lef_readback: pass``,
``model_check: pass within 4 ps``).

The figures against r09 are given below.

.. list-table:: Run r09 against run r10
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup slack, func at SS
     - +18.2 ps
     - +15.9 ps
   * - Hold slack, FF
     - +8.2 ps
     - +8.7 ps
   * - Clock skew, port skew, insertion at SS
     - 18.3, 5.9, 225 ps
     - 19.3 ps, 5.1 ps at SS and 12.3 ps at FF, 238 ps
   * - Static drop, VDD and VSS
     - 1.65% and 1.32%
     - 1.65% and 1.32%
   * - Worst slew at SS
     - 0.291 ns
     - 0.296 ns
   * - Placed cells, taps and fill aside
     - 72,370
     - 72,923, of which 620 spare and spare tie cells
   * - Cell area
     - 10,322.6 um2
     - 10,354.7 um2
   * - Wire, vias
     - 493,279 um, 721,558
     - 500,930 um, 739,902
   * - SLVT share
     - 25.2%
     - 22.3%
   * - Power in the workload
     - 71.9 mW
     - 71.5 mW (46.3 mW in the macros, estimate)
   * - Router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Hold cells, of which on scan links
     - not counted
     - 4,180, 2,364

The final netlist holds the cells below by the step that made them
(``make cell-kinds`` on the views of r10). Taps, fill and the macros are left
out.

.. list-table:: Placed cells by kind, run r10
   :header-rows: 1

   * - Kind
     - Cells
   * - Logic from synthesis (3,205 of 59,350 removed or replaced by repair)
     - 56,145
   * - Electrical repair at placement
     - 5,740
   * - Clock tree buffers
     - 547
   * - Setup repair, restructured gates
     - 3,104
   * - Setup and slew repair, buffers
     - 2,106
   * - Hold cells
     - 4,180
   * - Port buffers
     - 76
   * - Tie cells
     - 405
   * - Spare cells and their tie cells
     - 558 and 62
   * - Total
     - 72,923

Of the hold cells, 2,364 sit on scan links and 1,816 on functional paths.
Only 17 of the 5,338 links within one clock leaf need a hold cell, against
2,117 of the 5,128 links between leaves, because the chains are stitched
before the clock tree groups the flops into leaves. The chain order at FF,
with 8 ps of uncertainty and the repair's 10 ps margin, sets the count, and
stitching the chains again after the tree would remove most of these cells.

4. Not checked
==============

The DRC deck ran on 40 of the die's 200 windows, the kit has no antenna
rules, and the rtl check rests 1,207 of 32,924 compare points on random
cycles. The macro timing and power come from the abstract, typical-only
views and are estimates.
