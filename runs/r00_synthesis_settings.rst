==========================================
r00: synthesis hierarchy and flavour mix
==========================================

1. Runs
=======

Synthesis at the slow corner with all three threshold flavours. The flavour
runs used an early part of the RTL (29,400 cells, before the depth units were
instantiated); the hierarchy runs used the RTL that was then committed as
9d57233 (the same netlist as r01).

2. Hierarchy
============

With every module kept and optimised across its borders, 10,320 of 55,587
cells came out without a unit prefix (mostly AO32, MAJ and full adders of the
coverage and setup arithmetic), so cells could not be counted by unit. With
the twelve unit modules of the top kept by name, the top held 208 cells (port
buffers and tie-offs) and every other cell carried its unit.

The table below compares the two builds of the same RTL.

.. list-table:: Unit borders in synthesis
   :header-rows: 1

   * - Borders
     - Cells
     - Area (um2)
     - Estimated miss of the clock (ps)
   * - optimised across
     - 55,587
     - 9,144
     - 167
   * - kept by name
     - 58,432
     - 9,192
     - 207

Keeping the borders costs 5% of the cells and 0.5% of the area. The 40 ps of
estimate lie within the spread that small changes of a netlist give, but
they may be real, so the choice is looked at again in the timing loop.

3. Flavour mix
==============

The SLVT share depends on how much larger synthesis counts a leaky twin of a
cell. The table below gives the mix at three settings, on the same RTL.

.. list-table:: SLVT share by leak price
   :header-rows: 1

   * - Leak price
     - SLVT (%)
     - Worst slack (ps, ideal wires)
   * - 0.04
     - 36.4
     - -127
   * - 0.08
     - 21.9
     - -158
   * - 0.15
     - 14.9
     - -96

The specification allows 28% SLVT. The default of 0.04 breaks it, and 0.15
leaves room for the SLVT cells that placement repair adds (14 points on the
full design, r01). The slack figures move by tens of picoseconds with any
setting and do not rank the settings.

4. Decision
===========

Synthesis keeps the unit modules apart, so that every cell is counted in its
unit, and counts leaky flavours 15% larger. The flavour check
(scripts/vt_mix.py) stops the build above 28%. Not checked: whether the kept
borders cost placed slack, which needs a placement of both builds.
