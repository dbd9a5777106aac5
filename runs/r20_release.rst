=====================================================
r20: release 1.3
=====================================================

1. Run
======

Run r20 is ``make signoff THREADS=8`` in a clean clone of e67e67c with
an empty build folder and the default options, so both sign-offs ran with
the release bars and compared their figures with the records of run r19.
It took 102 minutes.

2. Results
==========

Both sign-offs passed with the release bars and their records compared,
and every step after them passed.

::

    SIGNOFF PASS milos_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS milos_rast-eco: 31 passed; not applicable: antenna, rebuilt, levels
    record 17 of 17 (each), frozen 6 of 6, goals 8 of 8, faults 9 of 9 (change)
    setup_gap: every port group keeps 5.00 ps or more in the views
    gds_layers: layers that differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

Both reports carry the release flag and leave nothing out. The final DEF of
release 1.2 has sha256 9b4c6484167823d217dd6bdb72428ce60a43d325b10c86dea7c168bfdcad4d61
and the changed DEF 7de85ce24ec31b99852b60df97eb14ccd984984ec2f5c2cdbfb0904d2c2f254b,
both equal to those of run r19, so every figure of run r19 stands for the
release. The project's own checks on both layouts gave the results of run
r19: scan shift, reset from X, slices, clock, floorplan, latency with the
credit checker, flavours, port cells, the views with their read-back, the
layers and the setup gap, and on release 1.2 also the cell kinds, hold
causes and hold drift.

3. Not run
==========

DRC ran on 40 of the die's 200 windows in each sign-off. The checks of the
repair stages were not run on the change, which adds no cell.
