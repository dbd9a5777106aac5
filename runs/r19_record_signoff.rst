=====================================================
r19: record sign-off of releases 1.2 and 1.3
=====================================================

1. Run
======

Run r19 is ``make signoff SIGNOFF_OPTIONS=--record THREADS=8`` in a clean
clone of 7021d2e with an empty build folder. It built release 1.2 from the
RTL to GDS, ran its sign-off with ``--record``, its own checks, views and
setup gap, then built the release 1.3 copy, its synthesis and cones, made
the metal-only change on the release 1.2 database, and ran the change's
sign-off with ``--record``, its own checks on the changed layout, its
views, the layer comparison and the setup gap with the 5 ps bar on the
port groups. It took 101 minutes.

The final DEF of release 1.2 equals that of run r16 (sha256
9b4c6484167823d217dd6bdb72428ce60a43d325b10c86dea7c168bfdcad4d61), so the
release 1.2 database was rebuilt bit for bit from the frozen scripts. The
changed DEF has sha256 7de85ce24ec31b99852b60df97eb14ccd984984ec2f5c2cdbfb0904d2c2f254b.

2. Results
==========

Both sign-offs passed, and every step after them.

::

    SIGNOFF PASS milos_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS milos_rast-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    milos_rast-eco: frozen 6 of 6, goals 8 of 8, faults 9 of 9, equiv 6 of 6, rtl 7 of 7, gatesim 24 of 24
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 48

The table below gives the project's checks on each layout.

.. list-table:: Project checks of run r19
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.3
   * - Scan shift, eight chains
     - pass
     - pass
   * - Reset from X, RTL and netlist, 1 and 4 cycles
     - pass
     - pass, first marker after reset known with ``empty`` set
   * - Slices
     - 2,400 registers, worst 0.000 um
     - 2,400 registers, worst 0.000 um
   * - Clock
     - pass
     - pass, port registers within 14.9 ps of the mean at SS
   * - Floorplan and scan targets
     - pass
     - pass
   * - Latency with the credit checker
     - 16 cycles, 0 held
     - 16 cycles, 0 held
   * - SLVT share
     - 7.4%
     - 7.4%
   * - Cell kinds, hold causes, hold drift
     - pass
     - not run, no cell added
   * - Port cells
     - pass
     - pass
   * - Views and read-back
     - pass
     - pass
   * - Layers against release 1.2's GDS
     - \-
     - pass, M2 to M7 and V1 to V6 differ
   * - Setup gap
     - pass, worst fall 0.25 ps
     - pass, worst fall 0.25 ps, every port group 5 ps or more

The records of both configurations are in ``runs/signoff.csv``. Those of
release 1.2 equal run r16's, and those of the change are new.

3. Release 1.3 against release 1.2
==================================

The change touches no path within 90 ps of its limit, so the sign-off's
worst setup and hold slacks, the power, the drop and the clock figures are
those of release 1.2. The port groups move by the loads and the new routes
of the quad_ready and out_free nets, and the wire grows by 527 um.

.. list-table:: Release 1.3 (r19) against release 1.2 (r16)
   :header-rows: 1

   * - Figure
     - r16
     - r19
   * - Setup at SS, ``func`` / ``shift``
     - +17.8 ps / +5.61 ns
     - +17.8 ps / +5.61 ns
   * - Hold at FF
     - +5.8 ps
     - +5.8 ps
   * - Least setup at SS, layout tool
     - 15.0 ps
     - 14.2 ps
   * - ``quad_ready`` and east outputs, views at SS
     - +89.6 ps, +166.0 ps
     - +80.4 ps, +174.1 ps
   * - Placed cells; frozen figures
     - 68,945
     - 68,945; 0 added, removed, moved, resized; 48 nets rerouted
   * - Wire, vias
     - 493,015 um, 728,123
     - 493,542 um, 728,390
   * - Power (estimate), drop on VDD (estimate)
     - 70.3 mW, 1.65%
     - 70.3 mW, 1.65%
   * - Synthesized cells of the reference netlist
     - 59,586
     - 58,692

4. Not run
==========

DRC ran on 40 of the die's 200 windows, as in every run. ``make
hold-causes``, ``make hold-drift`` and ``make cell-kinds`` ran on release
1.2 only, since the change adds no cell.
