==========================================
r02: placed timing of the depth back half
==========================================

1. Runs
=======

Each run below was taken through ``make place`` at width 4 on 4 threads, so
timing is placed, at SS, with an ideal clock. The front half of the block
changed between the runs, so the back half is judged by its own endpoints.
The RTL column gives the back half's commit.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Synthesis estimate
     - WNS (ps)
     - TNS (ns)
     - Placed area (um2)
   * - before
     - 80489c8
     - missed by 134 ps
     - -177.8
     - -149.9
     - 9,040.6
   * - after
     - 066e8e7
     - met by 1 ps
     - -50.6
     - -2.3
     - 8,615.3

When synthesis misses the clock it relaxes every path, and in the run
before it did. The run after met the clock in its estimate, so part of the
gain of the back half comes from the front half, whose changes removed the
relaxation. The worst slack of both runs lies in the front half.

2. Paths before
===============

The back-half paths of the run before are given below from the layout
tool's report of failing registers.

.. list-table:: Back-half paths before
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
     - Logic (ps)
     - Wire (ps)
     - Gates
   * - ``write_depth_q``
     - ``h1_pixel_far_q`` (W)
     - -109.7
     - 719.7
     - 127.2
     - 31
   * - ``h1_block_select_q``
     - ``h2_others_far_q`` (H1)
     - -108.8
     - 707.1
     - 85.0
     - 31
   * - ``held_edge_a_q`` (setup)
     - ``raise_count_q``
     - -100.1
     - 633.6
     - 126.0
     - 24
   * - ``clear_depth_q``
     - ``write_row_q`` (D1)
     - -41.8
     - 624.2
     - 174.9
     - 19
   * - ``h1_block_select_q``
     - quad registers (H1)
     - -17.4
     - 487.9
     - 91.6
     - 20
   * - ``write_quad_q``
     - ``out_data_q`` (W to OUT)
     - -2.3
     - 511.3
     - 129.0
     - 12

The W maximum was two levels of 24-bit compare and select over the new row
words, and the H1 quad update read the block's quad registers through a
16-way select, then compared twice, and wrote 64 registers. The comparators
came out as chains of about ten complex gates (400 to 440 ps).

The path from coverage into the raise counter of the first full run is gone
at 80489c8, because coverage now registers its decrement. The path that
remains into the counter is real. It runs from the setup context through the
scanner's row test and its count of surviving blocks to the counter adder,
and the counter must rise in the cycle of the row test.

In D1 the source selects were formed from the match flops and each drove
192 gates across the three macro columns. The match and clear legs then
reached the row write (eight pass bits ORed at the end of D1) at -26.7 and
-41.8 ps, and the macro data at -8.6 ps.

3. Fixes
========

The farthest-depth update (hiz) now forms every maximum with one compare. All
pairs of the inputs are compared at once and the winner is selected one-hot,
so the W stage holds one compare over four samples per pixel, and H1 one
compare over five candidates (four pixel maxima and the old value) for the
quad and over three for the block's other quads. The old value and the other
quads are read in W, and the values that H1 and H2 are about to write are
taken in the last gate of each candidate. The quad registers are written at
the end of H2 together with the block registers, so the block registers and
both counters keep their timing.

The raise counter takes the scanner's count one cycle late, and a flag set
by a rising count holds rejection off in that cycle. A decrement from
coverage then also enters a cycle later, which keeps rejection off one cycle
longer and is conservative.

The depth test chooses the source of each macro row in D0 and registers it
once per byte column. The word in W is taken for every row that its quad
covered, because a covered row that the quad did not write holds the depth
that it read. The rows written are formed in W from the pass bits.

4. Paths after
==============

The table below gives the worst placed slack of each group of back-half
endpoints in the run after.

.. list-table:: Back-half endpoints after
   :header-rows: 1

   * - Endpoints
     - Stage
     - Slack (ps)
   * - ``h1_quad_candidate_q``, old value
     - W (quad register read)
     - +7.7
   * - ``h1_quad_candidate_q``, pixel maxima
     - W (maximum)
     - +9.5
   * - ``raise_rising_q``, ``raise_delta_q``
     - SCAN
     - +29.7
   * - ``h1_block_candidate_q``
     - W
     - +59.6
   * - ``h2_quad_far_q``
     - H1
     - +77.6
   * - ``h2_others_far_q``
     - H1
     - +102.5
   * - block registers
     - H2
     - +139.9
   * - quad registers
     - H2
     - +298.1
   * - ``write_depth_q``
     - D1
     - +38.4
   * - ``source_q``
     - D0
     - +51.7
   * - merge window
     - W, MW
     - +81.9
   * - ``out_data_q``
     - MW to OUT
     - +74.2

The worst W path after runs from ``write_quad_q`` through the decode of the
quad registers (1,536 flops) and the select of the old value.

The cells by unit are given below.

.. list-table:: Cells by unit, width 4
   :header-rows: 1

   * - Unit
     - Synthesized before
     - Synthesized after
     - Placed after
   * - ``u_hiz``
     - 5,562
     - 5,995
     - 5,967
   * - ``u_depth_test``
     - 5,243
     - 5,275
     - 5,230
   * - ``u_merge_window``
     - 1,298
     - 1,299
     - 1,297
   * - ``u_quad_out``
     - 453
     - 455
     - 455

The testbench gave the same logs as the RTL before the change in all twelve
runs, with the listed latency miss of 17 and 18 cycles unchanged.

5. Tried and not kept
=====================

Compares formed by byte and then joined, in hiz and in the D1 compare, cut
the W maximum from 17 to 13 gates. In that run synthesis missed the clock by
56 ps with the front half of the moment and relaxed every path, so the cells
were sized down to about 80 ps per gate and the W maximum placed at
-69.7 ps. No run compared the two forms under the same front half, so the
change was not kept.

6. Not checked
==============

No clock tree, routing or hold at FF. Equivalence of the placed netlist was
not run. The W paths of hiz keep less than 10 ps and move with the
synthesis relaxation.
