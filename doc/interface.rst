==================================
Milos-RAST interface specification
==================================

1. Design
=========

Milos-RAST (``milos_rast``) is the fine rasterizer of a shader core's fragment
front end. Triangle setup sends it triangles and in-band configuration on a
192-bit valid/ready stream at the west edge. The block rasterizes each
triangle against a 16x16-pixel tile with four samples per pixel, tests every
covered sample against the tile's depth buffer, packs partial quads of
adjacent triangles and sends 64-bit quads and tile markers to quad dispatch on
a valid/ready stream at the east edge.

This specification gives everything that can be observed at the ports, so
that the block can be verified from it. The result at the east port is
bit-exact against the reference model, except for the packing of the merge
window, which depends on timing and is specified by rule. The block's
structure, floorplan and clocking are given in the Milos-RAST block
specification.

There is one clock, ``clk``, at 1.125 GHz (888.8 ps), or at 1.2 GHz
(833.3 ps) in the speed grade of release 1.4. The grade changes no
behaviour at the ports and no port budget.

2. Ports
========

All ports are synchronous to ``clk``. Budgets count from the mean clock arrival
at the registers. In scan shift mode every port has 4.0 ns of input and output
budget against the 10 ns shift clock, and ``scan_en`` is timed there to the
scan enable of every scan flop and the test enable of every clock gate.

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
     - 888.8 ps period, 833.3 ps in release 1.4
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
     - output word (section 6.2), driven by flops
     - output 445 ps
   * - ``quad_ready``
     - in
     - 1
     - east
     - dispatch can take a word, used only by the output registers
     - input 445 ps
   * - ``scan_en``
     - in
     - 1
     - south
     - scan enable, held low in functional mode
     - input 445 ps, held low, so no path is timed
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

``rst_n`` is synchronous and active low. Only control state is reset, and the
datapath registers keep their contents.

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
in cycle B+2, and it is processed normally. No beat is taken while the logic
behind the west port is in reset.

After reset the block behaves as after a TILE packet with clear depth
0xFFFFFF and as after a STATE packet with compare function LESS, depth writes
enabled and merging enabled. No tile marker is sent for this reset. Section 9
lists the reset values.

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

All fields are two's complement unless marked unsigned. The fields of TRI0 are
listed below.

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

The fields of TRI1 are listed below.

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

The fields of the two configuration beats are listed below.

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
     - the beat is dropped, and a held TRI0 stays held (release 1.3)

A dropped beat has no other effect. A reset drops a held TRI0.

Release 1.3 changed the last row. In releases 1.0 to 1.2 an unknown beat also
dropped a held TRI0, so a TRI1 after it was dropped as well. From release 1.3
on, triangle setup may place beats of the unknown codes 0, 5, 6 and 7 between
the two beats of a triangle, with or without idle cycles, and the triangle is
formed from the TRI0 and the next TRI1. A second TRI0, a TILE and a STATE still
drop the held TRI0.

5. Geometry and arithmetic
==========================

5.1 Coordinates
---------------

Coordinates are tile-relative in screen orientation, with x increasing to the
right and y increasing down the screen, both in pixels. Top and left in the
fill rule of section 5.2 refer to this orientation. Pixel (px, py) covers the square from (px, py)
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
later ones. The quad word is laid out as follows.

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
pixel with no coverage bit set is zero. The tile marker is laid out as
follows.

.. list-table:: Tile marker (bit 63 = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``tile_number``
   * - 61:16
     - zero
   * - 62
     - ``empty``, set when the tile before this marker sent no quad (release 1.3)
   * - 63
     - 1

Release 1.3 added ``empty``, which was zero in releases 1.0 to 1.2. It is set
when no quad word was transferred at the east port between the previous tile
marker and this one. For the first marker after a reset it is set when no quad
word was transferred since the reset ended, that is from cycle B+2 of
section 3 on. A quad word counts when it is transferred, so a tile whose
quads all fail the depth test, and a TILE directly behind another, give a
marker with ``empty`` set. Quads that were sent before a reset do not count
for the first marker after it. Quad words keep bits 62:54 zero.

6.3 Merge window
----------------

Quads leave the depth test one per cycle at most and enter a window of four
slots, numbered 0 (youngest) to 3 (oldest). The window advances in every cycle
in which the second entry of the output buffer (section 6.4) is empty, whether
or not slot 3 holds an item. When it
advances, slot 3 moves to the output register, every other slot moves up by
one, and slot 0 takes the candidate or is left empty. The candidate is the
oldest item in the post-depth buffer, or the item leaving the depth test when
that buffer is empty. When the window does not advance, the item leaving the
depth test is put in the post-depth buffer, which has four entries. A quad or
TILE is issued to the depth test in a cycle only when the free entries of the
post-depth buffer at the start of that cycle outnumber the items then in D1
and W, so the issued item has an entry too. With four entries and the window
advancing every cycle this never stops the issue.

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

With ``quad_ready`` held high the window advances every cycle, a quad that
enters slot 0 stays exactly four cycles in the window, and a quad that merges
leaves with the slot that it joins. A quad at position P that leaves the depth
test in cycle t can therefore merge with every quad that left it in cycles t-4
to t-1 without contention.

6.4 Output buffer
-----------------

The output register and a second entry form a two-entry skid buffer.
``quad_ready`` drives only the next-state select of these two registers, one
multiplexer level, so the window and the rest of the block see back-pressure
through the second entry's valid flop. ``quad_valid`` and ``quad_data`` come
straight from flops.

7. Latency and throughput
=========================

The latency of a triangle is the number of cycles from the transfer of its
TRI1 to the first cycle in which ``quad_valid`` is high with a quad that holds
one of its pixels. It is 12 cycles when the first block issued holds a covered
sample and its first quad does not merge. At ``COVERAGE_WIDTH`` = 2 this is the
first group of half blocks issued. The latency is at most 16 cycles for an isolated
triangle, one sent when no earlier beat, quad or word remains in the block,
with ``quad_ready`` high. Four of the 12 cycles are the fixed residency of the
merge window (section 6.3). A triangle's pixels can reach the east port from 8
cycles after its TRI1, since a quad that merges leaves with the slot that it
joins.

The depth test takes one quad per cycle. On a stream of triangles that each
cover 8 to 24 quads, with ``quad_ready`` high, the block issues at least 95
quads to the depth test in every 100 cycles between the first and the last
issue.

The testbench prints two figures. ``FIGURE quad_rate_pct N`` comes from the
workload run, a stream of random triangles each covering 8 to 24 quads with
``quad_ready`` high. The workload run sends its triangles under LESS with
depth writes and merging enabled. N is the number of quads that the reference model gives a
covered sample, divided by the number of cycles from the first to the last
word at the east port plus one, in percent. It must be at least 95.
``FIGURE first_quad_latency N`` comes from the latency run of isolated
triangles, strip and needle triangles along block edges among them. N is the
worst latency defined above, and it must be at most 16.

8. Ordering and collisions
==========================

8.1 Depth stages
----------------

The depth test issues at most one quad or TILE per cycle, in the order of
section 6.1, and never stalls an item once it has been issued. An item issued
in cycle t is in stage D0 in cycle t, reads the depth macros in D1 (t+1) and
writes them in W (t+2). The issue distance of two items is the difference of
their issue cycles. The depth buffer is held in six macros in two rows of
three. A macro row holds eight samples of every quad, and each quad has a
clear bit per macro row. A macro captures its read and write requests at the rising edge
that ends D0 and W respectively.

8.2 Outcomes
------------

The table below gives the outcome wherever two requests can meet on one
address or resource. In every depth case the observable result is that of
section 6.1, as if every quad were tested and written one at a time.

.. list-table:: Outcome of colliding requests
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Same quad address at issue distance 1 (older in W, younger in D1)
     - The younger takes every macro row that the older wrote from the
       older's word in W.
   * - Same quad address at issue distance 2
     - The older's write and the younger's read are captured at the same
       edge, so the read data of that macro is undefined. The younger takes
       every macro row that the older wrote from the word that left W at the
       edge that began its D1.
   * - Same quad address at issue distance 3 or more
     - The older's write is in the array before the younger's read is
       captured, and the younger reads the macro.
   * - Same quad address in D0, D1 and W at once
     - Each macro row of the quad in D1 comes from the first of these
       sources that applies: the word in W, the word that left W at the edge
       that began the cycle, the clear depth when the row's clear bit is set,
       and the macro. A forwarding source applies only when it has the same
       address and tile and holds that row, which the word that left W does
       when it wrote the row and the word in W does when its quad covered the
       row. Either way the value is the depth that the sequential order
       gives.
   * - Older quad that did not write a row (no passing sample in that row, or
       write enable clear)
     - That row is taken from the next source in the order above.
   * - Forwarded row whose clear bit is set
     - The forwarded word is used, because a write to a cleared row carries
       all eight samples (the clear depth where no sample passed).
   * - Read and write of one macro word captured at the same edge
     - The read data is undefined for all 64 bits of that macro. It is never
       used, because the writer is at issue distance 2 and its whole row word
       is forwarded.
   * - TILE behind writes of the previous tile
     - The TILE reaches D1 after every quad of the previous tile has been
       read. In that cycle it sets every clear bit and loads the clear depth,
       so every quad of the new tile reads the clear depth until it is
       written. Writes of the previous tile still in W reach the macros but
       are never read.
   * - TILE in D1 and a previous-tile write in W that clears a bit at the
       same edge
     - The TILE's set wins and the bit stays set.
   * - Quad of a new tile in D1 and a previous-tile word that left W at the
       edge that began the cycle
     - The word is not forwarded, because it belongs to the previous tile.
   * - TILE and the farthest-depth registers
     - A TILE loads the registers after every update of the previous tile,
       and block rejection is off while a TILE lies between the scanner and
       the update. Rejection never changes the output.
   * - Raising compare functions and block rejection
     - Rejection is off while a quad of a GREATER, GEQUAL, NOTEQUAL or ALWAYS
       triangle with writes enabled lies between the scanner and the update.
       The output is unchanged.
   * - STATE within a tile
     - The STATE applies to every triangle whose TRI1 is transferred after
       it. Triangles transferred earlier keep their compare function, write
       enable and merge enable, also while their quads are in flight.
   * - Two quads at one position in the merge window
     - Merging follows section 6.3. The oldest eligible slot takes the quad,
       and a quad never merges past a younger quad that covers one of its
       pixels, so the fragments of every pixel leave in triangle order.
   * - Tile markers in the merge window
     - A marker never merges and is a barrier, so a quad merges only into
       slots younger than every marker. An empty tile puts two markers in the
       window, and a quad of the tile after it never merges into a quad of
       the tile before it.
   * - Which quads merge
     - Timing decides it, through the stalls at the east port. Every result
       obeys section 6.3. With merging disabled the words equal the reference
       model's quad stream word for word.
   * - Reset in mid-traffic
     - Section 3 applies. Every beat transferred up to cycle A and every word
       inside the block, including a word offered but not taken in cycle A,
       is discarded. A held TRI0 is dropped. The depth buffer reads as
       cleared to 0xFFFFFF, and no tile marker is sent.
   * - Beat offered in the first cycle after reset (B+2)
     - The beat is taken and processed normally.
   * - Malformed packets
     - Section 4.5 applies. A dropped beat changes nothing else and produces
       no word.
   * - Back-pressure at the west port
     - ``tri_ready`` falls and the source holds ``tri_valid`` and
       ``tri_data``. No beat is lost, duplicated or reordered.
   * - Back-pressure at the east port
     - ``quad_valid`` and ``quad_data`` are held until the transfer. The
       window stops, quads leaving the depth test wait in the post-depth
       buffer, the depth test stops issuing when that buffer is full, and the
       west port's ``tri_ready`` falls once the stages before the depth test
       are full. No word is lost, duplicated or reordered, and no merge takes
       place while the window does not advance.
   * - Order of ``tri_valid`` and ``tri_ready``, of ``quad_valid`` and
       ``quad_ready``, and of the two ports
     - Free. Either side of a handshake may be high first, and the two ports
       are independent.

9. Registers
============

The block has no software-visible registers. Its configuration arrives in
TILE and STATE packets (section 4.4) and cannot be read back. The state below
behaves like registers, and its values after reset are those given.

.. list-table:: State with reset values
   :header-rows: 1

   * - State
     - Reset value
     - Changed by
   * - Compare function
     - LESS (1)
     - STATE
   * - Depth write enable
     - 1
     - STATE
   * - Merge enable
     - 1
     - STATE
   * - Clear depth
     - 0xFFFFFF
     - TILE
   * - Clear bits (every sample reads as the clear depth)
     - all set
     - TILE, depth write
   * - Quad farthest depths (64)
     - 0xFFFFFF
     - TILE, depth write
   * - Block farthest depths (16)
     - 0xFFFFFF
     - TILE, depth write
   * - Held TRI0
     - none
     - TRI0, TRI1, TILE, STATE (release 1.3: an unknown beat keeps it)
   * - Tile empty (bit 62 of the next tile marker)
     - set
     - quad word sent (clears), tile marker sent (sets), release 1.3
   * - Merge window, post-depth buffer, output buffer
     - empty
     - traffic

The depth macros are not reset and keep their contents, which are never read
while the clear bits are set.
