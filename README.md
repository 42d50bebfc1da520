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

| base revision, 1.0 GHz (r20) | speed grade, 1.1 GHz (r20) |
|---|---|
| <img src="runs/pdet_route.png" width="400" alt="routed layout of the base revision, run r20"> | <img src="runs/pdet_1100_route.png" width="400" alt="routed layout of the 1.1 GHz grade, run r20"> |

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what SoC integration must know and keep is in `doc/integration.rst`.

This is release 1.3. It holds three revisions at 1.0 GHz: the base revision,
which pairs a partner column outside the level with the edge pixel; the
edge-pair ECO revision (requirement 8), which skips such pairs and is made by
a scripted ECO on the base revision's routed database, adding 26 cells; and
the metal revision, which makes the same change in metal alone, with spare
cells of the base layout, for use once the base layers are made. The base
revision is also delivered as a speed grade at 1.1 GHz (`pdet_1100`), built
from the same RTL on the same outline and pins.

## Changes since 1.2

Release 1.3 is a flow release on the same RTL, outline, pins, pin order and
spare plan: the layouts of 1.2 had lost margin and gained hold cells beyond
what the spares explain, and each cause was traced (run r19) and fixed in the
flow (`flow/README.rst`, section Recovery plan of release 1.3):

- Hold repair no longer pads ends that meet its margin, which had put 1,206
  delay cells behind 9 failing ends at global route. The hold cells fell from
  2,885 (r18) to 1,431 (r20) on the base layout and from 3,357 to 1,280 on
  the grade.
- The ECO stage and a new last check (`flow/eco_setup.tcl`) repair on
  OpenROAD's extraction, as sign-off reads the layout, with a hold margin of
  13 ps. The router's own extraction had read the `link_clk` trunk up to
  12 ps early, which hid up to 5 ps of hold on the link inputs.
- Repairs on the routes aim at 290 ps of slew, under the 320 ps limit.
- The last check swaps SLVT cells back to LVT where setup keeps 36 ps and hold
  13 ps, without moving a cell or a wire, and `flow/final_report.tcl` stops a
  layout short of +30 ps of setup or +10 ps of hold on its final wires.
- After its repair the route stage routes every net globally again, since the
  incremental route had left up to 35 tracks of overflow; the gate is back at
  20 tracks. Dense areas' spare groups stand at the emptiest free points near
  their cells, every group's whole box must be free, and a spare flop goes
  only where its zone's clock is clear.
- Every stage logs the hold cells it adds, so `make hold-report` gives them
  by class, step, mode and corner. The floorplan check holds the spare groups
  to the spare stage's own list and each spare flop to its zone's clock, and
  `flow/check_targets.py` judges hold cells, overflow, slew and the grade's
  SLVT share.

All four layouts change with this release, for these reasons, so every
figure below is new; run r20 compares them with r18 and r15.
Release 1.2 added the spare cells and the metal revision (r16 to r18), 1.1
the 1.1 GHz grade (r15), and 1.0.1 the hand-off pin order file (r14).

<img src="runs/pdet_metal_area.png" width="300" alt="pair-enable area of the metal revision, spares used in green, run r20">

The pair-enable area of the metal revision, with the spares that the change
used picked out (`make metal-picture`, run r20).

## Targets and results

All figures are from the clean build of 1.3 (run r20): a fresh clone at
commit fa78522 with an empty build folder, where `make` built the four
layouts to GDS and the hand-off views and `make -j2 signoff` ran the recorded
sign-off of the base and metal revisions. The ECO revision failed its first
recorded run on one pin's slew; it was rebuilt at commit c5c8450 after the
fix, with the other three layouts unchanged by hash, and its recorded run and
the grade's followed there. The release runs of all four followed on the
same build at c5c8450. Timing is sign-off's, with extracted
parasitics and 5 % OCV. Figures that rest on the SRAMs' typical-only views are
estimates.

| target | specification | base revision | ECO revision | metal revision | 1.1 GHz grade |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks recorded, 29 in the release run | PASS, 29 recorded (at c5c8450), 30 in the release run | PASS, 29 recorded, 30 in the release run | PASS, 28 recorded (at c5c8450), 29 in the release run |
| setup, functional mode | met at SS, TT and FF; release 1.3: at least +30 ps at SS | +36.8 / +182.7 / +255.4 ps | +36.7 / +182.1 / +255.1 ps | +36.8 / +182.0 / +255.7 ps | +37.9 / +173.1 / +232.3 ps at 0.909 ns |
| hold, functional mode | met at every corner; release 1.3: at least +10 ps at FF | +30.3 / +20.7 / +13.0 ps at SS / TT / FF | +30.2 / +20.6 / +13.0 ps | +30.1 / +20.6 / +13.0 ps | +26.8 / +19.6 / +13.0 ps |
| setup and hold, shift mode | met at every corner; hold at least +10 ps at FF | +2,113.5 ps at SS, +13.0 ps at FF | +2,114.0 ps, +13.0 ps | +2,114.6 ps, +13.0 ps | +2,162.6 ps, +13.0 ps |
| TNS | 0 | 0 in both modes | 0 | 0 | 0 |
| clock tree | slew at most 60 ps, port registers near the mean | 46.8 ps slew, 60.5 ps skew; port skew 37.3 ps (clk, func, SS) | the same clock tree (frozen); 59.9 ps skew | the same clock tree (frozen) | 46.5 ps slew, 47.6 ps skew; port skew 20.9 ps |
| port registers, own script | within 5 % of the period or 30 ps of the mean | SS: clk 324.4 ps mean, 14.9 ps off; lite_clk 310.8, 25.3; link_clk 266.3, 4.4 | clk 14.4 ps off, lite_clk 25.1, link_clk 4.4 | clk 14.9 ps off, lite_clk 25.2, link_clk 4.4 | SS: clk 329.2, 16.9 (45.5 allowed); lite_clk 330.4, 20.9; link_clk 230.1, 4.7 |
| throughput | one pixel per cycle, no stall (the grade: at least 95 %, no stall) | bench_pixel_rate_pct 100.005, bench_row_stall_cycles 0 | 100.005 and 0, with the ECO cases and the run edges | 100.005 and 0, with the ECO cases | 100.005 and 0 at 0.909 ns |
| size | planned about 27,500 cells after synthesis and scan, at most 55,000 | 27,450 after synthesis, 38,640 placed | 27,445 (patched RTL), 38,652 placed | 27,445, 38,640 placed | 27,443, 38,863 placed |
| standard-cell area | release 1.3: at most 6,447.1 um2 (6,508.0 for the grade) | 6,326.5 um2, 54.13 % utilization | 6,328.4 um2 | 6,326.5 um2 | 6,355.4 um2, 54.18 % (6,508.0 in r18) |
| hold cells | release 1.3: at most 2,166 (2,288 for the grade), spares included | 1,431, of them 1,348 delay cells (2,885 in r18) | 1,441, ten of them added by its last check | 1,431 | 1,280, of them 1,211 (3,357 in r18) |
| spare cells | groups on a 35 um grid, twice as dense at the pair-enable, compare and configuration logic | 37 groups, 463 cells, 19 flops, 0.76 % of the cell area | the base revision's | 17 used, 446 left | 36 groups, 449 cells, 17 flops |
| SRAMs | 12 (10 to 14 accepted) | 14, with eight offsets | 14 | 14 | 14 |
| SLVT share | at most 35 % of cells; release 1.3: the grade at most 8.4 % | 2.1 % of 38,640 (flow/check_targets.py) | 2.1 % | 2.1 % | 3.4 % of 38,863 |
| outline | 3:2, 52 % starting utilization, die 56,030 to 56,040 um2 | core 283.932 x 189.270 um, die 288.252 x 194.400 um (56,036 um2) | the same, frozen | the same, frozen | the same, with the base revision's pin order |
| global-route overflow | release 1.3: at most 20 tracks before detailed routing | 3 before repair, 4 after | the base revision's | the base revision's | 2 before, 4 after |
| router DRC | clean | 0 markers | 0 markers | 0 markers on the 39 changed nets | 0 markers |
| slew and capacitance | within limits; release 1.3: slew at most 300 ps | 0 over, worst 256.6 ps at SS | 0 over, 256.6 ps (353 ps on enable_q[6] before the fix, r20) | 0 over, 256.6 ps; changed nets at most 250.2 ps | 0 over, worst 271.8 ps at SS |
| DRC, LVS | clean | pass (SRAMs as black boxes, no SRAM layout on this machine) | pass | pass | pass |
| antenna | clean | not applicable, ASAP7 has no antenna rules | not applicable | not applicable | not applicable |
| power | release 1.3: below 89.62 mW (97.85 mW for the grade) on the workload, leakage at most 2.26 mW (2.33 mW) | 89.38 mW at SS on the workload, 73.24 mW of it the SRAMs' stated power; leakage 2.18 mW | 89.38 mW, leakage 2.18 mW | 89.38 mW, leakage 2.18 mW | 97.49 mW at 0.909 ns, 80.38 mW of it the SRAMs; leakage 2.23 mW |
| static IR drop | at most 2 % per rail | 1.466 % VDD, 1.081 % VSS | the same | the same | 1.607 % VDD, 1.185 % VSS |
| equivalence | final netlist equal to the RTL | proved against synthesis; RTL match with 67 of 32,544 points by random cycles | proved against the patched synthesis and RTL (`make eco-equiv`); 128 points by random cycles | proved against the patched synthesis and RTL (`make metal-equiv`); 128 points by random cycles | proved against synthesis; 102 points by random cycles |
| scan | eight chains, equal within 5 % | 1,155 to 1,205 flops (4.33 %), every chain shifts (make scan-sim) | the same, every chain shifts | the same, every chain shifts | 1,155 to 1,205 (4.33 %), every chain shifts |
| reset | no control output unknown after reset | none over 4,505 cycles, RTL and final netlist (make xprop) | none | none | none |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 %, the three survivors proved harmless | the same | the same | the same |
| edge-pair ECO | at most 200 cells added and moved, equivalent, signed off | | 16 added and 14 removed by the ECO stage, 10 hold cells added by its last check: 26 of 200, 0 moved; ports, pins, pin order, outline, clock tree, M8 and M9 unchanged | 0 added, removed, moved or resized; 39 nets rerouted; 13 masks changed (M1 to M7, V1 to V6); ports, pins, pin order, outline, clock tree, placement, base layers and V7 to Pad unchanged | not part of the grade |

## What is closed and what is open

All four are signed off: the whole sign-off run gives SIGNOFF PASS on each
from one clean build (r20), recorded, and the release runs
(`signoff run --release`) pass on each on the same build. The project's own
checks pass on each. The RTL of the base revision is frozen at commit
6212fed, with the outline above, as `doc/specification.rst` (section RTL
freeze) records, and this release changed no RTL. The edge-pair change is the
patch in `eco/`, which the ECO and metal revisions share, and the grade
changes no RTL. No item is pending.

Every recovery target of release 1.3 is met on every revision, by sign-off's
figures of r20 (layouts of commit fa78522, the ECO revision of c5c8450) and
the flow's hold-cell, threshold and overflow reports of the same build: functional
setup at SS of at least +30 ps (+36.7 to +37.9), hold at FF of at least
+10 ps in both modes (+13.0), worst slew at most 300 ps (256.6 to 271.8),
hold cells within 2,166 and 2,288 (1,431 and 1,280, spares included),
leakage within 2.26 and 2.33 mW (2.18 and 2.23), power on the workload
below 89.62 and 97.85 mW (89.38 and 97.49), the grade's SLVT share within
8.4 % (3.4 %), standard-cell area within 6,447.1 and 6,508.0 um2 (6,326.5
and 6,355.4) and global-route overflow within 20 tracks (4 and 4). The
flow's final report and sign-off read hold alike on OpenROAD's extraction,
and the remaining difference on port inputs comes from the register that the
port budgets refer to (R31 of `doc/design_review.rst`). The grade also meets
the requirements' 1.0 GHz port delays on every port (R15, r20).

Weak points, written down in the run records: the SRAMs have a typical
view only, so power, drop and every path through a macro are estimates;
67 to 128 compare points of the RTL match rest on random cycles (the lane-sum adder trees, whose synthesized netlist the
equivalence tool proves); the three surviving mutants of the gradient unit
are proved harmless by the project's own proof, which the mutant check
cannot read. The port budgets' reference register moves with small layout
changes, by up to 5.5 ps on the AXI4-Lite inputs, so the ECO revision's last
check had to add 10 delay cells after its slew fix (r20), and the flow
reads those inputs up to 1.6 ps above sign-off. The `clk` skew (60.5 ps)
comes mostly from clock buffers that legalization moves out of the capture
bands after the tree is built; the tree was left as it is (r19). The
overflow fix rests on single layouts of each trial, with no second seed.
The base and metal revisions' recorded runs ran at commit fa78522, before
the ECO fix; their layouts kept their hashes at c5c8450, where the release
runs passed.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's own checks and the case check, sign-off's lock, design,
bench, coverage and mutant checks, the proof of the gradient unit's surviving
mutants, the ECO revision's bench on the patched copy and its self-test,
synthesis, the layout flow through placement with the spare groups, the
floorplan, spare and scan check with its self-tests on a hand-written case and
on seven bad copies of the placed design, against the spare stage's own list,
the target check's self-test and the threshold-share check, the equivalence proof of the placed netlist,
sign-off's early run on the placed DEF, the scan shift simulation through all
eight chains, the four-state reset check, and the 1.1 GHz grade's synthesis,
placement and early sign-off run on its placed DEF. Each project check runs
first on its own bad case and must fail there. CI passed in a dry run from a
clean clone with an empty HOME in 20.8 minutes at commit c5c8450, beside two
sign-off runs of r20, and in 18.7 minutes at commit fa78522, beside its layout
build; release 1.2 took 18.3 minutes at commit b792f49.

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
hold cells by class and by the step, mode and corner that added them, and the
worst paths of the base layout, and `make grade-hold-report` and
`make grade-worst-paths` those of the grade. `build/` holds every result and can be a
link to a cache folder.

The project needs the sign-off command `signoff`, which judges every result
(`signoff run signoff/pdet.toml`, its variants and `signoff/pdet_1100.toml`); only its
SIGNOFF PASS counts as signed off.
The tools that synthesize, place and route, simulate and prove equivalence,
with their versions and the step each one runs, are described in
`tools/README.rst`. Open tools do the rest: OpenROAD extracts the routed
layouts for the ECO stage and the last check, as sign-off does, and draws the
pictures, KLayout merges the GDS, and Verilator runs the bench.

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
