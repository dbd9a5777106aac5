==============
Model checking
==============

1. Design
=========

Two protocols of Milos-RAST are model-checked in Murphi before their RTL is
written. The packet model (``model/packet_protocol.m``) covers the decode of
the west stream in ``tri_in``. The depth model (``model/depth_pipeline.m``)
covers the depth read-modify-write pipeline cycle by cycle, with the clear
bits, the epoch, the farthest-depth registers and the two counters that gate
block rejection. ``make model`` translates both with rumur, compiles and runs
them, and fails when either finds an error. The models run outside CI.

2. Decisions
============

The specification leaves the rules below open. They were fixed while the
models were written, and the RTL follows them.

2.1 Depth pipeline
------------------

1. A quad takes its epoch tag from the epoch register while it is in D1. The
   register always holds the epoch of the quad in D1, because a TILE toggles
   it at the end of its own D1 cycle. A forwarding source, a macro write and a
   farthest-depth update take effect only when their tag equals the register.

2. For each macro row that the quad covers, D1 takes the first of these
   sources that applies:

   a. the word in W, when it has the same address, wrote that row and has a
      tag equal to the epoch,
   b. the word that left W at the edge that began the cycle, under the same
      conditions,
   c. the clear depth, when the row's clear bit is set in D1 (its value in
      D1, not the value that D0 saw),
   d. the macro read data.

   A row that the quad does not cover is neither read nor written, and its
   word in D1 is not used.

3. When the TILE in D1 sets every clear bit at the same edge as a write in W
   clears one, the bit stays set. The TILE takes a slot in D0, D1 and W like
   a quad, so that write is the last one of the previous tile.

4. The farthest-depth registers are updated in the cycle after W, called H
   here. W forms the maximum over the words of the rows that the quad covers
   (taken from forwarding, the clear depth or the macro) and registers it
   with the quad address, the epoch tag and a flag that is set when a row was
   not covered. At the end of H the quad register takes that maximum, or the
   larger of it and the old value when the flag is set, and the block
   register takes the maximum of the new quad value and the block's other
   three quad registers. A TILE in H loads all 80 registers with its clear
   depth at the end of H.

5. The raise counter counts quads of raising triangles (GREATER, GEQUAL,
   NOTEQUAL or ALWAYS with writes enabled) from the scanner to the end of H.
   It adds 4 for every surviving block of a raising triangle in the cycle in
   which the scanner tests that block's row, issued or not. It subtracts, in
   CV2, the quads of such a block that hold no covered sample, and it
   subtracts 1 at the end of H for every quad of a raising triangle, whatever
   its tag and whether or not a sample passed. Its largest value is 44 (16
   tested and not yet issued, 4 in CV1, 4 in CV2, 16 in the quad queue and 4
   in D0 to H), so it has 6 bits.

6. The TILE counter adds 1 in the cycle in which a TILE passes the scanner
   and subtracts 1 at the end of that TILE's H cycle.

7. The row test in a cycle uses the counters and the block registers as they
   are at the start of that cycle. Rejection is enabled only when both
   counters are zero.

8. D0 takes the next quad or TILE in cycle t only when the free entries of
   the post-depth buffer at the start of t outnumber the items in D0, D1 and
   W in t. With four entries the depth test then issues in every cycle while
   the window advances in every cycle.

9. Reset clears the valid bits of the queue and of D0, D1, W and H, sets every
   clear bit, loads the clear depth and every farthest-depth register with
   0xFFFFFF, clears both counters and the epoch. The macros keep their
   contents.

2.2 Input packets
-----------------

1. ``tri_in`` holds at most two beats, the input register and one skid
   entry, besides the TRI0 holding register. ``tri_ready`` is high in the next
   cycle when at most one beat is held after the edge and neither ``rst_n``
   nor ``reset_early_q`` asks for reset. A TRI0 never waits, because it moves
   to the holding register or replaces the TRI0 there. A triangle, a TILE or
   a STATE waits in the input register until ``tri_setup`` takes it.

2. Reset empties the input register, the skid entry and the holding
   register. A triangle, TILE or STATE passed to ``tri_setup`` before the
   reset is discarded there by the same reset.
