# Milos-RAST

Milos-RAST is the fine rasterizer of a shader core's fragment front end. It
takes triangles and in-band configuration from triangle setup on its west
edge, walks each triangle's bounding box in 4x4-pixel blocks, tests the 64
samples of a block against three edges per cycle with the top-left fill rule,
depth-tests one 2x2 quad of 16 samples per cycle against a tile depth buffer
in six two-port register-file macros with forwarding of in-flight writes,
packs partial quads of adjacent triangles in a four-slot merge window and
sends 64-bit quads east. It is one flat ASAP7 block, `milos_rast`, with one
clock at 1.125 GHz, and its depth and coverage registers are placed in bit
slices by script.

![Routed layout](runs/layout.png)

The design is **not signed off**. It is routed to GDS at full size on its
designed floorplan, and the whole sign-off run passes every check but the
static drop at the depth macros and the first-quad latency of thin diagonal
needles. A scripted ECO on the routed database cleared its slew misses. The RTL and the outline are
frozen (die 180.360 x 90.180 um, core 178.200 x 88.020 um, sized from
7,038 um2 of cells and 1,404 um2 of macros at 53.8% starting utilization).

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/README.rst](runs/README.rst). Timing through the depth macros and
the macros' power rest on their abstract, typical-only views, so those
figures are estimates. Run r07 is the whole sign-off run of the routed views
of 70345a7 (RTL frozen at 789101c).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty | 888.8 ps, slack >= 0 | +27.8 ps (func), +5.54 ns (shift) | 70345a7, r07 |
| Hold, FF, 8 ps uncertainty | slack >= 0 | +8.3 ps (func and shift) | 70345a7, r07 |
| Clock skew, port registers from the mean | ASAP7 5% or 30 ps | 20.1 ps skew, 9.9 ps port skew, 219 ps insertion at SS | 70345a7, r07 |
| West input / east output budgets | 355 ps / 445 ps | met within the setup slack above | 70345a7, r07 |
| First-quad latency | <= 16 cycles | 18 cycles on thin 45-degree needles (open); 12 to 16 otherwise | 8d7b5cf, bench test=latency |
| Quad throughput, 8 to 24 quads per triangle | >= 95% | 100% | 8d7b5cf, bench test=workload |
| Outline | 2:1, 54% starting utilization | 180.360 x 90.180 um die, 53.8% | 19be424, r05 |
| Cells (estimate 48,000, ceiling 96,000) | about 48,000 | 48,080 logic cells, 55,881 placed with buffers, taps and fill excluded | 70345a7, r07 |
| SLVT share | <= 28% of cells | 15.6% | be5de56, r07 |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, no wire on M8 or M9 | 70345a7, r07 |
| Static IR drop, macros at 1.5 mW | <= 3% per rail | 3.64% on VDD (open), computed at 7.7 mW a macro | 70345a7, r07 |
| Slew, capacitance, fanout | Liberty limits | met after the slew ECO, worst slew 0.258 ns against 0.32 ns | 7a6cba6, r08 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC beyond a stock block, LVS pass | 70345a7, r07 |
| Slice placement | every scripted register within 2 um, 24 depth bits in one slice | 2,352 registers, worst 0.000 um | be5de56, r07 |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 19 of 20 | 70345a7, r07 |
| Power, workload at 1.125 GHz | reported | 68.1 mW, of which 46.3 mW in the six macros (estimate) | 70345a7, r07 |

## Open items

Every miss stands in `signoff/pending` with its figure and cause:

* The static drop peaks at the north-east depth macro. The sign-off adds the
  specified 1.5 mW to each macro's own Liberty power (6.2 mW in the workload,
  from its abstract view), so the drop is computed at 7.7 mW a macro where
  the requirements take 1.5 mW. Straps on M6 and M7 in the macro grid,
  joined to M8, are the next change.
* Thin needles at 45 degrees give their first quad after 17 or 18 cycles,
  because blocks whose sample extent meets the needle but that hold no
  covered sample are issued first. No sample-extent block test can reject
  them (design review finding R8).

## Build and test

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-check, the sign-off tool's lock, design,
bench, mutant and coverage checks, synthesis through global placement with the flow's
checks and the slice measurement, equivalence of the placed netlist with the
RTL, and the early sign-off of the placed design. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, slice placement, global placement |
| `make gds` | clock tree, repair, global and detailed route, fill and the GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF at SS and FF, netlist, DEF and SDC |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make scan-shift`, `make reset-x` | a pattern through every scan chain, and known control outputs after reset from X |
| `make measure-clock` | skew and insertion delay at the registers, port registers and macro clock pins |
| `make latency-strict` | the latency run with the 16-cycle bound enforced per triangle |
| `make check-floorplan` | utilization, halos, pin sides, macro orientation, layers, chains |
| `make measure-slices` | every scripted register against its recorded site |
| `make equivalence` | the placed netlist against the RTL |
| `make check-faults` | each of the project's own checks failing on a damaged input |
| `make model` | the Murphi models of the packet protocol and the depth pipeline (outside CI) |
| `make picture` | the layout picture |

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
| `doc/` | specification, interface specification, integration notes, design review, model check |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, slice placement and placement scripts |
| `scripts/` | the project's own checks |
| `tools/` | tool commands, synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | the reference model's hand-worked cases |
