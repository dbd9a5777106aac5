# Milos-RAST

Milos-RAST is the fine rasterizer of a shader core's fragment front end. It
takes triangles and in-band configuration from triangle setup on its west
edge, walks each triangle's bounding box in 4x4-pixel blocks, tests the 64
samples of a block against three edges per cycle with the top-left fill rule,
depth-tests one 2x2 quad of 16 samples per cycle against a tile depth buffer
in six two-port register-file macros with forwarding of in-flight writes,
packs partial quads of adjacent triangles in a four-slot merge window and
sends 64-bit quads east. It is one flat ASAP7 block, `milos_rast`, with one
clock, and its depth and coverage registers are placed in bit slices by
script. Releases 1.4 to 1.7 are its 1.2 GHz speed grade (833.3 ps at SS);
releases 1.0 to 1.3 run at the specified 1.125 GHz.

![Placement of release 1.4: depth slice registers green, coverage partial-sum registers yellow, spare cells magenta, the six depth macros outlined, lines between regions in cyan, region names above the die](runs/placement.png)

The picture shows the final placement of release 1.4 (run r22), which
releases 1.5 to 1.7 keep, with wires hidden: the
six depth macros, the scripted registers of the depth slices (green) and of
the coverage partial sums (yellow), the spare-cell clusters (magenta), the
lines between floorplan regions, each labelled with its length (the die's
height of 97.2 um), and the regions' names above the die. The coverage
register columns stand between the M5 straps. The routed layout is in
[runs/layout.png](runs/layout.png) and the global route's usage in
[runs/r22_congestion.png](runs/r22_congestion.png); both pictures, like
the placement, are reduced to 64 colours.

The block is **signed off** in release 1.7, its 1.2 GHz speed grade, at
commit 03b82ae: `make signoff` from a clean checkout with the release bars
(run r28) gives SIGNOFF PASS with the record of run r25 compared, and every
own check, the bench at `COVERAGE_WIDTH` = 2 with its group checker, the
read-back of the hand-off views and the setup gap pass. Release 1.7 keeps
release 1.4's layout bit for bit (commit 1a91eb0, release run r24), as
releases 1.5 and 1.6 did, and mends the quad rate at `COVERAGE_WIDTH` = 2
where the queue credit held the scanner back. The main line after release
1.7 is **not signed off**: it mends finding R54 of the design review (at
width 4 every release up to 1.7 misses the quad rate on streams that
alternate two triangles) with seven queue entries at width 4 (52a8d70),
which needs a new layout, and that layout's record run r29 failed one hold
item of `scan_en` in `shift`, listed in `signoff/pending` (see the notes
below). Release 1.3 (commit e67e67c, release run
r20) is the block at the specified 1.125 GHz.
The die is unchanged (194.400 x 97.200 um, core 192.240 x 95.040 um),
at 54.7% starting utilization by the floorplan check of run r22, since
synthesis for speed adds 2.1% of cell area. Release 1.4 has release 1.3's
function in its RTL and new base layers.

## Targets and results

**Release 1.7** is release 1.6 with one mend: at `COVERAGE_WIDTH` = 2 the
quad queue has nine entries, so that the queue still holds four items
whenever its credit, which charges every item before coverage has tested
it, holds the scanner back. Two new window
streams, whose half groups reach the next block in consecutive cycles, hold
100 quads in every window of 100 cycles, where release 1.6 held 88. Its
layout at width 4 is release 1.6's: synthesis gives the same netlist byte
for byte, the flow the same final DEF (sha256 a7f22e3e...), and the sign-off's rtl check proves the
new RTL equal to it. Release 1.7 is commit 03b82ae, and its release run r28
(`make signoff` with the release bars in a clean clone of 03b82ae, SIGNOFF
PASS) compared its figures with the record of run r25 (`make signoff` with
`--record` in a clean clone of f762d35), rebuilt r25's final DEF bit for bit
and measured every recorded figure equal, so the table gives the figures of
r28, which are those of r25.
**Release 1.6** is commit 95c45f4 (run r27): at width 2 the scanner issues
up to three half blocks a cycle.
**Release 1.5** is commit 458c907 (runs r25 and r26): at width 2 the
scanner tests each half block over its own sample extent, `shift` times
`scan_en` against its 4.0 ns budget, and the latency run fails on any
isolated triangle over 16 cycles.
**Release 1.4** is commit 1a91eb0: the functional clock is 833.3 ps at SS,
and every other target of the specification stays as it is, the port
budgets in picoseconds among them. Its record run is r22 (`make signoff`
with `--record` in a clean clone of 2f95e82) and its release run r24
(`make signoff` with the release bars in a clean clone of 1a91eb0, SIGNOFF
PASS). An earlier release run, r23 at fa64b3d, ended with SIGNOFF FAIL
because the sign-off's single-threaded timing audit ran past its 60-minute
time-out; the time-outs are tripled since cd55b18.
Release 1.3 is commit e67e67c (runs r19 and r20), a metal-only change of
release 1.2 with its base layers; release 1.2 is commit 1b1bb2d (runs r16 and r17), release 1.1 commit 22d8068 (runs
r13 and r14) and release 1.0 commit 4c9ed5b (runs r10 and r11). Releases
1.2 and 1.3 are rebuilt from commit e67e67c, whose `make signoff` builds
release 1.2 and applies the release 1.3 change to it. The releases are
described in [doc/release.rst](doc/release.rst).

Each figure names the commit and the run that produced it. Runs are
recorded in [runs/README.rst](runs/README.rst); run r21 holds the trials of
the grade.

Figures that rest on the depth macros' abstract, typical-only views are
estimates: timing through the macros, the macros' power, the block's total
power and supply current, and the static drop at the macros.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0; the grade: 833.3 ps, slack >= +10 ps | 833.3 ps: +16.1 ps (func), +4.73 ns (shift) | 03b82ae, r28 |
| Hold, FF, 8 ps uncertainty | slack >= 0 | +6.8 ps (func), +2.2 ps (shift, `scan_en` to a spare flop's scan enable) | 03b82ae, r28 |
| Clock skew, port registers from the mean | ASAP7 5% or 30 ps; the grade's goal 20 ps | 17.5 ps skew, 6.0 ps port skew (sign-off); 15.4 ps at SS and 13.2 ps at FF at the registers; 263 ps insertion at SS | 03b82ae, r28 (make measure-clock) |
| West input / east output budgets | 355 ps / 445 ps | met, every port group +63.7 ps or more at SS in flat timing of the views (goal +5 ps) | 03b82ae, r28 (make setup-gap) |
| Scan enable in shift | 4.0 ns input budget | met: +4,708.9 ps setup at SS, +3.4 ps hold at FF in flat timing of the views | 03b82ae, r28 (make views) |
| First-quad latency | <= 16 cycles | 16 cycles worst; the run fails on any triangle over 16 | 03b82ae, r28 (bench test=latency, make latency-strict) |
| Quad throughput, 8 to 24 quads per triangle | >= 95 in every 100 cycles | 100%; 100 in every window of 100 cycles of the seven window streams at width 4 and at width 2; the rate search on the RTL found no window below 99 in 6,000 climbed triangles at each width (a search, not a proof); but at width 4 two streams of alternating triangles hold 88 and 94 (design review R54), mended on the main line with seven entries (100, and no pair below 95 in 4,000 climbed pairs at each width) | 03b82ae, r28 (bench test=workload, make bench-width-2); 04eeab5 (make rate-search); 52a8d70, r29 and a6976a5 for the mend |
| Outline | 2:1, 54% starting utilization; die at most 18,895.7 um2 | 194.400 x 97.200 um die (18,895.7 um2), unchanged; 54.7% by the floorplan check | 03b82ae, r28 |
| Cells (estimate 48,000, ceiling 96,000) | about 48,000 | 61,153 logic cells; 69,942 placed, of which 127 hold cells, 195 input delay cells and 620 spare cells (taps and fill excluded) | 03b82ae, r28 (make cell-kinds) |
| SLVT share | <= 28% of cells | 5.4% (23.2% before the recovery) | 03b82ae, r28 (make vt-mix) |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, no wire on M8 or M9 | 03b82ae, r28 |
| Static IR drop, macros at 1.5 mW | <= 3% per rail | 1.74% on VDD, 1.39% on VSS, computed at 7.7 mW a macro (estimate) | 03b82ae, r28 |
| Slew, capacitance, fanout | Liberty limits | met | 03b82ae, r28 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC beyond a stock block, LVS pass | 03b82ae, r28 |
| Slice placement | every scripted register within 2 um, 24 depth bits in one slice | 2,400 registers, worst 0.000 um | 03b82ae, r28 (make measure-slices) |
| Scan links | none over 50 um, pin links included (release 1.4 goal) | 42.6 um between flops, 20.6 um at a pin, 17.46 mm in all | 03b82ae, r28 |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 100%, 100%; all mutants caught; each of the 10 planted faults fails the bench | 03b82ae, r28 |
| Power, workload at 1.2 GHz | reported | 75.1 mW, of which 48.7 mW in the six macros (estimate) | 03b82ae, r28 |
| Hand-off views | built from the final database | GDS, LEF, Liberty and SPEF at SS and FF, netlist, SDC per mode; read back, model slacks within 2.6 ps of flat timing (tolerance 4 ps) | 03b82ae, r28 (make views) |

Release 1.4 against release 1.3, from runs r22 and r19: period 833.3 ps
against 888.8 ps, setup +16.1 ps against +17.8 ps, the least port group in
the views +63.7 ps against +80.4 ps, hold +6.8 ps against +5.8 ps, placed
cells 69,942 against 68,945, hold cells 127 against 192, SLVT 5.4% against
7.4%, power 74.9 mW at 1.2 GHz against 70.3 mW at 1.125 GHz, clock skew
17.5 ps against 30.0 ps, the longest scan link at a pin 20.6 um against
103 um.

## Notes on the results

* The sign-off adds the specified 1.5 mW to each depth macro's own Liberty
  power (6.2 mW in the workload, from its abstract view), so the drop is
  computed at 7.7 mW a macro, above the requirements' figure. The block
  passes at that load.
* The latency bound of 16 cycles rests on the scanner's pairs. Its worst
  case was found by search (`make latency-search`, 1.8 million thin
  needles), not proven in closed form, and the latency run keeps the worst
  needles found as fixed cases. At `COVERAGE_WIDTH` = 2 the latency run
  fails on a flat needle entering the box in block row 3 (17 cycles), so
  width 4 is the only width that meets the requirements; `make
  bench-width-2` runs every other run at width 2.
* The quad rate rests on a search, not a proof, at both widths. `make
  rate-search` runs the RTL itself, with the queue, its credit and the two
  triangle contexts, on streams of climbed pairs of triangles of 8 to 24
  quads with any box. On release 1.7 it scored single triangles only
  (04eeab5) and found no window below 99, but the design review then found
  two streams of alternating triangles at width 4 that hold 88 and 94
  (R54). The main line gives the queue seven entries at width 4, as many as
  the outline's starting utilization leaves room for; with them the search
  of pairs (a6976a5) finds no pair below 95 in 4,000 at each width
  (specification, section 9.8). At width 2 the group checker holds the
  queue to at least four items whenever the credit is short of a pair; at
  width 4 a hold leaves two. The width-2 array makes up to 96 sample tests
  a cycle, three quarters of the 128 at width 4, so width 2 halves the
  region but not the array's peak rate.
* The main line's layout with seven entries (run r29, commit 52a8d70)
  closes setup (+16.9 ps) and every physical check, but misses hold by 2.72
  ps from `scan_en` to the scan enable of a spare flop near the port in
  `shift` at FF. The flow repairs hold in `func` alone, where `scan_en` is
  held low; the mend is a hold repair of the `scan_en` endpoints under the
  `shift` constraints, followed by a record and a release run
  ([runs/r29_record_signoff.rst](runs/r29_record_signoff.rst)).
* `scan_en` is held low in `func` and timed in `shift`. The flow repairs
  hold in `func` only, so the paths from `scan_en` have no repair margin:
  the sign-off's worst, +2.2 ps at FF, is the scan enable of a spare flop
  near the port, and every other endpoint of `scan_en` keeps 20 ps or more
  (run r25).
* The pairs grew the block to 59,000 logic cells, and synthesis for speed
  at 1.2 GHz to 61,000, above the estimate of about 48,000 and well inside
  the ceiling.
* At 833.3 ps the synthesis estimate put the clock out of reach, and its
  default goal then kept the partial sums as full-adder ripples; the speed
  goal gives them carry networks (run r21). The worst paths of every class
  (sums, selects, wires across the die, macro and port paths) met timing
  at the global route with no placement change or useful skew (`make
  path-classes`).
* The threshold-voltage recovery after routing keeps 15 ps of setup slack
  in the layout tool: 5 ps cover the sign-off's fall, measured endpoint by
  endpoint by `make setup-gap` (0.3 ps at worst in r22), and 10 ps are
  kept for later metal-only changes, so the sign-off reads +16.1 ps. The
  port paths keep their flavours.
* The hold margin is 10 ps at the grade, from the worst measured fall of
  hold slack from the repair stages to the routed database (7.4 ps, a scan
  link, on a trial). `make hold-drift` asks for 2 ps in hand on every
  build; r22 keeps 4.5 ps.
* The macros lead the registers by a derived figure, 33 ps at FF and 59 ps
  at SS, built by a tap chosen by timing and held to windows at both
  corners by `make measure-clock` (specification, section 5). The SS
  window is the FF one scaled, not bounded by the read enable, which the
  sign-off's timing judges.
* Every scan chain starts within 2.1 um of its `scan_in` pin and ends
  within 20.6 um of its `scan_out` pin, six of them on a spare flop whose
  tied input keeps `scan_out` known after reset. The metal-only stage never
  takes those six spare flops.
* The review of the grade (Milos-RAST design review, section 7, R42 to
  R50) found that the clock skew missed 20 ps unchecked, which was fixed
  before the record run, with the column at x = 71 um, the hold check's
  2 ps in hand and six faults of low severity; R45, the scaled SS window of
  the lead, is stated and not changed.
* The kit's LEFs state no antenna rules, so the antenna check has nothing to
  judge. The DRC deck runs on 40 of the die's 200 windows in each sign-off.
* The rtl check rests 247 of its 32,910 compare points on 20,000 random
  cycles rather than a proof (run r25), as in earlier releases.
* `make fault-equivalence` is a listed miss on the grade's netlist: the
  checker finds the swapped gate's 7,987 differing points but ends
  inconclusive (exit 2) where the fault asks for exit 1; the equivalence
  check fails on that netlist all the same (runs r22 and r25).
* No hand-off view is committed or held by a rebuilt check. `make views`
  builds them from the final database and reads each back.

## Build and test

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-check, the sign-off tool's lock, design,
bench, mutant, coverage and planted-fault checks, the bench at
`COVERAGE_WIDTH` = 2, synthesis through global placement with the flow's
checks and the slice measurement, the scan enable's timing in `shift` on the
placed design, equivalence of the placed netlist with the RTL, and the early
sign-off of the placed design. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, slice placement, global placement |
| `make gds` | clock tree, repair, global and detailed route, fill and the GDS |
| `make recover` | slower threshold flavours on the routed database where the slack allows, with the flavour counts and leakage before and after |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF at SS and FF, netlist, DEF and stand-alone SDC, with their read-back |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off with the release bars, the project's own checks, the hand-off views and the setup gap |
| `make eco-src`, `make eco-synth`, `make eco-cones` | for a metal-only change whose patches stand in `eco/`: the patched copy of the sources, its synthesis, and the cones that differ from the release's |
| `make eco-layout`, `make eco-gds` | the change's gate patch in spare cells on the routed database of the release, and its GDS |
| `make eco-signoff` | the change's sign-off with the release bars, the project's checks on the changed layout, its views, the layers against the release's GDS and the setup gap |
| `make eco-bench`, `make eco-selftest`, `make eco-model` | the change's lock, design and bench checks, the patched model's own cases and the patched packet model |
| `make eco-spares`, `make eco-layers`, `make eco-picture` | the spares left after the change, the GDS layers that differ, and the picture of the change |
| `make scan-shift`, `make reset-x` | a pattern through every scan chain, and known control outputs after reset from X |
| `make measure-clock` | skew and insertion delay at the registers, port registers and macro clock pins |
| `make latency-strict` | the latency run with the queue-credit checker bound in |
| `make bench-width-2` | the RTL's lint and every bench run but the latency run at `COVERAGE_WIDTH` = 2 |
| `make fault-half-groups` | the width-2 bench's group checker on two faulty copies of the RTL, each of which must fail (outside CI) |
| `make rate-search` | the search on the RTL at both widths for the pairs of triangles of 8 to 24 quads with the worst window of 100 cycles, behind the quad rate; fails below 95 (outside CI) |
| `make scan-enable` | `scan_en` timed in `shift` at SS and FF on the placed design |
| `make cell-kinds` | the final cells by the step that made them, and the hold cells on scan links |
| `make hold-causes`, `make hold-drift` | the functional hold cells by path group and cause, and the fall of hold slack from the repair stages to the routed database against the hold margin |
| `make port-cells`, `make setup-gap` | delay and hold cells on the port nets that could go, and the sign-off's and the views' setup slack against the layout tool's (after a sign-off run) |
| `make spare-table` | the spare cells of the final layout by kind and cluster place |
| `make path-classes` | the worst setup path of every end at SS by class (port, macro, sum, wire, select) on the placed database and the global route |
| `make route-usage`, `make congestion-picture` | the global route's usage per layer in a window of gcell columns (`USAGE_WINDOW`), and its heat map |
| `make latency-search` | the search for the slowest thin triangles behind the latency bound (outside CI) |
| `make check-floorplan` | utilization, halos, pin sides, macro orientation, layers, chains |
| `make measure-slices` | every scripted register against its recorded site |
| `make equivalence` | the placed netlist against the RTL |
| `make check-faults` | each of the project's own checks failing on a damaged input, `make fault-scan-links` among them (with `make fault-scan-shift`, `fault-reset-x`, `fault-views`, `fault-cell-kinds`, `fault-hold-drift`, `fault-setup-gap` and `fault-queue-credit`) |
| `make model` | the Murphi models of the packet protocol and the depth pipeline (outside CI) |
| `make picture`, `make layout-picture` | the placed layout, and the final placement with slices, spares and regions marked |

## Tools

The project needs the sign-off command `signoff`, which judges every result,
and the installed synthesis, layout, simulation and equivalence tools, the
OpenROAD flow's ASAP7 platform, Verilator and, for `make model`, the Debian
package `rumur`. Which program runs each step, and their versions, is in
[tools/README.rst](tools/README.rst).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `tb/` | the self-checking top-level testbench and the macro and cell models |
| `model/` | the reference model package and the Murphi models |
| `eco/` | the make include of the metal-only change stage; a change adds its patches and gate patch here ([doc/eco.rst](doc/eco.rst)) |
| `doc/` | specification, interface specification, integration notes, design review, model check, release notes |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, slice placement and placement scripts |
| `scripts/` | the project's own checks |
| `tools/` | tool commands, synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | the reference model's hand-worked cases |
| `tests/faults/` | planted faults of the release 1.3 lines and of the latency bound, each of which must fail the bench |
