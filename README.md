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
Its derivative `pdet6` is the same design with six offsets and the
requirements' twelve SRAMs, on a smaller outline of its own.

| `pdet`, base revision (r32) | 1.1 GHz grade (r32) | `pdet6`, base revision (r32) |
|---|---|---|
| <img src="runs/pdet_route.png" width="300" alt="routed layout of the base revision, run r32"> | <img src="runs/pdet_1100_route.png" width="300" alt="routed layout of the 1.1 GHz grade, run r32"> | <img src="runs/pdet6_route.png" width="280" alt="routed layout of the six-offset derivative, run r32"> |

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what SoC integration must know and keep is in `doc/integration.rst`.

This is release 1.5. It holds six configurations. At 1.0 GHz with eight
offsets there are three revisions: the base revision, which pairs a partner
column outside the level with the edge pixel; the edge-pair ECO revision
(requirement 8), which skips such pairs and is made by a scripted ECO on the
base revision's routed database; and the metal revision, which makes the
same change in metal alone, with spare cells of the base layout, for use
once the base layers are made. The base revision is also delivered as a
speed grade at 1.1 GHz (`pdet_1100`), built from the same RTL on the same
outline and pins. The six-offset derivative `pdet6` has a base and an ECO
revision, made by the same flow and the same ECO stage from the same patch.

## Changes since 1.4

Release 1.5 adds the derivative and mends one fault of the RTL:
`det_tvalid` stayed high for the first cycle of the core reset, and now
falls in that cycle together with `pix_tready`, in every configuration
(r31). Every layout is therefore new (r32).

- `det_tvalid` is the FIFO's output register AND NOT the core reset. The
  testbench times the stream outputs from the first cycle of the core reset
  and raises `det_tready` in that cycle with detections waiting; the RTL
  before the mend fails it at both offset counts (r31).
- The ECO stage's scan walk accepts a chain that ends at its own output
  port, as the scan order step does, and the last check repairs setup up to
  the recovery margin (38 ps, 39 ps on the grade) rather than 10 ps. Both
  were met on the first layouts after the mend (r31).
- The define `PDET_SIX_OFFSETS` sets six offsets and leaves out banks 6 and
  7, whose instance text stays.
- The derivative's outline is fixed from its first synthesis (25,152 cells
  against the planned 25,000) and placement: 265.302 x 176.850 um of core at
  51.99 %, a die of 48,920 um2 (r27). The column plan is the block's without
  the east banks, and the partial-score pair leaves an 8.754 um strip of
  rows under it (`flow/offsets_6.tcl`, `flow/README.rst`, section Six-offset
  derivative).
- The strip is kept to its taps until the fill, the link's pins and stage 1
  stand above it, no south pin stands under the column, and hold repair
  keeps 38 ps of setup on the derivative. Five trial layouts led there (r28).
- The model, the generated cases (`tests/cases/six`), the testbench and the
  four-state check take the offset count; at six the bench adds the DECERR
  of banks 6 and 7.
- The ECO revisions' last check and the hold report read one corner a
  session, as the last report does (r29).
- The grade's AXI4-Lite margin against the 1.0 GHz port delays (+128.2 ps in
  r20, +23.7 ps in r23) was traced to the tighter tree of release 1.4, whose
  setup repair no longer touched the decode on that path; the check now
  reads SS alone, as sign-off does (r29).
- The floorplan check holds the derivative's own figures, the target check
  its setup margin, its twelve SRAM leads and the strip's own overflow, and
  each new item fails on its own bad case. CI builds the derivative's bench,
  placement, floorplan and target checks, equivalence proof and early
  sign-off run, in three jobs.
- The interface states seven rules as the design behaves, among them the
  FIFO's ride-out of 126 cycles of `det_tready` low (commit 5ba22d8).

Release 1.4 kept the clock trees where they are built (r21 to r23), 1.3
recovered hold cells, power and margins (r19, r20), 1.2 added the spare
cells and the metal revision (r16 to r18), 1.1 the 1.1 GHz grade (r15), and
1.0.1 the hand-off pin order file (r14).

| `clk` tree of `pdet6` (r32) | `clk` tree of `pdet` (r32) | metal revision, pair-enable area (r32) |
|---|---|---|
| <img src="runs/pdet6_clk_tree.png" width="260" alt="clk tree of the six-offset derivative over its layout, run r32"> | <img src="runs/pdet_clk_tree.png" width="260" alt="clk tree of the base revision over its layout, run r32"> | <img src="runs/pdet_metal_area.png" width="260" alt="pair-enable area of the metal revision, spares used in green, run r32"> |

The `clk` trees of the final layouts, their buffers, gates and nets over the
macros (`make pdet6-clock-picture`, `make clock-picture`), and the
pair-enable area of the metal revision with the spares that the change used
picked out (`make metal-picture`), all drawn from r32's layouts.

## Targets and results

The layouts after the mend of `det_tvalid` are r32's: a clean build at
commit 5ee3ec7 in which all six give SIGNOFF PASS, recorded in
`runs/signoff.csv`. Their main figures, by sign-off at SS and the project's
own checks, are in the record of r32 and here:

| figure | base | ECO | metal | 1.1 GHz grade | `pdet6` base |
|---|---|---|---|---|---|
| sign-off (r32, recorded) | PASS, 28 checks | PASS, 29 | PASS, 29 | PASS, 28 | PASS, 28 (ECO revision 29) |
| functional setup at SS | +38.4 ps | +38.8 ps | +38.4 ps | +39.2 ps | +47.6 ps |
| hold at FF | +13.0 ps | +13.1 ps | +13.0 ps | +12.9 ps | +13.1 ps |
| standard-cell area | 6,320.2 um2, met against 1.3 | 6,320.4 um2 | 6,320.2 um2 | 6,324.7 um2 | 5,710.6 um2 |
| power on the workload | 89.34 mW, met against 1.3 | 89.34 mW | 89.34 mW | 97.53 mW, **miss** by 0.04 mW | 76.52 mW |
| `clk` spread at SS, own check, at most 40 ps | 48.6 ps, **miss** | 48.6 ps, **miss** | 48.6 ps, **miss** | 33.0 ps | 41.0 ps, **miss** (ECO 41.4) |
| SRAM clock leads, own check, 80 +- 10 ps | 66.7 to 94.2 ps, **miss** | 66.7 to 94.4 ps, **miss** | 66.7 to 94.2 ps, **miss** | u_weight2 66.5 ps, **miss** | u_weight3 69.2 ps, **miss** |
| hold cells | 1,218 | 1,220 | 1,218 | 1,286, **miss** against 1,280 | 1,352 |
| edge-pair change | | 16 of 200 cells, 0 moved | 18 spares, 39 nets | | ECO revision 16 of 200 |

The tables below are release 1.5's figures of r30 (clean build at commit
285ca93), the layouts before the mend, and are kept for comparison until they are rewritten from r32's
reports; r30's layouts are no longer what `make signoff` builds.
Timing is sign-off's, with extracted parasitics and 5 % OCV. Figures that
rest on the SRAMs' typical-only views are estimates.

The block, `pdet`:

| target | specification | base revision | ECO revision | metal revision | 1.1 GHz grade |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks recorded; release run not run in r30 (29 in r23) | PASS, 29 recorded; release run not ended in r30 (30 in r23) | PASS, 29 recorded; release run not run in r30 (30 in r23) | PASS, 28 recorded; release run not run in r30 (29 in r23) |
| setup, functional mode | met at SS, TT and FF | +39.8 / +183.8 / +254.7 ps | +39.8 / +181.7 / +255.3 ps | +39.8 / +181.7 / +254.6 ps | +41.7 / +175.5 / +227.4 ps at 0.909 ns |
| hold, functional mode | met at every corner | +26.7 / +18.2 / +11.8 ps at SS / TT / FF | +26.7 / +18.2 / +13.1 ps; AXI4-Lite inputs +14.1 ps at FF | +26.7 / +18.2 / +11.8 ps | +29.0 / +19.3 / +13.0 ps |
| setup and hold, shift mode | met at every corner | +2,165.4 ps at SS, +13.0 ps at FF | +2,165.5 ps, +13.1 ps | +2,165.5 ps, +13.0 ps | +2,163.5 ps, +13.1 ps |
| TNS | 0 | 0 in both modes | 0 | 0 | 0 |
| clock tree | slew at most 60 ps, port registers near the mean | 30.7 ps slew, 30.6 ps skew; port skew 15.3 ps (func, SS) | the same clock tree (frozen); 30.5 ps skew | the same clock tree (frozen); 30.6 ps skew | 31.1 ps slew, 30.2 ps skew; port skew 17.8 ps |
| port registers, own script | within 5 % of the period or 30 ps of the mean | SS: clk 318.6 ps mean, 9.4 ps off; lite_clk 300.8, 15.4; link_clk 261.2, 4.2 | clk 9.4 ps off, lite_clk 15.3, link_clk 4.2 | clk 9.3 ps off, lite_clk 15.4, link_clk 4.2 | SS: clk 324.5, 13.8 (45.5 allowed); lite_clk 320.5, 17.8; link_clk 240.6, 3.3 |
| throughput | one pixel per cycle, no stall (the grade: at least 95 %, no stall) | bench_pixel_rate_pct 100.005, bench_row_stall_cycles 0 | 100.005 and 0, with the ECO cases and the run edges | 100.005 and 0, with the ECO cases | 100.005 and 0 at 0.909 ns |
| size | planned about 27,500 cells after synthesis and scan, at most 55,000 | 27,450 after synthesis, 38,917 placed | 27,445 (patched RTL), 38,922 placed | 27,445, 38,917 placed | 27,443, 38,636 placed |
| standard-cell area | release 1.4: at most 0.5 % above 1.3's (6,358.8 um2; 6,387.2 for the grade) | 6,396.2 um2, 54.26 % utilization: **miss**, +1.09 % on 1.3's 6,327.2 | 6,396.7 um2: **miss**, +1.08 % on 1.3's 6,328.4 | 6,396.2 um2: **miss**, as the base | 6,344.2 um2, 54.16 %, -0.18 % on 1.3's 6,355.4 |
| hold cells | release 1.4: at most 1.3's 1,431 (1,280 for the grade) | 1,328, of them 1,257 delay cells | 1,332, four of them added by its last check | 1,328 | 1,130, of them 1,082 |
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
| equivalence | final netlist equal to the RTL | proved against synthesis; RTL match with 36 of 32,544 points by random cycles | proved against the patched synthesis and RTL (`make eco-equiv`); 332 points by random cycles (49 in r23), mostly `u_config.seq_result` | proved against the patched synthesis and RTL (`make metal-equiv`); 118 points by random cycles | proved against synthesis; 100 of 32,541 points by random cycles |
| scan | eight chains, equal within 5 % | 1,155 to 1,205 flops (4.33 %), every chain shifts (make scan-sim) | the same, every chain shifts | the same, every chain shifts | 1,155 to 1,205 (4.33 %), every chain shifts |
| reset | no control output unknown after reset | none over 4,505 cycles, RTL and final netlist (make xprop) | none | none | none |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 %, the three survivors proved harmless | the same | the same | the same |
| edge-pair ECO | at most 200 cells added and moved, equivalent, signed off | | 15 added and 14 removed by the ECO stage, 4 hold cells added by its last check: 19 of 200, 0 moved; ports, pins, pin order, outline, clock tree, M8 and M9 unchanged | 0 added, removed, moved or resized; 40 nets rerouted; 13 masks changed (M1 to M7, V1 to V6); ports, pins, pin order, outline, clock tree, placement, base layers and V7 to Pad unchanged | not part of the grade |

The clock-tree targets of release 1.4, by the project's checks
(`flow/check_targets.py` on the final layouts, OpenROAD's extraction, SS),
which hold the block's four layouts:

| target | base revision | ECO revision | metal revision | 1.1 GHz grade |
|---|---|---|---|---|
| `clk` skew at SS at most 40 ps (sign-off) | 30.6 ps | 30.5 ps | 30.6 ps | 30.2 ps |
| `lite_clk` and `link_clk` spread no worse than 1.3's (40.6 and 7.9 ps; 33.0 and 8.3 for the grade) | 27.7 and 6.7 ps | 27.6 and 6.7 ps | 27.7 and 6.7 ps | 27.5 and 6.5 ps |
| every clock-tree cell within 3 um of where its tree was built | 830 cells, largest move 2.54 um | 830, 2.54 um | 830, 2.54 um | 753, 2.27 um |
| mean `clk` latency at the registers at most 340 ps (sign-off) | 317.9 ps | 317.9 ps | 317.9 ps | 324.7 ps |
| every SRAM clock pin within 10 ps of its 80 ps lead | 76.8 to 86.4 ps | 76.8 to 86.5 ps | 70.0 to 86.4 ps | 75.0 to 87.1 ps |
| functional setup at SS at least 1.3's (+36.8 ps; +37.9 ps for the grade) | +39.8 ps | +39.8 ps | +39.8 ps | +41.7 ps |
| hold at FF at least +10 ps in both modes | +11.8 and +13.0 ps | +13.1 and +13.1 ps | +11.8 and +13.0 ps | +13.0 and +13.1 ps |
| worst slew at most 300 ps, overflow at most 20 tracks | 257.2 ps, 5 tracks | 266.8 ps | 257.2 ps | 283.2 ps, 3 tracks |

The six-offset derivative, `pdet6`, beside the block's base revision:

| target | specification and release | `pdet6` base revision | `pdet6` ECO revision | `pdet` base revision |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks recorded, 29 in the release run | PASS, 29 recorded, 30 in the release run | PASS, 28 recorded |
| setup, functional mode | met at SS, TT and FF; release margin +30 ps at SS | +38.2 / +205.3 / +264.1 ps | +38.2 / +205.6 / +264.1 ps | +39.8 / +183.8 / +254.7 ps |
| hold, functional mode | met; release margin +10 ps at FF | +31.1 / +20.4 / +13.0 ps at SS / TT / FF | +31.1 / +20.4 / +13.0 ps | +26.7 / +18.2 / +11.8 ps |
| setup and hold, shift mode | met; +10 ps of hold at FF | +2,172.5 ps at SS, +13.1 ps at FF | +2,172.5 ps, +13.1 ps | +2,165.4 ps, +13.0 ps |
| throughput | one pixel per cycle, no stall | bench_pixel_rate_pct 100.005, bench_row_stall_cycles 0 | 100.005 and 0, with the ECO cases and the run edges | 100.005 and 0 |
| size | planned about 25,000 cells after synthesis, at most 50,000 | 25,152 after synthesis, 34,706 placed | 34,707 placed | 27,450 and 38,917 |
| standard-cell area, utilization | 52 % at the start | 5,708.6 um2, 54.03 % | 5,708.7 um2, 54.03 % | 6,396.2 um2, 54.26 % |
| SRAMs | 12 (10 to 14 accepted) | 12, with six offsets | 12 | 14 |
| outline | 3:2, 52 % starting utilization, die 48,000 to 50,000 um2 | core 265.302 x 176.850 um at 51.99 %, die 269.622 x 181.440 um (48,920 um2) | the same, frozen | die 56,036 um2 |
| strip under the partial-score column | at least 7.0 um, judged by its own overflow | 8.754 um, no overflow, no link cell; 177 link nets with wires through it | the base revision's | not applicable |
| global-route overflow | at most 20 tracks | 0 before repair, 0 after | the base revision's | 4 and 5 |
| router DRC, DRC, LVS | clean | 0 markers; DRC and LVS pass | pass | pass |
| slew | at most 300 ps | worst 271.9 ps (flow), 0 over at sign-off | 271.9 ps | 257.2 ps |
| `clk` tree | skew at SS at most 40 ps, mean at most 340 ps, cells within 3 um of where built | 29.2 ps skew, 294.6 ps mean, 29.6 ps slew; 699 cells, largest move 0.98 um | the same tree (frozen) | 30.6, 317.9 ps; 2.54 um |
| port registers | within 5 % of the period or 30 ps of the mean | SS: clk 12.8 ps off, lite_clk 6.7, link_clk 8.9 | the same | 9.4, 15.4, 4.2 ps |
| SRAM clock pins | within 10 ps of their 80 ps lead | 77.3 to 83.9 ps | the same | 76.8 to 86.4 ps |
| `lite_clk` and `link_clk` spread at SS | reported | 12.1 and 12.4 ps | the same | 27.7 and 6.7 ps |
| hold cells | reported | 1,404, of them 1,264 delay cells: 606 link inputs, 339 scan-in paths, 231 stream and configuration inputs, 15 between clk and lite_clk, 213 other | 1,404 | 1,328 |
| SLVT share | at most 35 % of cells | 1.4 % of 34,706 | 1.4 % | 1.8 % |
| power at SS on the workload | reported | 76.28 mW, 61.56 mW of it in the SRAMs; clock tree 2.62 mW; leakage 1.88 mW | 76.28 mW; clock tree 2.62 mW; leakage 1.88 mW | 89.49 mW; 2.95 mW; 2.19 mW |
| static IR drop | at most 2 % per rail | 1.462 % VDD, 1.084 % VSS | 1.462 % VDD, 1.084 % VSS | 1.466 % VDD, 1.081 % VSS |
| equivalence | final netlist equal to the RTL | proved against synthesis, and every output, register and macro input proved equal to the RTL | proved against the patched synthesis and RTL (`make pdet6-eco-equiv`) | proved; 36 points by random cycles |
| scan | eight chains, equal within 5 % | 1,124 to 1,155 flops (2.76 %), every chain shifts | the same, every chain shifts | 1,155 to 1,205 (4.33 %) |
| reset | no control output unknown after reset | none, RTL and final netlist | none | none |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 %, the three gradient survivors proved harmless | the same | the same |
| edge-pair ECO | at most 200 cells added and moved, equivalent, signed off | | 10 added and 9 removed by the ECO stage, none by its last check: 10 of 200, 0 moved; ports, pins, pin order, outline, clock tree, M8 and M9 unchanged | 19 of 200 |

## What is closed and what is open

All six give SIGNOFF PASS from one clean build (r32) at commit 5ee3ec7,
recorded. A second build of the same RTL and flow gave the six layouts again
by hash, and sign-off (not recorded) passed there on all six, with the
record check against `runs/signoff.csv`. The block's own checks ran on a
trial build with equal hashes, since the derivative's misses stop the make
before them. The design is not
fully signed off, because the project's own checks miss the clock-tree
targets on five layouts and the grade's hold-cell count and its margin
against the 1.0 GHz port delays (det_tready, -1.6 ps). Each miss stands in
`signoff/pending` with its figure, and r32 gives the diagnosis of the tree.
No release run was made on r32, and release 1.5 is not tagged. The RTL
change after the freeze is the mend of `det_tvalid` (r31).

The paragraphs below describe r30 and stay for comparison.

The derivative meets every target of its own that the release sets: setup
at SS +38.2 ps (at least +30), hold at FF +13.0 ps in the functional mode and
+13.1 ps in shift (at least +10), worst slew 271.9 ps, no overflow before
or after repair and none in the strip, `clk` skew at SS 29.2 ps, every tree
cell within 0.98 um of where its tree was built, mean `clk` latency
294.6 ps, SRAM leads of 77.3 to 83.9 ps, eight chains within 2.76 %, and
1.4 % SLVT cells. Its ECO revision adds 10 cells and moves none.

Open and weak points, written down in the run records:

- The link does not cross the derivative's partial-score column on M6 over
  the macros alone. No link cell stands in the strip under the column, but
  177 of the 578 crossing link nets take some wire through the strip's free
  tracks, because M6 over the column's lower 40 um is about as wide as the
  link. The strip has no overflow, which is how the plan judges it; two
  further trials did not move the link off it (r28).
- Two targets of release 1.4 stay missed on the block's 1.0 GHz revisions,
  since their layouts are r23's: standard-cell area 1.09 % above release
  1.3's against at most 0.5 %, and workload power 0.11 mW above 1.3's (and
  0.08 mW on the grade). Their cause and five trials are in r25 and r26.
- The base revision's own ECO stage and last check still load both corners
  in one session, so that the released layouts keep their hashes; its
  AXI4-Lite inputs read 11.8 ps of hold at FF after a repair aimed at 13 ps.
  The ECO revisions' last check reads one corner a session (r29).
- The SRAMs have a typical view only, so power, drop and every path through
  a macro are estimates. Some compare points of the block's RTL match rest on
  random cycles (36 on the base revision's lane-sum adder trees, 332 on the
  ECO revision, mostly `u_config.seq_result`), where the synthesized
  netlist is proved equal to the RTL and the final netlist to the
  synthesized one; the derivative's RTL match is proved in full. The three surviving mutants of the gradient unit
  are proved harmless by the project's own proof, at both offset counts.
- The metal revision's `u_partial0` clock pin leads by 70.0 ps, at the edge
  of its band (r23). The flow's slew report and sign-off disagree on the
  grade's `scan_in[5]` net (145 against 283.2 ps, r23), and the table gives
  sign-off's figure. A second placement seed of the base left 16 tracks of
  overflow after repair (r24).

## Building and testing

The test command, which CI runs through `.ci/run` in three jobs of five
threads, is

    make -j3 test THREADS=5

It runs the model's own checks and the case check, sign-off's lock, design,
bench, coverage and mutant checks, the proof of the gradient unit's surviving
mutants, the ECO revision's bench on the patched copy and its self-test,
synthesis, the layout flow through placement with the spare groups, the
floorplan, spare and scan check with its self-tests on a hand-written case and
on seven bad copies of the placed design, against the spare stage's own list,
the target check's self-test and the threshold-share check, the equivalence proof of the placed netlist,
sign-off's early run on the placed DEF, the scan shift simulation through all
eight chains, the four-state reset check, the 1.1 GHz grade's synthesis,
placement and early sign-off run on its placed DEF, and for the six-offset
derivative its bench, coverage and mutants, synthesis, placement, floorplan
check with its own bad case, target check, equivalence proof and early
sign-off run. Each project check runs first on its own bad case and must fail
there. CI passed in a dry run from a clean clone with an empty HOME in 9
minutes at commit e02592f, beside a build of the six layouts. Earlier, CI passed in a dry run from a clean clone with an empty HOME in 21.4
minutes at commit b8154fe, beside the clean build of r30 and two sign-off
runs on the machine; a first dry run at dfb58cc stopped in 17.1 minutes on
the derivative's equivalence target, which then took the block's design
file and is mended in b8154fe. Release 1.4 took 14.1 minutes at commit
8dc6460, alone on the machine. Commits after b8154fe change only documents,
run records and `runs/signoff.csv`; sign-off's lock and design checks passed
on the last of them for both `pdet` and `pdet6`.

`make place` stops after placement, and `make picture` and
`make route-picture` draw the layout. `make grade-TARGET` makes any target
for the 1.1 GHz grade in `build/pdet_1100`, such as `make grade-place`, and
`make pdet6-TARGET` any target for the derivative in `build/pdet6`, such as
`make pdet6-place` or `make pdet6-eco-layout`.
`make signoff` rebuilds the three revisions, the grade and the derivative's
two revisions to the GDS and the hand-off views, in `build/handoff/base`,
`build/handoff/eco`, `build/handoff/metal`, `build/handoff/pdet_1100`,
`build/handoff/pdet6-base` and `build/handoff/pdet6-eco` (GDS, LEF, Liberty
for SS, TT and FF, netlist, SPEF, standalone SDC for each mode, pin order,
spare map, the read-back timing, and the metal revision's changed layers),
proves the ECO and metal netlists equivalent to the patched RTL, runs the
whole sign-off on each (`signoff run signoff/pdet.toml`, with `-D
variant=eco` and `-D variant=metal`, `signoff run signoff/pdet_1100.toml`,
and `signoff run signoff/pdet6.toml` with and without `-D variant=eco`;
`make -j2` runs two at a time) and then the project's own checks on each
final layout. `make metal-layout` builds the metal revision alone and `make
metal-picture` draws its pair-enable area. `make hold-report` and `make
worst-paths` write the hold cells by class and by the step, mode and corner
that added them, and the worst paths of the base layout, and the `grade-`
and `pdet6-` forms those of the grade and the derivative. `build/` holds
every result and can be a link to a cache folder.

The project needs the sign-off command `signoff`, which judges every result
(`signoff run signoff/pdet.toml`, its variants, `signoff/pdet_1100.toml` and
`signoff/pdet6.toml`); only its SIGNOFF PASS counts as signed off.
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
| `tests/` | bench cases at eight and six offsets, the scan, four-state and gradient-proof checks, the checks' bad cases |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes, with the periods and budgets of each speed grade |
| `eco/` | the edge-pair patches, shared by the ECO and metal revisions, and the script that writes their design file |
| `mk/` | make rules of the ECO and metal revisions, the speed grade, the six-offset derivative, the hand-off and the report stages |
| `flow/` | layout stages with the spare and metal stages, the speed grade's and the derivative's settings, floorplan, target and pin order checks, spare map, picture |
| `tools/` | synthesis script and the tool commands |
| `signoff/` | sign-off configurations of the block, the grade and the derivative, locked limits and open items |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records, sign-off record and layout pictures |
