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
