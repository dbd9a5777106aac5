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
     - 888.8 ps period
   * - ``rst_n``
     - south
     - M5, M7
     - input 445 ps
   * - ``scan_en``
     - south
     - M5, M7
     - input 445 ps, held low in ``func``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5, M7
     - ``shift`` mode only

The west and east pins are placed in bit order along their edge. Triangle
setup should place its pins opposite them, because the 355 ps west budget
assumes that the two blocks abut.

3. Clock and reset
==================

The block has one clock, ``clk``, at 1.125 GHz in ``func`` and 100 MHz in
``shift``, with no generated clock. Its pin is on the south edge near the
middle, and the block's tree starts at that pin. The clock gates are inside
the block. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes.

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

Every flop is scanned in eight chains, stitched by location after global
placement. The core is cut from west to east into eight bands of about equal
flop count, and chain i runs from ``scan_in[i]`` to ``scan_out[i]``, both on
the south edge below its band. The modes are listed below.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
     - Use
   * - ``func``
     - 888.8 ps
     - held low
     - normal operation
   * - ``shift``
     - 10 ns
     - high
     - scan load and unload

``scan_en`` must be held low in ``func``. It also drives the test enable of
every clock gate, so a high ``scan_en`` opens every gate.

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
macro, and the block gives 1.65% on VDD and 1.32% on VSS at that load. The
drop of the shader core's grid adds to the block's own, so the top level must
keep its share within what remains of the chip's limit.

6. Abstract SRAM model
======================

The depth buffer is held in six ``fakeregfile_64x64`` macros of the ASAP7
kit, each 8.36 x 28 um with 208 signal pins on one edge on M4. The kit gives
an abstract LEF without layout and a Liberty view at the typical corner only
(0.7 V, 25 C). Its Verilog model has other ports than the LEF, so the project
uses a behavioural model of its own (``tb/models/fakeregfile_64x64.sv``).

The figures below rest on these abstract views and are estimates.

.. list-table:: Figures that rest on the abstract SRAM model
   :header-rows: 1

   * - Figure
     - Reason
   * - Every timing path into and out of the macros, at every corner
     - Typical view only (clock to data 218 ps, setup and hold 50 ps),
       derated 10% at SS and FF
   * - Hold at the macro inputs
     - Same typical view
   * - Macro power and the static IR drop
     - Each macro is taken at 1.5 mW
   * - The GDS, its DRC and LVS
     - The macros have no layout, so the GDS holds none for them and the
       checks do not see inside them
   * - Function of the depth buffer in simulation
     - The project's own behavioural model of the macro

7. Hand-off views
=================

The Makefile builds the hand-off views. ``make views`` writes them under
``build/flow/views/``, and ``make signoff`` rebuilds the block from a clean
checkout to GDS and runs sign-off. Nothing under ``build/`` is committed.
The timing models and parasitics are written for SS and FF, each corner in
a session of its own, from the functional constraints without the port
driving cell, which the model would otherwise count into every arc.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - routed layout with the standard cells merged, without macro layout
   * - LEF
     - abstract of the block with its pins and obstructions
   * - Liberty
     - timing model of the block at SS and at FF (``milos_rast_SS.lib``,
       ``milos_rast_FF.lib``)
   * - Netlist
     - final Verilog netlist with the scan chains
   * - SPEF
     - extracted parasitics of the routed block, one file a corner
   * - SDC
     - constraints of ``func`` and ``shift``
