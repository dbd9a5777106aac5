=====================================
r11: release 1.0, make signoff
=====================================

1. Run
======

``make signoff`` ran in a clean clone of 4c9ed5b, the commit that holds the
record of run r10, at 8 threads and with an empty build folder. It built the
block from the RTL to GDS, ran ``signoff run signoff/milos_rast.toml
--release``, which allows nothing open and compares the figures with
``runs/signoff.csv``, then the project's own checks on the final views, and
built and read back the hand-off views. The target ended with status 0 after
31 minutes. The routed DEF equals that of run r10 (sha256 db50c0a7...).

The last lines of the sign-off report are below.

.. code-block:: text

   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_quad_rate_pct=100 bench_cycles=3091 bench_first_quad_latency=16
     synth_cells=59352 die_area_um2=18896 core_area_um2=18270 cell_area_um2=10355
     wire_length_um=5.0093e+05 power_mw=71.455 period_ns=0.8888
     setup_slack_ns=0.015888 hold_slack_ns=0.008741 timed_endpoints=43010
     exceptions=2 excepted_endpoints=0
   SIGNOFF PASS milos_rast: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults

The report's verdict is PASS with the release flag set and no check left out.
The own checks then printed ``scan_shift: PASS``, ``reset_x: PASS`` for the
RTL and the netlist, ``measure_slices: pass``, ``clock_skew: pass``,
``check_floorplan: pass``, ``BENCH PASS`` for the strict latency run, the Vt
mix and the cell count by kind, and the views printed ``sdc_check: pass
within 1 ps`` for both modes, ``lef_readback: pass`` and ``model_check: pass
within 4 ps``.

2. Figures
==========

The figures equal those of run r10. They are compared with run r09 below.

.. list-table:: Run r09 against release run r11
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - Setup slack, func at SS
     - +18.2 ps
     - +15.9 ps
   * - Hold slack, FF
     - +8.2 ps
     - +8.7 ps
   * - Placed cells, taps and fill aside
     - 72,370
     - 72,923
   * - Cell area
     - 10,322.6 um2
     - 10,354.7 um2
   * - Wire length
     - 493,279 um
     - 500,930 um
   * - Power in the workload (estimate)
     - 71.9 mW
     - 71.5 mW
   * - Timed endpoints
     - 42,886
     - 43,010

3. Not checked
==============

As in run r10, the DRC deck sampled 40 of 200 windows, the kit has no
antenna rules, LVS traced metal to the cells' pins without device
extraction, and the macro figures rest on the abstract views.
