==========================================
r04: D0 issue, W read and setup sums
==========================================

1. Runs
=======

Each run below was taken through ``make place`` at width 4 on 6 threads,
so timing is placed, at SS, with an ideal clock. The repository's chain
check stops the place step on a timing buffer in a scan chain, so every run
used a copy of the flow outside the repository whose chain check follows
chains through buffers and inverter pairs. The rest of the flow was that
of 6e11f7c. The first run reproduces the committed run of r03 to the
picosecond. The synthesis column gives the settings beside high effort
and the 10% derate.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - RTL
     - Synthesis
     - Synthesis estimate
     - WNS (ps)
     - TNS (ns)
     - Placed cells
   * - before
     - 6e11f7c
     - committed
     - missed by 10 ps
     - -29.3
     - -0.42
     - 52,459
   * - D0 head registers
     - f9b2e47
     - committed
     - missed by 75 ps
     - -5.5
     - -0.023
     - 51,553
   * - aim 97%
     - f9b2e47
     - aim 0.97
     - met by 27 ps
     - -17.1
     - -0.036
     - 52,007
   * - aim 94%
     - f9b2e47
     - aim 0.94
     - missed by 68 ps
     - -7.4
     - -0.028
     - 56,263
   * - aim 97%, 15% derate
     - f9b2e47
     - aim 0.97, derate 0.15
     - missed by 150 ps
     - -42.8
     - -1.71
     - 49,899
   * - W read selects
     - de137e8
     - aim 0.97
     - met by 7 ps
     - -25.8
     - -0.22
     - 52,020
   * - after
     - 789101c
     - committed
     - missed by 12 ps
     - -8.0
     - -0.018
     - 50,830
   * - after, aim 97%
     - 789101c
     - aim 0.97
     - missed by 28 ps
     - -24.9
     - -0.17
     - 51,757

No setting of the synthesis aim was kept. Runs of one RTL under two
settings, and runs of two RTL states under one setting, moved single paths
by 20 to 40 ps in either direction, so the aim trials decide nothing
beyond that 94% costs 4,700 cells.

2. Paths before
===============

The worst D0 path of the run before is given below from the layout tool's
report.

.. code-block:: text

   u_quad_queue.entry_ctx_q[0]$_DFFE_PP_/QN
     -> u_depth_interp.sample_depth_q[15][8]$_DFF_P_/D
   slack -29.3  logic 568.4  buffer 88.3  wire 141.2  gates 17  buffers 4

The head entry's context bit selected both contexts' pixel steps and
sample offsets for all 16 sums, and the quad pick selected one of the
head entry's four 39-bit bases. In the aim 97% run the W read of hiz
failed instead, from ``write_quad_q`` through the decode of the 1,536
quad register bits to ``h1_quad_candidate_q`` at -17.1 ps. In the run
before, TS (``main_q`` to ``held_depth_reject_q`` and
``held_edge_corner_q``) sat at +10.3 ps and CV1 (context slopes to
``quad_base_q``) at +18.0 ps.

3. Fixes
========

The commits below were made in this order, each with the bench run
first.

* f9b2e47. The quad queue holds the base of the quad that D0 issues and
  the head context's slopes and sample offsets in registers that load in
  the cycle before, from the item in CV2 when it becomes the head, from
  entry 1 at a pop, or from the head itself for its next quad. D0 adds three
  register values. Each entry holds only the block origin, saturated to 40
  bits, and the queue forms the next quad's base with one adder. A context
  is not written again while one of its items is queued, so the copy stays
  valid.
* de137e8. hiz takes the quad in D1 and registers a one-hot block select
  per member and a one-hot member select per candidate, beside the depth
  test's ``write_quad_q``. The W read is then an AND-OR of register
  outputs.
* 0d575f0. The +1 of each negative slope fills the zero low bits of the
  shifted high term, and the first row and the high part of dzdy * 31 come
  to dzdy * 32 * (row + negative) in two terms. The edge corner sums four
  terms (five before), the reject depth seven (nine before).
* 789101c. CV1 saturates the block origin to 40 bits from its register and
  adds the quad steps after it, so no saturation waits for a carry.

A saturated origin is exact. The quad step is below 2^37 and D0 adds less
than 2^37 more, so an origin at the 40-bit bound still clamps to 0 or
0xFFFFFF as the true value does.

4. Results
==========

The worst path of each stage that was below +30 ps in either run is
given below.

.. list-table:: Paths before and after
   :header-rows: 1

   * - Stage
     - Path
     - Before (ps)
     - After (ps)
   * - D0
     - queue to ``sample_depth_q``
     - -29.3
     - -8.0
   * - D0
     - context registers to ``sample_depth_q``
     - +11.2
     - gone
   * - D0
     - ``write_valid_q`` (issue credit) to ``head_base_q``
     - \-
     - -5.4
   * - SCAN
     - context to ``scan_row_offset_q``
     - +42.6
     - +0.8
   * - CV1
     - ``scan_row_offset_q`` to ``row_sum_q``
     - +6.4
     - +1.9
   * - TS
     - ``tri_in`` to the contexts
     - +10.3
     - +4.1
   * - SCAN
     - ``current_q`` to the item registers
     - +21.1
     - +10.6
   * - W
     - ``write_depth_q`` to ``h1_quad_candidate_q``
     - +34.1
     - +11.8
   * - CV2
     - sign tests to ``head_base_q``
     - \-
     - +26.3
   * - CV1
     - context slopes to ``quad_base_q``
     - +18.0
     - above +90

D0's RTL is the same in the runs of f9b2e47 and 789101c, and its slack
went from +11.4 to -8.0 ps. Its path is now the head registers, a
three-input sum of 41 bits and the clamp, whose select fans out to 24
bits. The cells by unit are given below. Placed cells leave out taps, end
caps and the macros.

.. list-table:: Placed cells by unit
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``u_tri_in``
     - 1,330
     - 1,328
   * - ``u_tri_setup``
     - 6,757
     - 6,786
   * - ``u_block_scan``
     - 8,314
     - 8,181
   * - ``u_coverage``
     - 12,145
     - 11,812
   * - ``u_quad_queue``
     - 3,694
     - 3,062
   * - ``u_depth_interp``
     - 4,437
     - 3,972
   * - ``u_depth_test``
     - 4,372
     - 4,352
   * - ``u_hiz``
     - 5,770
     - 5,997
   * - ``u_merge_window``
     - 1,174
     - 1,231
   * - ``u_quad_out``
     - 452
     - 452
   * - ``u_rast_ctrl``
     - 22
     - 23
   * - top (repair buffers)
     - 3,609
     - 3,251
   * - Whole block
     - 52,459
     - 50,830

5. Not checked
==============

The bench passed on every commit with the same figures as before (quad
rate 100%, first-quad latency 18 cycles on thin diagonal needles), and
lint was clean. No run reached the +30 ps on every path that the clock
tree's skew and uncertainty call for. Six stages remain below it, and the placed
slack of one RTL moves by up to 20 ps between synthesis runs. The queue
is still 3.8 times its plan and the scanner 2.3 times. No clock tree, no
equivalence check of a placed netlist, and hold only at SS (-9.3 ps
after). Width 2 was not built.
