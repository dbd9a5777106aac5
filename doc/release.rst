==========================
Milos-RAST release 1.0
==========================

1. Release
==========

Release 1.0 of the Milos-RAST fine rasterizer is commit 4c9ed5b. From
a clean checkout of that commit, ``make signoff`` rebuilds the block from the
RTL to GDS, runs the whole sign-off with the release bars, under which
nothing may be open, runs the project's own checks on the final views, and
builds and reads back the hand-off views. Its sign-off is run r11, and it
compares the figures with the record of run r10 (``runs/signoff.csv``).

The release holds the items below.

.. list-table:: Contents of release 1.0
   :header-rows: 1

   * - Item
     - State
   * - RTL
     - frozen at 6dc23bc, ``COVERAGE_WIDTH`` = 4, with the scanner's pairs
   * - Outline
     - die 194.400 x 97.200 um (18,895.7 um2), core 192.240 x 95.040 um,
       fixed at the freeze of 6dc23bc and held as a locked goal
   * - Layout
     - six depth macros in three columns, slice placement of 2,400
       datapath registers, 62 spare-cell clusters, eight scan chains,
       routed on M2 to M7 with power on M8 and M9
   * - Hand-off views
     - GDS, LEF abstract, Liberty timing models and SPEF at SS and FF, the
       final netlist and DEF, and stand-alone SDC for ``func`` and
       ``shift``, all built by ``make views`` from the final database
       (Milos-RAST integration notes, section 7)
   * - Documents
     - block specification, interface specification, integration notes,
       design review (R1 to R20), protocol model check, testbench notes,
       run records r00 to r11

2. Sign-off
===========

The runs below signed the release off.

.. list-table:: Runs behind release 1.0
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - r10
     - 218ee08
     - ``make signoff`` in a clean clone (flow, own checks, views), then
       ``signoff run signoff/milos_rast.toml --record``, both modes at SS,
       TT and FF
     - SIGNOFF PASS, 28 passed, record written
   * - r11
     - 4c9ed5b
     - ``make signoff`` in a clean clone: flow from an empty build,
       ``signoff run signoff/milos_rast.toml --release``, own checks, views
     - SIGNOFF PASS, 29 passed with the record compared, own checks and view read-back pass

The CI entry point (``.ci/run``, which runs ``make ci``) passed on a clean
clone of d1e5a7d with an empty HOME in 5 minutes 50 seconds. Later commits
change documents only.

The main figures of run r10 are setup +15.9 ps at SS, hold +8.7 ps at FF,
19.3 ps of clock skew, 1.65% static drop on VDD and 1.32% on VSS, 0 router
and DRC violations, LVS pass, 100% line and branch coverage, 30 of 30 and
20 of 20 mutants caught, a first-quad latency of 16 cycles and a quad rate
of 100%. The README gives every target against its figure.

The project's own checks passed on the final views of both runs: a pattern
through all eight scan chains, the control outputs known after a reset from
X, every scripted register on its site, the clock skew and insertion at the
registers, port registers and macro clock pins, the floorplan and scan
targets, the strict latency run with the queue-credit checker, the Vt mix,
the cell count by kind, and the read-back of the views.

3. Not run and estimates
========================

The figures below rest on estimates or on checks that do not cover
everything.

.. list-table:: Limits of the sign-off of release 1.0
   :header-rows: 1

   * - Item
     - Limit
   * - Depth macros
     - The kit gives the ``fakeregfile_64x64`` macro as an abstract LEF and
       a typical-only Liberty view. Timing through the macros, their power,
       the block's total power and supply current and the static drop at
       the macros are estimates. The GDS holds no layout for the macros,
       and DRC and LVS do not see inside them.
   * - DRC
     - The deck ran on 40 of the die's 200 windows that it samples, and
       markers in 14 rules that stock blocks break too are not judged.
   * - Antennas
     - The kit's LEFs give no antenna rules, so the antenna check had
       nothing to judge.
   * - LVS
     - The kit has no LVS deck. The sign-off traced the GDS's metal and vias
       to the cells' pins and extracted no device.
   * - Equivalence with the RTL
     - 1,207 of 32,924 compare points rest on 20,000 random cycles, not on
       a proof. Scan mode is compared only with ``scan_en`` low, and the
       scan chains are covered by the project's own shift simulation.
   * - Latency
     - The bound of 16 cycles rests on a search of 1.8 million thin
       needles, not on a closed-form proof. The worst needles found are
       fixed cases of the latency run.
   * - Power
     - The activity comes from a simulation without cell delays, so glitch
       power is left out.
   * - Hand-off constraints
     - The resolved budgets are exact for setup at SS and hold at FF. At
       the other corner each figure is off by the change of insertion
       delay.

4. Open items
=============

No item is open. ``signoff/pending`` does not exist, and the release bars
would fail on any open item.

The work below is planned after the release and does not change the
function.

.. list-table:: Planned work
   :header-rows: 1

   * - Item
     - Reason
   * - Scan chains stitched again after the clock tree
     - 2,364 of the 4,180 hold cells sit on scan links between flops on
       different clock leaves (block specification, section 9.10).
   * - Random stimulus of the testbench
     - Built in Verilator, the testbench's drive task draws random bits
       even where the branch that uses them is not taken, so a change of
       timing shifts the later random stimulus, and Verilator and the
       project's simulator run different stimulus. Holding the draw in a
       variable ahead of the branch would end this, and would change every
       run's stimulus and figures.
