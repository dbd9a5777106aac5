=====================================================
r24: release 1.4
=====================================================

1. Run
======

Run r24 is ``make signoff`` at 8 threads in a clean clone of 1a91eb0 with
an empty build folder and the default options, so the sign-off ran with
the release bars, the tripled time-outs of cd55b18 and the record of run
r22. No other run used the machine. It took 115 minutes: 28 minutes of
flow to the GDS, 84 minutes of sign-off and 4 minutes of own checks, views
and setup gap.

2. Results
==========

The sign-off passed with the release bars and its record compared, and
every step after it passed.

::

    SIGNOFF PASS milos_rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  exceptions   3 of 3 items passed, 4749 s
    PASS  clocks       10 of 10 items passed, 4750 s
    PASS  constrained  19 of 19 items passed, 4750 s
    PASS  sdc          20 of 20 items passed, 4751 s
    PASS  faults       9 of 9 items passed, 277 s
    PASS  record       17 of 17 items passed, 0 s
    tolerance 4 ps, pass
    setup_gap: every port group keeps 5.00 ps or more in the views
    setup_gap: pass, the cover of 5.00 ps holds the worst fall of 0.31 ps (sign-off)

The report carries the release flag and leaves nothing out. The final DEF
has sha256 a7f22e3e266096ac125bde5ce06c284b6dfb0d7f8c49b0857b3f74be56f06b1c,
equal to that of runs r22 and r23, and the record check found every
figure equal to run r22's, the three figures of the timing audit among
them (43,014 timed endpoints, 2 exceptions, 0 excepted endpoints). Every
figure of run r22 therefore stands for the release. The project's own
checks on the final layout passed: scan shift, reset from X with the
marker check, slices, clock measurement with the lead's windows,
floorplan, strict latency with the credit checker, flavours, cell kinds,
hold causes, hold drift, port cells, the views with their read-back and
the setup gap.

The timing audit behind the clock, constraint and exception checks took
79 minutes on the idle machine, against 61 minutes in run r22, so it would
have passed its former time-out of 60 minutes in neither run r23 nor this
one. Its time-out is now 180 minutes.

3. Not run
==========

DRC ran on 40 of the die's 200 windows. The fault targets of the project's
own checks (``make check-faults``) were not run on this clone. They ran on
the record run's clone, with ``make fault-equivalence`` the listed miss
(run r22, section 4).
