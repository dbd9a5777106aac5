=====================================================
r14: release 1.1, make signoff from a clean clone
=====================================================

1. Run
======

Release 1.1 is commit 22d8068, which holds the record of run r13. In a
clean clone of it, with an empty build folder, ``make signoff`` ran at 8
threads with its default options: the flow from synthesis to GDS, the whole
sign-off with the release bars (``signoff run signoff/milos_rast.toml
--release``), the project's own checks on the final views and the hand-off
views with their read-back. It took 53 minutes and ended with status 0. The
final DEF equals that of run r13 (sha256 56704f66...).

2. Results
==========

The sign-off's last lines:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_quad_rate_pct=100 bench_cycles=3091 bench_first_quad_latency=16
     synth_cells=59352 die_area_um2=18896 core_area_um2=18270 cell_area_um2=10096
     wire_length_um=4.9825e+05 power_mw=70.36 period_ns=0.8888
     setup_slack_ns=0.003391 hold_slack_ns=0.0089 timed_endpoints=43010
     exceptions=2 excepted_endpoints=0
   SIGNOFF PASS milos_rast: 29 passed; not applicable: frozen, antenna, rebuilt,
     levels, faults

The report gives the verdict with the release flag and nothing left out
(``"release": true``, ``"not_run": []``). The record compares 17 figures
with run r13 within its tolerance. The own checks passed (scan shift through
8 chains, reset from X, slice measurement, clock measurement, floorplan
check, strict latency, Vt mix, cell kinds, hold causes, hold drift), and the
views were built and read back (``sdc_check: pass within 1 ps`` in both
modes, ``lef_readback: pass``, ``model_check: pass within 4 ps``). Every
figure equals run r13's, which the README and the release notes give
against release 1.0.

3. Not run
==========

The fault targets ran on the build of r13, not here. The limits of the
sign-off listed in the release notes apply unchanged.
