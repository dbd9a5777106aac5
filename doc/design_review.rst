========================
Milos-RAST design review
========================

1. Review of the plan
=====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults that they could show
with a failing case. The plan was then fixed, and every later change to the
architecture gets the same review. Test names are runs of the testbench
(``test=NAME``), and ``test=review`` holds one named test for each finding
that no other run covers.

The table below lists each finding with its failing case, severity, fix and
the test or run that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Under LESS, a TILE that resets the farthest-depth registers at the
       scanner is followed by late writes of the previous tile's queued quads,
       so a visible triangle of the new tile is rejected.
     - high
     - The TILE loads the registers at the update stage, behind every earlier
       write, and a TILE counter turns rejection off until then.
     - ``test=review``, ``r1_tile_behind_full_queue``
   * - R2
     - A quad that reads only one macro row takes the maximum over unknown
       data for the other row, so a later visible triangle is rejected.
     - high
     - The new farthest depth is the maximum of the known new depths, and of
       the old value when a row was neither read nor written.
     - ``test=review``, ``r2_half_quad_farthest_depth`` and
       ``farthest_depth_per_quad``
   * - R3
     - An empty tile puts two markers in the window, and a quad two tiles
       later with the same one-bit epoch merges into a quad of the first tile.
     - high
     - Tile markers are merge barriers.
     - ``test=review``, ``r3_merge_across_empty_tile``
   * - R4
     - A write leaves W at the edge that captures a later read of the same
       quad, and forwarding of only the written samples leaves the others
       compared against undefined macro data.
     - high
     - Forwarding takes the writer's whole row word, which is complete
       because the writer read or cleared that row.
     - ``test=forwarding``, ``r4_forwarding_distance``, with the macro model
       returning random data on a same-edge collision
   * - R5
     - Under EQUAL with a sloped plane through the stored depth, a block
       whose nearest depth differs from its farthest is rejected although
       samples pass.
     - high
     - LESS rejects at or beyond the farthest depth, LEQUAL and EQUAL only
       beyond it.
     - ``test=review``, ``r5_equal_after_prepass``, a depth pre-pass followed
       by an EQUAL pass
   * - R6
     - After a reset in mid-traffic the farthest-depth registers keep the old
       tile's values, so a triangle sent before any TILE is rejected, and at
       power-up they are unknown.
     - high
     - Reset loads every farthest-depth register with 0xFFFFFF, as a TILE
       would.
     - ``test=reset``, ``r6_farthest_depth_reset``
   * - R7
     - Three macro columns all facing east put two pin edges 3 um from the
       back of the next column, and about 280 nets per row would have to
       cross a macro on M6.
     - high
     - Every pin edge faces its own channel of about 10 um with that column's
       registers and hold buffers, and the word is sliced by byte.
     - Global route around the macros (run record r03b), and
       ``test=review``, ``r7_macro_byte_lanes``, for the byte-sliced word
   * - R8
     - A triangle along a block row boundary keeps six empty blocks alive
       under a corner-based reject, and its first quad reaches the east port
       in cycle 18.
     - high
     - The scanner tests the blocks' sample extents. Needles along a diagonal
       of the sample pattern still reached 18 cycles, which R14 fixes.
     - ``test=latency``, with strip and needle triangles along block edges
   * - R9
     - Interpolating 16 sample depths in D0 adds up to eight operands, about
       1,030 ps at SS against 888.8 ps.
     - medium
     - Setup computes the in-pixel sample offsets and pixel steps, and the
       scanner gives each block its four quad base depths, so D0 adds at
       most three terms.
     - Placed timing of D0 at SS (run records r03 and r04), and
       ``test=review``, ``r9_sample_depth_terms``
   * - R10
     - A TILE in D1 sets every clear bit while a previous-tile write in W
       clears one, and the new tile's quad reads undefined data.
     - medium
     - The TILE's set wins.
     - ``test=review``, ``r10_tile_behind_cleared_write``, a TILE directly
       behind a write to a cleared quad
   * - R11
     - With both reset flops ahead of the port flops, ``tri_ready`` stays high
       for a cycle after the logic starts resetting, and a beat is lost.
     - medium
     - ``tri_ready`` and ``quad_valid`` are cleared from the first reset
       stage, and the port behaviour is specified cycle by cycle.
     - ``test=reset``, ``r11_beats_around_reset`` and
       ``r11_first_beat_after_reset``
   * - R12
     - Vertices at the ends of their range give A = 2^19, too wide for 20
       bits, and z0 extrapolated from 33-bit gradients needs 39 bits.
     - medium
     - Vertices are in [-1024, 1024), A and B are 21 bits, z0 is 39 bits,
       and both triangle beats use 189 bits.
     - ``test=edges``, ``r12_field_extremes``, vertices and gradients at both
       ends of their ranges
   * - R13
     - The coverage array needs 144 sign adders of 22 bits, 48 row sums and
       about 2,000 flops, 16,400 to 20,200 cells against 14,000 planned.
     - low
     - Coverage is re-estimated at 19,000 cells and the outline at about
       170 x 85 um.
     - Cell count by unit at the first synthesis (run record r01)

2. Review of the built design
=============================

A second review read the plan and the requirements against the design as
built and worked three cases through it. Each case was turned into a directed
test and run on the RTL before any change. The first failed and was fixed in
the design. The other two passed unchanged, and their tests stay in the
review run.

The table below lists the three findings in the same form.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A needle from (1, 0) to (17, 16) and (17, 15.6875) pixels crosses six
       block extents that hold no covered sample ahead of block (3, 3). With
       one block issued per cycle its first quad leaves in cycle 18.
     - high
     - The scanner issues the first survivor of a row with its east
       neighbour, and the coverage array tests both in one cycle. The worst
       found is then 16 cycles (Milos-RAST block specification, section
       9.7).
     - ``test=latency``, ``latency_review_needles``, and the latency search
   * - R15
     - With depth writes disabled, a passing quad's row word carries its new
       depth and is forwarded to the next triangle's quad one or two cycles
       later, which then fails against a depth that was never written.
     - high
     - Already handled. With writes disabled the new word keeps the stored
       depth in every sample and no macro row is written, so a younger quad
       forwarded from W or from the word that left W sees the stored depth.
     - ``test=review``, ``review_forward_write_disabled`` and
       ``review_forward_failing_write``
   * - R16
     - A raising triangle whose only covered block is issued last is not yet
       counted when the next triangle is scanned, which is then rejected
       against the old farthest depth.
     - high
     - Already handled. Every block that passes the edge and box tests is
       counted when its row is first tested, before issue, and leaves the
       count only when found empty or once its quads have updated the
       farthest-depth registers.
     - ``test=review``, ``review_raise_counted_at_issue`` and
       ``review_tile_counted_at_issue``

3. Review of the scanner's pairs
================================

The design with the scanner's pairs was reviewed again against the
requirements and its specification. No serious fault was shown. The table
below lists the four findings in the same form.

.. list-table:: Findings of the review of the scanner's pairs
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A needle with k = 4 issues empty pairs for several cycles, so CV1 and
       CV2 hold two blocks each and two of the six queue entries are free.
       If the registered credit freed an empty block one cycle after CV2, the
       count would reach 6, a pair would wait, and the latency would become
       17 cycles.
     - low (high had the RTL freed empty blocks late)
     - None in the RTL, which already takes the empty flags of CV2 into the
       credit in the same cycle. The credit's timing is stated in the
       Milos-RAST block specification, section 2.2. With the credit made one
       cycle late, the checker fails five latency needles, each held once
       and taking 16 cycles instead of 15. No needle reached 17 cycles with
       that fault, in the bench or in a search of 1.2 million needles, so
       the 16-cycle bound alone would not show it and only the checker does.
     - ``make latency-strict`` with the queue-credit checker bound into the
       RTL (128 latency triangles, none held), its trial
       ``make fault-queue-credit``, and the fixed case
       ``latency_flat_needle_fixed`` of ``test=latency`` (a flat needle from
       600 pixels west of the tile entering in block row 3, 16 cycles)
   * - R18
     - The latency derivation gives the needle from (1, 0) to (17, 16) and
       (17, 15.6875) pixels an x - y from 1 to about 1.02. Its x - y runs
       from 1 to 1 + 0.3125(x - 1)/16, which reaches 1.3125 at x = 17.
     - low
     - The derivation gives the correct range and notes that the needle
       covers samples only for x above 13.8. Its first covered sample, the
       blocks that it crosses and its k are unchanged.
     - ``test=latency``, ``latency_review_needles``, whose first needle is
       this one, and the Milos-RAST block specification, section 9.7
   * - R19
     - The throughput derivation gives up to four quads per cycle where the
       units section gives eight, the units table keeps the coverage and
       queue estimates from before the pairs (19,000 and 800 cells), and the
       outline and pin derivations use the plan's 170 x 85 um core.
     - low
     - The units table gives the synthesized and placed cells of each unit,
       and the outline, utilization, pin and reset-wire derivations use the
       fixed core of 192.240 x 95.040 um, with the figures of run r09.
     - Milos-RAST block specification, sections 2.1, 8.1, 9.2, 9.4, 9.5 and
       9.8
   * - R20
     - The outline section gives the second outline without the first die,
       without the latency limit that made the pairs necessary and without
       the die area that each instance gains. The integration notes give the
       chip no area to plan for its ten instances.
     - low
     - The outline section gives the first die of 180.360 x 90.180 um, why
       the pairs needed a new outline at 54%, both starting utilizations and
       the die area of an instance against the first outline (+16.2%). The
       integration notes give the area to plan for the ten instances and
       state that the outline is fixed.
     - The locked die-area goal, judged by every whole sign-off run, and the
       Milos-RAST block specification, section 8.1

4. Review of the changes of release 1.1
=======================================

The four changes of release 1.1 (the macro clock lead, the scan restitch
along the tree, the delay cells at the inputs, and the hold margin with the
threshold-voltage recovery) were reviewed against the requirements and the
specification on the views of run r13. No fault of high severity was shown,
and the sign-off of the release passes. The findings below came after the
release runs, and release 1.2 closes them.

.. list-table:: Findings of the review of release 1.1
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The delay cells at the inputs are counted at 67 ps each at SS, the
       HB4xp67 rise delay at the lightest load. Setup takes the worse edge
       at the placed load: the two cells on ``tri_data[190]`` cost 246.7 ps
       at SS where 134 ps were counted, and 37 of 189 ``tri_data`` inputs
       kept less than the 100 ps planned (53.6 ps the least).
     - medium
     - Closed in release 1.2: the cells go in one at a time, each input is
       timed again with its cell placed and loaded at the worse edge, and a
       cell that takes setup at SS under 105 ps comes out (section 9.4).
     - ``make port-cells`` (an input with delay cells under 100 ps fails)
       and ``make setup-gap`` on the sign-off, run r16
   * - R22
     - The number of delay cells comes from the hold slack on the
       clock-tree database, before the repairs, and the cells' slower slew
       lowers the flop's hold time. 191 of 196 inputs took two cells and
       keep 45.5 to 73.8 ps of hold at FF, where one cell would leave 13 ps
       or more on every ``tri_data`` input.
     - medium
     - Closed in release 1.2: an input stops once its hold at FF reaches
       the margin with its cells in place; every delayed input now takes
       one cell (section 9.4).
     - ``make port-cells`` (a delay cell that could go fails), run r16
   * - R23
     - Hold repair put a BUFx4 at the ``quad_ready`` pin (40.8 ps at SS),
       on the block's worst setup path to ``u_quad_out.skid_data_q[25]``,
       while every ``quad_ready`` endpoint keeps 43.4 ps of hold at FF; so
       does ``tri_valid`` with 34.3 ps. Without the buffers both keep over
       27 ps of hold.
     - medium
     - Closed in release 1.2: at the global-route stage of r13, before the
       ports had their buffers, hold repair inserted 363 buffers, padding
       ends that met the margin narrowly, and the hold pass within setup
       repair one more; the two at the pins were among them. Hold repair
       now mends only ends under the margin, the port buffers go in before
       the repairs, the pin nets are kept from them, and the ECO takes out
       a hold cell on an input's buffer tree that the routed wires no
       longer need (sections 9.4 and 9.12).
     - ``make port-cells`` (a hold cell on a port net that could go fails),
       run r16
   * - R24
     - The recovery spends port paths down to its 5 ps guard in the layout
       tool's timing, while the sign-off reads ``quad_ready`` at +3.4 ps
       and flat timing of the views at +1.2 ps. At 1.2 ps the model's
       read-back tolerance of 4 ps cannot vouch for that port group.
     - medium
     - Closed in release 1.2: the cells on the port paths keep their
       flavour, and the guard is 15 ps, a cover of 5 ps for the measured
       fall of the sign-off and the views and a reserve of 10 ps for
       metal-only changes (section 9.13).
     - ``make setup-gap`` and the view read-back, run r16
   * - R25
     - The recovery lets hold fall to 0 rather than to the hold margin: on
       156 inputs near the margin it lowered hold by more than 0.5 ps, by
       1.74 ps at most, and the worst hold stayed at +8.9 ps.
     - low
     - Closed in release 1.2: the floor is the hold margin, or the routed
       slack where routing left less.
     - ``make hold-drift`` and the sign-off's hold check, run r16
   * - R26
     - The specification said the macros' setup and hold were derated 10%,
       but the constraints derate their delays only (the checks read a
       plain 50 ps), and it said only registers and wires pay for the
       macro lead, while the read enable comes through about eleven gates
       and keeps 19.4 ps at SS.
     - low
     - Closed in release 1.2: the macros' setup and hold checks are derated
       10% in both modes, and the specification gives the read enable's
       slack with it (sections 5 and 9.3).
     - The sign-off's setup and hold checks on the macro inputs, run r16
   * - R27
     - The clock measurement's window for the macros, -60 to +20 ps at
       both corners, would pass a macro that lost its lead at FF or lagged
       by up to 20 ps.
     - low
     - Closed in release 1.2: -61 to -19 ps at SS and -38 to -3 ps at FF,
       the leads measured on the trees of runs r13 and r15 with 6 ps of
       room (section 5).
     - ``make measure-clock``, and ``make fault-clock-lead``, which fails it
       on a copy whose macros are clocked from the register leaves
   * - R28
     - The restitch lets chains cross the die: the scan links total 27.4 mm
       against 16.8 mm in the placement order, 56 links exceed 50 um and the
       longest is 151.8 um. The integration notes still described each
       chain as a band above its pins.
     - low
     - Closed in release 1.2: the flops are cut into eight regions, one a
       chain, and each region is walked leaf by leaf along a short path
       (section 7).
     - The link report of the clock tree stage, ``make cell-kinds`` and
       ``make scan-shift`` on the final netlist, run r16

5. Review of the changes of release 1.2
=======================================

The changes of release 1.2 (sections 5, 7, 9.4, 9.12 and 9.13 of the block
specification) were reviewed against the requirements and the specification
by a reviewer without part in them, on the layout of trial 8 of run r15 and
before the recording run r16. Findings R29 to R38 are the review's. Trial 8
carried two flow changes that were taken back afterwards (electrical repair
ahead of the delay cells, and global routing without timing-driven critical
nets), and findings that rest on them say so.

.. list-table:: Findings of the review of release 1.2
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - Hold cells on port nets again on trial 8: a BUFx4 behind the
       ``quad_ready`` port buffer that could go, and two on ``scan_in[3]``.
       They came from the hold pass within setup repair at the
       global-route stage, which the hold option does not reach, on nets
       behind the port buffers, which are not kept from the repairs.
     - medium
     - The ECO takes out, one for each input, a hold cell on the input's
       buffer tree when the worst hold slack through it less its delay
       still reaches the margin on the routed wires, and routes the net
       again; ``make port-cells`` fails on any such cell left. The cause of
       R23 is stated with both sources. Keeping the nets behind the port
       buffers from the repairs was not taken, because it changes every
       repair and the trials showed how that moves the route.
     - ``make port-cells`` on the final database, run r16
   * - R30
     - ``scan_in[3]`` read 8.4 ps of setup with one delay cell at the pin,
       because the restitch begins chain 3 at a flop 102.9 um from its
       ``scan_in`` pin and the weak delay cell drove that whole wire. The
       cell came out, and hold repair put cells there that the routed
       layout does not need.
     - medium
     - The ECO takes out the cell that the routed wires leave unneeded
       (R29). A restitch that also keeps each chain's first flop near its
       ``scan_in`` pin is open: a trial that placed the delay cells by their
       loads instead overflowed the global route (run r15, trial 9).
     - ``make port-cells``, run r16; open for the restitch
   * - R31
     - The committed macro windows (-60 to -36 ps at SS, -38 to -14 ps at
       FF) failed on the trial's tree, whose macros lead by 25.6 ps at SS
       and 9.0 ps at FF at the clock tree stage, and the widened windows
       were derived from the final database alone.
     - medium
     - The windows span the leads of both trees at both stages with 6 ps of
       room (-61 to -19 ps at SS, -38 to -3 ps at FF). The lead is set by
       a level of the tree, not to a figure, which stays open.
     - ``make measure-clock``, ``make fault-clock-lead``, run r16
   * - R32
     - The hold slack of a scan link fell 8.05 ps from the global route to
       the routed database on trial 8, more than the 7 ps margin.
     - medium
     - Trial 8's global route without timing-driven critical nets was
       taken back; with it, trials 6 and 10 fell 6.7 ps at most. The
       margin stays at 7 ps, and ``make hold-drift`` holds it.
     - ``make hold-drift``, run r16
   * - R33
     - ``fault-setup-gap`` raised every slack by 50 ps, which left no
       endpoint under the 30 ps window, so the script stopped before its
       failure line. Neither new fault was in ``check-faults``.
     - medium
     - The fault reads a window of 80 ps, and ``fault-port-cells`` is in
       ``check-faults``. ``fault-setup-gap`` needs a sign-off run and runs
       after one.
     - Both faults, run r16
   * - R34
     - The specification said the 5 ps cover holds the views' fall, which
       was 5.2 ps at the inputs on trial 8.
     - low
     - The specification now states that the cover is for the sign-off's
       fall near the guard, and that the port paths, which keep their
       flavours, stay far above it.
     - Section 9.13
   * - R35
     - The documents closed R21 to R28 on a run not yet made, gave 1,571
       cells on the port paths against 1,204 on the trial, and held
       placeholders.
     - medium
     - Every figure now names its run, r16 for the release.
     - Sections 9.3, 9.4, 9.10 to 9.13, run r16
   * - R36
     - The ECO after the recovery routes nets again and checked neither the
       guard nor the hold margin; trial 3 ended at +8.3 ps.
     - low
     - The ECO stops when it takes hold under the margin, and a session of
       its own then brings setup back to the guard with faster flavours,
       or stops.
     - The ECO stage, run r16
   * - R37
     - The recovery took its hold floor after raising flavours for the
       guard, so a hold fall in that step would lower the floor.
     - low
     - The floor comes from the routed slacks before the raise, and the
       stage stops when the raise takes hold under it.
     - The recovery stage, run r16
   * - R38
     - ``make port-cells`` judges each cell alone and skipped untimed cells
       silently, the delay table gave the slacks of a cell that came out
       beside a count of 0, and the spare table put out-of-range clusters
       in the end regions.
     - low
     - The report lists untimed cells, the delay table names its columns
       as those of the last round, and the spare table stops on a cluster
       in no region. Judging cells one at a time stays, since the ECO
       takes out one cell an input.
     - The scripts, run r16


6. Review of the change of release 1.3
======================================

The metal-only change of release 1.3 (the Milos-RAST release 1.3
metal-only change) was reviewed against the requirements, the change
request and the interface specification by a reviewer without part in it,
on the trial layout of run r18 and before the recording run r19. The
reviewer read the RTL patch, the gate patch, the layout stage and the
sign-off configuration, worked every row of the beat table, reset cycles A
to B+2 with words in the output register and the skid entry, and the gate
patch by hand from the base netlist's nets, compared the two DEF files, and
ran a random test of ``quad_out`` alone (200,000 cycles with stalls and
resets, 28,353 markers, no error on the patched RTL and 8,660 on release
1.2's), the reset-from-X check on the trial netlist and an equivalence
check of the trial netlist with the patched synthesis. No functional fault
was shown. Findings R39 to R41 are the review's.

.. list-table:: Findings of the review of release 1.3
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - ``make signoff`` from a clean checkout built and judged release 1.2
       alone. None of the change's targets was reached, so a recording
       run would not have covered the change.
     - medium
     - ``make signoff`` runs ``make eco-signoff`` after release 1.2's
       checks and views and fails when it fails.
     - runs r19 and r20
   * - R40
     - Nothing checked the goal of at least 5 ps of setup at SS on every
       port group in flat timing of the change's views. The setup gap
       failed only on a fall larger than its cover, so a ``quad_ready`` at
       1 ps would have passed.
     - low
     - ``make setup-gap`` takes a bar on the port groups in the views
       (``--least``), which the change's sign-off sets to 5 ps, and
       ``make fault-setup-gap`` shows it failing at 1000 ps.
     - ``make eco-signoff``, run r19
   * - R41
     - The patch list was taken by wildcard, so a missing patch was skipped
       without a word. On the reviewed commit the model and bench patches
       were not yet there, and the copy held release 1.2's model and bench,
       on which three bench runs failed.
     - low
     - The patches are named one by one, and the copy stops when one is
       missing.
     - ``make eco-src``

The reviewer also noted that choosing each spare by its distance to one
anchor register gives about 535 um of new wire for 23 gates, and that the
output net of the oldest slot's marker bit grows from 1.9 to 43 um. Both
meet timing with room (the marker bit keeps over 150 ps of setup), and
they are stated here rather than changed.

7. Review of release 1.4
========================

The 1.2 GHz speed grade of release 1.4 was reviewed against the requirements,
the change request of the grade and the specification by a reviewer without
part in it, on the layout of trial t6 of run r21 (floorplan to the routed
database) and before the record run. The reviewer read the commits of the
grade (constraints, synthesis script and options, flow and check scripts),
the specification's sections 5, 7, 9.3, 9.4, 9.11 and 9.13 and the run
record, recomputed the D1 budget, the port budgets and the lead's two
tables, timed the clock and hold of copies of the trial's databases, and
ran the reset-from-X check on the trial's restitched netlist with chains
that end on spare flops (resets of 1 and 4 cycles, ``scan_out`` known on
every chain). The locked files, the constraints at 833.3 ps and the chain
ends were found correct. Findings R42 to R50 are the review's.

.. list-table:: Findings of the review of release 1.4
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - The register skew of trial t6 was 26.3 ps at SS on the clock tree
       database and 22.0 ps on the routed one, over the goal of 20 ps,
       while ``make measure-clock`` held it to 60 ps and passed.
     - high
     - The tree builder's skew bound is 8 ps (14.1 ps at SS and 11.4 ps at
       FF on the same placement), and ``make measure-clock`` fails over
       20 ps at either corner; ``make fault-clock`` fails it at 1 ps.
     - trial t7, record run r22
   * - R43
     - No step found or fixed the marginal gcell column at x = 71 um; the
       route stage checked the overflow count alone, which was 0.
     - medium
     - The cause was found (a register column over an M5 strap), the
       columns stand between the straps, and ``make route-usage`` measures
       a window of gcell columns against capacity and reserve
       (specification, section 8.4).
     - run r21, trials t3 and t7
   * - R44
     - ``make hold-drift`` failed only when the worst fall exceeded the
       margin, so a fall of 9.9 ps against 10 ps passed although the goal
       asks for 2 ps in hand.
     - medium
     - The check fails when less than 2 ps of the margin is left, and
       ``make fault-hold-drift`` shows that criterion failing.
     - record run r22
   * - R45
     - The SS window of the macro lead is the FF window scaled by 1.8,
       while the measured ratio runs from 1.73 to 2.01, so a macro at an
       edge of one window can stand outside the other; neither SS edge
       comes from the read path or the read enable.
     - low
     - Not changed. The built leads of t6 and the record run stand inside
       both windows, the read path needs about 6 ps of lead at SS and the
       lower edge gives 46, and the read enable, which pays for the lead,
       is repaired like any path and judged by the sign-off's timing. The
       specification states the scaling as such.
     - ``make measure-clock``, sign-off timing
   * - R46
     - The recovery's section still named the hold margin of 7 ps, and
       the guard was not derived again for the grade.
     - low
     - Section 9.13 gives the margin of 10 ps and the cover measured on
       the record run.
     - record run r22 (``make setup-gap``)
   * - R47
     - The port budget table took the setup and clock to output of
       ``DFFHQNx1``, while every register is the scan flop ``SDFHx1``
       (setup 32 to 37 ps, clock to output about 71 ps at SS), which
       overstated the inputs' share by about 20 ps.
     - low
     - The table uses the scan flop's 35 ps and 71 ps.
     - specification, section 9.4
   * - R48
     - The spare-cell section said that eight spare flops end the chains,
       while on t6 six do, and it allowed a change to take one, which the
       metal-only stage refuses.
     - low
     - The text gives up to eight and the stage's rule.
     - specification, section 8.7
   * - R49
     - The global-route stage's setup repair gave slack back to area and
       power with a target of 0 ps (t6 fell from +16.2 to +12.1 ps), so a
       route that gains little would land under the recovery's guard.
     - low
     - The global-route stage keeps the slack beyond the target, and the
       routed design carries that setting into the recovery.
     - trial t7 (+19.7 ps at global route), record run r22
   * - R50
     - The run record ended at trial t5 and had no row in the runs table.
     - low
     - The record gives every trial to t7 and is in the runs table.
     - run r21

The reviewer did not run a sign-off, the scan shift, the equivalence check
or the bench, and did not read the recovered, ECO or final databases of
t6; these are covered by the record run.

8. Review of release 1.5
========================

The half-block test of the scanner at ``COVERAGE_WIDTH`` = 2 (release 1.5)
was reviewed by a reviewer without part in it, against the scanner, setup
and coverage RTL, the specification and the interface specification. The
reviewer checked the half corner against the samples' x extremes (1/8 to
15/8 and 17/8 to 31/8 pixel), the widths of the corner and the sums, the box
bounds of all eight halves over all 65,536 boxes, the raise count and the
order of issue when depth rejection lifts within a row. A unit bench of the
scanner compared 2.3 million items with the exact sample test, with far
depths, rejection and queue stalls changing every cycle, and found no lost
or repeated half. The old and new scanners ran 0.9 million items in
lockstep at width 4 with no difference, and the raise counter returned to
zero over 0.5 million raising triangles. Nine faults planted in copies of
the scanner were each caught. The reviewer did not run synthesis,
equivalence, layout or the sign-off, and did not time the width-2 row test.
Finding R51 is the review's.

.. list-table:: Findings of the review of release 1.5
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R51
     - Lint of the scanner at ``COVERAGE_WIDTH`` = 2 gave six warnings where
       the earlier scanner gave none: two signals of the block choice that
       width 2 leaves unread, a sign of a declared in halves that do not use
       it, and the constant box compares of the tile's two end halves.
     - low
     - The end halves' box bounds are built without the constant compares,
       each sign is declared only in the half that uses it, and the unread
       signals go to a sink; the lint of the whole RTL at width 2 is clean.
     - ``make bench-width-2`` (its lint step, in CI)

9. Review of the half groups
============================

The half groups of the scanner at ``COVERAGE_WIDTH`` = 2 (the scanner issues
a half block with up to two halves east of it, and coverage tests them with
four more sample columns) were reviewed by a reviewer without part in them,
against the scanner, coverage and queue RTL, the specification, the
interface specification and the reference model. The reviewer worked
through the order of quads when a group spans two blocks, when the depth
test rejects a block inside a row and when the credit holds a pair, the
tile's east edge, the box edges, the pair depth at block 3, the widths of the
2a to 5a steps and of the 33-bit edge bound over six pixels, and the raise
count. A checker bound into the width-2 bench checked 1.83 million issues
over 430 runs with seeds beyond the project's (queue at most six entries, no
pair without credit, no half repeated, lost or out of order), and 12,000
thin triangles of 8 to 24 quads, each sent 24 times, gave at least 99 quads
in every window of 100 cycles. Of 14 faults planted in copies of the RTL, the
width-2 runs caught 9 and passed 2 (findings R52 and R53); the other 3 did
not change the behaviour. No fault of the design was found. The reviewer
did not run synthesis, equivalence, timing or the rate search.

.. list-table:: Findings of the review of the half groups
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R52
     - A raise count that takes one quad for each east half tested instead
       of two passes every width-2 run: the count stays above zero, block
       rejection stays off and no word at the east port changes. Only the
       latency run would see it, and the width-2 target leaves it out.
     - medium
     - The group checker, bound into the width-2 bench, fails a run when the
       raise or TILE count is not zero after the block has been idle for 16
       cycles.
     - ``make bench-width-2`` (CI), ``make fault-half-groups``
   * - R53
     - A pair entry taken for a group of two halves of one block passes
       every width-2 run: the entry stays empty and only the credit is
       spent.
     - low
     - The group checker fails a run when an item's pair flag differs from
       whether its halves reach the next block.
     - ``make bench-width-2`` (CI), ``make fault-half-groups``

10. Review of the queue credit
==============================

The queue of nine entries at ``COVERAGE_WIDTH`` = 2 and the throughput
derivation of the Milos-RAST block specification, section 9.8, were
reviewed by a reviewer without part in them, against the RTL, the
specification and the interface specification, with the rate search's
builds and a harness of the reviewer's own that counts the issues at D0.
The reviewer confirmed that a credit short of a pair leaves at least
N - 5 entries queued (1,472 holds measured at width 2, none with fewer than
four, 194 with exactly four) and that the next-but-one triangle's first
quad reaches D0 five cycles after the last quad of a freed context. Searches
of copies, of mixes with the 8-quad triangle, of pairs, of idle cycles
inside one triangle and of latency found no window below 97 at width 2 and
no triangle of 8 to 24 quads with five scanner cycles ahead of its first
covered region. At width 4, with six entries, the reviewer found streams
of two alternating triangles that miss the rule (finding R54), which the
rate search could not reach (finding R55).

.. list-table:: Findings of the review of the queue credit
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R54
     - At width 4 the stream Y X Y X of Y = (3414, 113) (-6344, 7435)
       (-6590, 8568) with the box x 3..14, y 0..12 (9 quads) and X = (1630,
       3660) (7201, 3833) (5240, 3073) with the box x 1..14, y 0..15 (8
       quads) holds 88 quads in its worst window of 100 cycles, and a pair
       with the vertices' own boxes 94. The six-entry credit holds Y's scan
       for 7 of 12 cycles with two to five entries of one or two quads
       queued, so X, whose first covered block comes four scanner cycles
       late, starts late and the depth test idles two cycles in each pair.
       Each triangle alone gives 100.
     - high
     - The queue has seven entries at width 4, as many as the outline's
       starting utilization leaves room for (0.552 against 0.540 +- 0.015),
       and both streams give 100. A hold at width 4 still leaves only two
       entries queued, so the rule there rests on the search.
     - the window streams ``workload_windows_pair_grown`` and
       ``workload_windows_pair_own`` (bench, CI)
   * - R55
     - The rate search scored a triangle only on its copies and after the
       8-quad triangle of the workload run, so it could not reach R54. It
       also runs ALWAYS without depth writes, so no block is rejected and a
       pair split by a rejected block is never measured.
     - medium
     - The search climbs pairs of triangles and scores the first after the
       second as well. Block rejection stays outside the search, and the
       specification says so.
     - ``make rate-search``
