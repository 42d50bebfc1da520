# pdet

`pdet` is the co-occurrence gradient-histogram pedestrian detector of a
driver-assist vision SoC, on ASAP7 at 1.0 GHz. It takes pyramid levels of 8-bit
luma on a 64-bit AXI4-Stream at one pixel per cycle, labels each pixel with one
of eight gradient orientations, pairs each label with eight neighbours, and
scores every 4 x 8-cell window with a linear classifier held in eight weight
SRAMs. Windows at or above the level's threshold leave as detections on a
second AXI4-Stream. Weights and thresholds load over AXI4-Lite, and a 576-bit
fabric link crosses the block from west to east on its own clock. The block is
flat, with 14 SRAM macros.

![routed layout of the base revision, run r09](runs/pdet_route.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what SoC integration must know and keep is in `doc/integration.rst`.

This is release 1.0.1, with two revisions: the base revision, which pairs a
partner column outside the level with the edge pixel, and the edge-pair ECO
revision (requirement 8), which skips such pairs and is made by a scripted
ECO on the base revision's routed database.

## Changes since 1.0

Release 1.0.1 changes no layout: both `final.def` files are identical by
hash to those of 1.0 (run r14). The hand-off pin order file now lists the
signal pins and the M9 supply straps apart, and `make handoff` checks it
against the hand-off LEF. The own checks of `make signoff` no longer build
synthesis and the layout stages again after sign-off, because the Makefile
marks no target as secondary. A run record no longer names a folder outside
the repository.

## Targets and results

Every figure below is from one clean build (runs r09 and r10): a fresh clone
at commit afc583c with an empty build folder, where `make signoff` rebuilt
both revisions to GDS and the hand-off views and ran the whole sign-off on
each with `--record`, then the project's own checks. The clean build of
1.0.1 (run r14, commit 3cd5fd4) gave the same layouts by hash, SIGNOFF PASS
in release runs on both, and the same figures. Timing is sign-off's, with extracted
parasitics and 5 % OCV. Figures that rest on the SRAMs' typical-only views
are estimates.

| target | specification | base revision (r09) | ECO revision (r10) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 27 checks | PASS, 28 checks |
| setup, functional mode | met at SS, TT and FF | +34.3 / +176.8 / +250.8 ps | +34.3 / +176.6 / +250.8 ps |
| hold, functional mode | met at every corner | +37.6 / +22.4 / +12.8 ps at SS / TT / FF | +37.6 / +22.4 / +12.8 ps |
| setup and hold, shift mode | met at every corner | +2,170.4 ps at SS, +12.8 ps at FF | +2,170.4 ps at SS, +12.8 ps at FF |
| TNS | 0 | 0 in both modes | 0 in both modes |
| clock tree | slew at most 60 ps, port registers near the mean | 43.6 ps slew, 77.6 ps skew; port skew 12.5 ps of 50 (clk, func, SS), 53.4 ps of 250 in shift | 43.6 ps slew, 77.6 ps skew; port skew 12.5 ps of 50, 53.3 ps of 250 in shift |
| port registers, own script | within 5 % of the period or 30 ps of the mean | SS: clk 314.4 ps mean, 6.9 ps off; lite_clk 329.3, 15.5; link_clk 227.6, 5.7 | SS: clk 314.4, 6.9; lite_clk 329.3, 15.4; link_clk 227.6, 5.7 |
| throughput | one pixel per cycle, no stall | bench_pixel_rate_pct 100.005, bench_row_stall_cycles 0 | 100.005 and 0, with the ECO cases and the run edges |
| size | planned about 27,500 cells after synthesis and scan, at most 55,000 | 27,450 cells after synthesis (9,571 flops), 39,030 placed | 27,445 cells after synthesis of the patched RTL, 39,030 placed |
| SRAMs | 12 (10 to 14 accepted) | 14, with eight offsets | 14 |
| SLVT share | at most 35 % of cells | 6.0 % of 39,030 (flow/check_targets.py) | 6.0 % of 39,030 |
| outline | 3:2, 52 % starting utilization, die 56,030 to 56,040 um2 | core 283.932 x 189.270 um, die 288.252 x 194.400 um (56,036 um2), 51.96 % | the same, frozen |
| global route | no overflow before detailed routing | 5 tracks on 5 gcell edges after repair, which detailed routing cleared | incremental on the touched nets, no new congestion marker |
| router DRC | clean | 0 markers | 0 markers |
| slew and capacitance | within limits | 0 over, worst 289.3 ps of 320 at SS | 0 over, worst 289.3 ps of 320 |
| DRC, LVS | clean | pass (SRAMs as black boxes, no SRAM layout on this machine) | pass (SRAMs as black boxes) |
| antenna | clean | not applicable, ASAP7 has no antenna rules | not applicable |
| power | | 89.47 mW at SS on the workload, 73.2 mW of it the SRAMs' stated power | 89.46 mW, 73.2 mW of it the SRAMs |
| static IR drop | at most 2 % per rail | 1.466 % VDD, 1.081 % VSS | 1.466 % VDD, 1.081 % VSS |
| equivalence | final netlist equal to the RTL | proved against synthesis; RTL match with 108 of 32,526 points by random cycles | proved against the patched synthesis and, by `make eco-equiv`, against the patched RTL; sign-off's RTL match with 110 points by random cycles |
| scan | eight chains, equal within 5 % | 1,153 to 1,203 flops (4.34 %), every chain shifts (make scan-sim) | the same chains, every chain shifts |
| reset | no control output unknown after reset | none over 4,505 cycles, RTL and final netlist (make xprop) | none, patched RTL and final netlist |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 %, the three survivors proved harmless | 100 % and 100 %; mutants 96.7 % and 90 % |
| hold buffers | | 2,166 delay cells and buffers (8,695 in r08) | 2,165 (one taken out with the old enable logic) |
| edge-pair ECO | at most 200 cells added and moved, equivalent, signed off | | 15 added, 15 removed, 0 resized, 0 moved: 15 of 200; frozen ports, pins, pin order, outline, clock tree, M8 and M9 unchanged |

## What is closed and what is open

Both revisions are signed off: the whole sign-off run gives SIGNOFF PASS on
each, from one clean build, and the project's own checks pass on each. The
release run (`signoff run --release`) passes on both, on the same build at commit 90be98a with its record (29 checks for the base revision and 30 for the ECO revision, lock and record included), and again in the clean build of 1.0.1 (r14). The RTL
of the base revision is frozen at commit 6212fed, with the outline above, as
`doc/specification.rst` (section RTL freeze) records, and the ECO revision's
change is the patch in `eco/`. No item is pending.

Weak points, written down in the run records: the SRAMs have a typical
view only, so power, drop and every path through a macro are estimates; 108
compare points of the RTL match rest on random cycles (one adder tree, whose
synthesized netlist the equivalence tool proves); the three surviving
mutants of the gradient unit are proved harmless by the project's own proof,
which the mutant check cannot read; the delay cells cost setup at SS, so the
worst setup margin fell from +57.0 ps (r08) to +34.3 ps (r09). The first
clean build of release 1.0 failed its sign-off on a configuration fault, and
r09 records it.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's own checks and the case check, sign-off's lock, design,
bench, coverage and mutant checks, the proof of the gradient unit's surviving
mutants, the ECO revision's bench on the patched copy and its self-test,
synthesis, the layout flow through placement, the floorplan and scan check,
the threshold-share check, the equivalence proof of the placed netlist,
sign-off's early run on the placed DEF, the scan shift simulation through all
eight chains and the four-state reset check. Each project check runs first on
its own bad case and must fail there. CI passed in dry runs from a clean clone with an empty HOME: 13.5 minutes
at commit 8c19185, and 17 minutes at commit 887fd67 beside two sign-off runs
(the last change to `.ci/run` or `make test` is older than both).

`make place` stops after placement, and `make picture` draws the layout.
`make signoff` rebuilds both revisions to the GDS and the hand-off views, in
`build/handoff/base` and `build/handoff/eco` (GDS, LEF, Liberty for SS, TT
and FF, netlist, SPEF, standalone SDC for each mode, pin order and the
read-back timing), proves the ECO's netlists equivalent to the patched RTL,
runs the whole sign-off on each revision (`signoff run signoff/pdet.toml`
and `-D variant=eco`) and then the project's own checks on each final layout.
`make hold-report` and `make worst-paths` write the hold-buffer classes and
the worst paths of the base layout. `build/` holds every result and can be a
link to a cache folder.

The project needs the sign-off command `signoff`, which judges every result
(`signoff run signoff/pdet.toml`); only its SIGNOFF PASS counts as signed off.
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
| `constraints/` | SDC for the functional and shift modes |
| `eco/` | the ECO revision's patches and the script that writes its design file |
| `mk/` | make rules of the ECO revision, the hand-off and the report stages |
| `flow/` | layout stages, floorplan check and picture |
| `tools/` | synthesis script and the tool commands |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records, sign-off record and layout pictures |
