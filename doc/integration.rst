============================
Milos-RAST integration notes
============================

1. Design
=========

Milos-RAST (``milos_rast``) is the fine rasterizer of a shader core's fragment
front end, and the die holds ten instances, one in each shader core. It is a
flat ASAP7 block of 194.400 x 97.200 um with six depth macros inside. Triangle
setup abuts its west edge, quad dispatch is reached from its east edge across
the core, and clock, reset and scan enter on its south edge.

The chip must plan 18,895.7 um2 for each of the ten instances (the die of
194.400 x 97.200 um of run r09), or 188,957 um2 for the ten. The outline is
fixed. It was derived again when the scanner's pairs were added, and every
whole sign-off run holds the die area to that figure as a locked goal. Each
instance is 2,630.8 um2 (16.2%) larger than on the first outline of
180.360 x 90.180 um (Milos-RAST block specification, section 8.1).

The function at the ports is specified in the Milos-RAST interface
specification, and the block's structure, floorplan and sizes in the
Milos-RAST block specification. The outline is the one fixed at the freeze
of the RTL with the scanner's pairs, the budgets and layers are the plan's,
and the measured figures are added from the runs.

2. Ports and budgets
====================

The ports are grouped by edge below. Budgets count from the mean clock arrival
at the block's registers, and the reverse-direction budgets of ``tri_ready``
and ``quad_ready`` are the block's own choice. In ``shift`` mode every port
has 4.0 ns of input and output budget against the 10 ns clock. Every input
is characterized with a ``BUFx4_ASAP7_75t_L`` driver and every output with a
4 fF load.

.. list-table:: Ports by edge
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Budget (func)
   * - ``tri_valid``, ``tri_data[191:0]``
     - west
     - M4, M6
     - input 355 ps
   * - ``tri_ready``
     - west
     - M4, M6
     - output 355 ps, from a flop
   * - ``quad_valid``, ``quad_data[63:0]``
     - east
     - M4, M6
     - output 445 ps, from flops
   * - ``quad_ready``
     - east
     - M4, M6
     - input 445 ps, to a flop
   * - ``clk``
     - south
     - M5, M7
     - 833.3 ps period
   * - ``rst_n``
     - south
     - M5, M7
     - input 445 ps
   * - ``scan_en``
     - south
     - M5, M7
     - input 445 ps, held low in ``func``; input 4.0 ns in ``shift``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5, M7
     - ``shift`` mode only

The west and east pins are placed in bit order along their edge. Triangle
setup should place its pins opposite them, because the 355 ps west budget
assumes that the two blocks abut.

3. Clock and reset
==================

The block has one clock, ``clk``, at 1.2 GHz (833.3 ps, the speed grade of
release 1.4) in ``func`` and 100 MHz in ``shift``, with no generated clock.
Releases 1.0 to 1.3 run ``func`` at 1.125 GHz (888.8 ps). The clock pin is
on the south edge near the middle, and the block's tree starts at that pin. The clock gates are inside
the block. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

The tree's insertion delay and the port skew are given in section 7.5.

``rst_n`` is synchronous and active low. The top level drives it from logic
on ``clk`` within its 445 ps budget. When ``rst_n`` is sampled low
at the end of cycle A, ``tri_ready`` and ``quad_valid`` are low from cycle A+1,
so neither port accepts or offers a transfer while the logic behind it is in
reset. When ``rst_n`` is high again from cycle B, the first cycle in which
``tri_ready`` can be high is B+2. A word offered on the east port in cycle A
and not taken is lost. The Milos-RAST interface specification, section 3,
gives the behaviour cycle by cycle.

4. Scan
=======

Every flop is scanned in eight chains of 1,309 or 1,310 flops, and chain i
runs from ``scan_in[i]`` to ``scan_out[i]``, both on the south edge. The
chains are stitched again after the clock tree is built, so that each chain
keeps to one region of the die and consecutive flops share a clock leaf
where they can. No link is longer than 50 um, the links from the
``scan_in`` pins and to the ``scan_out`` pins included. A chain ends on a
flop that is known once the reset has run with ``scan_en`` low: a valid
flag that the reset clears or a spare flop whose data input is tied low,
which loads 0 on every clock. The chain order is written by the flow
(``build/flow/cts/scan_chains.tsv``) and is the one that a tester must use. The modes are listed below.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - Use
   * - ``func``
     - 833.3 ps
     - held low
     - normal operation
   * - ``shift``
     - 10 ns
     - timed, 4.0 ns budget
     - scan load, unload and capture

``scan_en`` must be held low in ``func``, where no path starts at it. It
drives the scan enable of every scan flop and the test enable of every clock
gate, so a high ``scan_en`` opens every gate. In ``shift`` it is timed to all
of them against its 4.0 ns budget, so the switch between shift and capture
is checked at SS and FF (section 7.2).

5. Power
========

The block's power grid has M1 and M2 rails, straps on M5, M6 and M7, a macro
grid onto the macros' M4 power pins, and straps on M8 and M9 that carry power
alone. The block is fed at its M9 straps, as the shader core's grid would
feed them, and the core's grid must connect to every M9 strap.

Signals use M1 to M7 only. M8 and M9 carry power, so the top level routes no
signal over the block.

The block is signed off for a static drop of 3% of the supply on each rail,
measured from its M9 straps. The sign-off adds the specified 1.5 mW to each
depth macro's own Liberty power, so the drop is computed at about 7.7 mW a
macro, and the block gives 1.74% (12.2 mV) on VDD and 1.39% (9.7 mV) on
VSS, both at the south-east macro, at that load and the workload's activity
at 1.2 GHz (run r22). The drop of the shader
core's grid adds to the block's own, so the top level must keep its share
within what remains of the chip's limit.

The power and supply current of the block are given in section 7.5.

6. Abstract SRAM model
======================

The depth buffer is held in six ``fakeregfile_64x64`` macros of the ASAP7
kit, each 8.36 x 28 um with 208 signal pins on one edge on M4. The kit gives
an abstract LEF without layout and a Liberty view at the typical corner only
(0.7 V, 25 C). Its Verilog model has other ports than the LEF, so the project
uses a behavioural model of its own (``tb/models/fakeregfile_64x64.sv``).
The clock-gate cell has a model of its own as well
(``tb/models/ICGx1_ASAP7_75t_R.sv``). The clock-gate model takes its enable
at the falling edge of ``clk`` in place of the cell's latch, so a simulation
must change the block's inputs before that edge, as their budgets do.

The figures below rest on these abstract views and are estimates.

.. list-table:: Figures that rest on the abstract SRAM model
   :header-rows: 1

   * - Figure
     - Reason
   * - Every timing path into and out of the macros, at every corner
     - Typical view only (clock to data 218 ps, setup and hold 50 ps). Its
       delays are derated 10% at SS and FF, and its setup and hold checks
       ask 10% more (55 ps)
   * - Hold at the macro inputs
     - Same typical view
   * - Macro power, the block's total power and its supply current
     - The Liberty view gives the macro's power at the typical corner only,
       and the sign-off adds the specified 1.5 mW to it
   * - The static IR drop at the macros
     - Each macro is taken at its Liberty power plus 1.5 mW
   * - The GDS, its DRC and LVS
     - The macros have no layout, so the GDS holds none for them and the
       checks do not see inside them
   * - Function of the depth buffer in simulation
     - The project's own behavioural model of the macro

7. Hand-off views
=================

7.1 Views
---------

Every hand-off view is written from the final database of the block, and
``make views`` places them in ``build/flow/views/``. The timing models and
parasitics are written for SS and FF, each corner in a layout-tool session of
its own, from the functional constraints without the port driving cell,
which the model would otherwise count into every arc. The views replace the
previous ones only after every view has been written and read back, so a
failed build leaves the folder empty. Nothing under ``build/`` is committed.

The views are listed below. The last column tells whether a view rests on
the depth macros' abstract, typical-only view and is therefore an estimate.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Corner
     - Written by
     - Estimate
   * - ``milos_rast.gds``
     - any
     - GDS merge of the final DEF (``make gds``)
     - yes, the macro cells are empty
   * - ``milos_rast.lef``
     - any
     - abstract, in the SS session of ``make views``
     - no
   * - ``milos_rast_SS.lib``
     - SS
     - timing model, in the SS session of ``make views``
     - the minimum period, which covers the macro paths
   * - ``milos_rast_FF.lib``
     - FF
     - timing model, in the FF session of ``make views``
     - the minimum period, which covers the macro paths
   * - ``milos_rast_SS.spef``
     - SS
     - extraction, in the SS session of ``make views``
     - no
   * - ``milos_rast_FF.spef``
     - FF
     - extraction, in the FF session of ``make views``
     - no
   * - ``milos_rast.v``, ``milos_rast.def``
     - any
     - slew ECO on the routed database (``make eco``)
     - no
   * - ``func.sdc``, ``shift.sdc``
     - maximum delays SS, minimum delays FF
     - port budgets resolved in ``make views``
     - no
   * - ``port_slacks.txt``
     - setup SS, hold FF
     - read-back of the timing models in ``make views``
     - no

ASAP7 has a single set of extraction rules, so the two SPEF files hold the
same parasitics. The port arcs of the timing models start and end at flops,
and only the minimum period of a model includes paths through the macros.

7.2 Hand-off constraints
------------------------

The block's own constraints count each port budget from the mean clock
arrival at its registers, through an SDC procedure of the sign-off tool
that names a register clock pin as the reference of every port delay. The
chip team does not have that procedure, so the hand-off SDC gives every delay against ``clk`` at the
block's pin instead. The delays are resolved by the timer on the routed
design with the routed parasitics, in one session for each mode and corner
with the parasitics read before the constraints, as sign-off reads them.
Maximum delays are taken from SS and minimum delays from FF.

An input delay grows by the reference register's clock arrival, late for the
maximum and early for the minimum. An output delay shrinks by the arrival on
the capture side, early for the maximum and late for the minimum, and by the
reconvergence credit that the timer gives between the launch register and
the reference register (5.9 to 15.2 ps at SS, 3.0 to 5.3 ps at FF). Outputs
with different credit get lines of their own. The mean insertion delays
stand in a comment of each file, and are given below with the resulting
``func`` figures.

.. list-table:: Mean insertion delay at the registers
   :header-rows: 1

   * - Corner
     - Early (ps)
     - Late (ps)
   * - SS
     - 214.1
     - 254.8
   * - FF
     - 123.7
     - 144.7

.. list-table:: Port budgets in ``func``, block SDC against hand-off SDC
   :header-rows: 1

   * - Port group
     - Block, max / min (ps)
     - Hand-off, max at SS (ps)
     - Hand-off, min at FF (ps)
   * - west inputs
     - 355 / 0
     - 609.8
     - 123.7
   * - ``tri_ready``
     - 355 / 0
     - 135.1
     - -139.4
   * - east outputs
     - 445 / 0
     - 220.6
     - -141.7
   * - ``quad_ready``
     - 445 / 0
     - 699.8
     - 123.7
   * - south inputs (``rst_n``, ``scan_in``)
     - 445 / 0
     - 699.8
     - 123.7
   * - ``scan_out[7:0]``
     - 445 / 0
     - 215.7 to 220.6
     - -141.7

The hand-off SDC names only ports, the clock and library cells. It also sets
``set_propagated_clock``, which the block's own SDC leaves to that procedure. All
other lines (clock, uncertainty, derates, case analysis, driver and load) are
those of the block's SDC. The figures are exact for setup at SS and hold at
FF, the checks that bind the ports. Timed at the other corner, a figure is
off by the change of insertion delay between the corners (90.4 ps early,
110.1 ps late).

``make views`` times the routed design once with the block's SDC and once
with the hand-off SDC, setup at SS and hold at FF, in both modes. The worst
slack of every port group must agree within 1 ps, and every group agreed to
0.0 ps. In ``shift`` the ``scan_en`` group must be timed at both corners.
Every port has a budget of 4.0 ns there, and the worst slacks are given
below (``port_slacks_shift.txt`` of the views, run r25).

.. list-table:: Port slacks in ``shift``, flat timing of the views
   :header-rows: 1

   * - Port group
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - west inputs
     - 5,616.0
     - 16.0
   * - ``tri_ready``
     - 5,768.4
     - 50.5
   * - east outputs
     - 5,764.9
     - 34.1
   * - ``quad_ready``
     - 5,675.4
     - 27.4
   * - south inputs (``rst_n``, ``scan_in``)
     - 5,738.2
     - 14.6
   * - ``scan_en``
     - 4,708.9
     - 3.4
   * - ``scan_out[7:0]``
     - 5,785.8
     - 31.6

The ``scan_en`` hold figure is that of the scan enable of a spare flop near
the port, whose branch of the enable's tree is the shortest. The sign-off
reads 2.2 ps there. Every other endpoint of ``scan_en`` keeps 20 ps or more
of hold at FF. The flow repairs hold with ``scan_en`` held low, so these
paths have no margin of their own.

7.3 Read-back
-------------

Every view is read back once in ``make views``. The abstract is read into the
layout tool, which must find the macro ``milos_rast`` of class BLOCK, 194.4 x
97.2 um, with every port of the netlist as a pin of its direction and with at
least one shape, the two supply pins and its obstructions. The abstract has
281 pins and obstructions on every layer from M1 to M9 and on the threshold
layers.

Each timing model is read into OpenROAD's timer on a small top that holds the
block as a macro. The top's ports carry the block's port names, so the
hand-off ``func`` SDC applies to them unchanged, less the macro derate, which
names a cell inside the block. The top keeps the 5% cell derate on the block
instance, because the model's clock-to-output arcs hold nominal delays while
its check arcs already hold the derates. Without it, the outputs read 19 to
23 ps better than flat timing. The read-back fails when a view cannot be
read, when a Liberty file lacks the cell ``milos_rast`` or a pin of the
netlist, or when a port group's slack differs from flat timing by more than
4 ps.

The tolerance is derived from the two ways in which the model departs from
flat timing. The top's clock driver sees the model's clock pin as a lumped
8.4 fF, where flat timing sees the routed clock net, and the clock reaches
the model 1.2 ps later at SS. The clock-to-output tables are interpolated
linearly at the 4 fF load between index points up to 20 fF apart, and the
curvature of the tables bounds that error at 2.1 ps at SS and 1.3 ps at FF.
The sum of 3.3 ps is rounded up to 4 ps. A missing derate or a model of the
wrong corner moves the slacks by 19 ps or more.

The worst port slacks of the models are listed below beside flat timing of
the routed block with the block's own SDC. The figures come from the views
of run r22. The threshold-voltage recovery leaves the cells on the port
paths as they are (block specification, section 9.13), so every port group
keeps most of its setup slack at SS.

.. list-table:: Port slacks in ``func``, model against flat timing (run r22)
   :header-rows: 1

   * - Port group
     - Setup at SS, flat (ps)
     - Setup at SS, model (ps)
     - Hold at FF, flat (ps)
     - Hold at FF, model (ps)
   * - west inputs
     - 94.3
     - 96.0
     - 16.0
     - 13.8
   * - ``tri_ready``
     - 246.7
     - 244.3
     - 50.5
     - 52.3
   * - east outputs
     - 153.2
     - 150.7
     - 34.1
     - 36.0
   * - ``quad_ready``
     - 63.7
     - 65.5
     - 27.4
     - 25.2
   * - south inputs
     - 126.5
     - 128.4
     - 14.6
     - 12.4
   * - ``scan_out[7:0]``
     - 174.1
     - 171.5
     - 31.6
     - 33.4

7.4 Rebuilding the views
------------------------

The views are rebuilt by the make targets below. ``make views`` redoes itself
whenever the content of the final database, the constraints, the view
scripts, the libraries or a tool version changes.

.. list-table:: Make targets of the views
   :header-rows: 1

   * - Target
     - Builds
   * - ``make gds``
     - final netlist, DEF and GDS of the routed block
   * - ``make views``
     - every view of section 7.1 with its read-back, after ``make gds``
   * - ``make signoff``
     - the whole sign-off, the project's own checks and then ``make views``,
       failing when any of them fails
   * - ``make fault-views``
     - the read-back on a model without ``quad_ready``, an abstract without
       ``tri_ready``, a hand-off SDC with the ``tri_ready`` budget 2 ps off
       and the FF model timed as SS, each of which must fail

7.5 Clock, power and slices
---------------------------

The tree's insertion delay and skew at the registers are given below from
the whole sign-off of run r22 and the clock measurement of ``make
measure-clock`` on the same views. Port skew is the distance of the 528 port
registers from the mean arrival at all registers, against which the port
budgets count. The six depth macros lead that mean by 57 to 65 ps at SS and
31 to 35 ps at FF on purpose, to a designed lead of 59 and 33 ps
(Milos-RAST block specification, section 5). They are inside the block and
change no port budget.

.. list-table:: Clock insertion delay and skew (run r22)
   :header-rows: 1

   * - Corner
     - Mean insertion delay
     - Register skew
     - Port registers from the mean
   * - SS
     - 262.6 ps
     - 15.4 ps
     - 6.1 ps or less
   * - TT
     - 192.6 ps
     - \-
     - \-
   * - FF
     - 151.2 ps
     - 13.2 ps
     - 5.6 ps or less

The sign-off gives 17.5 ps of skew over its corners, 6.0 ps of port skew and
a worst clock slew of 28.2 ps at the registers. The tree is built with a
skew bound of 8 ps, and ``make measure-clock`` holds the register skew to
20 ps at each corner. The insertion delay is about 30 ps longer than in
release 1.3 (233.6 ps at SS), for the tighter skew. The chip's tree must
deliver ``clk`` at the pin with the insertion delay above in view, because
the hand-off constraints of section 7.2 state the budgets against the clock
at the pin.

The power and supply current in the sign-off's workload, the bench's
sustained run at 1.2 GHz with the activity of its simulation, are given
below at the typical corner (0.7 V, 25 C). The macro figures rest on the
abstract view and are estimates, and so is the total.

.. list-table:: Power and supply current in the workload (run r22)
   :header-rows: 1

   * - Part
     - Power
     - Current at 0.7 V
   * - Six depth macros (estimate)
     - 48.7 mW
     - 69.5 mA
   * - Standard cells
     - 26.2 mW
     - 37.5 mA
   * - of which the clock tree
     - 5.0 mW
     - 7.1 mA
   * - of which leakage
     - 0.07 mW
     - 0.09 mA
   * - Block (estimate)
     - 74.9 mW
     - 107.0 mA

The datapath registers are placed in bit slices by ``flow/slices.tcl``
before global placement: the 1,152 registers of the per-sample depth
pipeline from the macro read through interpolation, compare and the write
word, and the 1,248 per-edge partial-sum registers of the coverage array.
Slices stack in sample order from south to north, and stages run west to
east. ``scripts/measure_slices.tcl`` (``make measure-slices``) measures the
final DEF against the sites that the script recorded. Every scripted register
must lie within 2 um of its site, and each sample's 24 depth bits within its
slice. In run r22 all 2,400 registers lie on their sites (worst distance
0.000 um), and all 48 depth words of 24 bits lie in their slices.

8. Spare cells
==============

The layout holds spare cells for a later change in metal alone. They stand
in 62 clusters of nine cells and a tie cell, spread over every floorplan
region and the six depth channels (Milos-RAST block specification, section
8.7). Every spare input is tied low by its cluster's tie cell, and the
spare gates are RVT and kept from the repairs. The spare flop is a scan
flop (``SDFHx1``) on the root clock, with its scan enable on ``scan_en``,
and it stands in a scan chain, so a change that uses it needs no clock or
scan wiring. A change that takes a spare cell must cut the tie from the
inputs it uses, and a change on the flop must also keep its chain whole.

The kinds and counts below, and the places of the clusters, come from the
final DEF of run r22 (``make spare-table``, which prints these tables).

.. list-table:: Spare cells by kind
   :header-rows: 1

   * - Cell
     - Count
   * - ``BUFx2``
     - 124
   * - ``INVx2``
     - 124
   * - ``NAND2x1``
     - 124
   * - ``NOR2x1``
     - 124
   * - ``SDFHx1``
     - 62
   * - ``TIELOx1``
     - 62
   * - Total
     - 620 in 62 clusters

.. list-table:: Spare clusters by region, each at the mean lower-left corner of its cells (um)
   :header-rows: 1

   * - Region
     - Clusters
     - Cluster (x, y)
   * - input
     - 5
     - 06 (3.4, 10.6), 07 (3.5, 29.7), 08 (3.5, 48.5), 09 (3.4, 67.5), 10 (3.3, 86.8)
   * - scanner
     - 10
     - 11 (16.9, 10.6), 12 (16.7, 29.5), 13 (16.5, 48.7), 14 (16.6, 67.6), 15 (16.7, 86.5), 16 (38.5, 10.6), 17 (38.4, 29.7), 18 (38.6, 48.7), 19 (38.4, 67.5), 20 (38.5, 86.5)
   * - coverage
     - 15
     - 21 (59.0, 10.6), 22 (58.8, 29.6), 23 (59.1, 48.6), 24 (59.0, 67.7), 25 (59.2, 86.6), 26 (78.4, 10.6), 27 (78.5, 29.4), 28 (78.3, 48.7), 29 (78.5, 67.6), 30 (78.3, 86.7), 31 (98.0, 10.6), 32 (98.6, 29.3), 33 (97.9, 48.3), 34 (98.2, 67.8), 35 (98.0, 86.8)
   * - queue
     - 5
     - 36 (114.2, 10.4), 37 (113.2, 29.5), 38 (114.5, 48.5), 39 (114.2, 67.7), 40 (114.4, 86.5)
   * - depth
     - 22
     - 00 (126.0, 24.6), 01 (148.5, 24.6), 02 (171.0, 24.6), 03 (125.6, 72.3), 04 (148.5, 72.1), 05 (170.7, 71.9), 41 (129.3, 7.7), 42 (129.3, 42.0), 43 (129.7, 55.3), 44 (129.5, 89.3), 45 (146.3, 7.5), 46 (146.7, 42.2), 47 (146.2, 55.5), 48 (146.0, 89.3), 49 (163.1, 7.7), 50 (162.7, 41.8), 51 (162.8, 55.5), 52 (163.0, 89.2), 53 (179.7, 7.6), 54 (179.8, 41.7), 55 (179.9, 55.1), 56 (179.8, 89.1)
   * - output
     - 5
     - 57 (190.5, 10.4), 58 (190.6, 29.6), 59 (190.8, 48.6), 60 (190.8, 67.5), 61 (190.8, 86.6)

8.1 Spares that end scan chains
-------------------------------

Release 1.4 has new base layers and every spare cell of its layout is free.
Six of the 62 spare flops end a scan chain (block specification, section 7)
in run r22: those of clusters 06, 16, 21, 31, 36 and 45, at the ends of
chains 0 to 5. Their tied data input keeps ``scan_out`` known after reset,
so the metal-only stage never takes them, and 56 spare flops are left for
a change.

8.2 Setup reserve
-----------------

A change on a path near its setup limit spends the reserve that the
threshold-voltage recovery keeps, 10 ps on every path in the layout tool's
timing over the cover for the sign-off (block specification, section
9.13). Paths from and to the ports keep more, since the recovery leaves
their cells as they are.


Release 1.3 spent 0.8 ps of it on release 1.2's layout: the least setup
slack at SS in the layout tool went from 15.0 to 14.2 ps (run r19), on the
path that pops the input register, whose type bits the change taps. A
change on release 1.4 that taps a net of such a path should expect about
20 ps for each added load on an x1 driver (run r18). Release 1.4 keeps the
whole reserve (15.0 ps in the layout tool, +16.1 ps in the sign-off, run
r22).
