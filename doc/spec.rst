==============================
Milos-RAST block specification
==============================

1. Design
=========

Milos-RAST is the fine rasterizer of a shader core's fragment front end. It
receives triangles and in-band configuration from triangle setup on its west
edge, walks each triangle's bounding box in blocks of 4x4 pixels, tests the 64
samples of a block against the three edges in one cycle, depth-tests one 2x2
quad of 16 samples per cycle against the tile's depth buffer, packs partial
quads of adjacent triangles in a four-slot merge window and sends 64-bit quads
to quad dispatch on its east edge.

The block is one flat ASAP7 design named ``milos_rast`` with one clock ``clk``
at 1.125 GHz (888.8 ps), and at 1.2 GHz (833.3 ps) in its speed grade of
release 1.4 (section 5). Tiles are 16x16 pixels with four rotated-grid samples
per pixel, so a tile holds 64 quads and 1024 samples. The tile's depth is held
in six two-port 64x64 register-file macros (``fakeregfile_64x64``).

The parameter ``COVERAGE_WIDTH`` is the width in pixels of the region that the
coverage array tests in one cycle. It is set to 4, so the region is a whole
block. The value 2 is legal and halves the region to a half block, of which
the scanner issues up to three in a cycle (section 2.2). The value 3 is not
legal because quads are two pixels wide.

The ports and handshakes, the reset behaviour by cycle, the packet formats and
sequence rules, the geometry and arithmetic, the depth test, the output word,
the merge window and the latency and throughput are specified in the
Milos-RAST interface specification, sections 2 to 7. Its section 8 gives the
outcome wherever requests meet on one address or resource.

The macro ``fakeregfile_64x64`` has a typical timing view only. Every figure
in this document that rests on its timing or power is an estimate, and so is
every cell count, area and utilization until synthesis and layout have
measured it.

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below from west to east. Each is one module under
``rtl/``. The cell counts are those of the current RTL at
``COVERAGE_WIDTH`` = 4 after synthesis and after global placement in run r09.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 54 15 15

   * - Unit
     - Function
     - Cells, synthesized
     - Cells, placed
   * - ``tri_in``
     - input flop stage, packet decode, TRI0 holding register, ``tri_ready``
     - 1,358
     - 1,326
   * - ``tri_setup``
     - fill-rule bias, edge values at the first block row, column terms, the
       four in-pixel sample depth offsets and the pixel depth steps, in two
       triangle contexts so that setup of the next triangle overlaps the
       current one
     - 6,700
     - 6,629
   * - ``block_scan``
     - walks the block rows of the bounding box, tests a row of up to four
       blocks per cycle against the extent of their samples for edge and
       depth reject, issues the first surviving block of the row each cycle
       with its four quad base depths, together with its east neighbour when
       that survives too
     - 8,419
     - 8,016
   * - ``hiz``
     - 64 quad and 16 block farthest-depth registers, maximum of each written
       quad
     - 5,954
     - 5,916
   * - ``coverage``
     - registered per-edge partial sums for the 16 sample rows of the block,
       64 x 3 sign tests with the fill rule, four quad masks, and the same
       sign tests and masks for the east neighbour of an issued pair
     - 21,718
     - 21,403
   * - ``quad_queue``
     - seven block entries (nine at ``COVERAGE_WIDTH`` = 2) between coverage
       (up to eight quads per cycle) and the depth test (one quad per
       cycle), bypassed when empty
     - 4,671
     - 4,595
   * - ``depth_interp``
     - 16 sample depths of the issued quad, each the sum of at most three
       terms (quad base, pixel step, sample offset), rounded and clamped
     - 4,097
     - 3,839
   * - ``depth_test``
     - clear bits, forwarding, compare, write word, issue credits toward the
       merge window
     - 4,637
     - 4,533
   * - ``depth_ram`` (six)
     - wrapper around ``fakeregfile_64x64``
     - macro
     - macro, 63 or 64 tie cells
   * - ``merge_window``
     - post-depth buffer, four slots, one-cycle merge decision, fixed
       four-cycle residency
     - 1,189
     - 1,185
   * - ``quad_out``
     - two-entry output skid buffer, ``quad_valid``, ``quad_data``,
       ``quad_ready`` select
     - 453
     - 450
   * - ``rast_ctrl``
     - reset flops, configuration state
     - 23
     - 23

Synthesis leaves 133 cells at the top level and counts each macro as one
cell, for 59,358 cells in all. Global placement adds buffers and inverters
between the units, which stand at the top level (7,503 cells), and the
placed netlist holds 65,801 cells besides the taps and macros.

2.2 Schedule
------------

The first quad of a triangle follows the schedule below, counted from the
cycle in which its TRI1 beat is transferred at the west port. No stage may be
added to it.

.. list-table:: Pipeline schedule
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - IN
     - TRI1 captured at the end of the cycle
   * - 1
     - TS
     - triangle assembled, fill-rule bias, first row's edge and depth values
   * - 2
     - SCAN
     - row test of up to four blocks, first surviving block chosen, with its
       east neighbour when that survives
   * - 3
     - CV1
     - per-edge partial sums registered
   * - 4
     - CV2
     - sign tests and quad masks of both blocks, queue write or bypass
   * - 5
     - D0
     - quad chosen, read address and enables registered at the macros,
       sample depths interpolated and registered
   * - 6
     - D1
     - macro read, clear select, forwarding, compare, new word registered
   * - 7
     - W
     - macro write, merge decision
   * - 8 to 11
     - MW
     - four cycles in the merge window
   * - 12
     - OUT
     - ``quad_valid`` and ``quad_data`` at the east port

The farthest-depth update that follows W, and the two counters of section 4,
are described in the Milos-RAST protocol model check.

The blocks of a row that pass the edge and box tests are contiguous, because
each of these tests passes an interval of block columns. The scanner
therefore pairs the first survivor only with its east neighbour, and a
survivor behind a block that the depth test rejects waits for the next
cycle. A pair is issued when the quad
queue has room for two more blocks, counting every block already in CV1 or
CV2. Its east block's sign tests reuse the row sums of the west block with
column steps of 4a to 7a, so the pair costs no second set of row sums. The
queue takes the pair's blocks in order, and a block that the sign tests find
empty takes no entry.

At ``COVERAGE_WIDTH`` = 2 the scanner issues half blocks. It tests each half
over its own sample extent (1/8 to 15/8 pixel east of the half's west edge)
and against the box, and the halves that pass both are contiguous, as the
blocks are. A half survives when it passes both and lies in a block that the
depth test keeps. In each cycle the scanner issues the first surviving half
of the row with up to two halves directly east of it that survive too. Halves of one block share a queue entry,
and halves of the next block take a second one, as the east block of a pair
does, so they are issued only while a pair could be. Coverage tests the east
halves with the row sums of the first and column steps of 2a to 5a, so the
array makes up to 96 sample tests a cycle at width 2 against 128 at width 4.
A half outside an edge or the box takes no cycle. A half whose extent passes
every edge but which holds no covered sample is still tested, and a block
row without a surviving half takes one cycle.

The queue's credit toward the scanner is a registered count. In every cycle
it is taken from the queue entries of the next cycle and the items that will
be in CV1 and CV2 in the next cycle, and a pair counts two. The queue has
seven entries, and nine at ``COVERAGE_WIDTH`` = 2 (section 9.8). The scanner may
issue one block while the count is below the number of entries and a pair
while it is below one less.
An item in CV2 that covers nothing is not written to the queue, so it drops
out of the count taken during its CV2 cycle rather than a cycle later.
A triangle that enters an idle block therefore never waits for queue space.
The empty pairs of a needle with k = 4 (section 9.7) put two blocks in each
of CV1 and CV2, the count is at most 4 and a pair may issue in every cycle.

3. Depth buffer
===============

The tile's depth is one word per quad, 64 words of 384 bits (16 samples of 24
bits), split over six macros in two rows of three. Macro row r holds samples
8r to 8r+7, and macro column c holds bits 8c+7 to 8c of each of those eight
samples. In a macro word the row's sample j (0 to 7) takes bits 8j+7 to 8j.

A macro captures its read address, write address, data and mask on the rising
edge. A write driven in cycle t is in the array after the edge that ends t. A
read of the same address captured at that same edge returns undefined data
for the whole macro word, not only for the written bits.
The read of a macro row is enabled only when the quad covers a sample of that
row and the row is not cleared, and a write only when one of its samples
passes. A write carries the whole row word, with the new depth in passing
samples and the old or clear depth elsewhere, so the wrapper holds the
macro's write mask at all ones.

Each quad has a clear bit per macro row. A read of a cleared row gives the
clear depth for its eight samples. A write to a cleared row writes all eight
samples and clears the bit. A TILE packet reaching D1 sets every clear bit,
loads the clear depth and toggles a one-bit epoch. A bit that a write would
clear at the same edge stays set.

A quad in D1 takes each macro row from the youngest of three sources: the row
word in W in the same cycle, the row word that left W at the edge that began
the cycle, and the macro (or the clear depth for a cleared row). Each
forwarding source must match the quad address and the epoch. The word that
left W serves only the rows that it wrote. The word in W serves every row
that its quad covered, because a covered row that it did not write holds the
depth that it read, which is the value the younger quad would read anyway.
With depth writes disabled the word keeps the stored depth in every sample,
passing or not, and writes no row, so neither source ever gives a younger
quad a depth that was not written.
The source of each row is chosen in D0 and registered in each byte column, so
that in D1 only the macro data arrives late. No other write can be in flight, because the depth test
issues at most one quad per cycle and never stalls an issued quad.

4. Block rejection
==================

The block keeps the farthest depth of each quad and of each block. After every
write the quad's register takes the maximum of the new depths of the rows that
were read or written, and of its old value when a macro row was neither read
nor written. The block's register then becomes the maximum of its four quads.
A TILE packet loads every register with its clear depth when it reaches the
update stage, and reset loads 0xFFFFFF.

The update runs over three cycles behind the depth test, because a 16-input
maximum does not fit in W. In W the maximum of each pixel's four samples is
formed from the new row words. In the next cycle (H1) the quad register is
updated, and in the one after (H2) the block register. A TILE loads the quad
registers in H1 and the block registers in H2, and both counters are
decremented in H2. Every quad updates its register, whether or not it wrote,
which gives the same value as the rule above when nothing was written.

The scanner rejects a block when the triangle's nearest depth over the block's
sample extent is at or beyond the block's farthest depth for LESS, and beyond
it for LEQUAL and EQUAL. NEVER rejects every block and the other functions
reject none. Rejection is switched off while a quad of a triangle that can
raise a stored depth (GREATER, GEQUAL, NOTEQUAL or ALWAYS with writes enabled)
or a TILE packet lies between the scanner and the update stage. Rejection never
changes the output, only the time it takes.

A raising triangle's quads are counted when the scanner first tests their
block row, four for every block that passes the edge and box tests (at
``COVERAGE_WIDTH`` = 2, two for every half that passes its own), before any
of them is issued. The quads that the sign tests find empty leave the
count one cycle after CV2, and the others leave it in H2, when their block's
register holds their depth. Counting at the row test closes the gap in which
a block issued but not yet through CV2 would otherwise go uncounted, and a
triangle scanned directly behind it could be rejected against a farthest depth
that the raising block has not yet reached. A TILE is counted when the scanner
passes it and leaves the count in H2. The raise counter has seven bits, which
holds every quad that the queue's credit lets into the pipeline together with
one block row.

The sample extent of a block runs from 1/8 to 31/8 pixel from the block's
origin in each axis. The edge test rejects a block when one edge excludes the
whole extent.

5. Clocking
===========

There is one clock. Clock gates (``clock_gate``, an ICG cell with its test
enable on ``scan_en``) stand on the setup contexts, the coverage partial sums,
the depth stage registers, each farthest-depth register and the merge slots.

The ``clk`` pin is on the south edge near the middle, below the coverage
array, which is close to the centre of the register mass. The tree is built
from that pin northward into the core and branches west and east to the clock
gates and the flops. The two clock pins of each depth macro (``rclk`` and
``wclk``) hang on a buffer of their own (BUFx12f) beside the macro. The clock
tree stage feeds that buffer from the net of the ungated register tree, within
50 um, that brings the macro nearest to its designed lead at both corners. It
times the likeliest nets in place, because the tap wire and the buffer's load
move the lead as much as the net's own arrival. Where no net lands within half
the room given below, a delay buffer (BUFx4f) ahead of the macro buffer is
tried from a net one level up, because the tree's levels near the macros lie
15 to 20 ps apart at FF. The stage prints the designed and built lead of each
macro.

The macros lead the registers' mean clock arrival on purpose. Their inputs ask
for 55 ps of hold, and the write data come from registers in the channels
through an inverter and a short wire. Clocked at the registers' mean, 274 of
the 384 write data pins would stand under the hold repair margin and take hold
cells. The read path through D1 gains the lead as setup time. The lead is set
at FF by the hold of the write data, which the table below takes at the worst
write data input of the six macros with the macro clocked at the registers'
mean.

.. list-table:: Write data hold at FF with no lead
   :header-rows: 1

   * - Item
     - ps
   * - Launching register clock, early, against the registers' mean
     - -8.1
   * - Register clock to output, inverter and wire
     - 52.1
   * - Macro hold check, 50 ps derated 10%
     - -55.0
   * - Hold uncertainty
     - -8.0
   * - Common-path credit
     - 2.9
   * - Macro clock, late, against its mean arrival
     - -7.0
   * - Hold slack with no lead
     - -23.1
   * - Hold repair margin (section 9.11)
     - -10.0
   * - Lead needed at FF
     - 33.1

The lead at SS follows from the lead at FF by the ratio of the macro leads at
SS and FF, 1.73 to 2.01 on both trees of the trial named below, about 1.8.
The read path needs far less lead. The next table takes its worst path, from
``u_depth_ram_row0_col0`` to a D1 register behind the write gate, with the
macro clocked at the registers' mean.

.. list-table:: Read path at SS with no lead
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 833.3
   * - Setup uncertainty
     - -27.0
   * - Macro clock to data, 218 ps typical, derated 10%
     - -239.8
   * - D1 logic and wire, derated
     - -514.9
   * - D1 register setup (``SDFHx1``, SS)
     - -36.6
   * - D1 register clock against the registers' mean
     - -14.1
   * - Common-path credit
     - 5.9
   * - Macro clock, late, against its mean arrival
     - -12.3
   * - Setup slack with no lead
     - -5.6

Both tables are the layout tool's timing of the clock tree database of trial
t1 of run r21 (833.3 ps, before the speed goal of synthesis) on placement
estimates, before repair, with the tree that fed
each macro buffer three levels above the nearest leaf, and the leads are those
that ``make measure-clock`` gives on the same databases. On the tree built to
the lead the same terms give -21.6 ps of write data hold and -0.8 ps of read
setup with no lead, at other macros, because the common-path credit and the
derate on the macro clock move with the tap.

The designed lead is 33 ps at FF and 59 ps at SS. At FF the room of 7 ps
either side leaves the worst write data input 2.9 ps of hold before repair at
the window's near edge, so that only the margin above it takes hold cells.
The SS room of 13 ps is the FF room scaled by 1.8.

.. list-table:: Designed lead of the depth macros
   :header-rows: 1

   * - Corner
     - Lead
     - Window ahead of the mean
     - Built, trial t6 (clock tree database)
     - Built, run r22 (final database)
   * - FF
     - 33 ps
     - 26 to 40 ps
     - 30.0 to 34.8 ps
     - 30.9 to 34.5 ps
   * - SS
     - 59 ps
     - 46 to 72 ps
     - 54.0 to 63.1 ps
     - 56.6 to 64.7 ps

With the lead at the near edge of the SS window the read path keeps about 40
ps of setup before repair. The inputs pay for the lead in setup. The write
data and address hold only a register and its wire, but the read enable comes
through about eleven gates from the quad queue and is the one macro input near
its limit. On the trial's clock tree database it misses setup at SS by up to
60 ps before repair, and on the repair stage's database of the same trial,
whose macros led by up to 61 ps at SS, it keeps 34.5 ps or more. On the
final database of run r22 the read enables keep 15.1 to 26.8 ps at SS in
the layout tool, at the recovery's guard.

The SS window is the FF window scaled by 1.8, not a bound of its own. Its
lower edge leaves the read path about 40 ps, and its upper edge is not
derived from the read enable, which pays for the lead like any path that
repair mends and which the sign-off's timing judges. Since the measured
ratio of the SS and FF leads runs from 1.73 to 2.01, a macro at an edge of
one window could stand outside the other; every macro of run r22 stands
inside both.

The project's clock measurement (``make measure-clock``) holds each macro
clock pin to the window of each corner and fails outside it. A macro that
loses its lead fails at FF, as ``make fault-clock-lead`` shows on a copy of
the clock tree database whose macro buffers are fed from the register leaves
(10 to 18 ps behind the mean at FF).

The sign-off modes are listed below. Release 1.4 is the 1.2 GHz speed grade
of the block, whose functional clock is 833.3 ps at SS. The locked limits
allow 888.8 ps, and the sign-off configuration holds the grade by a goal
on the period.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - Uncertainty (setup, hold)
   * - ``func``
     - 833.3 ps (888.8 ps up to release 1.3)
     - 0
     - 27 ps, 8 ps
   * - ``shift``
     - 10 ns
     - free, input budget 4.0 ns
     - 27 ps, 8 ps

``shift`` leaves ``scan_en`` free, so it times the shift paths, the capture
paths at the 10 ns test clock and ``scan_en`` to the scan enable of every scan
flop and the test enable of every clock gate. Its input budget there is
4.0 ns, as for every port.

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold, with
5% derates on cells and nets. The depth macros take a 10% derate on their
delays instead, and their setup and hold checks (50 ps in the view) ask 55 ps,
because their timing view is typical only. The timer takes a hold check's
derate from the early side, so both sides of the check derate are 1.10.

6. Reset
========

``rst_n`` is sampled by a first flop (``reset_early_q``) and then a second
(``reset_q``), whose output drives the reset tree of the control state. Only
control state is reset. Datapath registers are not. ``tri_ready`` is cleared
directly from ``rst_n`` in parallel with ``reset_early_q``, and held low by
``reset_early_q`` until the reset tree has acted, so that no beat is taken
while the logic behind the port is in reset. ``quad_valid`` is cleared in the
same way.

Reset sets every clear bit and loads the clear depth and every farthest-depth
register with 0xFFFFFF, as a TILE would. The depth macros keep their
contents.

7. Scan
=======

Every flop is scanned, in eight chains of 1,309 or 1,310 flops. While
``scan_en`` is high, every scan flop takes its scan input and every clock
gate is open. Chain i enters at ``scan_in[i]`` and leaves at
``scan_out[i]``, both on the south edge. Its last flop must be known once
the reset has run with ``scan_en`` low, so that ``scan_out`` is known. The
spare flops (section 8.7) are in the chains.

The chains are stitched twice. After global placement they are stitched by
location, in eight bands from west to east, so that placement, the
equivalence check and the floorplan check see the final structure. Once the
clock tree is built they are stitched again, with no cell moved, so that a
chain takes the flops of one clock leaf in turn and keeps to one part of the
die. Buffers that served only the old links are removed.

The two stitches end the chains differently. The first ends each chain on
the flop that the reset clears nearest its ``scan_out`` pin, a valid flag
of the output, merge, depth or coverage stage. These flags stand 57 to
95 um above the south edge, which would leave last links of 82 to 162 um.
The second stitch therefore moves each end to the flop nearest its
``scan_out`` pin that is known after the reset: a flop that the reset
clears, or a flop whose D input a tie cell drives and whose clock passes no
clock gate. The latter loads its constant on every clock while ``scan_en``
is low, so it is known one clock after ``scan_en`` falls, whatever the
reset does. Every spare flop qualifies, because its D input is tied low and
it is clocked from the root. The lowest row of spare clusters stands 8 to
9 um above the south edge at a pitch of about 20 um, so a spare flop lies
within about 20 um of every ``scan_out`` pin and ends its chain unless a
qualifying flop stands nearer. A flop that synthesis kept with a tied D
input behind a clock gate does not qualify, because the gate may stay
closed after the reset and leave it unknown. The step registers of the
coverage stage near ``scan_out[1]`` to ``scan_out[3]`` are such flops. The
clock tree stage names each chain's new end and its distance from the pin.

The flops are cut in two again and again, along x or y, into eight regions
of one chain's share each (1,308 or 1,309 flops besides the end). A cut
counts only if every chain keeps a flop within 45 um of its end and another
within 45 um of its ``scan_in`` pin. The chains are ranked along the axis of
a cut by their ends, by their ``scan_in`` pins and by the midpoint of the
two, and each ranking puts its lower chains on the lower side. Of the cuts
that count, the one with the squarest parts is taken. Within a region the
flops of each leaf form pieces, split where they lie more than 20 um apart.
A chain starts at the flop of its region nearest its ``scan_in`` pin. The
pieces follow a short path from that flop to the piece of the flop nearest
the chain end, and inside a piece the flops go by nearest neighbour, each
leaf's run then shortened by reversing or moving short stretches. A
link between two leaves whose estimated hold slack at FF (the launch leaf's
early arrival against the capture leaf's late one, with the common-path
credit) is under -10 ps is priced 15 um plus 5 um for every picosecond
short, so that the path runs from late leaves to early ones where it can.

A link between flops of one leaf sees the leaf's small skew and the full
common-path credit, and is seldom short of hold. A link to another leaf loses
the credit below the two leaves' divergence, which at FF costs up to about
13 ps. The clock tree stage prints the links and their length, measured
between cell centres and from and to the pins, for every chain and in all.
The stage stops when any link is longer than 50 um, the links from
``scan_in`` and to ``scan_out`` included. In run r16, of 10,466 links
10,018 stay within a leaf, 221 go to a sibling leaf under the same parent
buffer and 227 to another leaf, and the links total 18.18 mm (0.78 mm of
them at the pins), with none between flops over 50 um and the longest
41.3 um. The regions of run r16 did not yet have to reach the ``scan_in``
pins, and the first link of chain 3 ran 103 um from its pin, so that input
needs the ECO of section 9.4. The chains of run r16 still ended on the
valid flags.

8. Floorplan
============

8.1 Outline
-----------

The die is 194.400 x 97.200 um, twice as wide west to east as it is tall,
with four rows (1.08 um) of margin on every side. Its core of
192.240 x 95.040 um is sized for 54% utilization of the synthesized standard
cells and the six macros (section 9.2). The outline is fixed, and every whole
sign-off run holds the die area to at most 18,895.7 um2 as a locked goal.

The outline has been fixed twice. The first RTL freeze fixed a die of
180.360 x 90.180 um (run r05). The scanner's pairs (section 2.2), which the
second review of the design added because the latency limit needs them
(section 9.7), grew the coverage array by about 9,800 cells and the quad
queue by about 1,600, and the synthesized cells by about 1,369 um2 in all.
With the macros, the grown netlist would have filled 62.6% of the first
core, so the outline was derived again at 54% at the freeze of the pairs'
RTL (commit 6dc23bc, run r09). The new core starts at 53.7% by the plan's
count of cells and macros, and at 53.5% by the floorplan check of the
layout, which takes each macro at the 229.3 um2 of its Liberty view instead
of the 234.1 um2 of its abstract.

The two outlines are compared below.

.. list-table:: Outlines at the two RTL freezes
   :header-rows: 1

   * - Figure
     - First freeze (run r05)
     - Freeze of the pairs (run r09)
   * - Synthesized cells
     - 48,450 cells, 7,038.1 um2
     - 59,358 cells, 8,407.3 um2
   * - Depth macros
     - 1,404.5 um2
     - 1,404.5 um2
   * - Core
     - 178.200 x 88.020 um (15,685.2 um2)
     - 192.240 x 95.040 um (18,270.5 um2)
   * - Starting utilization, plan's count
     - 53.8%
     - 53.7%
   * - Starting utilization, floorplan check
     - 53.6%
     - 53.5%
   * - Die
     - 180.360 x 90.180 um
     - 194.400 x 97.200 um
   * - Die area of one instance
     - 16,264.9 um2
     - 18,895.7 um2

Each instance therefore takes 2,630.8 um2 (16.2%) more die area than on the
first outline.

8.2 Regions
-----------

The regions run west to east in data-flow order. The flow gives each region a
share of the core width by the synthesized area of its units, and the depth
section at least its three macro columns (section 8.3). The regions are no
fences. They set the slice sites, the scan pins and the clock pin, so each
unit stands in the region where placement puts its registers. The setup
contexts go with the scanner, because the scanner, the coverage array and the
queue read them, and the farthest-depth registers go with the depth section,
whose update stages write them with the row words of W.

The table below gives the regions of the synthesized netlist of the current
RTL freeze.

.. list-table:: Regions from west to east
   :header-rows: 1

   * - Region
     - Units
     - x (um)
   * - Input
     - ``tri_in``, ``rast_ctrl``
     - 1.1 to 5.9
   * - Scanner
     - ``tri_setup``, ``block_scan``
     - 5.9 to 48.4
   * - Coverage
     - ``coverage``
     - 48.4 to 107.4
   * - Queue
     - ``quad_queue``
     - 107.4 to 121.1
   * - Depth section
     - ``depth_interp``, ``depth_test``, ``hiz``, ``depth_ram``
     - 121.1 to 188.1
   * - Merge and output
     - ``merge_window``, ``quad_out``
     - 188.1 to 193.3

8.3 Depth macros and channels
-----------------------------

The six depth macros form three columns of two at the west side of the depth
section. Column c holds byte c of the depth, so byte 0 is in the west and
byte 2 in the east. In every column the lower macro holds samples 0 to 7 and
the upper macro samples 8 to 15, and the pair is centred on the depth slices.

A macro has all 208 signal pins on one 28 um edge on M4, and M1 to M4 are
blocked over it. Every macro is therefore placed with its pin edge facing west
into its own channel of about 10 um of standard-cell rows, and no pin edge
faces the back of another macro across a gap. The channel holds the read,
forwarding and write registers of its column's byte and the hold buffers of
the macro inputs. Macros keep a 2 um halo, so a column with its channel is
about 22.4 um wide.

8.4 Slice placement
-------------------

A placement script puts the datapath registers on assigned sites before global
placement, and the tool places the rest of the logic around them. The script
records every assigned site.

The depth section has 16 slices, one per sample, stacked south to north in
sample order. A slice is a band of about 3.5 um (13 rows), so eight slices
span one macro. Each slice holds its sample's 24-bit interpolated depth, write
data and forwarding copy, with stages running west to east. Its three bytes
sit in the channels of the three macro columns within the slice's band, and
its compare runs from byte 0 in the west to byte 2 in the east.

The coverage array has 16 slices, one per sample row of the block, stacked
south to north. Each slice holds the three edges' partial sums for its row,
26 bits each, in columns of at most half the slice's rows that start a quarter
of the way into the coverage region. A column that fills a band from its
lowest row leaves the upper rows free, so the nets that cross the register
columns from the west find free tracks on M2 between them.

The columns stand four flop widths (5.4 um) apart, the pitch of the M5
straps, each midway between two straps. A strap's via stacks to the M2
rails block M3 and M4 tracks in its gcell column (M4 keeps 7 of 9 tracks
after the reserve), and a register column blocks M2 with the flops' pins.
At the earlier pitch of three flop widths (4.05 um) one column in four stood
over a strap, whichever column the region's edge put there, and the gcell
column where both losses met was the marginal one at x = 71 um of runs r15
and r21: on trial t3 of run r21 the M4 edges at x = 70.7 to 71.3 um were
routed to their full capacity 7 times, and 179 edges of the window x = 70.7
to 73.5 um were full. With the columns between the straps, the same netlist
filled 29 edges of that window, and the M4 edges at x = 70.7 to 71.3 um
reached their capacity once instead of 7 times (``make route-usage``). The slice script stops when a register would
stand over a strap.

A script of the project measures the routed database against the recorded
sites. Every scripted register must sit within 2 um of its site, and each
sample's 24 depth bits must lie in one slice.

8.5 Pins
--------

Pins are placed by script in bit order. The edges and layers are listed below.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West
     - ``tri_valid``, ``tri_data``, ``tri_ready``
     - M4, M6
   * - East
     - ``quad_valid``, ``quad_data``, ``quad_ready``
     - M4, M6
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7

The west and east pins are spread over the edge, and ``clk`` is placed as
section 5 gives. ``rst_n`` and ``scan_en`` stand next to ``clk``, and each
chain's scan pins stand below its band.

8.6 Routing and power
---------------------

Signals route on M1 to M7, where M1, M3, M5 and M7 are vertical and M2, M4
and M6 horizontal. Over a macro only M5 to M7 are free, so nets cross the
macro columns on those layers.

The grid is listed below by layer. M8 and M9 carry power alone, and the
block's supply pins are its M9 straps. These continue the shader core's M9
grid over the block, which fixes their width, pitch and offset. The static
drop limit is 3% on each rail (section 9.9).

.. list-table:: Power grid by layer
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Gap between VDD and VSS
     - Pitch of each net
     - Joined below to
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.252 um
     - 0.54 um
     - cell supply pins
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - M2
   * - M5 over each macro
     - vertical
     - 0.12 um
     - 0.6 um
     - 1.92 um
     - the macro's M4 supply bars
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - M5, over the macros too
   * - M7
     - vertical
     - 0.544 um
     - 0.32 um
     - 10.8 um
     - M6
   * - M8
     - horizontal
     - 1.6 um
     - 1.1 um
     - 5.4 um
     - M7
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um
     - 21.6 um
     - M8

Over each macro and its halo the core straps on M5 are cut and the macro's
own M5 straps take their place. The via arrays between M6 and M7 use a cut
pitch of 0.078 um, and those between M8 and M9 one of 0.114 um, because the
default arrays break the V6 spacing rule and the wide-via rules of M8 and
M9.

8.7 Spare cells
---------------

A functional fix after release must be possible in metal alone, so the
layout carries spare cells. They are grouped in clusters, and each cluster
holds the cells listed below.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``INVx2``
     - 2
     - tied low
   * - ``BUFx2``
     - 2
     - tied low
   * - ``NAND2x1``
     - 2
     - tied low
   * - ``NOR2x1``
     - 2
     - tied low
   * - ``SDFHx1``
     - 1
     - D tied low, clock on ``clk``, SE on ``scan_en``, SI and QN in a chain
   * - ``TIELOx1``
     - 1
     - the cluster's tie cell

NAND2 and NOR2 each build any small function, and the inverters and buffers
fix polarity and drive. The flop is the design's own scan flop on the root
clock, and it sits in a scan chain like every other flop, so a change that
uses it needs no clock wiring and keeps the block fully scanned. Every
other spare input is held low by the cluster's tie cell, whose net and the
spare gates are kept out of timing repair. The spare flops are left free,
because the clock tree builder must place their clock pins on its leaves.

The set is sized at about 1% of the logic cells, the usual share for a
block of this size: a fix after release touches a few to a few tens of
gates, and 1% leaves enough for several such fixes in any region. The
placement script counts 61,711 logic cells (buffers, ties, taps and macros
aside) and asks for 69 clusters. It lays a square grid over each floorplan
region of section 8.2 and puts one cluster in each depth channel at its
macro's mid-height. A grid point that falls on a macro, its halo or its
channel moves north or south off it, and one that lands within half a pitch
of another is dropped. The pitch grows from the free core area over the
clusters asked for until the grid holds no more than that, which gives a
pitch of 17.5 um and the clusters below (run r10).

.. list-table:: Spare clusters by region (run r10)
   :header-rows: 1

   * - Region
     - Clusters
   * - input
     - 5
   * - scanner
     - 10
   * - coverage
     - 15
   * - queue
     - 5
   * - depth, between the macro rows and at the core edges
     - 16
   * - depth channels
     - 6
   * - output
     - 5
   * - Total
     - 62 clusters, 558 spare cells (0.90%) and 62 tie cells

At a pitch of 17.5 um no cell is more than about 12 um from a cluster. The
set takes 63.3 um2, 0.35% of the core. The clusters are created after global
placement and before the scan chains are stitched, and legalization leaves
every spare within 1 um of its grid point. Equivalence, the floorplan and
scan check, the slice measurement, LVS and the netlist structure check pass
with the spares in place, and they need no allowance.

Release 1.3 took 23 of them, 11 NOR2, 6 NAND2, 5 INV and one flop from nine
clusters, for its metal-only change (the Milos-RAST release 1.3 metal-only
change, section 5). The gates, up to 19 um from the registers they serve,
met timing with over 90 ps to spare in the layout tool (run r19). The loads
that they added to x1 drivers on the input register's pop path cost that
path up to 32 ps in a trial, until each type bit was tapped once (run
r18).

Up to eight spare flops end the scan chains (section 7), six on the trial
layout t6 of run r21, where chains 3 and 7 end on valid flags. A change
that took one of them would put its new logic behind ``scan_out``, so the
metal-only stage never takes a spare flop that drives a ``scan_out`` pin,
directly or through the port buffer.

9. Sizes and margins
====================

9.1 Depth word and macros
-------------------------

A quad holds 16 samples of 24 bits, so its depth word is 384 bits, and a tile
needs 64 words. A 64x64 macro holds 64 words of 64 bits, so 384 / 64 = 6
macros hold the tile, with 24,576 bits in all. Two rows of eight samples and
three columns of one byte give the same six macros, and each macro word is
one byte of eight samples.

The macro's 208 signal pins are listed below from the macro's abstract.

.. list-table:: Macro signal pins
   :header-rows: 1

   * - Pins
     - Count
     - Use in this block
   * - ``rdata_out``
     - 64
     - read data to the D1 select
   * - ``wdata_in``
     - 64
     - write word from W
   * - ``wmask_in``
     - 64
     - held at all ones
   * - ``raddr_in``, ``waddr_in``
     - 12
     - quad address in D0 and W
   * - ``ren_in``, ``wen_in``
     - 2
     - row enables
   * - ``rclk``, ``wclk``
     - 2
     - ``clk``

9.2 Outline and utilization
---------------------------

The synthesized netlist of the current RTL holds 59,358 cells with
8,407.3 um2 of standard cells (run r09). The six macros take
6 x 8.36 x 28 = 1,404.5 um2. At 54% utilization the core needs
(8,407.3 + 1,404.5) / 0.54 = 18,170 um2. A die twice as wide as it is tall
with 1.08 um of margin on every side then needs a height of 96.94 um, which
is rounded up to a pair of rows (0.54 um). This gives the die of
194.400 x 97.200 um and the core of 192.240 x 95.040 um (352 rows of 3,560
sites, 18,270.5 um2), which the cells and macros fill to 53.7%.

The floorplan check holds the starting utilization of every synthesis,
cells and macros over the core, to 54% within 1.5%. Synthesis for the grade
puts the current RTL at 55.2% (10,083 um2), with the queue's 749 um2 for
seven entries. An eighth entry, about 100 um2, would take it past 55.5%.

The depth section is set by its macro columns, 3 x 22.36 = 67.1 um wide, and
holds 2,239.9 um2 of synthesized cells (``depth_interp``, ``depth_test`` and
``hiz``) besides the macros, so it fills 57.2% of its 6,375.3 um2. The other
125.2 um hold 6,167.4 um2 of cells at 51.8%.

The layout adds buffers, the clock tree, hold repair, port buffers and taps.
The utilization of the core, macros included, is given below for each stage
of run r09.

.. list-table:: Cells and utilization by stage (run r09)
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area
     - Utilization
   * - Synthesis
     - 59,358
     - 8,407.3 um2
     - 53.7%
   * - Global placement
     - 65,801
     - 9,641.2 um2
     - 60.5%
   * - Detailed route
     - 72,370
     - 10,415 um2
     - 64.7%

The cell counts leave out taps and fill. The routed area includes the 3,157
taps (92 um2), which the placed area leaves out.

9.3 Macro read in D1
--------------------

The macro's read data arrives in D1 and must pass the clear select, the
forwarding select, the compare and the new-word select before the D1 register.
The budget below uses the macro's typical clock-to-data time with the 10%
derate of section 5, so it is an estimate. It is given for the 1.125 GHz
block and for the 1.2 GHz speed grade (release 1.4).

.. list-table:: D1 budget at SS
   :header-rows: 1

   * - Item
     - 1.125 GHz (ps)
     - 1.2 GHz (ps)
   * - Clock period
     - 888.8
     - 833.3
   * - Setup uncertainty
     - -27.0
     - -27.0
   * - Macro clock to data, 218 ps typical, derated 10%
     - -239.8
     - -239.8
   * - D1 register setup (``SDFHx1``, SS)
     - -36.6
     - -36.6
   * - Left for D1 logic and wire, derated
     - 585.4
     - 529.9
   * - The same before the 5% derate
     - 557.5
     - 504.7

The macros' clock lead (section 5) adds to these figures, since the read
data leaves the macro that much earlier against the D1 register's clock.
The typical view hides the SS corner. The ASAP7 libraries' flops and simple
gates are about 1.4 times slower at SS than at typical. If the macro scales
the same way its clock-to-data time is about 305 ps, 336 ps derated, and the
D1 logic has about 466 ps (1.125 GHz) or 414 ps (1.2 GHz) of nominal SS
delay, before the lead. The compare runs across the
three macro columns, about 45 um, so the D1 path must be checked in placed
timing at SS and treated as an estimate until the macro has an SS view.

The inputs of the macros are checked against 55 ps of setup and hold, the
view's 50 ps with the 10% check derate of section 5. The write data, mask
and address come straight from registers in the channels and keep hundreds
of picoseconds of setup. The read enable comes through about eleven gates
from the quad queue and is the one macro input near its limit: the check
derate takes 5 ps from it, from 11.1 to 6.1 ps in the layout tool's timing
of the routed layout of run r13 (19.4 ps in that run's sign-off). The flow
now repairs against the derated check, and in run r16 the read enable keeps
27.1 ps at SS in the sign-off.

9.4 Port budgets
----------------

The port budgets leave the internal share of the cycle given below. The
budgets stay in picoseconds at the 1.2 GHz speed grade, so its shorter
cycle comes out of the internal share alone. Clock to output is taken as
71 ps and setup as 35 ps for the scan flop ``SDFHx1`` at SS, which every
register of the block is after the scan swap.

.. list-table:: Internal share of the port budgets (func)
   :header-rows: 1

   * - Path
     - Budget
     - Internal share, 1.125 / 1.2 GHz
     - Left for logic and wire, 1.125 / 1.2 GHz
   * - ``tri_valid``, ``tri_data`` to the input flops
     - 355 ps
     - 506.8 / 451.3 ps
     - 471.8 / 416.3 ps
   * - ``tri_ready`` flop to pin
     - 355 ps
     - 506.8 / 451.3 ps
     - 435.8 / 380.3 ps
   * - ``quad_valid``, ``quad_data`` flops to pins
     - 445 ps
     - 416.8 / 361.3 ps
     - 345.8 / 290.3 ps
   * - ``quad_ready`` to the output registers
     - 445 ps
     - 416.8 / 361.3 ps
     - 381.8 / 326.3 ps
   * - ``rst_n`` to ``reset_early_q``, ``tri_ready`` and ``quad_valid``
     - 445 ps
     - 416.8 / 361.3 ps
     - 381.8 / 326.3 ps

The internal share is the period less the budget and the setup uncertainty,
and the last column takes the flop's setup or clock to output from it.
The 355 ps west input therefore leaves about 416 ps at 1.2 GHz to the input flop stage,
which holds only the wire from the pin and a buffer, so the input flops sit
within a few microns of the west edge and have most of the cycle in reserve.
The east outputs leave about 290 ps at 1.2 GHz after the output flops for a
buffer and the wire to the pins. ``rst_n`` runs from the south edge to the flops at both
the west and the east edge, up to about 150 um (149 um to the ``tri_ready``
flop in run r09), which needs buffering but fits. Because the budgets count
from the mean clock arrival, the skew of the port flops against that mean
comes out of these shares.

The minimum delay of every input is 0 from that mean arrival, so an input
may change as the registers are clocked, and a path from an input needs
delay for hold at FF: the capture flop's lag behind the mean, the 5% derates
on its clock, the 8 ps of uncertainty, its hold time and the repair margin,
less its own wire, which came to a median of 41 ps in run r10. Left to hold
repair, that delay stood behind the input muxes of ``tri_in``, on the select
path that ``tri_valid`` shares with every data bit, which cost that path its
setup slack. It therefore goes at the pin, where it delays that input alone,
as delay cells (HB4xp67, a size that the repairs may not choose) put in
at the pin before the repairs.

The cells go in one at a time. In each round every input whose hold slack
at FF is under the margin takes one more cell at its pin, the cells are
legalized, and every such input is timed again with its cell placed and
loaded, at the worse edge. An input stops once its hold slack reaches the
margin. A cell that takes the input's setup slack at SS under 105 ps comes
out again, and the input stops there: 100 ps is the reserve planned for an
input with delay cells, and 5 ps cover the move from the placement estimate
to the sign-off. Hold repair tops up an input that stops short of the
margin. The inputs and outputs without delay cells get a port buffer
(BUFx2) in the same stage, before the repairs, so that hold repair sees
their delay. The port nets and these cells are then kept from the repairs.

In run r16, 199 inputs stood under the margin before any cell. One round
settled them all: 196 reached the margin with one cell, and three kept
none, because the cell took their setup under the reserve (``quad_ready``
and ``tri_valid``, whose paths were still to be repaired for setup, and
``scan_in[3]``, whose first scan link runs 103 um from its pin and was not
yet buffered). Hold repair gave ``scan_in[3]`` a hold cell, which the routed
wires made unneeded, so the ECO takes it out (10.8 ps of hold left at FF)
and routes its net again.

``make port-cells`` checks the final database. It walks each port's buffer
tree and fails when a delay or hold cell there could go, which is when the
worst hold slack at FF through the cell, less the cell's own delay, still
reaches the margin, or when an input with delay cells keeps less than
100 ps of setup at SS.

.. list-table:: Delay cells at the inputs
   :header-rows: 1

   * - Figure
     - Run r13 (release 1.1)
     - Run r16 (release 1.2)
   * - Inputs with delay cells
     - 196
     - 196
   * - Delay cells, one a pin / two a pin
     - 387 (5 / 191)
     - 196 (196 / 0)
   * - Inputs whose cells could go (``make port-cells``)
     - 193
     - 0
   * - Hold cells on the port nets
     - 4 (``quad_ready``, ``tri_valid``, two on ``scan_in[0]``)
     - 0 (the one at ``scan_in[3]`` taken out by the ECO)
   * - ``tri_data`` inputs under 100 ps of setup at SS in the sign-off,
       by the path ends that start at them
     - 4 (36.9 ps least, ``tri_data[190]``)
     - 0 (246.2 ps least, ``tri_data[85]``)

9.5 Pins against edges
----------------------

The pin counts are compared with the edges of the 192.240 x 95.040 um core
below. The track counts are the edge length over the layer pitch (M4 and M5
48 nm, M6 and M7 64 nm).

.. list-table:: Pins and tracks by edge
   :header-rows: 1

   * - Edge
     - Length
     - Pins
     - Layers
     - Tracks
     - Pin pitch per layer
   * - West
     - 95.04 um
     - 194
     - M4, M6
     - 1,980 and 1,485
     - 0.98 um (97 per layer)
   * - East
     - 95.04 um
     - 66
     - M4, M6
     - 1,980 and 1,485
     - 2.9 um (33 per layer)
   * - South
     - 192.24 um
     - 19
     - M5, M7
     - 4,005 and 3,003
     - placed by function

The west edge is the densest. Its 194 pins use one M4 track in 20 and one M6
track in 15 when spread over the whole edge, so the edge does not limit the
outline. In run r09 they stand in bit order between y = 11.5 and 85.7 um and
alternate between M4 and M6, 0.77 um apart on each layer, which is still one
M4 track in 16 and one M6 track in 12.

9.6 Channel width
-----------------

The macro's pins sit at a pitch of 96 nm and are grouped by bus along the
edge, with the read data in the lowest 6 um, the write data above it, the
addresses in the middle and the write mask in the upper 6 um. The 64 mask
pins are tied, which leaves 144 live pins per macro. The 128 data nets run
from their pins to the slices of their samples, on average about 8.4 um
vertically, and at most 66 of them cross any horizontal line of the channel.
A 10 um channel has about 277 M3 and 208 M5 vertical tracks, so those turns
take about 14% of the vertical tracks.

Each macro needs about 192 flops in its channel (the interpolated byte, the
write word and the forwarding copy of eight samples), 64 three-way selects,
64 new-word selects, eight byte compares and the hold buffers of its 78 input
pins. With scan flops of 0.36 um2 this is about 116 um2 per macro, or 232 um2
for the 60 um of a column. A 10 um channel offers about 600 um2 of rows beside
the column, so it is filled to about 40%, which leaves room for the pin
access and the turns above. A channel narrower than about 5.5 um would be
filled beyond 70%. The channel width is the plan's estimate and the global route around the
macros checks it.

9.7 Latency
-----------

The schedule of section 2.2 gives 12 cycles from TRI1 to the east port, of
which four are the merge window's fixed residency. The limit is 16 cycles, so
four cycles remain for the scanner to reach the first block that holds a
covered sample. A block row without survivors costs one cycle, and a row of
n survivors costs n / 2 cycles rounded up, because the survivors are
contiguous and are issued in pairs. If k scanner cycles pass ahead of the
first covered block, that block is issued in cycle 2 + k and its first quad
reaches the east port in cycle 12 + k, so k must not exceed four.

A thin triangle can cross the sample extents of blocks that hold no covered
sample, because no test on a block's extent sees that the triangle passes
between the samples. The needle with vertices (1, 0), (17, 16) and
(17, 15.6875) pixels holds x - y between 1 and 1 + 0.3125(x - 1)/16, which
rises from 1 at its west vertex to 1.3125 at x = 17. Every sample lies a
quarter, a half or three quarters past an integer in x - y, so the needle can
cover only samples with x - y = 1.25, and these only for x above 13.8. Its
first covered sample is (14.375, 13.125) in block (3, 3), and it first
crosses the blocks (0, 0), (1, 0), (1, 1), (2, 1), (2, 2) and (3, 2). Issued
one block per cycle, these give k = 6 and a latency of 18 cycles. In pairs
each block row takes one cycle, so k = 3 and the latency is 15 cycles.

The bound is not derived in closed form. The latency search of the Makefile
(``make latency-search``) models the row test, the box and every sample
exactly and climbs from random thin needles to the slowest nearby shape. The
table below gives the largest k that it found.

.. list-table:: Scanner cycles ahead of the first covered block (latency search, 1.8 million needles with pairs, 0.3 million without)
   :header-rows: 1

   * - Issue
     - Largest k
     - Latency (cycles)
   * - one block per cycle
     - 6
     - 18
   * - pairs of neighbours
     - 4
     - 16

The needles found at k = 4 are fixed cases of the latency run, whose random
diagonal needles check the same rule on the RTL. A search is no proof, so the
latency run keeps running them against the limit.

The bound assumes an idle pipeline, a tile whose farthest depths reject no
block of the triangle (a rejected block in the middle of a row splits its
pairs), and a first covered quad that passes the depth test. A quad that
fails is not sent, and the next one follows a cycle later.

At ``COVERAGE_WIDTH`` = 2 a half block is the unit of issue, so the bound
above does not carry over. The bench built at that width (``make
bench-width-2``) fails its latency run on one flat needle that enters the
box in block row 3, at 17 cycles, so 4 is the only width that meets the
requirements and ``make bench-width-2`` leaves that run out.

9.8 Throughput
--------------

The depth test takes one quad per cycle. Coverage delivers up to eight quads
in a cycle when the scanner issues a pair, four for a single block and six
for a group of three halves at ``COVERAGE_WIDTH`` = 2. The west port needs
two cycles per triangle, which a triangle of eight or more quads covers. The
five cycles from TRI1 to the queue write (IN to CV2) are hidden by the second
triangle context and the quad queue. The merge window and the output take one
item per cycle and never limit the rate with ``quad_ready`` high. A single
idle cycle per triangle would already miss the rule of the interface
specification, section 7, because at a mean of 16 quads it gives 16 / 17 =
94%.

The depth test stays busy on a stream of triangles while three conditions
hold.

1. The scanner spends no more cycles on the triangles than they have covered
   quads. A thin triangle can cross regions that hold no covered sample, and
   each region issued costs a share of a cycle whether or not it holds one.
   A block row of the box without a surviving region costs a cycle too, so a
   box larger than the triangle adds up to three.
2. The credit never lets the queue run dry. Every item is charged its
   entries before coverage has tested it, two for a pair or for a group of
   halves that reaches the next block, so up to four entries are charged in
   CV1 and CV2 for items that may hold one quad or none. When the credit is
   short of a pair, a queue of N entries therefore still holds N - 5 items,
   and the scanner's next item reaches D0 four cycles later. At
   ``COVERAGE_WIDTH`` = 2 an entry holds one block's halves, often a single
   quad of a thin triangle, so the queue has nine entries there and a hold
   leaves at least four items queued, which the group checker of the
   width-2 bench asserts in every cycle. At width 4 the queue has seven
   entries, as many as the outline's starting utilization leaves room for
   (section 9.2), and a pair can be held with two entries queued.
3. The middle one of three triangles covers the gap between the other two.
   A context is free in the cycle after the last quad of its triangle has
   left D0, so the first quad of triangle n + 2 reaches D0 five cycles after
   the last quad of triangle n at the earliest, one cycle later for every
   scanner cycle that triangle n + 2 spends ahead of its first covered
   region. Triangle n + 1 must cover those cycles, which takes four quads
   and one more for each such cycle, and it must have been scanned by
   then. A credit that holds the scan of triangle n + 1 delays the scan of
   triangle n + 2 as well. With six entries at width 4 a triangle of 9
   quads whose scan was held for 7 of 12 cycles left a gap of two cycles
   before a triangle with four scanner cycles ahead of its first covered
   block, in every pair of a stream that alternates the two (Milos-RAST
   design review, section 10, R54).

None of the three is proven for every shape and box. The rate search of the
Makefile (``make rate-search``) therefore measures the rule on the RTL
itself, built at each width with the macro's model, so that the scanner,
coverage, the queue and its credit, the contexts and the depth test are all
in it. It climbs from random pairs of slivers and free triangles of 8 to
24 quads, with boxes grown or cut on every side, to the pair whose streams
hold the fewest quads in a window of 100 cycles. Each pair is scored on
copies of its first triangle, on the first triangle after the 8-quad
triangle of the workload run, and on the first triangle after the second,
each in turn, which shows condition 3. The search runs ALWAYS without depth
writes, so no block is rejected and a pair of blocks split by a rejected
block (section 9.7) is not in it. The table below gives the search at
commit a6976a5, 1,000 climbs of 300 steps in each of four seeds per width
(23 minutes at 4 threads).

.. list-table:: Worst window of 100 cycles (rate search on the RTL)
   :header-rows: 1

   * - Width
     - Pairs climbed
     - Below 95
     - Worst window
   * - 2
     - 4,000
     - 0
     - 99
   * - 4
     - 4,000
     - 0
     - 99

The worst windows found hold one idle cycle. In an earlier form of the
search, which scored single triangles (04eeab5, with six entries at width
4), the worst triangle of each
seed and width lost that cycle one or two cycles after the first word of
its stream of copies, before a queue had formed, and one triangle at width
2 lost two such cycles (98). A search is no proof, so
this document does not claim the rule for every shape at either width. The
workload run keeps the window streams of the Milos-RAST top-level
testbench, section 3, at both widths.

9.9 IR drop
-----------

The static drop limit is 3% of the supply on each rail, 21 mV at the nominal
0.7 V and 18.9 mV at the SS supply of 0.63 V. The requirements take each
depth macro at 1.5 mW. The sign-off adds that figure to the macro's own
Liberty power in the workload (6.2 mW), so the grid is sized for 7.7 mW a
macro. The currents at 0.7 V are listed below.

.. list-table:: Supply currents at 0.7 V
   :header-rows: 1

   * - Load
     - Power
     - Current
     - Current density
   * - One depth macro (234 um2)
     - 7.7 mW
     - 11.0 mA
     - 47 uA/um2
   * - Six depth macros
     - 46.3 mW
     - 66 mA
     -
   * - Standard cells (16,866 um2 of core outside the macros)
     - 25.6 mW
     - 37 mA
     - 2.2 uA/um2
   * - Block, in the workload (run r09)
     - 71.9 mW
     - 103 mA
     -

A macro draws about 20 times the current density of the cells, so the macros
set the grid. The estimates below use the sign-off's resistances: 0.463 ohm
per square on M5, 0.38 on M6 and 0.401 on M7 to M9, and per cut 11.8 ohm on
V4 and V5, 8.2 ohm on V6 and V7 and 6.3 ohm on V8. The M9 straps are fed
over their whole length by the shader core's grid, so the drop starts on M8.

The VDD straps on M9 stand at x = 7.48 + 21.6k um and the VSS straps 3.2 um
west of them, as the parent's grid fixes. A macro column 8.36 um wide can
therefore stand between two VDD straps, as the east column of the first
outline did, 7.9 um east of the last one. Its VDD current then runs sideways
on M8, at 0.25 ohm per um of a 1.6 um strap, to M7 straps up to 16.5 um
away. At an M8 pitch p, a macro is crossed by 28 um / p VDD straps, and each
carries 11.0 mA x p / 28 um. At p = 21.6 um a strap carries 8.5 mA and drops
12 mV before the nearer M7 strap, more than half the limit. At p = 5.4 um it
carries 2.1 mA and drops 3.0 mV to the nearer M7 strap and 5.9 mV to the
further one, about 4.5 mV on average. In the current outline a VDD strap
crosses the east column (x = 180.28 to 181.88 um over 177.77 to 186.13 um),
and the estimate stands as the bound for a column between straps. M8 holds no
signal tracks, so its pitch costs no routing. The gap between the VDD and VSS
straps is (5.4 - 2 x 1.6) / 2 = 1.1 um, above the 1.0 um that M8 needs beside
straps wider than 1 um.

The M7 straps (10.8 um pitch) stand on either side of each 8.36 um macro and
none crosses it. Each macro is crossed by five VDD straps on M6, which are fed
from both ends and carry 2.1 mA each. Half of it runs 3.5 um at 1.32 ohm/um
to the first M5 strap over the macro, and a quarter runs 1.9 um more to the
second, which drops about 6.2 mV. The M7 straps add at most 2 mV between their
M8 and M6 crossings.

Four VDD straps on M5 (1.92 um pitch) cross the five M6 straps of each
macro. Each of the 20 crossings carries 0.55 mA through two V5 cuts (5.9 ohm),
3.2 mV. An M5 strap of 3.86 ohm/um drops 1.4 mV in the middle of each 5.4 um
span, and each of the 72 crossings with the macro's M4 bars carries 0.15 mA
through two V4 cuts, 0.9 mV.

The drop of each level at the east column is summarized below.

.. list-table:: VDD drop by level at the east column
   :header-rows: 1

   * - Level
     - Layers
     - Current per path
     - Estimate
   * - M8 and M9
     - M8, V7, V8
     - 2.1 mA a strap
     - 4.5 mV
   * - Core straps
     - M7, M6, V6
     - 1.1 mA an M6 strap end
     - 8 mV
   * - Macro grid
     - V5, M5, V4
     - 0.55 mA a crossing
     - 5.5 mV
   * - In series
     -
     -
     - 18 mV (2.6%)

The levels are added in series, which bounds the drop from above, since the
current also spreads over the neighbouring straps of each level. The
sign-off's solver gives 11.5 mV (1.65%) on VDD at the south-east macro and
9.2 mV (1.32%) on VSS (run r09). On the first outline, where the east column
stood beside no VDD strap, a trial with the same grid gave 13.9 mV (2.0%) on
VDD. Macro straps on M6 and M7
would take off about 1.6 mV more, and are left out because they take the
M6 and M7 tracks on which nets cross the macro columns.

9.10 Cell estimate
------------------

The plan estimated 46,600 cells unit by unit before the first synthesis,
with the coverage array, 144 sign adders of 22 bits, 48 row sums and about
2,000 partial-sum flops, planned at 19,000. The first synthesis of the frozen
RTL gave 48,450 cells. The scanner's pairs added a second set of 192 sign
tests of 27 bits with their masks, about 9,800 cells, and two queue entries
with the pair's write path, about 1,600, so the synthesized netlist holds
59,358 cells (section 2.1). This is above the requirements' estimate of about
48,000 and well inside the ceiling of 96,000.

The layout adds cells at every stage. The final netlists of runs r13
(release 1.1), r16 (release 1.2, whose base layers release 1.3 keeps) and
r22 (release 1.4, the 1.2 GHz grade) hold the cells below, sorted by the
step that made them (``make cell-kinds``). Taps, fill and the macros are
left out. The macro check derate of section 5 changed the synthesized
netlist of release 1.2 (59,584 cells, ties aside, against 59,350). The
grade's synthesis builds for speed, with carry networks on the sums
(61,887 cells, ties aside, and 10,002.3 um2 against 9,715.2 um2 at
888.8 ps).

.. list-table:: Placed cells by kind
   :header-rows: 1

   * - Kind
     - r13
     - r16
     - r22
     - Made by
   * - Logic from synthesis
     - 56,078
     - 56,655
     - 58,207
     - synthesis, the rest of its cells removed or replaced by repair
   * - Electrical repair at placement
     - 5,484
     - 5,236
     - 4,860
     - buffers of timing-driven global placement and of ``repair_design``
   * - Clock tree
     - 547
     - 548
     - 768
     - clock tree buffers, the macros' own included
   * - Setup repair, restructured gates
     - 3,155
     - 2,406
     - 2,990
     - gates that setup repair put in place of synthesized ones
   * - Setup and slew repair, buffers
     - 2,417
     - 2,610
     - 1,690
     - buffers of repair after the clock tree and on global routes
   * - Hold cells
     - 420
     - 192
     - 127
     - hold repair at FF
   * - Input delay cells
     - 387
     - 196
     - 195
     - hold delay at the input pins (section 9.4)
   * - Port buffers
     - 73
     - 77
     - 80
     - one buffer at each port that switches and has no delay cell
   * - Tie cells
     - 405
     - 405
     - 405
     - ties of synthesis, one for each load after placement
   * - Spare cells
     - 558
     - 558
     - 558
     - section 8.7
   * - Spare tie cells
     - 62
     - 62
     - 62
     - section 8.7
   * - Total
     - 69,586
     - 68,945
     - 69,942
     -

In r10 (release 1.0), 2,364 of its 4,180 hold cells sat on scan links. A
scan link is a flop's QN wired straight to the next flop's SI, so its data
path is a few picoseconds long, and it must still cover the hold
uncertainty, the repair margin and the skew between the two flops' clock
arrivals at FF, with the derates on the clock paths below their divergence.
The chains were stitched before the clock tree existed, and 2,117 of the
5,128 links that crossed from one leaf to another took a hold cell. With the
chains stitched again along the tree (section 7) 12 hold cells stood on
scan links in r13, and with the chains kept to their regions 15 stand in
r16, on 448 links between leaves. Functional paths hold 177 hold cells in
r16 against 408 in r13, sorted in section 9.12. Most of the difference is
the layout tool's padding of ends that met the margin narrowly, which the
hold repair of release 1.2 leaves out. In r22 the hold margin is 10 ps
(section 9.11), and 55 hold cells stand on scan links, 35 of them on the 553
links between leaves, and 72 on functional paths. The macros' lead, built
to its figure, and the tighter skew leave fewer functional paths short. The
clock tree has 220 more buffers for its skew bound of 8 ps (section 5).

The threshold flavours of the cells, their leakage, and the area, wire,
power, slack and scan links of the runs are given below from their
sign-off and the project's own checks. The power is the sign-off's, in its
workload (the bench's sustained run at the release's clock, 1.125 GHz for
r13 and r16 and 1.2 GHz for r22, the activity window of r10, since the
configuration sets none), and rests on the macros' abstract views.

.. list-table:: Flavours, leakage, area, power, slack and scan links
   :header-rows: 1

   * - Figure
     - r13
     - r16
     - r22
   * - SLVT cells
     - 3,640 (5.2%)
     - 5,125 (7.4%)
     - 3,770 (5.4%)
   * - LVT cells
     - 16,191 (23.3%)
     - 16,734 (24.3%)
     - 19,685 (28.1%)
   * - RVT cells
     - 49,755 (71.5%)
     - 47,086 (68.3%)
     - 46,487 (66.5%)
   * - Standard-cell leakage at SS, layout tool, before and after the swap
     - 1.108 mW, 0.441 mW
     - 0.970 mW, 0.517 mW
     - 1.059 mW, 0.506 mW
   * - Standard-cell leakage at TT in the workload, sign-off
     - 0.057 mW
     - 0.069 mW
     - 0.066 mW
   * - Power in the workload, sign-off (estimate)
     - 70.4 mW
     - 70.3 mW
     - 74.9 mW
   * - Cell area, sign-off
     - 10,096.1 um2
     - 10,021.2 um2
     - 10,141.0 um2
   * - Wire length, signal nets
     - 498,253 um
     - 493,015 um
     - 493,841 um
   * - Setup slack at SS, ``func`` and ``shift``, sign-off
     - +3.4 ps, +5.48 ns
     - +17.8 ps, +5.61 ns
     - +16.1 ps, +5.63 ns
   * - Setup slack at SS of the port groups, flat timing of the views
     - +1.2 ps (``quad_ready``), +7.3 ps (west inputs) the least
     - +89.6 ps (``quad_ready``) the least
     - +63.7 ps (``quad_ready``) the least
   * - Hold slack at FF, ``func`` and ``shift``, sign-off
     - +8.9 ps, +8.9 ps
     - +5.8 ps, +5.8 ps
     - +6.8 ps, +6.8 ps
   * - Scan links at the clock tree stage, total, over 50 um between
       flops, longest
     - 28.35 mm, 50, 151.9 um
     - 18.18 mm, 0, 41.3 um
     - 17.46 mm, 0, 42.6 um
   * - Longest scan link from a ``scan_in`` pin, to a ``scan_out`` pin
     - \-
     - 103 um (chain 3), \-
     - 2.1 um, 20.6 um

The hold slack is lower in r16 at a macro's write data input, whose check
now asks 55 ps (section 5), and at scan links near the margin, since hold
repair no longer pads ends that meet it narrowly.

The port groups' setup slack at SS in flat timing of the hand-off views
(``make views``) is given below. The recovery of r13 spent the port paths
down to its guard, and those of r16 and r22 leave their cells as they are.
At the 1.2 GHz grade the ports keep their budgets in picoseconds, so the
port paths have 55.5 ps less of the cycle.

.. list-table:: Setup slack at SS by port group, flat timing of the views
   :header-rows: 1

   * - Port group
     - r13
     - r16
     - r22
   * - West inputs (``tri_valid``, ``tri_data``)
     - +7.3 ps
     - +139.5 ps
     - +94.3 ps
   * - ``tri_ready``
     - +270.7 ps
     - +266.8 ps
     - +246.7 ps
   * - East outputs (``quad_valid``, ``quad_data``)
     - +149.6 ps
     - +166.0 ps
     - +153.2 ps
   * - ``quad_ready``
     - +1.2 ps
     - +89.6 ps
     - +63.7 ps
   * - South inputs (``rst_n``, ``scan_in``)
     - +18.2 ps
     - +133.9 ps
     - +126.5 ps
   * - ``scan_out``
     - +134.8 ps
     - +150.5 ps
     - +174.1 ps

``scan_en`` is held low in ``func``, so no path starts at it there. Its
slacks in ``shift`` are given in the Milos-RAST integration notes,
section 7.2.

9.11 Hold margin
----------------

Hold repair aims each register input at 10 ps of slack at FF over the 8 ps
of uncertainty and the 5% derates, which stay as they are. The margin was
7 ps up to release 1.3. The repair times ``func``, where ``scan_en`` is held
low, so the paths from ``scan_en`` to the scan enables are not repaired.
Their worst hold slack at FF in ``shift`` is +2.2 ps in the sign-off (run
r25), at the scan enable of a spare flop near the port, and every other one
keeps 20 ps or more. The margin must
cover what the slack loses between the repair, which times on estimated
parasitics, and the routed and extracted database. ``make hold-drift`` times
the hold slack of all 21,431 register inputs on the repair stage's database
with its placement estimate, on the global-route stage's database with its
global-route estimate, and on the routed database, and compares them input
by input. The inputs that a repair left near the margin are the ones the
margin must protect, so the check takes the worst fall of the inputs that a
stage left under 20 ps and fails when it exceeds the margin.

.. list-table:: Fall of hold slack at FF to the routed database
   :header-rows: 1

   * - From
     - Inputs under 20 ps
     - Worst fall
     - Inputs under 30 ps
     - Worst fall
     - 0.1% of them fall more than
   * - Repair stage, r12 (trial C0)
     - 731
     - 4.5 ps
     - 8,748
     - 9.0 ps
     - 4.2 ps
   * - Global-route stage, r12 (trial C0)
     - 478
     - 1.9 ps
     - 8,475
     - 4.4 ps
     - 2.9 ps
   * - Repair stage, r16
     - 1,093
     - 5.8 ps
     - 9,163
     - 6.8 ps
     - 4.5 ps
   * - Global-route stage, r16
     - 1,133
     - 6.7 ps
     - 9,106
     - 7.3 ps
     - 5.4 ps

The falls do not grow as the slack shrinks. The largest come from scan
links, whose wire the estimates misjudge most, and such a link has more
slack than the margin: in r16 the worst fall near the margin, 6.7 ps, is a
scan link in the coverage region that went from 18.0 to 11.3 ps, and the
least hold slack of any register input on the routed database is 7.5 ps in
the layout tool. In r12 the worst fall left 2.5 ps of the 7 ps margin in
hand, and in r16 0.3 ps.

At the 1.2 GHz grade the first trial that routed (run r21, trial t3, with
the 7 ps margin) gave the falls below. The two worst are scan links again
(``u_block_scan.scan_row_offset_q[269]`` from 14.5 to 7.3 ps and
``u_tri_setup.g_ctx[0].held_edge_a3_q[2][5]`` from 18.3 to 10.9 ps, both
at the scan input), and they exceed the 7 ps margin. No other input fell
more than 3.5 ps.

.. list-table:: Fall of hold slack at FF to the routed database, run r21, trial t3
   :header-rows: 1

   * - From
     - Inputs under 20 ps
     - Worst fall
     - Worst fall, scan inputs excluded
     - 0.1% of them fall more than
   * - Repair stage
     - 1,679
     - 7.3 ps
     - 3.4 ps
     - 5.9 ps
   * - Global-route stage
     - 1,653
     - 7.4 ps
     - 3.5 ps
     - 5.8 ps

The margin is therefore 10 ps from release 1.4 on, which covers the worst
measured fall with 2.6 ps in hand. A larger margin costs hold cells on the
links and paths between 7 and 10 ps. It also raises the macros' designed
clock lead by 3 ps (section 5), since the lead gives the write data their
hold with the margin. ``make hold-drift`` fails when a build's worst fall
exceeds the margin.

9.12 Hold cells by path group and cause
---------------------------------------

``make hold-causes`` takes every hold cell of the final netlist that is not
on a scan link, finds the timing endpoints that it serves, and times the
worst hold path of each at FF on the clock-tree database, before any hold
repair. A cell is counted once, at its worst endpoint, by the path group of
that path and by the term of the hold check that its delay pays for. The
term is the nominal skew between capture and launch clock when that alone
exceeds the missing slack, else the derates on the two clock paths below
their divergence (with the common-path credit taken off) when those with the
skew exceed it, else the short path itself. A path that met the margin on
the clock-tree database and missed it after setup repair counts as met at
the tree.

.. list-table:: Functional hold cells by group and cause
   :header-rows: 1

   * - Path group
     - Run r10 (margin 10 ps)
     - Run r12, C0 (margin 7 ps)
     - Run r16 (margin 7 ps)
     - Cause and what was done
   * - Macro inputs
     - 908 (238 skew, 227 derate, 407 short, 36 met at the tree)
     - 149 (20 derate, 129 met at the tree)
     - 177 (6 skew, 102 derate, 55 short, 14 met at the tree)
     - The macros need 55 ps of hold with the check derate of section 5.
       They lead the registers (section 5), by less on the tree of r16,
       and what is left serves the derates of the longer clock paths below
       the divergence and the shortest write paths.
   * - Port inputs
     - 814 (10 skew, 5 derate, 798 short, 1 met at the tree)
     - 108, and 387 delay cells at 196 pins
     - 0, and 196 delay cells at 196 pins
     - The minimum input delay of 0 asks for the delay, which stands at the
       pins (section 9.4). In r16 one cell an input reaches the margin.
   * - Control
     - 84 (1 skew, 83 met at the tree)
     - 120 (met at the tree)
     - 0
     - Short paths between control registers that setup repair sped up.
       They met the margin, narrowly, and were padded.
   * - Coverage partial sums
     - 9 (met at the tree)
     - 31 (met at the tree)
     - 0
     - As for control.
   * - Output ports
     - 1 (met at the tree)
     - 0
     - 0
     -

The layout tool's hold repair pads ends that meet the margin narrowly, for
coupling and variation that the sign-off does not time, and puts such a
buffer where one cell serves every end of a net. In r13 the global-route
stage found one end under the margin and inserted 363 hold buffers of that
kind, among them the buffers at the ``quad_ready`` and ``tri_valid`` pins,
whose every end kept tens of picoseconds of hold. Release 1.2 repairs hold
at ends under the margin only, and the margin covers the measured fall to
the routed database (section 9.11).

No hold cell serves a path from slice to slice, since each slice stage
feeds the next through interpolation or compare logic.

9.13 Threshold-voltage recovery
-------------------------------

Synthesis maps to LVT, RVT and SLVT, and the repairs up to routing choose
faster flavours where setup asks for them, so the routed block of r13 has
26.3% SLVT cells. Many of them sit on paths with slack to spare. After
routing, ``make recover`` (``flow/vt_recovery.tcl``) swaps cells to the next
slower flavour where the routed slack allows, first SLVT to LVT, then LVT to
RVT. The L, R and SL cells of the kit share their size and pin shapes,
which the stage checks for every pair, so no wire moves and the routing
stays valid.

Clock tree cells, clock gates, spare and tie cells, port buffers, the delay
cells at the inputs and the macros keep their flavour, and so does every
cell on a port path: the cells in the fan-out of ``tri_valid``,
``tri_data``, ``quad_ready`` and ``rst_n`` up to their registers, and in the
fan-in of ``tri_ready``, ``quad_valid`` and ``quad_data`` back to theirs,
1,203 cells in run r16. Their slack belongs to the budgets that the parent
plans with, and flat timing of the hand-off views reads the input paths
lower than the layout tool does, by 4.2 ps at SS in run r13 and 2.8 ps in
run r16, more than the sign-off reads any path near the guard. The
candidates are taken largest setup slack first, in batches of up to 256
cells. After every batch the timer updates the routed
parasitics at both corners, and the batch stays only if setup slack at SS
and FF is still at the guard or above, hold slack at FF and SS is at the
repairs' hold margin (10 ps from release 1.4) or above (or at the routed slack, where routing
has already left less), and no pin has come over its capacitance limit or
over 75% of its slew limit that was not there before. A batch that fails is
taken back and tried again in halves, down to single cells.

Detailed routing raised the worst slack over the global route by 2.7 to
8.8 ps in the trials of run r15, and two of them still routed under the
guard (13.1 and 11.8 ps). The stage therefore first brings a path that
routing left under the guard, by no more than the reserve, back to it with
faster flavours, which need no new wires either. Only then does it swap
cells to slower ones.

The guard is 15 ps of setup slack in the layout tool's timing: a cover of
5 ps for the sign-off's fall below the layout tool and a reserve of 10 ps
for later metal-only changes on the spare cells, each of which costs timing
on the paths that it touches. The cover is measured endpoint by endpoint on
the same routed database (``make setup-gap``, which reads the sign-off's
table of path ends for ``func`` at SS). The recovery brings thousands of
paths down to the guard, so what matters is the fall of the endpoints near
it, those under 30 ps in the layout tool. The views' flat timing is
compared by port group.

.. list-table:: Setup slack at SS of the sign-off and the views against the layout tool
   :header-rows: 1

   * - Figure
     - Run r13 (guard 5 ps)
     - Run r16 (guard 15 ps)
     - Run r22 (1.2 GHz, guard 15 ps)
   * - Endpoints under 30 ps in the layout tool
     - 3,304
     - 2,699
     - 3,076
   * - Largest fall of such an endpoint in the sign-off
     - 2.8 ps (``quad_ready`` to ``u_quad_out``)
     - 0.3 ps (``u_quad_queue.entry_mask_q[1][2][10]``, 21.5 to 21.3 ps)
     - 0.3 ps (``u_coverage.row_sum_q[3][2][24]``, 23.2 to 22.9 ps)
   * - 0.1% of them fall more than
     - 0.4 ps
     - none falls (the sign-off reads 0.01 ps higher or more)
     - none falls (the sign-off reads 0.75 ps higher or more)
   * - Fall of the port groups in flat timing of the views
     - inputs 4.2 ps, outputs 2.4 ps better
     - inputs 2.8 ps, east outputs and ``scan_out`` 1.6 ps, ``tri_ready``
       8.0 ps better; every group +89.6 ps or more
     - inputs 3.7 ps better, ``tri_ready`` 3.4 ps better, east outputs
       2.1 ps, ``scan_out`` 6.1 ps lower; every group +63.7 ps or more
   * - Worst setup slack, layout tool and sign-off
     - +5.0 ps, +3.4 ps
     - +15.0 ps, +17.8 ps
     - +15.0 ps, +16.1 ps

All inputs fall by the same amount in the views, 4.2 ps in run r13 and
2.8 ps in r16, and the outputs move by their own amounts, because the views
time each corner in a session of its own, as the sign-off does, and the
reference register of the port budgets is then the one nearest the mean at
SS alone, not at both corners. The cover of 5 ps is for the sign-off's fall at the endpoints near
the guard, and ``make setup-gap`` fails when such a fall exceeds it. The
port paths keep their flavours, so their slack stays far above the guard
and the views' fall there does not reach the cover (a port group counts
only while the layout tool reads it under 30 ps). The goal of the guard is
a worst ``func`` setup slack at SS of 10 ps or more in the sign-off, with
every port group at 5 ps or more in flat timing of the views.

At the 1.2 GHz grade (run r22) the guard stays at 15 ps. The sign-off's
fall below the layout tool at the ends near the guard was 0.3 ps at worst,
under the cover of 5 ps, as in r16, and the reserve of 10 ps for later
metal-only changes is what the grade's goal of +10 ps in the sign-off asks
for. ``make setup-gap`` holds both on every build, with a bar of 5 ps on
the port groups in the views.

.. list-table:: Threshold-voltage recovery in runs r13 and r16
   :header-rows: 1

   * - Step
     - r13: swapped of candidates
     - r16: swapped of candidates
     - r16: kept on setup
     - r16: kept on slew
   * - Faster flavours for the guard
     - \-
     - 8 cells, 13.1 to 15.4 ps
     - \-
     - \-
   * - SLVT to LVT
     - 14,642 of 18,282
     - 10,445 of 15,526
     - 5,081
     - 0
   * - LVT to RVT
     - 15,683 of 30,921
     - 12,519 of 28,111
     - 15,587
     - 5
   * - LVT to RVT, cells kept on slew
     - 0 of 7
     - 0 of 5
     - \-
     - 5

In r16 the stage takes the standard cells' leakage at SS from 0.970 mW to
0.517 mW in the layout tool (0.441 mW in r13, with the 5 ps guard and the
port paths swapped too), and SLVT from 22.6% to 7.4% of the cells. Hold at
FF stays at +7.5 ps. The ECO then takes out the hold cell at ``scan_in[3]``
(section 9.4) and routes its net again, which moves neighbouring wires and
takes setup from 15.0 to 13.7 ps. A session of its own brings it back to
15.0 ps with 3 faster cells, as the recovery's first step does, and writes
the final views.

10. Protocol model check
========================

The findings of the protocol model check, and the rules that its writer had
to decide, are given in the Milos-RAST protocol model check.
