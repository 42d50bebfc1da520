# pdet

`pdet` is the co-occurrence gradient-histogram pedestrian detector of a
driver-assist vision SoC, on ASAP7 at 1.0 GHz and, as a speed grade, at
1.1 GHz. It takes pyramid levels of 8-bit luma on a 64-bit AXI4-Stream at one
pixel per cycle, labels each pixel with one of eight gradient orientations,
pairs each label with eight neighbours, and scores every 4 x 8-cell window
with a linear classifier held in eight weight SRAMs. Windows at or above the
level's threshold leave as detections on a second AXI4-Stream. Weights and
thresholds load over AXI4-Lite, and a 576-bit fabric link crosses the block
from west to east on its own clock. The block is flat, with 14 SRAM macros.

| base revision, 1.0 GHz (r18) | speed grade, 1.1 GHz (r18) |
|---|---|
| <img src="runs/pdet_route.png" width="400" alt="routed layout of the base revision, run r18"> | <img src="runs/pdet_1100_route.png" width="400" alt="routed layout of the 1.1 GHz grade, run r18"> |

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what SoC integration must know and keep is in `doc/integration.rst`.

This is release 1.2. It holds three revisions at 1.0 GHz: the base revision,
which pairs a partner column outside the level with the edge pixel; the
edge-pair ECO revision (requirement 8), which skips such pairs and is made by
a scripted ECO on the base revision's routed database, adding 15 cells; and
the metal revision, which makes the same change in metal alone, with spare
cells of the base layout, for use once the base layers are made. The base
revision is also delivered as a speed grade at 1.1 GHz (`pdet_1100`), built
from the same RTL on the same outline and pins.

## Changes since 1.1

Every layout now carries 37 spare-cell groups (36 in the grade), made by a
flow stage of its own after global placement and stitched into the scan
chains, and the hand-off folders carry a spare map. The metal revision is
new: its stage maps the edge-pair change onto spares of the routed base
layout, routes the changed nets alone with every other net held, and adds,
removes, moves or resizes no cell (runs r17 and r18). A new stage after the
ECO stage times functional setup again on the final wires, because the
shift mode's hold repair had put delay cells at the end of accumulator adder
chains. The three 1.1 layouts change with this release, for the spares and
that stage, so their figures below are new (r18 compares them with r15, the
clean build of 1.1 at commit a14881a).
Release 1.1 added the 1.1 GHz grade (r15), and 1.0.1 the hand-off pin order
file and the end of the own checks' rebuild (r14).

<img src="runs/pdet_metal_area.png" width="300" alt="pair-enable area of the metal revision, spares used in green, run r18">

The pair-enable area of the metal revision, with the spares that the change
used picked out (`make metal-picture`, run r18).

## Targets and results

All figures are from the clean build of 1.2 (run r18): a fresh clone at
commit b792f49 with an empty build folder, where `make` built the four
layouts to GDS and the hand-off views, `make -j2 signoff` ran the whole
sign-off on each with `--record` and then the project's own checks, and the
release runs followed on the same build. Timing is sign-off's, with
extracted parasitics and 5 % OCV. Figures that rest on the SRAMs'
typical-only views are estimates.

| target | specification | base revision | ECO revision | metal revision | 1.1 GHz grade |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks recorded, 29 in the release run | PASS, 29 recorded, 30 in the release run | PASS, 29 recorded, 30 in the release run | PASS, 28 recorded, 29 in the release run |
| setup, functional mode | met at SS, TT and FF | +17.0 / +185.5 / +261.0 ps | +17.0 / +186.9 / +260.9 ps | +17.0 / +185.4 / +260.9 ps | +27.0 / +171.9 / +230.2 ps at 0.909 ns |
| hold, functional mode | met at every corner | +30.9 / +16.4 / +7.6 ps at SS / TT / FF | +30.9 / +16.4 / +7.6 ps | +30.9 / +16.4 / +7.6 ps | +31.6 / +19.7 / +11.2 ps |
| setup and hold, shift mode | met at every corner | +2,195.3 ps at SS, +11.3 ps at FF | +2,195.3 ps, +11.3 ps | +2,195.3 ps, +11.3 ps | +2,175.0 ps, +11.7 ps |
| TNS | 0 | 0 in both modes | 0 | 0 | 0 |
| clock tree | slew at most 60 ps, port registers near the mean | 44.8 ps slew, 96.9 ps skew; port skew 22.0 ps of 50 (clk, func, SS) | the same | the same clock tree (frozen) | 48.8 ps slew, 44.4 ps skew; port skew 18.8 ps of 45.5 |
| port registers, own script | within 5 % of the period or 30 ps of the mean | SS: clk 303.7 ps mean, 11.5 ps off; lite_clk 304.2, 16.9; link_clk 249.6, 4.3 | the same | lite_clk 20.5 ps off, the rest the same | SS: clk 323.3, 17.5 (45.5 allowed); lite_clk 309.9, 17.1; link_clk 242.4, 6.4 |
| throughput | one pixel per cycle, no stall (the grade: at least 95 %, no stall) | bench_pixel_rate_pct 100.005, bench_row_stall_cycles 0 | 100.005 and 0, with the ECO cases and the run edges | 100.005 and 0, with the ECO cases | 100.005 and 0 at 0.909 ns |
| size | planned about 27,500 cells after synthesis and scan, at most 55,000 | 27,450 after synthesis, 40,291 placed | 27,445 (patched RTL), 40,291 placed | 27,445, 40,291 placed | 27,443, 40,677 placed |
| spare cells | groups on a 35 um grid, twice as dense at the pair-enable, compare and configuration logic | 37 groups, 463 cells, 19 flops, 0.76 % of the cell area | the base revision's | 17 used, 446 left | 36 groups, 450 cells, 18 flops |
| SRAMs | 12 (10 to 14 accepted) | 14, with eight offsets | 14 | 14 | 14 |
| SLVT share | at most 35 % of cells | 5.8 % of 40,291 (flow/check_targets.py) | 5.8 % | 5.8 % | 10.7 % of 40,677 |
| outline | 3:2, 52 % starting utilization, die 56,030 to 56,040 um2 | core 283.932 x 189.270 um, die 288.252 x 194.400 um (56,036 um2); 54.35 % with repair and spares | the same, frozen | the same, frozen | the same, with the base revision's pin order |
| router DRC | clean | 0 markers | 0 markers | 0 markers on the 40 changed nets | 0 markers |
| slew and capacitance | within limits | 0 over, worst 316.2 ps of 320 at SS | 0 over, 316.2 ps | 0 over, 316.3 ps; changed nets at most 193.0 ps | 0 over, worst 316.8 ps of 320 |
| DRC, LVS | clean | pass (SRAMs as black boxes, no SRAM layout on this machine) | pass | pass | pass |
| antenna | clean | not applicable, ASAP7 has no antenna rules | not applicable | not applicable | not applicable |
| power | | 89.62 mW at SS on the workload, 73.24 mW of it the SRAMs' stated power; leakage 2.26 mW | 89.62 mW | 89.62 mW | 97.85 mW at 0.909 ns, 80.39 mW of it the SRAMs; leakage 2.41 mW |
| static IR drop | at most 2 % per rail | 1.466 % VDD, 1.081 % VSS | the same | the same | 1.606 % VDD, 1.185 % VSS |
| equivalence | final netlist equal to the RTL | proved against synthesis; RTL match with 57 of 32,545 points by random cycles | proved against the patched synthesis and RTL (`make eco-equiv`); 55 points by random cycles | proved against the patched synthesis and RTL (`make metal-equiv`); 118 points by random cycles | proved against synthesis; 108 points by random cycles |
| scan | eight chains, equal within 5 % | 1,156 to 1,205 flops (4.24 %), every chain shifts (make scan-sim) | the same | the same | 1,155 to 1,205 (4.33 %), every chain shifts |
| reset | no control output unknown after reset | none over 4,505 cycles, RTL and final netlist (make xprop) | none | none | none |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 %, the three survivors proved harmless | the same | the same | the same |
| hold cells | | 2,885, of them 2,812 delay cells (2,166 in r15) | 2,885 | 2,885 | 3,357 (2,288 in r15) |
| edge-pair ECO | at most 200 cells added and moved, equivalent, signed off | | 15 added, 15 removed, 0 resized, 0 moved: 15 of 200; ports, pins, pin order, outline, clock tree, M8 and M9 unchanged | 0 added, removed, moved or resized; 40 nets rerouted; 13 masks changed (M1 to M7, V1 to V6); ports, pins, pin order, outline, clock tree, placement, base layers and V7 to Pad unchanged | not part of the grade |

## What is closed and what is open

All four are signed off: the whole sign-off run gives SIGNOFF PASS on each
from one clean build (r18), recorded, and the release runs
(`signoff run --release`) pass on each on the same build. The project's own
checks pass on each. The RTL of the base revision is frozen at commit
6212fed, with the outline above, as `doc/specification.rst` (section RTL
freeze) records. The edge-pair change is the patch in `eco/`, which the ECO
and metal revisions share, and the grade changes no RTL. No item is pending.

Weak points, written down in the run records: the SRAMs have a typical
view only, so power, drop and every path through a macro are estimates; up
to 118 compare points of the RTL match rest on random cycles (one adder
tree, whose synthesized netlist the equivalence tool proves); the three
surviving mutants of the gradient unit are proved harmless by the project's
own proof, which the mutant check cannot read. Margins are thinner than in
1.1 (r18): setup at SS +17.0 ps on the 1.0 GHz revisions (+34.3 in r15),
the worst functional hold at FF +7.6 ps on the link input
`link_in_data[364]` (+12.8), worst slew 316.2 ps of 320, and 719 more hold
cells on the base layout whose stage was not traced. The spare check's rule
on group count catches a missing group by the gap in the numbering, so the
loss of the last group would pass it unless the reach rule trips. The grade's
port budgets are the locked shares of its cycle (410, 365 and 820 ps); timed
against the 1.0 GHz port delays of 450, 400 and 900 ps instead, the r13
layout (commit 303b3c3) missed by 4.7 ps on the AXI4-Lite inputs (review finding R15), which
was not measured again on the r18 layout.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's own checks and the case check, sign-off's lock, design,
bench, coverage and mutant checks, the proof of the gradient unit's surviving
mutants, the ECO revision's bench on the patched copy and its self-test,
synthesis, the layout flow through placement with the spare groups, the
floorplan, spare and scan check with its self-tests on a hand-written case and
on five bad copies of the placed design,
the threshold-share check, the equivalence proof of the placed netlist,
sign-off's early run on the placed DEF, the scan shift simulation through all
eight chains, the four-state reset check, and the 1.1 GHz grade's synthesis,
placement and early sign-off run on its placed DEF. Each project check runs
first on its own bad case and must fail there. CI passed in a dry run from a
clean clone with an empty HOME in 18.3 minutes at commit b792f49, beside the
layout build of r18; release 1.1 took 15.0 minutes at commit 855533c on an
idle machine.

`make place` stops after placement, and `make picture` and
`make route-picture` draw the layout. `make grade-TARGET` makes any target
for the 1.1 GHz grade in `build/pdet_1100`, such as `make grade-place`.
`make signoff` rebuilds the three revisions and the grade to the GDS and the
hand-off views, in `build/handoff/base`, `build/handoff/eco`,
`build/handoff/metal` and `build/handoff/pdet_1100` (GDS, LEF, Liberty for
SS, TT and FF, netlist, SPEF, standalone SDC for each mode, pin order, spare
map, the read-back timing, and the metal revision's changed layers), proves
the ECO and metal netlists equivalent to the patched RTL, runs the whole
sign-off on each (`signoff run signoff/pdet.toml`, with `-D variant=eco` and
`-D variant=metal`, and `signoff run signoff/pdet_1100.toml`; `make -j2`
runs two at a time) and then the project's own checks on each final layout.
`make metal-layout` builds the metal revision alone and `make metal-picture`
draws its pair-enable area. `make hold-report` and `make worst-paths` write the
hold-buffer classes and the worst paths of the base layout, and
`make grade-worst-paths` those of the grade. `build/` holds every result and can be a
link to a cache folder.

The project needs the sign-off command `signoff`, which judges every result
(`signoff run signoff/pdet.toml`, its variants and `signoff/pdet_1100.toml`); only its
SIGNOFF PASS counts as signed off.
The tools that synthesize, place and route, simulate and prove equivalence,
with their versions and the step each one runs, are described in
`tools/README.rst`. Open tools do the rest: OpenROAD draws the pictures and
Verilator runs the bench.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the SRAM models |
| `tests/` | bench cases, the scan, four-state and gradient-proof checks |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes, with the periods and budgets of each speed grade |
| `eco/` | the edge-pair patches, shared by the ECO and metal revisions, and the script that writes their design file |
| `mk/` | make rules of the ECO and metal revisions, the speed grade, the hand-off and the report stages |
| `flow/` | layout stages with the spare and metal stages, the speed grade's settings, floorplan and pin order checks, spare map, picture |
| `tools/` | synthesis script and the tool commands |
| `signoff/` | sign-off configurations of the block and of the grade, locked limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records, sign-off record and layout pictures |
