=====================================================
r25: whole sign-off of release 1.5, with the record
=====================================================

1. Run
======

``make signoff SIGNOFF_OPTIONS=--record`` ran in a clean clone of f762d35
at 8 threads, from an empty build: the flow to the GDS, the whole sign-off
with the record, the project's own checks, the hand-off views and the setup
gap, 43 minutes in all, of which the timing audit behind the clock,
constraint and exception checks took 28.

Release 1.5 changes three things against release 1.4, and none of them
changes the layout at ``COVERAGE_WIDTH`` = 4.

* The scanner at ``COVERAGE_WIDTH`` = 2 tests each half block over its own
  sample extent and against the box (4caef62). At width 4 synthesis gives
  a netlist byte for byte equal to that of release 1.4.
* ``shift`` leaves ``scan_en`` free against its 4.0 ns budget, so the mode
  times ``scan_en`` to every scan flop's enable and every clock gate's test
  enable (f762d35). Before, both modes held it constant and no path
  started at it.
* The latency run fails on any isolated triangle over 16 cycles, and the
  workload run holds the quad rate in every window of 100 cycles on two
  more streams (9fb6d71).

The flow rebuilt release 1.4's final DEF bit for bit (sha256
a7f22e3e266096ac125bde5ce06c284b6dfb0d7f8c49b0857b3f74be56f06b1c, as in
runs r22 and r24). The sign-off passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1669 s
   PASS  clocks       10 of 10 items passed, 1670 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 134 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_quad_rate_pct=100 bench_cycles=3091 bench_workload_end_ns=2578 bench_first_quad_latency=16 synth_cells=61889 die_area_um2=18896 core_area_um2=18270 cell_area_um2=10141 wire_length_um=4.9384e+05 power_mw=75.057 period_ns=0.8333 setup_slack_ns=0.01605 hold_slack_ns=0.002213 timed_endpoints=53587 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS milos_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rtl check proved the RTL of release 1.5 equal to the final netlist,
which is release 1.4's, except for 247 of its 32,910 compare points, which
rest on 20,000 random cycles (1,074 in run r22). The ten planted faults
each failed the bench, the new one (``no_pairs``, the scanner without its
pairs) on the latency run.

2. Scan enable in shift
=======================

The views time ``shift`` with the block's constraints and with the
hand-off constraints, and the ``scan_en`` group must now be timed at both
corners:

.. code-block:: text

   views: shift hand-off SDC against the block's, setup at SS and hold at FF
   scan_en        setup       4708.9     4708.9        0.0
   scan_en        hold           3.4        3.4        0.0
   sdc_check: pass within 1 ps

The sign-off's worst hold in ``shift`` at FF is +2.2 ps, from ``scan_en``
through the port buffer and one repeater to the scan enable of the spare
flop ``spare_31_sdfh_0``. A search of the same timing (the sign-off's
database, parasitics and ``shift`` constraints at FF) found no other
endpoint of ``scan_en`` under 20 ps of hold. The flow repairs hold in
``func`` only, where ``scan_en`` is held low, so these paths were never
repaired. The slack is met, and the layout was left as it is.

3. Own checks
=============

Every own check passed on the final layout, with the figures of run r22:
scan shift through the eight chains, reset from X, slices (2,400 registers
at 0.000 um), the clock measurement with the lead's windows, the floorplan,
the latency run with the queue credit checker (128 triangles, no hold),
flavours (5.4% SLVT), cell kinds, hold causes, hold drift (4.51 ps in
hand), port cells, the views with their read-back (the model within 2.6 ps
of flat timing) and the setup gap (worst fall 0.31 ps).

``make check-faults`` ran on this clone after the run (211 s). Every fault
target failed its damaged input as it must, and ``make fault-equivalence``
stayed the listed miss of run r22: the checker ended INCONCLUSIVE (exit 2)
on the netlist with the swapped gate, where the target asks for exit 1.
``make fault-views`` (with the new demand that ``shift`` time ``scan_en``,
which fails on the ``func`` tables), ``fault-scan-shift``,
``fault-reset-x``, ``fault-cell-kinds``, ``fault-hold-drift``,
``fault-setup-gap`` and ``fault-queue-credit`` then passed on the same
clone (66 s).

4. Before and after
===================

.. list-table:: Release 1.4 (run r24) against this run
   :header-rows: 1

   * - Figure
     - r24
     - r25
   * - Final DEF
     - a7f22e3e...
     - a7f22e3e..., equal
   * - Setup at SS, ``func``, ``shift``
     - +16.1 ps, +5.63 ns
     - +16.1 ps, +4.73 ns (from ``scan_en``)
   * - Hold at FF, ``func``, ``shift``
     - +6.8 ps, +6.8 ps
     - +6.8 ps, +2.2 ps (``scan_en`` to a spare flop)
   * - ``scan_en`` in ``shift``, flat timing of the views
     - no timed path
     - setup +4,708.9 ps at SS, hold +3.4 ps at FF
   * - Timed endpoints, exceptions
     - 43,014, 2
     - 53,587, 1 (the case analysis of ``shift`` is gone)
   * - Power in the workload (estimate)
     - 74.9 mW, whole run
     - 75.1 mW, 0 to 2,578 ns of the run
   * - Bench at ``COVERAGE_WIDTH`` = 2, worst window of 100 cycles, fixed
       stream
     - 79 quads (601 cycles for 480 quads)
     - 99 quads (481 cycles)
   * - Planted faults failing the bench
     - 9 of 9 (the pairs fault passed the bench)
     - 10 of 10

5. Not run
==========

DRC ran on 40 of the die's 200 windows. The kit has no antenna rules and no
LVS deck with device extraction. The latency run at ``COVERAGE_WIDTH`` = 2 is
left out of ``make bench-width-2``, since only width 4 meets the bound.
