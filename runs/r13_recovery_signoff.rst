=====================================================
r13: whole sign-off of the recovered layout
=====================================================

1. Cause
========

Run r12 settled the flow to the routed database: chains stitched again
along the clock tree, the macros' clock leading, delay cells at the inputs
and a hold margin of 7 ps. The routed block then still had 26.3% SLVT cells,
many of them on paths with slack to spare. This run adds the
threshold-voltage recovery after routing and records the sign-off figures
of the result.

2. Fix
======

``flow/vt_recovery.tcl`` runs between detailed routing and the slew ECO
(block specification, section 9.13). It swaps cells to the next slower
flavour, largest setup slack first, in batches that are re-timed at SS and
FF and taken back in halves where a check fails. Its record:

.. code-block:: text

                                          before            after
   SLVT cells                      18282   26.3%     3640    5.2%
   LVT cells                       17232   24.8%    16191   23.3%
   RVT cells                       34072   49.0%    49755   71.5%
   leakage at SS (mW)                     1.8812           1.2143
     standard cells (mW)                  1.1078           0.4409
   setup slack at SS (ps)                  18.93             5.00
   setup slack at FF (ps)                 230.09           215.58
   hold slack at FF (ps)                    8.96             8.95
   hold slack at SS (ps)                   25.24            25.25
   pass 1, SLVT to LVT             14642 of 18282 swapped, 8128 checks, kept 3639 on setup, 1 on slew
   pass 2, LVT to RVT              15683 of 30921 swapped, 26735 checks, kept 15231 on setup, 7 on slew
   pass 3, LVT to RVT                  0 of 7 swapped, 13 checks, kept 7 on slew

The stage took about 10 minutes at 8 threads. The routed and the recovered
DEF differ in 25,111 cell lines, each only in the cell's flavour.
The slew ECO found no pin over its limit.

3. Results
==========

``make signoff SIGNOFF_OPTIONS=--record`` ran in a clean clone of 38fd370
at 8 threads, from an empty build: flow, whole sign-off with the record,
the project's own checks and the hand-off views, 56 minutes. The recovered
DEF of the clone equals the working tree's (sha256 56704f66...). The
sign-off's last lines:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_quad_rate_pct=100 bench_cycles=3091 bench_first_quad_latency=16
     synth_cells=59352 die_area_um2=18896 core_area_um2=18270 cell_area_um2=10096
     wire_length_um=4.9825e+05 power_mw=70.36 period_ns=0.8888
     setup_slack_ns=0.003391 hold_slack_ns=0.0089 timed_endpoints=43010
     exceptions=2 excepted_endpoints=0
   SIGNOFF PASS milos_rast: 28 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults, record

The project's own checks passed on the final views: scan shift through 8
chains of 1,309 and 1,310 in the new order, reset from X, slice measurement
(worst 0.000 um), clock measurement (macros within their window), floorplan
check, strict latency with the credit checker (16 cycles, 0 held), Vt mix,
cell kinds, hold causes and hold drift (worst fall under 20 ps 4.45 ps from
the repair stage, 1.74 ps from the global-route stage, margin 7 ps). The
views were built and read back (``sdc_check: pass within 1 ps`` in both
modes, ``lef_readback: pass``, ``model_check: pass within 4 ps``).

The fault targets of the new and changed checks were run on the same
build, and each check failed as it must: ``make fault-hold-drift`` (a
margin of 1 ps), ``fault-vt-recovery`` (a guard of 1 ns stops the stage
before any swap), ``fault-cell-kinds``, ``fault-clock``,
``fault-scan-shift`` on the chains of the new order (chain 3 with two
stages' inputs exchanged behaves as 1,009 stages), and the clock
measurement with a macro window of -10 to 20 ps.

.. list-table:: Run r10 (release 1.0) against run r13
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - Placed cells, taps, fill and macros aside
     - 72,923
     - 69,586
   * - Hold cells on scan links
     - 2,364
     - 12
   * - Hold cells on functional paths
     - 1,816
     - 408, and 387 delay cells at 196 inputs
   * - Cell area (sign-off)
     - 10,354.7 um2
     - 10,096.1 um2
   * - Wire length
     - 500,930 um
     - 498,253 um
   * - Vias
     - 739,902
     - 726,187
   * - SLVT share
     - 22.3%
     - 5.2%
   * - Standard-cell leakage at TT (sign-off, workload)
     - 0.154 mW
     - 0.057 mW
   * - Power in the workload (estimate)
     - 71.5 mW
     - 70.4 mW
   * - Setup slack, func at SS
     - +15.9 ps
     - +3.4 ps
   * - Setup slack, shift at SS
     - +5.52 ns
     - +5.48 ns
   * - Hold slack at FF, both modes
     - +8.7 ps
     - +8.9 ps
   * - Clock skew, port skew at FF
     - 19.3 ps, 12.3 ps
     - 20.1 ps, 12.2 ps
   * - Static drop, VDD and VSS
     - 1.65%, 1.32%
     - 1.64%, 1.32%
   * - Worst slew at SS
     - 0.296 ns
     - 0.285 ns

4. Notes and what was not run
=============================

The recovery spends setup slack down to its guard on every path with slack
to spare, so setup falls from +15.9 ps to +3.4 ps. The sign-off read the
recovered block 1.6 ps below the layout tool, where before the recovery it
had read it 3.8 to 5.8 ps above. In flat timing of the views, ``quad_ready``
keeps +1.2 ps of setup at SS and the west inputs +7.3 ps, against 56.0 ps
and 46.9 ps in r10. All budgets hold.

The power counts the workload of the locked testbench, whose run and
window are those of r10, since the sign-off configuration sets no window
of its own. The macros' share of it, 46.3 mW, rests on their abstract view
and is an estimate, and so is the total. The leakage of the standard cells
is a small part of the workload's power at TT, so the recovery saved 0.1 mW
of leakage there, and the rest of the 1.1 mW saved against r10 comes from
fewer and slower cells switching.

The mutants and coverage ran as in r10. Equivalence with the RTL rests on
random cycles for 1,175 of 32,917 compare points, and DRC on 40 of 200
windows, as the sign-off's notes say.
