=============================
r05: outline at RTL freeze
=============================

1. Run
======

With the RTL frozen, ``make floorplan`` was run from a clean checkout of
f57c0ef. The floorplan script sized the die from the synthesized cells and
the six depth macros at 54% of the core, twice as wide as it is tall, with
four rows of margin. That die is now fixed in ``floorplan(die)`` of
flow/settings.tcl, so later netlists no longer move the outline.

.. code-block:: text

   outline: die 180.360 x 90.180 um, core 178.200 x 88.020 um
   outline: cells 7038.1 um2, macros 1404.5 um2, utilization 0.538

2. Outline
==========

The frozen outline and the areas it was sized from are given below. The
height is rounded up to a pair of rows, which puts the starting
utilization a little under the planned 54%.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - Die, width x height
     - 180.360 x 90.180 um (16,265 um2)
   * - Core, width x height
     - 178.200 x 88.020 um (15,685 um2)
   * - Standard cells after the scan swap
     - 7,038.1 um2
   * - Depth macros (6 x 8.36 x 28 um)
     - 1,404.5 um2
   * - Starting utilization, cells and macros over the core
     - 53.8%
   * - Starting utilization from the synthesized units
     - 53.6% (the floorplan check)

The floorplan check reads the synthesized cell area by unit, before the
scan swap, so it gives 53.6%. Both lie within the check's 1.5 points of
the plan.

3. Not checked
==============

The macro area is that of the abstract LEF. The utilization after the tree,
repair and fill is given in the routed record.
