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
at 1.125 GHz (888.8 ps). Tiles are 16x16 pixels with four rotated-grid samples
per pixel, so a tile holds 64 quads and 1024 samples. The tile's depth is held
in six two-port 64x64 register-file macros (``fakeregfile_64x64``).

The parameter ``COVERAGE_WIDTH`` is the width in pixels of the region that the
coverage array tests in one cycle. It is set to 4, so the region is a whole
block. The value 2 is legal and halves the coverage rate, and 3 is not legal
because quads are two pixels wide.

2. Ports
========

All ports are synchronous to ``clk``. Budgets count from the mean clock arrival
at the registers. In scan shift mode every port has 4.0 ns of input and output
budget against the 10 ns shift clock.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
     - Budget (func)
   * - ``clk``
     - in
     - 1
     - south
     - core clock
     - 888.8 ps period
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
     - input 445 ps
   * - ``tri_valid``
     - in
     - 1
     - west
     - a beat is offered
     - input 355 ps
   * - ``tri_data``
     - in
     - 192
     - west
     - packet beat (section 4)
     - input 355 ps
   * - ``tri_ready``
     - out
     - 1
     - west
     - a beat can be taken, driven by a flop
     - output 355 ps
   * - ``quad_valid``
     - out
     - 1
     - east
     - a quad or tile marker is offered, driven by a flop
     - output 445 ps
   * - ``quad_data``
     - out
     - 64
     - east
     - output word (section 6), driven by flops
     - output 445 ps
   * - ``quad_ready``
     - in
     - 1
     - east
     - dispatch can take a word, captured in a flop
     - input 445 ps
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, held low in functional mode
     - input 445 ps
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
     - shift mode only
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs
     - shift mode only

Both streams use valid/ready handshakes. A transfer takes place in every cycle
in which valid and ready are both high. The source must hold valid and the data
until the transfer. ``tri_ready`` and ``quad_valid`` may fall only after a
transfer or at reset. ``quad_ready`` may change in any cycle. Every port is
driven by ``BUFx4_ASAP7_75t_L`` and every output carries 4 fF.

3. Reset
========

``rst_n`` is synchronous. It is sampled by a first flop (``reset_early_q``) and
then a second (``reset_q``), whose output drives the reset tree of the control
state. Only control state is reset. Datapath registers are not.

A cycle is the interval after a rising edge of ``clk``. An input that is high
in cycle n is sampled at the end of cycle n. The table below gives the port
behaviour when ``rst_n`` is low in cycles A to B-1 and high from cycle B on
(B is at least A+1).

.. list-table:: Reset behaviour by cycle
   :header-rows: 1

   * - Cycle
     - ``tri_ready``
     - ``quad_valid``
     - Internal state
   * - A
     - as before reset
     - as before reset
     - running
   * - A+1 to B+1
     - low
     - low
     - reset at the end of every cycle from A+2 to B+1
   * - B+2
     - high
     - low
     - running from its reset values

A transfer in cycle A or earlier completes normally at the port, but nothing
that entered the block before the end of cycle A appears at the east port
after cycle A. The first beat that can be taken after reset is the one offered
in cycle B+2, and it is processed normally. ``tri_ready`` is cleared directly
from ``rst_n`` in parallel with ``reset_early_q``, and held low by
``reset_early_q`` until the reset tree has acted, so that no beat is taken
while the logic behind the port is in reset.

After reset the block behaves as after a TILE packet with clear depth
0xFFFFFF and as after a STATE packet with compare function LESS, depth writes
enabled and merging enabled. No tile marker is sent for this reset.

4. Input packets
================

4.1 Beat types
--------------

Every 192-bit beat carries its type in bits 191:189. Bits marked reserved are
ignored.

.. list-table:: Beat types
   :header-rows: 1

   * - Type
     - Code
     - Function
   * - TRI0
     - 1
     - first beat of a triangle, edges 0 and 1, bounding box, tag
   * - TRI1
     - 2
     - second beat of a triangle, edge 2 and depth plane
   * - TILE
     - 3
     - start of a tile, clear depth and tile number
   * - STATE
     - 4
     - depth compare function, depth write enable, merge enable
   * - unknown
     - 0, 5, 6, 7
     - dropped

4.2 TRI0
--------

All fields are two's complement unless marked unsigned.

.. list-table:: TRI0 fields
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 20:0
     - ``a0``
     - 21 bits, 8 fractional
   * - 41:21
     - ``b0``
     - 21 bits, 8 fractional
   * - 80:42
     - ``c0``
     - 39 bits, 16 fractional
   * - 101:81
     - ``a1``
     - 21 bits, 8 fractional
   * - 122:102
     - ``b1``
     - 21 bits, 8 fractional
   * - 161:123
     - ``c1``
     - 39 bits, 16 fractional
   * - 165:162
     - ``x_min``
     - unsigned pixel column, 0 to 15
   * - 169:166
     - ``x_max``
     - unsigned pixel column, 0 to 15
   * - 173:170
     - ``y_min``
     - unsigned pixel row, 0 to 15
   * - 177:174
     - ``y_max``
     - unsigned pixel row, 0 to 15
   * - 185:178
     - ``tag``
     - unsigned primitive tag
   * - 188:186
     - reserved
     -
   * - 191:189
     - type
     - 1

4.3 TRI1
--------

.. list-table:: TRI1 fields
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 20:0
     - ``a2``
     - 21 bits, 8 fractional
   * - 41:21
     - ``b2``
     - 21 bits, 8 fractional
   * - 80:42
     - ``c2``
     - 39 bits, 16 fractional
   * - 119:81
     - ``z0``
     - 39 bits, 8 fractional, depth at the tile origin
   * - 152:120
     - ``dzdx``
     - 33 bits, 8 fractional, depth per pixel in x
   * - 185:153
     - ``dzdy``
     - 33 bits, 8 fractional, depth per pixel in y
   * - 188:186
     - reserved
     -
   * - 191:189
     - type
     - 2

4.4 TILE and STATE
------------------

.. list-table:: TILE and STATE fields
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - TILE
     - 23:0
     - ``clear_depth``, unsigned
   * - TILE
     - 39:24
     - ``tile_number``, unsigned
   * - STATE
     - 2:0
     - ``compare`` (table below)
   * - STATE
     - 3
     - ``write_enable``
   * - STATE
     - 4
     - ``merge_enable``

Other bits below 189 are reserved. The compare functions are coded as follows.

.. list-table:: Compare functions
   :header-rows: 1

   * - Code
     - Function
     - A covered sample passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - new < stored
   * - 2
     - EQUAL
     - new = stored
   * - 3
     - LEQUAL
     - new <= stored
   * - 4
     - GREATER
     - new > stored
   * - 5
     - NOTEQUAL
     - new /= stored
   * - 6
     - GEQUAL
     - new >= stored
   * - 7
     - ALWAYS
     - always

4.5 Packet sequence and malformed packets
-----------------------------------------

A triangle is a TRI0 beat followed by a TRI1 beat as the next transferred beat.
Idle cycles may separate them. TILE and STATE are single beats that may arrive
between triangles. A STATE applies to every triangle whose TRI1 is transferred
after it, and may change within a tile. A TILE applies to every later triangle.

The block holds one TRI0 at a time. The rules below are applied to every
transferred beat in order.

.. list-table:: Beat handling
   :header-rows: 1

   * - Beat
     - TRI0 held
     - Action
   * - TRI0
     - no
     - the beat is held
   * - TRI0
     - yes
     - the held TRI0 is dropped and the new beat is held
   * - TRI1
     - yes
     - the triangle is formed from both beats, nothing is held
   * - TRI1
     - no
     - the beat is dropped
   * - TILE, STATE
     - no
     - the packet is processed
   * - TILE, STATE
     - yes
     - the held TRI0 is dropped, then the packet is processed
   * - unknown
     - either
     - the beat is dropped, and a held TRI0 is dropped

A dropped beat has no other effect. A reset drops a held TRI0.

5. Geometry and arithmetic
==========================

5.1 Coordinates
---------------

Coordinates are tile-relative, with x increasing to the east and y increasing
to the north, both in pixels. Pixel (px, py) covers the square from (px, py)
to (px+1, py+1), with px and py from 0 to 15. A quad (qx, qy), with qx and qy
from 0 to 7, holds the pixels (2qx, 2qy), (2qx+1, 2qy), (2qx, 2qy+1) and
(2qx+1, 2qy+1), numbered 0 to 3 in that order. Its address is 8qy + qx. A
block (bx, by), with bx and by from 0 to 3, holds the pixels 4bx to 4bx+3 and
4by to 4by+3, and its index is 4by + bx.

Each pixel has four samples, numbered 0 to 3, at the offsets below in eighths
of a pixel. Sample s of a quad, from 0 to 15, is sample s mod 4 of pixel s/4
(integer division).

.. list-table:: Sample offsets in a pixel
   :header-rows: 1

   * - Sample
     - x offset (eighths)
     - y offset (eighths)
   * - 0
     - 3
     - 1
   * - 1
     - 7
     - 3
   * - 2
     - 1
     - 5
   * - 3
     - 5
     - 7

The position of a sample in eighths of a pixel is X8 = 8px + x offset and
Y8 = 8py + y offset. In units of 1/256 pixel it is X = 32 X8 and Y = 32 Y8.

5.2 Edges and coverage
----------------------

Edge i has the value E_i = a_i X + b_i Y + c_i at a sample, computed exactly
in integers. The fields hold a and b in units of 1/256 and c in units of
1/65536, so E_i is in units of 1/65536 and needs 41 bits. Setup orients the
edges so that the inside of the triangle is positive.

Edge i is a top or left edge when a_i > 0, or a_i = 0 and b_i > 0. A sample is
inside edge i when E_i > 0, or when E_i = 0 and edge i is a top or left edge.
A sample is covered by a triangle when it is inside all three edges and its
pixel lies in the bounding box (x_min <= px <= x_max and y_min <= py <= y_max).
A box with x_min > x_max or y_min > y_max covers nothing.

5.3 Depth
---------

The depth plane is exact at every sample. With the integer numerator
N = 8 z0 + dzdx X8 + dzdy Y8, the plane's depth is N/2048 in depth units. The
sample's depth is rounded to nearest with ties up and clamped to 24 bits:

    D = clamp(floor((N + 1024) / 2048), 0, 0xFFFFFF)

The floor is taken toward minus infinity (an arithmetic shift right by 11).
The 8 fractional bits of z0, dzdx and dzdy are the guard bits of the
interpolation, and the three further bits come from the sample positions in
eighths.

6. Depth test and output
========================

6.1 Depth test
--------------

Triangles are processed in the order of their TRI1 beats. The quads of one
triangle are processed by block row (by from 0 to 3), then by block in the row
(bx from 0 to 3), then by quad in the block in the order (0,0), (0,1), (1,0),
(1,1) of its position in the block. The west column comes first because a
coverage array of width 2 tests the west half of a block before the east half.
A quad takes part when it holds a covered sample.

For each covered sample the new depth D is compared with the stored depth by
the triangle's compare function. A sample passes when it is covered and the
compare holds. When the triangle's write enable is set, every passing sample's
stored depth becomes D. The result is the same as if every quad were tested and
written in the order above, one at a time.

The depth buffer holds one 24-bit depth per sample of the tile. A TILE packet
sets every sample to its clear depth, after every quad of the earlier
triangles and before every quad of the later ones.

6.2 Output word
---------------

A quad whose depth test passes at least one sample is sent east. A quad in
which no sample passes is not sent. A TILE packet is sent as a tile marker, in
order after every quad of the earlier triangles and ahead of every quad of the
later ones.

.. list-table:: Quad word (bit 63 = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - ``qx``, quad column
   * - 5:3
     - ``qy``, quad row
   * - 21:6
     - ``coverage``, bit 6+s for sample s, set when the sample passed
   * - 29:22
     - tag of pixel 0
   * - 37:30
     - tag of pixel 1
   * - 45:38
     - tag of pixel 2
   * - 53:46
     - tag of pixel 3
   * - 62:54
     - zero
   * - 63
     - 0

A pixel's tag is that of the triangle whose samples it holds. The tag of a
pixel with no coverage bit set is zero.

.. list-table:: Tile marker (bit 63 = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``tile_number``
   * - 62:16
     - zero
   * - 63
     - 1

6.3 Merge window
----------------

Quads leave the depth test one per cycle at most and enter a window of four
slots, numbered 0 (youngest) to 3 (oldest). The window advances in every cycle
in which the output register can take the content of slot 3. When it
advances, slot 3 moves to the output register, every other slot moves up by
one, and slot 0 takes the candidate or is left empty. The candidate is the
oldest item in the post-depth buffer, or the item leaving the depth test when
that buffer is empty. When the window does not advance, the item leaving the
depth test is put in the post-depth buffer, which has four entries. The depth
test issues a quad only while the post-depth buffer has a free entry for every
item in the depth test.

A candidate quad Q merges into slot k, in place of entering slot 0, when slot
k is the oldest slot for which all of the following hold:

* slot k holds a quad (not a marker) at the same quad position as Q,
* no slot younger than k holds a tile marker,
* merging is enabled for both Q and slot k,
* no pixel holds a coverage bit in both Q and slot k,
* no slot younger than k holds a quad at the same position with a pixel that
  also holds a coverage bit in Q.

A merge sets slot k's coverage to the union of both and gives each pixel of Q
its tag from Q. A merge into slot 3 is allowed and leaves with the slot in the
same cycle. Merging is enabled for a quad when its triangle's STATE had merge
enable set. A tile marker never merges and occupies a slot. Merging is decided
per pixel, so the coverage bits and tag of a pixel always come from one
triangle, and the fragments of every pixel leave in triangle order.

With ``quad_ready`` held high the window advances every cycle, and a quad stays
exactly four cycles in the window. A quad at position P that leaves the depth
test in cycle t can therefore merge with every quad that left it in cycles t-4
to t-1 without contention.

6.4 Output buffer
-----------------

The output register and a second entry form a two-entry skid buffer, because
``quad_ready`` is taken through a flop. ``quad_valid`` and ``quad_data`` come
straight from flops.

7. Pipeline, latency and throughput
===================================

The first quad of a triangle follows the schedule below, counted from the
cycle in which its TRI1 beat is transferred at the west port.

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
     - row test of up to four blocks, first surviving block chosen
   * - 3
     - CV1
     - per-edge partial sums registered
   * - 4
     - CV2
     - sign tests, quad masks, queue write or bypass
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

The latency of a triangle is the number of cycles from the transfer of its
TRI1 to the first cycle in which ``quad_valid`` is high with a quad that holds
one of its pixels. It is 12 cycles when the first block issued holds a covered
sample, and at most 16 cycles for an isolated triangle (sent when the block is
idle, with ``quad_ready`` high).

The depth test takes one quad per cycle. On a stream of triangles that each
cover 8 to 24 quads, with ``quad_ready`` high, the block issues at least 95
quads to the depth test in every 100 cycles between the first and the last
issue.

8. Depth buffer
===============

The tile's depth is one word per quad, 64 words of 384 bits (16 samples of 24
bits), split over six macros in two rows of three. Macro row r holds samples
8r to 8r+7, and macro column c holds bits 8c+7 to 8c of each of those eight
samples. In a macro word the row's sample j (0 to 7) takes bits 8j+7 to 8j.

A macro captures its read address, write address, data and mask on the rising
edge. A write driven in cycle t is in the array after the edge that ends t. A
read captured at that same edge returns undefined data for the whole macro.
The read of a macro row is enabled only when the quad covers a sample of that
row and the row is not cleared, and a write only when one of its samples
passes. A write carries the whole row word, with the new depth in passing
samples and the old or clear depth elsewhere.

Each quad has a clear bit per macro row. A read of a cleared row gives the
clear depth for its eight samples. A write to a cleared row writes all eight
samples and clears the bit. A TILE packet reaching D1 sets every clear bit,
loads the clear depth and toggles a one-bit epoch. A bit that a write would
clear at the same edge stays set.

A quad in D1 takes each macro row from the youngest of three sources: the row
word in W in the same cycle, the row word that left W at the edge that began
the cycle, and the macro (or the clear depth for a cleared row). Each
forwarding source must match the quad address, the epoch and the row, and must
have written that row.

9. Block rejection
==================

The block keeps the farthest depth of each quad and of each block. After every
write the quad's register takes the maximum of the new depths of the rows that
were read or written, and of its old value when a macro row was neither read
nor written. The block's register then becomes the maximum of its four quads.
A TILE packet loads every register with its clear depth when it reaches the
update stage, and reset loads 0xFFFFFF.

The scanner rejects a block when the triangle's nearest depth over the block's
sample extent is at or beyond the block's farthest depth for LESS, and beyond
it for LEQUAL and EQUAL. NEVER rejects every block and the other functions
reject none. Rejection is switched off while a quad of a triangle that can
raise a stored depth (GREATER, GEQUAL, NOTEQUAL or ALWAYS with writes enabled)
or a TILE packet lies between the scanner and the update stage. Rejection never
changes the output, only the time it takes.

10. Clocking and test
=====================

There is one clock. Clock gates (``clock_gate``, an ICG cell with its test
enable on ``scan_en``) stand on the setup contexts, the coverage partial sums,
the depth stage registers, each farthest-depth register and the merge slots.
Every flop is scanned, in eight chains stitched by location, with ``scan_in``
and ``scan_out`` on the south edge.

The sign-off modes are listed below.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - Uncertainty (setup, hold)
   * - ``func``
     - 888.8 ps
     - 0
     - 27 ps, 8 ps
   * - ``shift``
     - 10 ns
     - 1
     - 27 ps, 8 ps

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold, with
5% derates on cells and nets.

11. Verification figures
========================

The testbench prints two figures. ``FIGURE quad_rate_pct N`` comes from the
workload run, a stream of random triangles each covering 8 to 24 quads with
``quad_ready`` high. N is the number of quads that the reference model gives a
covered sample, divided by the number of cycles from the first to the last
word at the east port plus one, in percent. It must be at least 95.
``FIGURE first_quad_latency N`` comes from the latency run of isolated
triangles, strip and needle triangles along block edges among them. N is the
worst latency of section 7, and it must be at most 16.
