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

| base revision, 1.0 GHz (r09) | speed grade, 1.1 GHz (r15) |
|---|---|
| <img src="runs/pdet_route.png" width="400" alt="routed layout of the base revision, run r09"> | <img src="runs/pdet_1100_route.png" width="400" alt="routed layout of the 1.1 GHz grade, run r15"> |

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what SoC integration must know and keep is in `doc/integration.rst`.

This is release 1.1. It holds two revisions at 1.0 GHz: the base revision,
which pairs a partner column outside the level with the edge pixel, and the
edge-pair ECO revision (requirement 8), which skips such pairs and is made by
a scripted ECO on the base revision's routed database. It adds the base
revision as a speed grade at 1.1 GHz (`pdet_1100`), built from the same RTL
on the same outline and pins, so that it takes the base revision's place in
the SoC floorplan with no change at the top.

## Changes since 1.0.1

The 1.1 GHz grade is new: its constraints come from the same files with its
periods and port budgets selected by `PDET_GRADE`, its layout is built in
`build/pdet_1100` with the repair settings of `flow/grade_1100.tcl`, and it
has its own sign-off configuration, hand-off folder and early check in CI.
The layout stages read their repair margins by grade, and the ECO stage
repairs slew and load a second time where its new wires break a limit. The
1.0 GHz layouts are unchanged: both `final.def` files are identical by hash
to those of 1.0 and 1.0.1 (run r15).

## Changes in 1.0.1

Release 1.0.1 changed no layout (run r14). The hand-off pin order file lists
the signal pins and the M9 supply straps apart, and `make handoff` checks it
against the hand-off LEF. The own checks of `make signoff` no longer build
synthesis and the layout stages again after sign-off, because the Makefile
marks no target as secondary.

## Targets and results

The figures of the two 1.0 GHz revisions are from the clean build of 1.0
(runs r09 and r10, commit afc583c), and the builds of 1.0.1 (r14) and 1.1
(r15) gave the same layouts by hash and the same sign-off figures. The
grade's figures are from the clean build of 1.1 (run r15): a fresh clone at
commit a14881a with an empty build folder, where `make signoff` rebuilt all
three to GDS and the hand-off views, ran the whole sign-off on each with
`--record` and then the project's own checks, and the release runs followed
on the same build. Timing is sign-off's, with extracted parasitics and 5 %
OCV. Figures that rest on the SRAMs' typical-only views are estimates.

| target | specification | base revision (r09) | ECO revision (r10) | 1.1 GHz grade (r15) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks | PASS, 28 checks recorded, and 29 in the release run |
| setup, functional mode | met at SS, TT and FF | +34.3 / +176.8 / +250.8 ps | +34.3 / +176.6 / +250.8 ps | +37.0 / +162.9 / +225.0 ps at 0.909 ns |
| hold, functional mode | met at every corner | +37.6 / +22.4 / +12.8 ps at SS / TT / FF | +37.6 / +22.4 / +12.8 ps | +33.4 / +20.6 / +12.0 ps |
| setup and hold, shift mode | met at every corner | +2,170.4 ps at SS, +12.8 ps at FF | +2,170.4 ps at SS, +12.8 ps at FF | +2,173.4 ps at SS, +12.1 ps at FF |
| TNS | 0 | 0 in both modes | 0 in both modes | 0 in both modes |
| clock tree | slew at most 60 ps, port registers near the mean | 43.6 ps slew, 77.6 ps skew; port skew 12.5 ps of 50 (clk, func, SS), 53.4 ps of 250 in shift | 43.6 ps slew, 77.6 ps skew; port skew 12.5 ps of 50, 53.3 ps of 250 in shift | 46.7 ps slew, 56.9 ps skew; port skew 15.0 ps of 45.5 (clk, func, SS), 19.6 ps of 90.9 (lite_clk), 16.5 ps of 250 in shift |
| port registers, own script | within 5 % of the period or 30 ps of the mean | SS: clk 314.4 ps mean, 6.9 ps off; lite_clk 329.3, 15.5; link_clk 227.6, 5.7 | SS: clk 314.4, 6.9; lite_clk 329.3, 15.4; link_clk 227.6, 5.7 | SS: clk 310.1 ps mean, 13.1 ps off (45.5 allowed); lite_clk 305.8, 13.0; link_clk 241.2, 3.0 |
| throughput | one pixel per cycle, no stall (the grade: at least 95 %, no stall) | bench_pixel_rate_pct 100.005, bench_row_stall_cycles 0 | 100.005 and 0, with the ECO cases and the run edges | 100.005 and 0 at 0.909 ns |
| size | planned about 27,500 cells after synthesis and scan, at most 55,000 | 27,450 cells after synthesis (9,571 flops), 39,030 placed | 27,445 cells after synthesis of the patched RTL, 39,030 placed | 27,443 after synthesis at 0.909 ns (9,571 flops), 38,288 placed |
| SRAMs | 12 (10 to 14 accepted) | 14, with eight offsets | 14 | 14 |
| SLVT share | at most 35 % of cells | 6.0 % of 39,030 (flow/check_targets.py) | 6.0 % of 39,030 | 8.4 % of 38,288 |
| outline | 3:2, 52 % starting utilization, die 56,030 to 56,040 um2 | core 283.932 x 189.270 um, die 288.252 x 194.400 um (56,036 um2), 51.96 % | the same, frozen | the same, with the base revision's pin order |
| global route | no overflow before detailed routing | 5 tracks on 5 gcell edges after repair, which detailed routing cleared | incremental on the touched nets, no new congestion marker | 2 tracks after repair, which detailed routing cleared |
| router DRC | clean | 0 markers | 0 markers | 0 markers, in both ECO rounds |
| slew and capacitance | within limits | 0 over, worst 289.3 ps of 320 at SS | 0 over, worst 289.3 ps of 320 | 0 over, worst 318.5 ps of 320 at SS |
| DRC, LVS | clean | pass (SRAMs as black boxes, no SRAM layout on this machine) | pass (SRAMs as black boxes) | pass (SRAMs as black boxes) |
| antenna | clean | not applicable, ASAP7 has no antenna rules | not applicable | not applicable |
| power | | 89.47 mW at SS on the workload, 73.2 mW of it the SRAMs' stated power | 89.46 mW, 73.2 mW of it the SRAMs | 97.72 mW at SS on the workload at 0.909 ns, 80.38 mW of it the SRAMs; leakage 2.33 mW |
| static IR drop | at most 2 % per rail | 1.466 % VDD, 1.081 % VSS | 1.466 % VDD, 1.081 % VSS | 1.606 % VDD, 1.185 % VSS, with the SRAMs' power scaled to 1.1 GHz |
| equivalence | final netlist equal to the RTL | proved against synthesis; RTL match with 108 of 32,526 points by random cycles | proved against the patched synthesis and, by `make eco-equiv`, against the patched RTL; sign-off's RTL match with 110 points by random cycles | proved against synthesis; RTL match with 55 of 32,526 points by random cycles |
| scan | eight chains, equal within 5 % | 1,153 to 1,203 flops (4.34 %), every chain shifts (make scan-sim) | the same chains, every chain shifts | the same eight chains, 1,153 to 1,203 flops (4.34 %), every chain shifts |
| reset | no control output unknown after reset | none over 4,505 cycles, RTL and final netlist (make xprop) | none, patched RTL and final netlist | none over 4,505 cycles, RTL and final netlist |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 %, the three survivors proved harmless | 100 % and 100 %; mutants 96.7 % and 90 % | 100 % and 100 %; mutants 96.7 % and 90 % |
| hold buffers | | 2,166 delay cells and buffers (8,695 in r08) | 2,165 (one taken out with the old enable logic) | 2,223 delay cells, 17 of them on paths under 50 ps of setup slack (r13, the same layout by hash; 71 of 2,101 on the v1.0 layout at 0.909 ns, r11) |
| edge-pair ECO | at most 200 cells added and moved, equivalent, signed off | | 15 added, 15 removed, 0 resized, 0 moved: 15 of 200; frozen ports, pins, pin order, outline, clock tree, M8 and M9 unchanged | not part of the grade |

## What is closed and what is open

All three are signed off: the whole sign-off run gives SIGNOFF PASS on each
from one clean build (r15), recorded, and the release runs
(`signoff run --release`) pass on each on the same build. The project's own
checks pass on each. The RTL of the base revision is frozen at commit
6212fed, with the outline above, as `doc/specification.rst` (section RTL
freeze) records. The ECO revision's change is the patch in `eco/`, and the
grade changes no RTL. No item is pending.

Weak points, written down in the run records: the SRAMs have a typical
view only, so power, drop and every path through a macro are estimates; 108
compare points of the RTL match (55 in the grade) rest on random cycles (one
adder tree, whose synthesized netlist the equivalence tool proves); the
three surviving mutants of the gradient unit are proved harmless by the
project's own proof, which the mutant check cannot read; the delay cells
cost setup at SS, so the base revision's worst setup margin fell from
+57.0 ps (r08) to +34.3 ps (r09); the grade's worst hold at FF reads
11.97 ps at sign-off against the flow's 12 ps repair margin (r13). The
grade's port budgets are the locked shares of its cycle (410, 365 and
820 ps); timed against the 1.0 GHz port delays of 450, 400 and 900 ps
instead, it misses by 4.7 ps on the AXI4-Lite inputs (review finding R15,
measured on the r13 layout, which r15 rebuilt identically). The first
clean build of release 1.0 failed its sign-off on a configuration fault,
and r09 records it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's own checks and the case check, sign-off's lock, design,
bench, coverage and mutant checks, the proof of the gradient unit's surviving
mutants, the ECO revision's bench on the patched copy and its self-test,
synthesis, the layout flow through placement, the floorplan and scan check,
the threshold-share check, the equivalence proof of the placed netlist,
sign-off's early run on the placed DEF, the scan shift simulation through all
eight chains, the four-state reset check, and the 1.1 GHz grade's synthesis,
placement and early sign-off run on its placed DEF. Each project check runs
first on its own bad case and must fail there. CI passed in dry runs from a
clean clone with an empty HOME: 15.0 minutes at commit 855533c (release 1.1)
on an otherwise idle machine, and 20.8 minutes at commit 37d9522 beside a
whole sign-off run of the grade. Before the grade was added it took 13.5
minutes at commit 8c19185.

`make place` stops after placement, and `make picture` and
`make route-picture` draw the layout. `make grade-TARGET` makes any target
for the 1.1 GHz grade in `build/pdet_1100`, such as `make grade-place`.
`make signoff` rebuilds both revisions and the grade to the GDS and the
hand-off views, in `build/handoff/base`, `build/handoff/eco` and
`build/handoff/pdet_1100` (GDS, LEF, Liberty for SS, TT and FF, netlist,
SPEF, standalone SDC for each mode, pin order and the read-back timing),
proves the ECO's netlists equivalent to the patched RTL, runs the whole
sign-off on each (`signoff run signoff/pdet.toml`, with `-D variant=eco`,
and `signoff run signoff/pdet_1100.toml`) and then the project's own checks
on each final layout. `make hold-report` and `make worst-paths` write the
hold-buffer classes and the worst paths of the base layout, and
`make grade-worst-paths` those of the grade. `build/` holds every result and can be a
link to a cache folder.

The project needs the sign-off command `signoff`, which judges every result
(`signoff run signoff/pdet.toml` and `signoff/pdet_1100.toml`); only its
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
| `eco/` | the ECO revision's patches and the script that writes its design file |
| `mk/` | make rules of the ECO revision, the speed grade, the hand-off and the report stages |
| `flow/` | layout stages, the speed grade's settings, floorplan and pin order checks, picture |
| `tools/` | synthesis script and the tool commands |
| `signoff/` | sign-off configurations of the block and of the grade, locked limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records, sign-off record and layout pictures |
