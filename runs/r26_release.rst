=====================================================
r26: release 1.5
=====================================================

1. Run
======

Run r26 is ``make signoff`` at 8 threads in a clean clone of 458c907 with
an empty build folder and the default options, so the sign-off ran with
the release bars and the record of run r25. The machine ran the CI entry
point on another clone (8 minutes) during the sign-off and
nothing else. The run took 47 minutes, of which the timing audit took 29.

2. Results
==========

The sign-off passed with the release bars and its record compared, and
every step after it passed.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1767 s
   PASS  clocks       10 of 10 items passed, 1767 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 155 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS milos_rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   bench-width-2: lint at width 2 clean
   workload_windows_fixed: 60 triangles, 480 quads in 481 cycles, worst window of 100 cycles holds 99 from cycle 3102
   workload_windows_random: 300 triangles, 3813 quads in 3814 cycles, worst window of 100 cycles holds 99 from cycle 3999
   scan_en        setup       4708.9     4708.9        0.0
   scan_en        hold           3.4        3.4        0.0
   setup_gap: pass, the cover of 5.00 ps holds the worst fall of 0.31 ps (sign-off)

The report carries the release flag and leaves nothing out. The final DEF
has sha256 a7f22e3e266096ac125bde5ce06c284b6dfb0d7f8c49b0857b3f74be56f06b1c,
equal to that of runs r22, r24 and r25, and the record check found every
figure equal to run r25's. Every figure of run r25 therefore stands for the
release. The RTL of 458c907 differs from that of r25 only in the width-2
branches of the scanner (finding R51), and the rtl check proved it equal
to the final netlist except for the same 247 of 32,910 compare points on
random cycles. The project's own checks on the final layout passed: scan
shift, reset from X, slices, clock measurement with the lead's windows,
floorplan, latency with the credit checker, flavours, cell kinds, hold
causes, hold drift, port cells, the bench at ``COVERAGE_WIDTH`` = 2 with
its lint, the views with their read-back and the ``scan_en`` demand of
``shift``, and the setup gap.

3. Not run
==========

DRC ran on 40 of the die's 200 windows. The fault targets of the project's
own checks were not run on this clone. They ran on the record run's clone,
with ``make fault-equivalence`` the listed miss (run r25, section 3).
