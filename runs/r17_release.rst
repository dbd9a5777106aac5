=====================================================
r17: release run of release 1.2
=====================================================

1. Run
======

``make signoff`` ran in a clean clone of 1b1bb2d at 8 threads, from an
empty build: the flow, the whole sign-off with the release bars and the
record of run r16 compared, the project's own checks, the hand-off views
and the setup gap, 56 minutes (3,361 s), ending with exit status 0. The final DEF equals that of run r16
(sha256 9b4c6484...), since the commits between 47125eb and 1b1bb2d change
the Makefile's path of the sign-off's slack table, the record and the
documents only.

.. code-block:: text

   PASS  sdc          20 of 20 items passed, 2458 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_quad_rate_pct=100 bench_cycles=3091 bench_first_quad_latency=16 synth_cells=59586 die_area_um2=18896 core_area_um2=18270 cell_area_um2=10021 wire_length_um=4.9301e+05 power_mw=70.315 period_ns=0.8888 setup_slack_ns=0.017808 hold_slack_ns=0.005821 timed_endpoints=43010 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS milos_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report states ``"release": true`` and leaves nothing out. Every figure
equals that of run r16.

2. Checks
=========

Every own check, the views' read-back and the setup gap passed:

.. code-block:: text

   scan_shift: PASS  8 chains, 2940 shift cycles, pattern of 1630 bits
   clock_skew: pass
   check_floorplan: pass
   BENCH PASS
   hold_drift: pass, the margin of 7.00 ps covers the worst fall
   port_cells: pass, no delay or hold cell at a port could go and every delayed input keeps 100 ps of setup
   tolerance 4 ps, pass
   setup_gap: pass, the cover of 5.00 ps holds the worst fall of 0.25 ps (sign-off)

3. Faults
=========

``make check-faults`` passed on the clone of run r16 with the Makefile and
port cell report of 0e616f1, whose changes touch the fault recipes only:
every flow fault, the floorplan, slice, equivalence, clock, macro lead,
flavour, recovery and port cell faults failed their checks as they must.
The setup gap and hold drift faults ran there too (``runs/r16_record_signoff.rst``).
They were not run again on this clone.
