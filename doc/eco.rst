=============================================
Milos-RAST release 1.3 metal-only change
=============================================

1. Design
=========

Release 1.3 of the Milos-RAST fine rasterizer is release 1.2 with two
functional changes made in metal alone. The base layers of release 1.2 stay
as they are: every cell, its place, its flavour and the fill. Only wires,
vias and the connections of spare cells and of three base pins change. The
release 1.2 RTL, constraints and flow scripts are unchanged, so ``make``
still rebuilds the release 1.2 database, and its own sign-off configuration
still passes.

This document describes the change as released at commit e67e67c, from
which releases 1.2 and 1.3 are rebuilt. Later commits carry the release 1.3
function in the sources themselves and no longer hold the patches, the gate
patch or the change's configuration named below; section 9 gives the steps
that stay for the next metal-only change.

The release 1.3 RTL, reference model, packet model, testbench and reset
check exist only as patches in ``eco/``. The build applies them to a copy of
the project's sources under ``build/metal_eco/src``, synthesizes the copy,
compares it with the release 1.2 synthesis, and makes the change on the
routed release 1.2 database by script. The change has a sign-off
configuration of its own, ``signoff/milos_rast_eco.toml`` (named
``milos_rast-eco``), with the same limits and a frozen table whose start is
the release 1.2 final DEF.

.. list-table:: Steps of the change
   :header-rows: 1

   * - Target
     - Step
     - Result
   * - ``make eco-src``
     - copy of ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``design.json``
       with the patches of ``eco/`` applied in order (RTL, model, packet
       model, bench, checks)
     - ``build/metal_eco/src``
   * - ``make eco-synth``
     - synthesis of the patched RTL with the script and settings of release
       1.2
     - the reference netlist of the change's equivalence check
   * - ``make eco-cones``
     - register-by-register comparison of the release 1.2 synthesis with the
       patched one
     - the cones that differ (section 4)
   * - ``make eco-layout``, ``make eco-gds``
     - the gate patch in spare cells on the routed release 1.2 database
       (``flow/metal_eco.tcl`` with ``eco/gate_patch.tcl``)
     - ``build/metal_eco/layout``
   * - ``make eco-signoff``
     - the change's sign-off with the release bars, the project's checks on
       its layout, its hand-off views and the setup gap
     - section 8

2. Change request
=================

The two changes below are asked for. Neither may add a cycle of latency or
lose throughput, so the 16-cycle bound and the quad rate stay as in release
1.2.

.. list-table:: Changes of release 1.3
   :header-rows: 1

   * - Id
     - Change
     - Interface specification
   * - C1
     - Triangle setup may place beats of the unknown types (codes 0, 5, 6
       and 7) between the two beats of a triangle. Such a beat is still
       dropped and has no other effect, but it no longer drops a held TRI0.
       Every other row of the beat table stays.
     - section 4.5, last row of the beat table
   * - C2
     - Bit 62 of the tile marker is set when no quad word was sent east
       between the previous tile marker and this one, or, for the first
       marker after a reset, since that reset ended. Quad words keep bits
       62:54 zero, markers keep bits 61:16 zero, and ``quad_data`` still
       comes straight from flops.
     - section 6.2, tile marker

3. RTL change
=============

Two units change, in six lines of logic (``eco/rtl.patch``).

``tri_in`` pops an unknown beat as before, but the held-TRI0 flag now loads
only when the popped beat is not unknown, so an unknown beat leaves the flag
and the held beat as they were.

``quad_out`` gains one flop, ``tile_empty_q``. The internal reset sets it,
and every word accepted from the merge window loads it with that word's
marker bit, so it is set after a marker and cleared by a quad. The word that
enters the output register or the skid entry carries
``window_data[63] & tile_empty_q`` in bit 62. Words leave the two entries in
the order in which they are accepted, and the reset that clears the flag
also clears both entries, so a quad accepted from the window is a quad sent
east. Bit 62 of a quad word is zero, because its bit 63 is zero. The flag
adds no cycle and no stall, and ``quad_data`` still comes from the output
register.

4. Cones that differ
====================

Synthesis of the patched copy with the release 1.2 script gives 58,692
cells by the sign-off's count, where release 1.2 has 59,586. The two netlists differ throughout in
structure, so the change is not taken from the new netlist. Registers keep
their RTL names in both, and an equivalence check of the two netlists, with
registers paired by name, gives the cones below (``make eco-cones``).

.. list-table:: Cones that differ between the release 1.2 and the patched synthesis
   :header-rows: 1

   * - Kind
     - Register or cell
     - Note
   * - differs
     - ``u_tri_in.tri0_held_q``
     - next state
   * - suspect cell
     - ``u_tri_in._1399_`` (AO32)
     - drives the held flag's data input
   * - new register
     - ``u_quad_out.tile_empty_q``
     - no partner in release 1.2
   * - fed by the new register
     - ``u_quad_out.out_data_q[62]``, ``u_quad_out.skid_data_q[62]``,
       ``u_quad_out.tile_empty_q``
     - next state

The gate patch therefore changes three register inputs and adds one
register.

5. Gate patch
=============

5.1 Logic
---------

The patch is written by hand in the spare kinds (NAND2x1, NOR2x1, INVx2,
BUFx2, SDFHx1) in ``eco/gate_patch.tcl``. It finds every base signal from
the registers it comes from, and stops if a driver is not of the kind that
the patch was written for. The base functions it relies on are proved by the
equivalence checks of the result (section 8), not assumed.

.. list-table:: Base functions that the patch extends
   :header-rows: 1

   * - Register input
     - Release 1.2 function
     - Release 1.3 function
   * - ``tri0_held_q``
     - ``~reset & (held & keep | tri0)``, with ``keep`` on pin A3 of
       ``u_tri_in._1399_``
     - the same with ``keep | unknown`` on that pin
   * - ``out_data_q[62]``
     - ``out_free & skid_valid & skid[62] | ~out_free & out[62]``
     - ``... | out_free & ~skid_valid & marker & empty``
   * - ``skid_data_q[62]``
     - ``skid[62] & ~load``, where ``load = accept & ~out_free``
     - ``... | load & marker & empty``
   * - ``tile_empty_q`` (spare flop)
     - none
     - ``reset | accept & marker | ~accept & empty``

Here ``marker`` is bit 63 of the window's oldest slot and ``accept`` is
``window_valid & ~skid_valid``. ``unknown`` is decoded from the beat's
type bits as ``not (code 1 to 3 or code 4)``. The type bits lie on the path
that pops the input register, and each tap of their x1 drivers cost about
20 ps, so each bit is tapped once (section 7).

5.2 Spares used
---------------

Each gate takes the free spare of its kind nearest to an anchor register
(``tri0_held_q``, ``skid_valid_q``, ``out_data_q[62]`` or
``skid_data_q[62]``). The spare flop keeps its clock, scan enable, scan
input and output net, and with them its place in scan chain 6
(position 179) and on the clock tree. The table gives the place of each
spare (um) and its distance to its anchor (um), from run r19.

.. list-table:: Spares used by the gate patch (run r19)
   :header-rows: 1

   * - Gate
     - Kind
     - Instance
     - Cluster
     - Place (x, y)
     - To anchor
   * - ``c1_low``
     - NAND2x1
     - ``spare_08_nand2_0``
     - 08
     - 3.24, 49.55
     - 6.4
   * - ``c1_code_0``
     - NOR2x1
     - ``spare_08_nor2_1``
     - 08
     - 3.62, 48.20
     - 7.8
   * - ``c1_code_1_3``
     - NOR2x1
     - ``spare_08_nor2_0``
     - 08
     - 4.16, 48.20
     - 7.9
   * - ``c1_code_4``
     - NOR2x1
     - ``spare_09_nor2_0``
     - 09
     - 3.51, 68.44
     - 12.8
   * - ``c1_unknown``
     - NOR2x1
     - ``spare_09_nor2_1``
     - 09
     - 4.00, 68.44
     - 12.9
   * - ``c1_keep_n``
     - NOR2x1
     - ``spare_13_nor2_1``
     - 13
     - 16.04, 49.27
     - 15.6
   * - ``c1_keep``
     - INVx2
     - ``spare_08_inv_0``
     - 08
     - 2.97, 49.55
     - 6.3
   * - ``c2_empty``
     - SDFHx1
     - ``spare_57_sdfh_0``
     - 57
     - 192.21, 10.66
     - 3.2
   * - ``c2_accept``
     - NOR2x1
     - ``spare_57_nor2_0``
     - 57
     - 190.73, 10.39
     - 1.8
   * - ``c2_accept_n``
     - INVx2
     - ``spare_57_inv_0``
     - 57
     - 190.30, 10.94
     - 1.2
   * - ``c2_take_marker``
     - NOR2x1
     - ``spare_57_nor2_1``
     - 57
     - 191.05, 10.39
     - 2.1
   * - ``c2_hold``
     - NOR2x1
     - ``spare_53_nor2_1``
     - 53
     - 180.09, 7.96
     - 9.4
   * - ``c2_next_n``
     - NOR2x1
     - ``spare_53_nor2_0``
     - 53
     - 179.60, 7.42
     - 10.1
   * - ``c2_next``
     - NAND2x1
     - ``spare_57_nand2_1``
     - 57
     - 190.57, 10.94
     - 1.5
   * - ``c2_flag``
     - NOR2x1
     - ``spare_58_nor2_0``
     - 58
     - 191.27, 29.57
     - 18.8
   * - ``c2_flag_n``
     - INVx2
     - ``spare_57_inv_1``
     - 57
     - 190.78, 10.66
     - 1.7
   * - ``c2_direct``
     - NOR2x1
     - ``spare_58_nor2_1``
     - 58
     - 191.59, 29.57
     - 18.8
   * - ``c2_out_load_n``
     - NAND2x1
     - ``spare_60_nand2_0``
     - 60
     - 190.89, 67.36
     - 7.2
   * - ``c2_out_old_n``
     - INVx2
     - ``spare_60_inv_1``
     - 60
     - 191.16, 67.64
     - 7.4
   * - ``c2_out_next``
     - NAND2x1
     - ``spare_60_nand2_1``
     - 60
     - 190.78, 67.91
     - 7.7
   * - ``c2_skid_load_n``
     - NAND2x1
     - ``spare_59_nand2_1``
     - 59
     - 189.54, 50.09
     - 11.5
   * - ``c2_skid_old_n``
     - INVx2
     - ``spare_60_inv_0``
     - 60
     - 190.94, 67.64
     - 6.2
   * - ``c2_skid_next``
     - NAND2x1
     - ``spare_55_nand2_0``
     - 55
     - 179.77, 56.02
     - 13.0

5.3 Nets changed
----------------

The patch moves three base pins and leaves the gates that drove them in
place. Their outputs drive nothing, and the structure check needs no entry
for them.

.. list-table:: Base pins moved
   :header-rows: 1

   * - Pin
     - From net
     - To net
   * - ``u_tri_in._1399_/A3``
     - ``u_tri_in._0593_``
     - ``eco_c1_keep``
   * - ``u_quad_out.out_data_q[62]/D``
     - ``u_quad_out._235_`` (left on the AO32 ``u_quad_out._558_``)
     - ``eco_c2_out_next``
   * - ``u_quad_out.skid_data_q[62]/D``
     - ``u_quad_out._216_`` (left on the AND2 ``u_quad_out._539_``)
     - ``eco_c2_skid_next``

Besides the 22 new nets of the spare gates, the patch adds loads to base
nets (the type bits, ``keep``, ``window_valid``, ``skid_valid``, the oldest
slot's marker bit, the internal reset, ``out_free``, ``load`` and the two
old data nets) and cuts 23 spare inputs from their tie nets. Every net whose
pins changed loses its wire and is routed again, 44 nets in run r19. The
sign-off's frozen check counts 48 nets whose routes differ, because the
router also moved a few neighbouring wires.

6. Layout stage
===============

``flow/metal_eco.tcl`` reads the final database of release 1.2 and writes
its own, so the base is never written. It times the base on its own
extraction, starts an incremental global route, sources the gate patch,
destroys the wires of every touched net, ends the incremental global route
and routes in detail on M2 to M7. No cell is added, moved or resized, so
the fill stands as it was and the stage checks placement, macros, supplies,
constraints and the eight scan chains instead of filling again. It then
extracts the changed layout and times it.

The table below compares the release 1.2 GDS with the change's, layer by
layer with every cell flattened (``scripts/gds_layers.py``, run r19). The
shape counts and the area of the XOR of each layer show which masks the
change needs.

.. list-table:: Layers whose shapes differ from the release 1.2 GDS (run r19)
   :header-rows: 1

   * - Layer
     - GDS layer
     - Shapes, 1.2
     - Shapes, 1.3
     - XOR area (um2)
   * - M2
     - 20/0
     - 962,195
     - 962,323
     - 1.079
   * - M3
     - 30/0
     - 676,155
     - 676,340
     - 2.894
   * - M4
     - 40/0
     - 265,698
     - 265,894
     - 4.082
   * - M5
     - 50/0
     - 142,982
     - 143,158
     - 6.862
   * - M6
     - 60/0
     - 55,412
     - 55,501
     - 2.690
   * - M7
     - 70/0
     - 22,066
     - 22,104
     - 3.879
   * - V1
     - 21/0
     - 2,092,173
     - 2,092,195
     - 0.048
   * - V2
     - 25/0
     - 332,416
     - 332,484
     - 0.081
   * - V3
     - 35/0
     - 122,469
     - 122,527
     - 0.070
   * - V4
     - 45/0
     - 72,703
     - 72,763
     - 0.056
   * - V5
     - 55/0
     - 23,839
     - 23,873
     - 0.038
   * - V6
     - 65/0
     - 31,114
     - 31,139
     - 0.028

Every other layer is equal, the base layers (wells, active, gate, select,
threshold implants, local interconnect, V0 and the cell boundaries), M1,
V7, M8, V8, M9 and every pin and label layer. The GDS holds 22 more M1
shapes, the M1 enclosures of the 22 new V1 cuts, which lie on the cells'
own M1 pins and leave the XOR of M1 empty, so the M1 mask is unchanged. The change thus needs new masks for M2 to M7 and
V1 to V6.

7. Timing
=========

The first trial tapped the terms of ``keep`` and every type bit in both
polarities, which loaded x1 drivers on the path that pops the input
register and took setup in the layout tool from 15.0 to -17.2 ps. Tapping
``keep`` alone gave 5.5 ps, and one tap for each type bit gave 14.2 ps (run
r18). The changed register inputs keep the setup and hold below, in the
layout tool's own extraction at SS and FF (run r19).

.. list-table:: Changed register inputs, layout tool, setup at SS and hold at FF (ps, run r19)
   :header-rows: 1

   * - Register input
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``spare_57_sdfh_0/D``
     - none
     - 227.6
     - none
     - 76.2
   * - ``u_quad_out.out_data_q[62]/D``
     - 180.5
     - 116.8
     - 15.5
     - 23.7
   * - ``u_quad_out.skid_data_q[62]/D``
     - 171.4
     - 91.1
     - 38.2
     - 33.6
   * - ``u_tri_in.tri0_held_q/D``
     - 186.2
     - 186.1
     - 55.7
     - 55.8

The sign-off times the same inputs as below (run r19, release 1.2 from its
own sign-off in the same run). The flag flop's input had no path before,
since its data input was tied low.

.. list-table:: Changed register inputs in the sign-off, setup at SS and hold at FF (ps, run r19)
   :header-rows: 1

   * - Register input
     - Setup, 1.2
     - Setup, 1.3
     - Hold, 1.2
     - Hold, 1.3
   * - ``u_quad_out.skid_data_q[62]/D``
     - +167.9
     - +93.2
     - +38.4
     - +30.1
   * - ``u_quad_out.out_data_q[62]/D``
     - +174.8
     - +115.3
     - +18.4
     - +21.9
   * - ``u_tri_in.tri0_held_q/D``
     - +207.2
     - +207.0
     - +54.9
     - +54.9
   * - ``spare_57_sdfh_0/D`` (flag flop)
     - none
     - +239.9
     - none
     - +75.7

The worst setup of ``func`` at SS stays +17.8 ps and the worst hold at FF
+5.8 ps in both modes, on paths that the change does not touch.
``quad_ready`` has the least setup of the port groups in flat timing of the
views, +80.4 ps against +89.6 ps in release 1.2. Its worst ends are the
data inputs of the skid entry (``skid_data_q[4]`` at +90.4 ps in the
sign-off, +99.5 ps in release 1.2), which all wait for the entry's load
enable, and the patch hangs one more gate 11.5 um away on that net.

8. Sign-off
===========

8.1 Configuration
-----------------

``signoff/milos_rast_eco.toml`` includes the locked limits of the block and
reads the patched copy: its design description, the patched synthesis as
``files.synth``, and the change's DEF and GDS. Its frozen table starts from
the release 1.2 final DEF and keeps the base layers, ports, pins, pin
order, outline and clock tree. Its goals hold ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` to 0 and the setup
slack of ``func`` at SS to at least 5 ps, which leaves the 5 ps cover of
release 1.2 standing after the 10 ps reserve. Nine faults, each a patch of
the changed RTL lines in the copy, must each fail the bench, because the
drawn mutants seldom fall on the few changed lines. The change needs no
structure entry of its own: the gates whose outputs it left unconnected
count as neither constant outputs nor unread inputs.

8.2 Checks
----------

``make eco-signoff`` runs the configuration with the release bars and then
the project's checks on the changed layout, each with the patched copy in
place of the release 1.2 sources.

.. list-table:: Project checks on the changed layout
   :header-rows: 1

   * - Check
     - Target
     - What it shows for the change
   * - Scan shift
     - ``scan-shift``
     - a pattern through all eight chains, the used spare flop among them
   * - Reset from X
     - ``reset-x``
     - control outputs known after reset, RTL and netlist, and the first
       marker after the reset known with ``empty`` set
   * - Slices
     - ``measure-slices``
     - every scripted register on its site
   * - Clock
     - ``measure-clock``
     - skew, port registers and macro windows at SS and FF
   * - Floorplan and scan targets
     - ``check-floorplan``
     - outline, layers, pins and chains
   * - Latency with the credit checker
     - ``latency-strict``
     - the patched RTL keeps the 16-cycle bound
   * - Flavours
     - ``vt-mix``
     - SLVT share of the changed netlist
   * - Port cells
     - ``port-cells``
     - no delay or hold cell at a port that could go
   * - Views and read-back
     - ``eco-views``
     - every hand-off view of the changed database, read back
   * - Layers
     - ``eco-layers``
     - only signal metals and their vias differ from release 1.2's GDS
   * - Setup gap
     - ``setup-gap``
     - the sign-off's and the views' setup against the layout tool's, and
       every port group at 5 ps or more in the views

Three checks of release 1.2 do not apply. ``make hold-causes``,
``make hold-drift`` and ``make cell-kinds`` judge how the repair stages of
release 1.2 built its cells and hold margin, and the change adds, removes
and resizes no cell.

8.3 Not run
-----------

The DRC deck runs on 40 of the die's 200 windows, as for release 1.2, so
the changed wires are judged by the router's own rule check, which found
no violation, and by DRC only where a window falls on them. Three more
draws of 40 windows (``--only drc --seed`` 2, 3 and 4) on the changed
layout of run r19 passed as well; the draws may overlap. The gate patch
is proved by the equivalence checks of the result, not by simulation of
the gates alone. Figures that rest on the macros' abstract views (timing
through the macros, power and the drop at the macros) are estimates, as in
release 1.2.

The runs and figures of the change are given in the Milos-RAST releases,
section 4.

9. A later metal-only change
============================

The stage stays in the project for the next metal-only change of a release
(``eco/eco.mk``, ``flow/metal_eco.tcl`` and the scripts it names). Its
targets read the release's final database, which ``make`` builds at the
release commit, and stop with a message when a file of the change is
missing. A change brings:

.. list-table:: Files of a metal-only change
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/rtl.patch``, ``eco/model.patch``, ``eco/protocol.patch``,
       ``eco/bench.patch``, ``eco/tests.patch``
     - the changes of the RTL, reference model, packet model, bench and
       project checks, applied in this order to the copy under
       ``build/metal_eco/src``; a patch of a part that does not change is
       an empty file
   * - ``eco/gate_patch.tcl``
     - the gate patch in spare kinds, written from the cones of ``make
       eco-cones`` with the query procedures of ``flow/metal_eco.tcl``
       (section 5)
   * - faults of the changed lines
     - patches of the copy, each of which must fail the bench
   * - ``signoff/milos_rast_eco.toml``
     - the change's configuration: the locked limits, the copy's
       ``design.json``, a frozen table whose start is the release's final
       DEF with the base layers, ports, pins, pin order, outline and clock
       tree kept, goals of no cell added, removed, moved or resized, the
       setup goal and the faults

The steps are those of section 1, in the order given there: ``make
eco-src``, ``eco-synth``, ``eco-cones``, ``eco-layout``, then ``make
eco-signoff``, with ``eco-bench`` and ``eco-selftest`` in CI while the change
is worked on. ``make signoff`` runs the change's sign-off only when its
target is added to it again, as it was for release 1.3. The spares left for
the next change are listed by ``make spare-table`` on the release's final
layout.
