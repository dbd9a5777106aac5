=================================
Milos-RAST protocol model check
=================================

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
   which the scanner tests that block's row, issued or not (2 for every
   surviving half block at ``COVERAGE_WIDTH`` = 2). It subtracts, in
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
   W in t, so that the issued item has an entry too. Every item counts,
   including a quad in which no sample passes. With four entries the depth
   test then issues in every cycle while the window advances in every cycle.

9. Reset clears the valid bits of the queue and of D0, D1, W and H, sets every
   clear bit, loads the clear depth and every farthest-depth register with
   0xFFFFFF, clears both counters and the epoch. The macros keep their
   contents.

2.2 Input packets
-----------------

1. ``tri_in`` holds at most two beats, the input register and one skid
   entry, besides the TRI0 holding register. ``tri_ready`` is high in the next
   cycle when at most one beat is held after the edge and neither ``rst_n``
   nor ``reset_early_q`` asks for reset. A TRI0 in the input register never
   waits, because it moves to the holding register or replaces the TRI0
   there. A triangle or a TILE waits there until ``tri_setup`` takes it, and
   a beat taken behind it waits in the skid entry. A TRI0 taken then is held
   as a second beat, and ``tri_ready`` falls in the next cycle. A STATE waits
   in the input register until ``tri_setup`` takes it.

2. Reset empties the input register, the skid entry and the holding
   register. A triangle, TILE or STATE passed to ``tri_setup`` before the
   reset is discarded there by the same reset.

2.3 Differences in the RTL
--------------------------

The RTL departs from four of the decisions above, the first three for
timing. None of them changes a result, but the model checks the decisions as
written, not these forms.

1. The word in W is forwarded for every row that its quad covered, not only
   for the rows that it wrote (decision 2a). A covered row that was not
   written holds the depth that was read, so the value is the same.

2. The farthest-depth update runs over three cycles, W, H1 and H2, in place
   of the single stage H (decision 4). W forms the maximum of each pixel's
   samples and reads the old quad value and the block's other quad values,
   taking over values that H1 and H2 are about to write. The quad and block
   registers are both written at the end of H2, so the scanner sees the
   block register change in the same cycle as with a single stage H.

3. The raise counter takes the scanner's count one cycle late, and a flag
   holds rejection off in that cycle, so the CV2 decrement also lands one
   cycle later (decisions 5 and 7). Rejection stays off a cycle longer, which
   is conservative.

4. A STATE leaves the input register in the cycle after it arrives there and
   loads the state registers at once, without waiting for ``tri_setup``
   (section 2.2, decision 1). Every triangle ahead of it has left the input
   register by then, so each triangle is set up under the state that
   precedes it.

3. Packet protocol model
========================

The packet model runs ``tri_in`` cycle by cycle. In every cycle the source
offers nothing or one of TRI0, TRI1, TILE, STATE and an unknown type,
``tri_setup`` is ready or not, and ``rst_n`` is high or low. The model holds
the reset flops, the ``tri_ready`` flop, the input register and skid entry,
and the TRI0 holding register. Every transferred beat carries a sequence
number and the reset generation in which it was taken.

A reference decode applies the rules of the specification to each
transferred beat in transfer order and lists the items owed to
``tri_setup``.

The model in the project follows the beat rule of release 1.3. Releases 1.0
to 1.2 dropped a held TRI0 on an unknown beat too; release 1.3 keeps it (the
Milos-RAST interface specification, section 4.5), so a TRI1 that follows any
number of unknown beats forms a triangle with that TRI0, while a second TRI0
replaces it and a TILE, a STATE or a reset drops it. ``make model`` runs
this model. The rule stands in the decode of ``tri_in``, in the reference
decode and in the held items check, and all three must agree.

The checks are listed below.

.. list-table:: Packet model checks
   :header-rows: 1

   * - Check
     - Fails when
   * - delivery
     - an item reaches ``tri_setup`` that is not the oldest owed, or comes
       from the wrong beats or from before a reset
   * - held items
     - the beats in ``tri_in`` would not give exactly the items still owed
       (a beat lost, repeated or wrongly dropped)
   * - overflow
     - a beat taken while ``tri_ready`` was high finds no free entry
   * - reset
     - a beat is taken while ``reset_q`` is set, or ``tri_ready`` is high
       while either reset flop is set
   * - port rule
     - ``tri_ready`` falls without a transfer and without reset
   * - decode
     - the holding register or a beat is in a state that the decode does not
       expect

Deadlock is the checker's own stuttering test. It cannot occur while the
held items check passes, because the beat in the input register always
leaves when ``tri_setup`` is ready.

The model leaves out the beat contents other than the type, and the output
of ``tri_setup`` onwards. The source changes its offer freely, which covers
a source that keeps to the valid rule of the specification.

4. Depth pipeline model
=======================

The depth model runs D0, D1, W and H cycle by cycle, with the macro array,
the same-edge rule, the clear bits, the clear depth, the epoch, the
farthest-depth registers, both counters and the fill of the post-depth
buffer. The sizes below are the smallest at which requests collide on one
address and one macro row.

.. list-table:: Depth model sizes
   :header-rows: 1

   * - Item
     - Block
     - Model
   * - quads
     - 64, in 16 blocks of 4
     - 2, in one block
   * - macro rows per quad
     - 2
     - 2
   * - samples per macro row
     - 8
     - 2
   * - depth values
     - 2^24
     - 2 (0 and 1, clear depth 1)
   * - compare functions
     - 8
     - LESS writing 0, GREATER writing 1
   * - coverage of a quad
     - any of 16 samples
     - sample 0 of row 0, sample 1 of row 0, or all (LESS); all (GREATER)
   * - post-depth buffer
     - 4 entries
     - 4 entries

In each cycle the scanner issues nothing, a TILE, or a block that covers one
quad, and the window advances or not. A block of a LESS triangle is
rejected when both counters are zero and its depth is at or beyond the block
register. A macro read captured at the edge of a write to the same address
and row returns undefined data, and the macro starts with undefined data.
Words under set clear bits are also made undefined in the model, so that
any use of a previous tile's data fails the check. Reset may occur in any
cycle.

The sequential reference is the depth buffer updated one quad at a time in
issue order. It is kept twice: updated at D1, for the data check, and
updated at the scanner, for the rejection check. The checks are listed
below.

.. list-table:: Depth model checks
   :header-rows: 1

   * - Check
     - Fails when
   * - data
     - a row word that D1 takes for a covered row differs from the
       reference, in any of its samples
   * - rejection
     - a rejected block holds a sample that passes against the reference
       after every earlier quad
   * - order
     - a quad reaches D1 in a tile other than the one it was issued in, or
       a TILE reaches D1 out of order
   * - counters
     - a counter underflows
   * - buffer
     - an item leaving W finds the post-depth buffer full
   * - progress
     - issue is blocked while D0, D1, W and the buffer are empty

The model leaves out the quad queue and the coverage stages, so a block
reaches D0 in the cycle after the scanner decides on it and the scanner
stalls while issue is blocked. Returning the count of uncovered quads in CV2
is safe at any time, because such a quad never writes. Also left out are
blocks of more than one quad per triangle, rows of more than one block, the
clear depth carried by a TILE (always the farthest value here), the
compare functions other than LESS and GREATER, depth writes disabled, the
merge decision and the interpolated depth values. An earlier version with a
one-entry quad queue between the scanner and D0, three coverage shapes for
GREATER and two clear depths did not finish within ten minutes (more than
134 million states) and was cut down to this one.

5. Results
==========

Both models were run with rumur 2025.02.02, with the generated C compiled by
``cc -std=c11 -O2 -mcx16``. The depth model was run on 15 threads and the
packet model of release 1.3 on 2 threads. The results are given in the
following table.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - packet protocol, release 1.3
     - 1,664
     - 39,936
     - below 1 s
     - no error
   * - depth pipeline
     - 2,723,824
     - 34,675,184
     - 68 s
     - no error

With the decisions of section 2 neither model finds an error. The packet
model of releases 1.0 to 1.2 had 800 states and 19,200 rules fired. A copy
of the release 1.3 model whose ``tri_in`` decode still drops the held TRI0 on
an unknown beat fails the check "owed items are held in tri_in" after 226
states, in the cycle in which the unknown beat behind a TRI0 leaves the input
register. The model runs found the following.

1. The post-depth buffer needs one free entry more than the items in D0, D1
   and W. Counting only those items lets a fifth item reach a full buffer
   while the window stands still (case 10). Decision 8 states the rule, and
   the specification's wording "a free entry for every item in the depth
   test" must be read that way.

2. The epoch check on macro writes and on farthest-depth updates never takes
   effect. The TILE takes a slot in W, so no quad of the previous tile is in
   W after the TILE's D1 cycle, and a quad of the previous tile that reaches
   H after the toggle is followed by the TILE's own load one cycle later.
   The depth model with either check removed passes with the same
   2,723,824 states. The check on the forwarding sources is needed (case 4).

3. A ``tri_ready`` cleared from ``reset_early_q`` alone is high in cycle A+1
   and takes one more beat, which the reset then discards. Clearing it from
   ``rst_n`` directly, as the specification does, takes no beat after cycle
   A. A ``tri_ready`` cleared from ``reset_q``, or set again at release
   without waiting for ``reset_early_q``, takes a beat while the state is in
   reset (cases 13 and 14).

4. A first version of the depth model let the scanner fill the quad queue
   only when it was empty at the start of the cycle, so two quads never
   issued in consecutive cycles and forwarding from W was never used. The
   model now issues in any cycle, and a model without forwarding from W
   fails (case 1).

Each rule of section 2 was also removed from a copy of the model, one at a
time, and each copy fails. The failing traces are the cases below.

6. Counterexample cases
=======================

Each case below is a failing trace of a model with one rule removed. The
testbench turns every case into a test at full size, with the cycle
distances of the real pipeline, and sweeps the distances around them where
the case says so. Cycle n is the cycle in which a quad leaves the scanner in
the model. In the block, the same quads must reach D0 at the same distances.

.. list-table:: Depth pipeline cases
   :header-rows: 1

   * - Case
     - Rule removed
     - Sequence
   * - 1
     - forwarding from W
     - After a TILE, triangle A writes a whole quad under LESS. Triangle B
       covers one sample of the same quad and issues in the next cycle, so it
       is in D1 while A is in W.
   * - 2
     - forwarding from the word that left W
     - As case 1 with B issued two cycles after A, so B's read is captured
       at the edge of A's write and returns undefined data. The testbench's
       macro model returns random data on such a read.
   * - 3
     - the TILE's set wins over a write's clear
     - A writes a quad, a TILE follows in the next cycle, and the new tile's
       first quad at the same position follows the TILE directly. A is in W
       while the TILE is in D1.
   * - 4
     - the epoch match of a forwarding source
     - A writes sample 1 of a row, a TILE follows directly, and the new
       tile's quad at the same position covers sample 0 of that row two
       cycles after A. It must see the clear depth, never A's word.
   * - 5
     - the clear bit taken in D1 rather than in D0
     - A writes a quad, one idle cycle, a TILE, then the new tile's quad at
       the same position directly behind the TILE. Its read is enabled in D0
       because A has cleared the bit, and the TILE sets the bit before D1.
   * - 6
     - the old farthest depth kept for a row that was not covered
     - After a TILE, LESS writes the other quad of the block, then sample 0
       and sample 1 of row 0 of this quad in two triangles. A LESS triangle
       over the whole quad at a depth between the new and the clear depth
       must not be rejected, because row 1 still holds the clear depth.
   * - 7
     - the TILE counter
     - Both quads of a block are written under LESS, then a TILE and
       directly behind it a LESS triangle over the block at a depth between
       the old tile's depth and the clear depth. It must not be rejected.
   * - 8
     - the raise counter
     - A block is lowered under LESS, then a GREATER triangle raises one
       quad, and a LESS triangle behind it in the next cycle lies between
       the old and the raised depth. It must not be rejected.
   * - 9
     - the raise counter held until the end of H
     - As case 8 with the LESS triangle four cycles behind the GREATER one,
       so that the GREATER quad is in H. The test sweeps the distance from 0
       to 12 cycles.
   * - 10
     - the issued item counted in the issue condition
     - With ``quad_ready`` held low, a quad and four TILEs issue in
       consecutive cycles. The fifth item must wait, and none may be lost.

.. list-table:: Packet protocol cases
   :header-rows: 1

   * - Case
     - Rule removed
     - Sequence
   * - 11
     - the skid entry
     - With ``tri_setup`` not ready, TRI0, TRI1, TRI0 and TRI0 are offered
       in consecutive cycles. The triangle waits in the input register, the
       third beat takes the skid entry and ``tri_ready`` falls, so the fourth
       is taken only after ``tri_setup`` takes the triangle. The triangle and
       the last TRI0 are kept and nothing is lost.
   * - 12
     - a TILE drops a held TRI0 (releases 1.0 to 1.2: an unknown type too)
     - TRI0, then TILE, then TRI1. The TILE is delivered and no triangle is
       formed.
   * - 13
     - ``tri_ready`` held low by ``reset_early_q`` at release
     - ``rst_n`` low for one cycle, a beat offered in every cycle after it.
       No beat may be taken in cycle B+1, and the beat of cycle B+2 must be
       delivered.
   * - 14
     - ``tri_ready`` cleared from ``rst_n`` directly
     - ``rst_n`` low for three cycles with a TRI0 offered in cycle A+2. No
       beat may be taken from cycle A+1 to B+1.
   * - 15
     - an unknown type keeps a held TRI0 (release 1.3)
     - TRI0, then an unknown type, then TRI1. The unknown beat is dropped and
       the triangle is formed. A decode that drops the TRI0, as releases 1.0
       to 1.2 did, fails as soon as the unknown beat leaves the input
       register.

Case 12 holds in every release for the TILE. In releases 1.0 to 1.2 it also
holds for an unknown type. Case 15 is release 1.3's, and the release 1.3
testbench runs it in ``tri0_then_unknown`` and the unknown-beat tests of the
``malformed`` run.
