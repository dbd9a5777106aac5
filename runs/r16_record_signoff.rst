=====================================================
r16: whole sign-off of release 1.2, with the record
=====================================================

1. Run
======

``make signoff SIGNOFF_OPTIONS=--record`` ran in a clean clone of 47125eb
at 8 threads, from an empty build: the flow of run r15's trial 10 with the
guard's session after the ECO, the whole sign-off with the record, the
project's own checks and the hand-off views, 57 minutes. The flow reproduced
trial 10 stage for stage up to the ECO (repair +16.7 ps, global route
+10.4 ps with no overflow, detailed route +13.1 ps). The sign-off passed:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 2336 s
   PASS  sdc          20 of 20 items passed, 2337 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_quad_rate_pct=100 bench_cycles=3091 bench_first_quad_latency=16 synth_cells=59586 die_area_um2=18896 core_area_um2=18270 cell_area_um2=10021 wire_length_um=4.9301e+05 power_mw=70.315 period_ns=0.8888 setup_slack_ns=0.017808 hold_slack_ns=0.005821 timed_endpoints=43010 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS milos_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (scan shift, reset from X, slices, clock
measurement, floorplan, strict latency, flavours, cell kinds, hold causes,
hold drift, port cells) and so did the views' read-back. The last step,
``make setup-gap``, failed because the Makefile expanded the path of the
sign-off's slack table before the sign-off folder was named, and read
``/milos_rast/timing/func/SS/sta.tsv``. The path was fixed (435863d), and
the check then passed on the same clone and sign-off run:

.. code-block:: text

   setup_gap: 21505 endpoints in both, 2699 under 30 ps in the layout tool
   setup_gap: sign-off minus layout tool (ps) worst -0.25, 0.1% 0.01, 1% 1.96, median 7.68, 99% 21.86
   setup_gap: least slack 15.00 ps in the layout tool, 17.81 ps in the sign-off
   setup_gap: pass, the cover of 5.00 ps holds the worst fall of 0.25 ps (sign-off)

So ``make signoff`` as a whole did not pass at 47125eb. Its record
(``runs/signoff.csv``) is the one that the release run r17 compares with.

2. Flow
=======

.. code-block:: text

   inputs: 196 delay cells at 196 inputs
   ports: 77 port buffers inserted
   vt_recovery: 8 cells took a faster flavour for the guard, setup at SS 13.1 to 15.4 ps
   vt_recovery: 1203 cells on the paths of 195 inputs and 66 outputs keep their flavour
   eco: hold18407 on scan_in[3] can go, 10.8 ps of hold left at FF
   eco: setup at SS 15.0 to 13.7 ps, hold at FF 7.5 to 7.5 ps
   vt_recovery: 3 cells took a faster flavour for the guard, setup at SS 13.7 to 15.0 ps
   port_cells: 196 delay cells at 196 inputs, 0 hold cells and 77 port buffers on the port nets
   hold_drift: move (ps) worst -6.68, 0.1% -4.28, 1% -2.53, median 0.37, 99% 9.11
   hold_drift: pass, the margin of 7.00 ps covers the worst fall

3. Figures against r13
======================

.. list-table:: Run r16 against run r13
   :header-rows: 1

   * - Figure
     - r13
     - r16
   * - Setup slack at SS, ``func`` and ``shift``
     - +3.4 ps, +5.48 ns
     - +17.8 ps, +5.61 ns
   * - Least port group setup at SS in the views
     - +1.2 ps (``quad_ready``)
     - +89.6 ps (``quad_ready``)
   * - Hold slack at FF
     - +8.9 ps
     - +5.8 ps (a macro's write data input)
   * - Placed cells
     - 69,586
     - 68,945
   * - Hold cells, on scan links and functional
     - 12 and 408
     - 15 and 177
   * - Input delay cells, port buffers
     - 387, 73
     - 196, 77
   * - SLVT share
     - 5.2%
     - 7.4%
   * - Workload power (estimate)
     - 70.4 mW
     - 70.3 mW
   * - Cell area, wire length
     - 10,096.1 um2, 498,253 um
     - 10,021.2 um2, 493,015 um
   * - Clock skew, port skew at FF
     - 20.1 ps, 12.2 ps
     - 30.0 ps, 16.8 ps
   * - Static drop on VDD and VSS (estimate)
     - 1.64%, 1.32%
     - 1.65%, 1.31%

The views' read-back of the same run, with flat timing of the routed block
beside each timing model:

.. code-block:: text

   port group     check         flat      model difference
   west inputs    setup        139.5      139.8        0.3
   tri_ready      setup        266.8      265.8       -1.0
   east outputs   setup        166.0      165.0       -1.0
   quad_ready     setup         89.6       90.1        0.5
   south inputs   setup        133.9      134.3        0.5
   scan_out       setup        150.5      149.7       -0.8
   west inputs    hold          14.2       13.8       -0.4
   quad_ready     hold          15.4       15.0       -0.4
   south inputs   hold          11.8       11.3       -0.4

4. Faults
=========

The checks added in release 1.2 were seen to fail on bad inputs on this
clone: ``make fault-setup-gap`` (every layout slack raised by 50 ps: a fall
of 50.25 ps against the cover of 5 ps), ``make fault-port-cells`` (a hold
buffer put at the ``quad_ready`` pin: 30.1 ps of hold through it and 15.2 ps
of delay), after its recipe was mended (0e616f1), ``make fault-clock-lead``
(12 of 12 moved macro clock pins late of the FF window of -38 to -3 ps),
``make fault-vt-recovery`` and ``make fault-hold-drift``.
