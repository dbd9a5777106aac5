==================================
r08: slew ECO on the routed block
==================================

1. Cause
========

The second sign-off run of r07 failed ``slew/func/SS`` and
``slew/shift/SS`` on 18 pins. Two INVx1 repeaters that setup repair had put
on the scan enable's tree drive the misses. ``rebuffer71`` drives seven
INVx4 and one INVx1, and ``rebuffer243`` drives eight larger inverters.
Both modes hold the scan enable constant, so the layout tool's timer
propagates no slew on that tree, and its repair on global routes never saw
these nets despite the 25% margin. Sign-off reads the slews of a constant
net as well.

2. Fix
======

A new ``eco`` stage reads the routed database and the sign-off's own SPEF
for SS and FF, lifts the case analysis on the scan enable and lists every
pin over the Liberty limit at SS. Each driver of such a net is stepped up
through the inverters of its own Vt flavour until every pin of its net
lies 25% under the limit. The stage stops if a driver is no inverter or if
any pin is left over the limit. The resized cells alone are legalised,
with every other cell locked, and their nets are routed again
incrementally before fill. The router's count, antennas, filled rows,
chains, supplies and slice sites are checked as in the route stage. The
stage writes the final DEF, netlist and constraints, and the route stage
now keeps its own views in its folder.

The query found the 18 pins of r07 with the same values as sign-off, and
the ECO log is given below.

.. code-block:: text

   eco: 18 pins over the slew limit at SS
   eco: rebuffer71 INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, worst slew 213.5 ps
   eco: rebuffer243 INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R, worst slew 191.2 ps
   eco: no pins over the slew limit at SS
   eco: 4 nets routed again
   eco: no routing violations
   eco: every row filled
   measure_slices: pass

Legalisation moved the resized cells by 0.1 um at most, and detailed
routing reached zero violations in its fourth pass. Wire length grew from
388,093 to 388,095 um and the vias from 563,976 to 563,997.

3. Results
==========

Sign-off ran on the ECO's DEF and GDS with the checks slack, electrical,
clocks, routing, DRC, LVS and equivalence (8 jobs). The table below sets
its figures beside those of the second run of r07.

.. list-table:: Sign-off before and after the ECO
   :header-rows: 1

   * - Figure
     - r07, second run
     - ECO
   * - Slew pins over the limit, SS (func and shift)
     - 18
     - 0
   * - Worst slew, SS
     - 0.373 ns (rebuffer77/A)
     - 0.258 ns (rebuffer431/A)
   * - Setup slack, SS
     - +27.8 ps
     - +28.1 ps
   * - Hold slack, FF
     - +8.3 ps
     - +8.3 ps
   * - Router violations
     - 0
     - 0
   * - Design area
     - 9,906 um2
     - 9,906 um2

Slack, clocks, routing, DRC, LVS and equivalence passed. Electrical failed on its two
pending items alone, since the slew misses are listed as open and nothing
fails under them any more. Both rows must leave the list of open items.

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 328 s
           fail pending/slew/func/SS: nothing fails under the pending row milos_rast:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row milos_rast:electrical:slew/shift/SS: remove the row

4. Not checked
==============

The whole sign-off run and the project's checks on the final views were
not run on the ECO's views, so static drop, power, the bench and gate-level
simulation keep the results of r07. Slack at the macros rests on their
typical-only Liberty and is an estimate.

In a build from a clean checkout no sign-off run on the routed views exists,
so the stage extracts its own parasitics. On the same routed database that
path found the same 18 pins and sized the same two drivers (worst slews
217.8 and 198.7 ps after sizing), so ``make signoff`` needs one run.
