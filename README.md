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

| base revision, 1.0 GHz (r23) | speed grade, 1.1 GHz (r23) |
|---|---|
| <img src="runs/pdet_route.png" width="400" alt="routed layout of the base revision, run r23"> | <img src="runs/pdet_1100_route.png" width="400" alt="routed layout of the 1.1 GHz grade, run r23"> |

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what SoC integration must know and keep is in `doc/integration.rst`.

This is release 1.4. It holds three revisions at 1.0 GHz: the base revision,
which pairs a partner column outside the level with the edge pixel; the
edge-pair ECO revision (requirement 8), which skips such pairs and is made by
a scripted ECO on the base revision's routed database; and the metal
revision, which makes the same change in metal alone, with spare cells of the
base layout, for use once the base layers are made. The base revision is
also delivered as a speed grade at 1.1 GHz (`pdet_1100`), built from the same
RTL on the same outline and pins.

## Changes since 1.3

Release 1.4 is a flow release on the same RTL (frozen at 6212fed), outline,
pins, pin order and spare plan. In release 1.3 the `clk` tree set the base
revision's setup margin: the builder left 18.9 ps of spread, but legalization
then pushed 92 of its cells more than 10 um out of the placement regions and
the spread reached 60.5 ps at sign-off. The trace (run r21, on the 1.3 layouts of commit c5c8450) measured every
tree cell from the builder to the final layout, and the flow takes each fix
at its cause (`flow/README.rst`, section Clock plan of release 1.4; review
R37 to R45 in `doc/design_review.rst`; trials in r22, up to commit da8cfb1):

- Tree cells that the builder puts inside a placement region join its group
  before legalization, and every tree cell is FIRM once legalized, so that no
  later stage moves it. The own checks hold every tree cell of the final
  layouts within 3 um of where its tree was built.
- The grade bounds the tree's clusters to 60 um, since its side-sum tree
  spans the core; the base keeps the size bound alone, which gave it the
  better tree.
- The ECO stage sizes each SRAM clock pair again in place on the extracted
  wires, towards its 80 ps lead on the registers that launch into the macro.
- The last report reads one corner a session on all four layouts, as
  sign-off does, so that it takes the port budgets' reference register that
  sign-off takes (R31 settled, r21).
- Threshold recovery keeps 38 ps of setup on the base and 39 ps on the grade,
  and hold repair on the grade 38 ps, so that setup stays at release 1.3's.
- The route stage counts overflow from the router's printed total and stops
  when a route prints none. The scan order step accepts a chain that ends at
  its port, which a second placement seed needed (r24, commit 2e68b33).
- `flow/check_targets.py` adds the tree, latency (spread, mean, SRAM leads)
  and setup targets and holds every revision to 1.3's hold cells;
  `flow/port_delay_check.tcl` times every grade layout with the 1.0 GHz port
  delays (R15); `make clock-picture` draws the `clk` tree.
- `doc/integration.rst` gives each clock port's insertion delay at SS, TT
  and FF and the reference register that sign-off takes, and
  `runs/signoff.csv` holds only the four configurations that exist.

All four layouts change with this release, for these reasons, so every
figure below is new; run r23 compares them with r20 and r15.
Release 1.3 recovered hold cells, power and margins (r19, r20), 1.2 added the
spare cells and the metal revision (r16 to r18), 1.1 the 1.1 GHz grade (r15),
and 1.0.1 the hand-off pin order file (r14).

| `clk` tree of the base revision (r23) | metal revision, pair-enable area (r23) |
|---|---|
| <img src="runs/pdet_clk_tree.png" width="300" alt="clk tree of the base revision over its layout, run r23"> | <img src="runs/pdet_metal_area.png" width="300" alt="pair-enable area of the metal revision, spares used in green, run r23"> |

The `clk` tree of the base revision's final layout, its buffers, gates and nets
over the macros (`make clock-picture`), and the pair-enable area of the metal
revision with the spares that the change used picked out (`make
metal-picture`), both from run r23.

## Targets and results

All figures are from the clean build of 1.4 (run r23): a fresh clone at
commit 7675464 with an empty build folder, where `make handoff eco-equiv
metal-equiv` built the four layouts to GDS and the hand-off views, `make -j2
signoff` ran the recorded sign-off of all four and the project's own checks,
and the release runs of all four followed on the same build at the same
commit. Commit 7675464 holds the flow of 2e68b33 and adds only a run record,
and the flow at the release tag is that of 7675464: a route-stage change
that r25 and r26 tried was taken back.
Timing is sign-off's, with extracted parasitics and 5 % OCV. Figures that
rest on the SRAMs' typical-only views are estimates.

| target | specification | base revision | ECO revision | metal revision | 1.1 GHz grade |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks recorded, 29 in the release run | PASS, 29 recorded, 30 in the release run | PASS, 29 recorded, 30 in the release run | PASS, 28 recorded, 29 in the release run |
| setup, functional mode | met at SS, TT and FF | +39.8 / +183.8 / +254.7 ps | +39.8 / +181.7 / +255.3 ps | +39.8 / +181.7 / +254.6 ps | +41.7 / +175.5 / +227.4 ps at 0.909 ns |
| hold, functional mode | met at every corner | +26.7 / +18.2 / +11.8 ps at SS / TT / FF | +26.7 / +18.2 / +11.8 ps | +26.7 / +18.2 / +11.8 ps | +29.0 / +19.3 / +13.0 ps |
| setup and hold, shift mode | met at every corner | +2,165.4 ps at SS, +13.0 ps at FF | +2,165.5 ps, +13.1 ps | +2,165.5 ps, +13.0 ps | +2,163.5 ps, +13.1 ps |
| TNS | 0 | 0 in both modes | 0 | 0 | 0 |
| clock tree | slew at most 60 ps, port registers near the mean | 30.7 ps slew, 30.6 ps skew; port skew 15.3 ps (func, SS) | the same clock tree (frozen); 30.6 ps skew | the same clock tree (frozen); 30.6 ps skew | 31.1 ps slew, 30.2 ps skew; port skew 17.8 ps |
| port registers, own script | within 5 % of the period or 30 ps of the mean | SS: clk 318.6 ps mean, 9.4 ps off; lite_clk 300.8, 15.4; link_clk 261.2, 4.2 | clk 9.4 ps off, lite_clk 15.3, link_clk 4.2 | clk 9.3 ps off, lite_clk 15.4, link_clk 4.2 | SS: clk 324.5, 13.8 (45.5 allowed); lite_clk 320.5, 17.8; link_clk 240.6, 3.3 |
| throughput | one pixel per cycle, no stall (the grade: at least 95 %, no stall) | bench_pixel_rate_pct 100.005, bench_row_stall_cycles 0 | 100.005 and 0, with the ECO cases and the run edges | 100.005 and 0, with the ECO cases | 100.005 and 0 at 0.909 ns |
| size | planned about 27,500 cells after synthesis and scan, at most 55,000 | 27,450 after synthesis, 38,917 placed | 27,445 (patched RTL), 38,920 placed | 27,445, 38,917 placed | 27,443, 38,636 placed |
| standard-cell area | release 1.4: at most 0.5 % above 1.3's (6,358.8 um2; 6,387.2 for the grade) | 6,396.2 um2, 54.26 % utilization: **miss**, +1.09 % on 1.3's 6,327.2 | 6,396.6 um2: **miss**, +1.08 % on 1.3's 6,328.4 | 6,396.2 um2: **miss**, as the base | 6,344.2 um2, 54.16 %, -0.18 % on 1.3's 6,355.4 |
| hold cells | release 1.4: at most 1.3's 1,431 (1,280 for the grade) | 1,328, of them 1,257 delay cells | 1,330, two of them added by its last check | 1,328 | 1,130, of them 1,082 |
| spare cells | groups on a 35 um grid, twice as dense at the pair-enable, compare and configuration logic | 37 groups, 463 cells, 19 flops, 0.76 % of the cell area | the base revision's | 17 used, 446 left | 36 groups, 449 cells, 17 flops |
| SRAMs | 12 (10 to 14 accepted) | 14, with eight offsets | 14 | 14 | 14 |
| SLVT share | at most 35 % of cells; the grade at most 8.4 % | 1.8 % of 38,917 (flow/check_targets.py) | 1.8 % | 1.8 % | 5.3 % of 38,636 |
| outline | 3:2, 52 % starting utilization, die 56,030 to 56,040 um2 | core 283.932 x 189.270 um, die 288.252 x 194.400 um (56,036 um2) | the same, frozen | the same, frozen | the same, with the base revision's pin order |
| global-route overflow | at most 20 tracks before detailed routing | 4 before repair, 5 after | the base revision's | the base revision's | 1 before, 3 after |
| router DRC | clean | 0 markers | 0 markers | 0 markers on the 40 changed nets | 0 markers |
| slew and capacitance | within limits; at most 300 ps | 0 over, worst 257.2 ps at SS | 0 over, 266.8 ps at `enable_q[6]` | 0 over, 257.2 ps; changed nets at most 194.3 ps | 0 over, worst 283.2 ps at SS |
| DRC, LVS | clean | pass (SRAMs as black boxes, no SRAM layout on this machine) | pass | pass | pass |
| antenna | clean | not applicable, ASAP7 has no antenna rules | not applicable | not applicable | not applicable |
| power | release 1.4: not above 1.3's 89.38 mW (97.49 mW for the grade) on the workload, clock tree not above 2.99 mW (3.17 mW) | 89.49 mW at SS on the workload: **miss**, +0.11 mW; 73.24 mW of it the SRAMs' stated power; clock tree 2.95 mW; leakage 2.19 mW | 89.49 mW: **miss**, +0.10 mW on 1.3's 89.38; clock tree 2.95 mW, leakage 2.19 mW | 89.49 mW: **miss**, +0.11 mW; clock tree 2.95 mW, leakage 2.19 mW | 97.57 mW at 0.909 ns: **miss**, +0.08 mW; 80.39 mW of it the SRAMs; clock tree 3.14 mW; leakage 2.28 mW |
| static IR drop | at most 2 % per rail | 1.466 % VDD, 1.081 % VSS | the same | the same | 1.606 % VDD, 1.381 % VSS |
| equivalence | final netlist equal to the RTL | proved against synthesis; RTL match with 36 of 32,544 points by random cycles | proved against the patched synthesis and RTL (`make eco-equiv`); 49 points by random cycles | proved against the patched synthesis and RTL (`make metal-equiv`); 118 points by random cycles | proved against synthesis; 100 of 32,541 points by random cycles |
| scan | eight chains, equal within 5 % | 1,155 to 1,205 flops (4.33 %), every chain shifts (make scan-sim) | the same, every chain shifts | the same, every chain shifts | 1,155 to 1,205 (4.33 %), every chain shifts |
| reset | no control output unknown after reset | none over 4,505 cycles, RTL and final netlist (make xprop) | none | none | none |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 %, the three survivors proved harmless | the same | the same | the same |
| edge-pair ECO | at most 200 cells added and moved, equivalent, signed off | | 15 added and 14 removed by the ECO stage, 2 hold cells added by its last check: 17 of 200, 0 moved; ports, pins, pin order, outline, clock tree, M8 and M9 unchanged | 0 added, removed, moved or resized; 40 nets rerouted; 13 masks changed (M1 to M7, V1 to V6); ports, pins, pin order, outline, clock tree, placement, base layers and V7 to Pad unchanged | not part of the grade |

The clock-tree targets of release 1.4, by the project's checks
(`flow/check_targets.py` on the final layouts, OpenROAD's extraction, SS):

| target | base revision | ECO revision | metal revision | 1.1 GHz grade |
|---|---|---|---|---|
| `clk` skew at SS at most 40 ps (sign-off) | 30.6 ps | 30.6 ps | 30.6 ps | 30.2 ps |
| `lite_clk` and `link_clk` spread no worse than 1.3's (40.6 and 7.9 ps; 33.0 and 8.3 for the grade) | 27.7 and 6.7 ps | 27.6 and 6.7 ps | 27.7 and 6.7 ps | 27.5 and 6.5 ps |
| every clock-tree cell within 3 um of where its tree was built | 830 cells, largest move 2.54 um | 830, 2.54 um | 830, 2.54 um | 753, 2.27 um |
| mean `clk` latency at the registers at most 340 ps (sign-off) | 317.9 ps | 317.9 ps | 317.9 ps | 324.7 ps |
| every SRAM clock pin within 10 ps of its 80 ps lead | 76.8 to 86.4 ps | 76.8 to 86.5 ps | 70.0 to 86.4 ps | 75.0 to 87.1 ps |
| functional setup at SS at least 1.3's (+36.8 ps; +37.9 ps for the grade) | +39.8 ps | +39.8 ps | +39.8 ps | +41.7 ps |
| hold at FF at least +10 ps in both modes | +11.8 and +13.0 ps | +11.8 and +13.1 ps | +11.8 and +13.0 ps | +13.0 and +13.1 ps |
| worst slew at most 300 ps, overflow at most 20 tracks | 257.2 ps, 5 tracks | 266.8 ps | 257.2 ps | 283.2 ps, 3 tracks |

## What is closed and what is open

All four are signed off: the whole sign-off run gives SIGNOFF PASS on each
from one clean build (r23) at commit 7675464, recorded, and the release runs
(`signoff run --release`) pass on each on the same build at the same commit.
The project's own checks pass on each. The RTL of the base revision is frozen
at commit 6212fed, with the outline above, as `doc/specification.rst`
(section RTL freeze) records, and this release changed no RTL. The edge-pair
change is the patch in `eco/`, which the ECO and metal revisions share, and
the grade changes no RTL. No item is pending.

The clock trees stay where they are built: no tree cell of the four final
layouts lies more than 2.54 um from its place after the tree stage, `clk`
skew at SS is 30.2 to 30.6 ps against 60.5 and 47.6 ps in 1.3, the mean
latency fell on the base (317.9 ps against 321.5) and rose 1.6 ps on the
grade (324.7 against 323.1), within 340 ps, and every SRAM clock pin lies
within 10 ps of its 80 ps lead. Functional setup at SS rose to +39.8 ps on the
1.0 GHz revisions and +41.7 ps on the grade. The base revision's worst setup
path still carries 46.4 ps of clock skew against it, where 1.3's carried
88.6 ps. Hold cells fell to 1,328 and 1,130, clock-tree
power to 2.95 and 3.14 mW, and slew, overflow and the grade's SLVT share stay
within their targets. The flow's last report and sign-off read hold at FF
alike (11.8 ps on `cfg_arvalid` on the base revision), since both read one
corner a session and so take the same reference register (R31 settled). The
grade meets the requirements' 1.0 GHz port delays on every port, now by a
kept check on every grade layout (R15, `make grade-own-checks`).

Two targets of release 1.4 are missed on the 1.0 GHz revisions, and one of
them on the grade too. Their cause was traced and five changes were tried
(r25, on r23's build with trial changes to commit 7675464); the best met both
on the base but did not carry the metal revision (r26, commit fc5ed1e), so
the misses stay open:

- Standard-cell area of the base revision, 6,396.2 um2, is 1.09 % above
  1.3's 6,327.2 um2 against at most 0.5 %, and the ECO and metal revisions'
  by as much. The whole difference lies in slew buffers: in 1.3 the tree
  stage's setup repair took out 338 of placement's slew buffers and buffered
  those nets again, while the tighter tree of 1.4 leaves that repair nothing
  to do, so the route stage mends those nets with 789 more buffers (340 in
  1.3). The grade's area fell by 0.18 %.
- Power on the workload at SS is 0.11 mW above 1.3's on the base revision
  (89.49 against 89.38 mW), 0.10 and 0.11 mW on the ECO and metal
  revisions, and 0.08 mW above on the grade (97.57 against 97.49 mW).
  Clock-tree power fell on both (2.95 against 2.98 mW, 3.14 against
  3.17 mW), so the increase lies in the logic: on the base it comes with the
  added slew buffers, and on the grade 0.05 mW of it is leakage (2.28
  against 2.23 mW, with 5.3 % SLVT cells against 3.4 %).
- Best figures: taking placement's slew buffers out before the route
  stage's repair gave the base 6,347.7 um2 (+0.33 %) and 89.29 mW at
  sign-off (trial d of r25). On that base the metal revision's changed nets
  left 9 routing violations (r26), and on the grade the same change raised
  the `clk` spread to 42.0 ps, so the release keeps the flow of r23.

Weak points, written down in the run records: the SRAMs have a typical
view only, so power, drop and every path through a macro are estimates;
36 to 118 compare points of the RTL match rest on random cycles (the
lane-sum adder trees, whose synthesized netlist the equivalence tool
proves); the three surviving mutants of the gradient unit are proved
harmless by the project's own proof, which the mutant check cannot read.
The metal revision's `u_partial0` clock pin leads by 70.0 ps, at the edge of
its band as the report's one decimal gives it: its feed net's wiring is the
base revision's, but its extracted capacitance rose from 21.2 to 24.4 fF
beside the metal revision's new wires (r23). The flow's slew report and
sign-off disagree on one scan input of the grade in r23 (145 ps in the flow's
session, 283.2 ps at sign-off on the same extraction), so the table gives
sign-off's figure. The net runs 146 um on M7 from the `scan_in[5]` buffer at
the south edge, and the layout tool reads the same 144.9 ps with every delay
calculator it accepts, so it likely leaves out the slew that the wire's
resistance adds at the far pin, which sign-off counts; this was not proved. The ECO stage's repairs still
load both corners in one session, so they may take another reference
register than sign-off: the base revision's AXI4-Lite inputs read 11.8 ps at
FF after a repair aimed at 13 ps. A second placement seed of the base held
the tree (1.40 um largest move) but left 16 tracks of overflow after repair
and a 1.4 ps hold miss on the router's extraction before the ECO stage
(r24, commit 2e68b33), so the overflow margin rests on the release layout.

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
clean clone with an empty HOME in 14.1 minutes at commit 8dc6460, whose flow
release 1.4 holds, and in 17.0 minutes at commit 2e68b33; release 1.3 took 20.8 minutes at commit c5c8450, beside two
sign-off runs of r20, and 18.7 minutes at commit fa78522, beside its layout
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
