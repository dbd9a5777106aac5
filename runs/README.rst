=================
Milos-RAST runs
=================

1. Runs
=======

Each run that decided something is recorded beside this file, failed runs
too. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
27 ps of setup uncertainty. Until the clock tree is built the clock is
ideal, and hold is then read at SS only as a sanity figure, since it is
signed off at FF.

The table below gives the figures of each recorded run. A dash marks a
figure of a stage that the run did not reach.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r00_synthesis_settings
     - 9d57233
     - synthesis
     - -207 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 7,816
   * - r01_first_full_synthesis, width 4
     - 9d57233
     - global placement
     - -201.0
     - -286.9
     - -8.2
     - \-
     - \-
     - 8,939
   * - r01_first_full_synthesis, width 2
     - 9d57233
     - global placement
     - -148.3
     - -245.7
     - -9.6
     - \-
     - \-
     - 8,624
   * - r02_back_half_timing, before
     - 80489c8
     - global placement
     - -177.8
     - -149.9
     - \-
     - \-
     - \-
     - 9,041
   * - r02_back_half_timing, after
     - 066e8e7
     - global placement
     - -50.6
     - -2.3
     - -9.5
     - \-
     - \-
     - 8,615
   * - r03_front_half_timing, committed
     - 6f753b8
     - global placement
     - -29.3
     - -0.4
     - -10.0
     - \-
     - \-
     - 8,065
   * - r04_depth_issue_timing, before
     - 6e11f7c
     - global placement
     - -29.3
     - -0.42
     - -10.0
     - \-
     - \-
     - 8,065
   * - r04_depth_issue_timing, after
     - 789101c
     - global placement
     - -8.0
     - -0.018
     - -9.3
     - \-
     - \-
     - 7,925

2. Records
==========

The records below hold the paths or report lines, the diagnosis, the fix
and the figures before and after.

.. list-table:: Records
   :header-rows: 1

   * - Record
     - Decision
   * - r00_synthesis_settings.rst
     - units kept apart in synthesis, leak price 0.15
   * - r01_first_full_synthesis.rst
     - cell counts by unit for the choice of ``COVERAGE_WIDTH``, first
       placed paths by unit for the RTL
   * - r02_back_half_timing.rst
     - one-compare maxima in the farthest-depth update, D1 sources chosen
       in D0, row writes formed in W
   * - r03_front_half_timing.rst
     - first row read from the context, CV1 and D0 terms formed a cycle
       after setup, 32-bit block edge bound, clock gates on the scanner and
       input registers, synthesis at high effort with a 10% derate
   * - r04_depth_issue_timing.rst
     - D0 terms from queue head registers loaded a cycle ahead, block
       origin alone per queue entry, registered W read selects in hiz,
       fewer setup terms, origin saturated ahead of the quad steps
