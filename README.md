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

| `pdet`, base revision (r33) | 1.1 GHz grade (r33) | `pdet6`, base revision (r33) |
|---|---|---|
| <img src="runs/pdet_route.png" width="300" alt="routed layout of the base revision, run r33"> | <img src="runs/pdet_1100_route.png" width="300" alt="routed layout of the 1.1 GHz grade, run r33"> | <img src="runs/pdet6_route.png" width="280" alt="routed layout of the six-offset derivative, run r33"> |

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
(r31). Every layout is therefore new, and the ECO stage now recovers the
clock trees on the extracted wires (r33).

- The ECO stage balances `clk` and sizes the SRAM clock pairs on the
  extracted wires (`flow/tree_balance.tcl`, `flow/eco.tcl`). A clock cell is
  resized only to a master whose input pin covers the routed pin, so the
  tree's routed wires stay; the clock changes are routed ahead of the
  repairs, and a last pass trims the pin buffers on the repaired wires. The
  derivative's SRAM pin buffers are BUFx12f (r33).
- `det_tvalid` is the FIFO's output register AND NOT the core reset. The
  testbench times the stream outputs from the first cycle of the core reset
  and raises `det_tready` in that cycle with detections waiting; the RTL
  before the mend fails it at both offset counts (r31).
- The ECO stage's scan walk accepts a chain that ends at its own output
  port, as the scan order step does, and the last check repairs setup up to
  the recovery margin (38 ps, 39 ps on the grade) rather than 10 ps (r31).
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
  keeps 38 ps of setup on the derivative (r28).
- The model, the generated cases (`tests/cases/six`), the testbench and the
  four-state check take the offset count; at six the bench adds the DECERR
  of banks 6 and 7.
- The ECO revisions' last check and the hold report read one corner a
  session, as the last report does (r29).
- The check of the grade's AXI4-Lite margin against the 1.0 GHz port delays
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

| `clk` tree of `pdet6` (r33) | `clk` tree of `pdet` (r33) | metal revision, pair-enable area (r33) |
|---|---|---|
| <img src="runs/pdet6_clk_tree.png" width="260" alt="clk tree of the six-offset derivative over its layout, run r33"> | <img src="runs/pdet_clk_tree.png" width="260" alt="clk tree of the base revision over its layout, run r33"> | <img src="runs/pdet_metal_area.png" width="260" alt="pair-enable area of the metal revision, spares used in green, run r33"> |

The `clk` trees of the final layouts, their buffers, gates and nets over the
macros (`make pdet6-clock-picture`, `make clock-picture`), and the
pair-enable area of the metal revision with the spares that the change used
picked out (`make metal-picture`), all drawn from r33's layouts.

## Targets and results

The layouts are those of the clean build of r34 at commit 6a300de, whose
recorded sign-off runs are in `runs/signoff.csv`. Its six `final.def` files
are equal by hash to those of r33, so the figures are the same, and the
per-clock figures behind the clock rows are in the run record of r33. Timing is
sign-off's, with extracted parasitics and 5 % OCV, at SS, TT and FF. Figures
that rest on the SRAMs' typical-only views (power, drop and every path
through a macro) are estimates.

| target | specification and release | base | ECO | metal | 1.1 GHz grade | `pdet6` base | `pdet6` ECO |
|---|---|---|---|---|---|---|---|
| sign-off (r34, recorded, `make signoff`) | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, 29 checks | PASS, 28 checks | PASS, 28 checks | PASS, 29 checks |
| setup, functional mode, SS / TT / FF | met; release margin +30 ps at SS (1.3's +36.8, grade +37.9) | +39.7 / +188.0 / +235.4 ps | +40.3 / +188.0 / +235.4 ps | +39.8 / +188.0 / +235.4 ps | +39.3 / +169.6 / +234.8 ps at 0.909 ns | +43.5 / +188.7 / +258.0 ps | +42.6 / +186.0 / +258.0 ps |
| hold, functional mode, SS / TT / FF | met; release margin +10 ps at FF | +26.2 / +19.8 / +13.1 ps | +27.4 / +19.8 / +13.1 ps | +26.3 / +19.8 / +13.1 ps | +32.3 / +21.1 / +13.0 ps | +23.0 / +18.5 / +12.8 ps | +23.1 / +18.5 / +13.1 ps |
| shift mode: setup at SS, hold at FF | met; +10 ps of hold at FF | +2,103.3 ps, +13.1 ps | +2,103.4 ps, +13.1 ps | +2,103.3 ps, +13.1 ps | +2,172.7 ps, +13.0 ps | +2,143.9 ps, +13.1 ps | +2,143.9 ps, +13.1 ps |
| `clk` mean latency at SS (sign-off's `clock_arrival_clk_func_SS_ns`) | at most 340 ps | 311.2 ps | 311.2 ps | 311.2 ps | 337.8 ps | 298.7 ps | 298.6 ps |
| clock skew, the largest over every clock, mode and corner | no sign-off bar; the `clk` spread at SS, at most 40 ps, is in the own-check table | 32.0 ps | 32.0 ps | 32.0 ps | 32.6 ps | 24.4 ps | 24.4 ps |
| clock slew at the registers, TT | at most 60 ps | 27.9 ps | 27.9 ps | 27.9 ps | 33.3 ps | 34.2 ps | 34.2 ps |
| port skew at the port registers, the largest over every clock, mode and corner | at most 5 % of the clock's period | 18.4 ps | 18.4 ps | 18.4 ps | 18.1 ps | 13.0 ps | 13.0 ps |
| throughput | one pixel per cycle, no stall | 100.005 %, 0 stalls | 100.005 %, 0 stalls | 100.005 %, 0 stalls | 100.005 %, 0 stalls at 0.909 ns | 100.005 %, 0 stalls | 100.005 %, 0 stalls |
| cells after synthesis, placed | about 27,500 (`pdet6` 25,000) after synthesis | 27,465, 38,413 | 27,435, 38,413 | 27,435, 38,413 | 27,484, 38,427 | 25,309, 34,301 | 25,137, 34,303 |
| standard-cell area, utilization | release 1.4: at most 0.5 % above 1.3's 6,327.2 um2 (grade 6,355.4) | 6,317.1 um2, 54.11 % | 6,317.3 um2, 54.11 % | 6,317.1 um2, 54.11 % | 6,324.2 um2, 54.13 % | 5,679.0 um2, 53.97 % | 5,679.1 um2, 53.97 % |
| power at SS on the workload | release 1.4: not above 1.3's 89.38 mW (grade 97.49 mW) | 89.34 mW; clock 2.85, leakage 2.18 | 89.33 mW; clock 2.85, leakage 2.18 | 89.33 mW; clock 2.85, leakage 2.18 | 97.53 mW, **miss** by 0.04 mW; clock 3.05, leakage 2.22 | 76.43 mW; clock 2.71, leakage 1.87 | 76.43 mW; clock 2.71, leakage 1.87 |
| static IR drop | at most 2 % per rail | 1.466 % | 1.466 % | 1.466 % | 1.606 % | 1.462 % | 1.462 % |
| router DRC, DRC, LVS | clean | 0 router markers; DRC and LVS pass | 0 router markers; DRC and LVS pass | 0 router markers; DRC and LVS pass | 0 router markers; DRC and LVS pass | 0 router markers; DRC and LVS pass | 0 router markers; DRC and LVS pass |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 % | 100 % and 100 %; mutants 96.7 % and 90 % | 100 % and 100 %; mutants 96.7 % and 90 % | 100 % and 100 %; mutants 96.7 % and 90 % | 100 % and 100 %; mutants 96.7 % and 90 % | 100 % and 100 %; mutants 96.7 % and 90 % |

The project's own checks on the same layouts (`flow/check_targets.py` and
`flow/port_delay_check.tcl`, OpenROAD's extraction, SS unless stated):

| target | limit | base | ECO | metal | 1.1 GHz grade | `pdet6` base | `pdet6` ECO |
|---|---|---|---|---|---|---|---|
| `clk` spread at SS, mean latency | at most 40 ps, at most 340 ps | 32.1 ps, 311.1 ps | 32.1 ps, 311.1 ps | 32.1 ps, 311.1 ps | 32.5 ps, 337.7 ps | 24.0 ps, 298.6 ps | 23.9 ps, 298.6 ps |
| SRAM clock pins ahead of their launching registers | 80 +- 10 ps | 72.2 to 84.6 ps | 72.3 to 84.7 ps | 72.2 to 84.6 ps | 71.0 to 84.3 ps | 72.9 to 82.5 ps | 73.0 to 82.5 ps |
| `lite_clk` and `link_clk` spread at SS | no worse than 1.3's 40.6 and 7.9 ps (grade 33.0 and 8.3) | 21.4 and 6.0 ps | 21.4 and 6.0 ps | 21.4 and 6.0 ps | 28.7 and 7.1 ps | 8.8 and 12.9 ps (no target) | 8.7 and 12.9 ps (no target) |
| clock-tree cells within 3 um of where built | every cell | 806, largest move 1.81 um | the same | the same | 759, 1.62 um | 763, 1.31 um | the same |
| port registers at SS, farthest from the mean | 5 % of the period or 30 ps | clk 16.9, lite_clk 14.2, link_clk 3.5 ps | the same | the same | 11.2, 16.9, 5.2 ps | 12.3, 7.0, 9.5 ps | 12.2, 6.9, 9.5 ps |
| hold cells | at most 1,431 (grade 1,280) | 1,180 | 1,182 | 1,180 | 1,278 | 1,302 | 1,304 |
| SLVT share | at most 35 % (grade 8.4 %) | 1.3 % of 38,413 | 1.3 % | 1.3 % | 3.5 % of 38,427 | 0.7 % of 34,301 | 0.7 % |
| functional setup at SS, flow | at least 36.8 ps (grade 37.9, `pdet6` 30) | +39.8 ps | +40.0 ps | +39.8 ps | +39.2 ps | +43.9 ps | +43.9 ps |
| worst slew, flow | at most 300 ps | 260.6 ps | 273.4 ps | 260.6 ps | 243.2 ps | 257.0 ps | 257.0 ps |
| global-route overflow before and after repair | at most 20 tracks | 3 and 2 | the base revision's | the base revision's | 4 and 11 | 1 and 1 | the base revision's |
| 1.0 GHz port delays on the grade (`det_tready`) | met | | | | +3.4 ps | | |
| edge-pair change | at most 200 cells added and moved | | 16 of 200: 14 added by the ECO stage, 2 by its last check; 0 moved | 18 spares, 39 nets routed again; 0 cells added or moved | | | 10 of 200: 8 added by the ECO stage, 2 by its last check; 0 moved |

## What is closed and what is open

One `make signoff` from a clean checkout at commit 6a300de (r34) gives
SIGNOFF PASS, recorded, on the base, ECO and metal revisions, the 1.1 GHz
grade and the derivative's base and ECO revisions, with the `lock` check
judged, and ends with exit 0. The project's own checks pass on every layout
that they ran on: the floorplan, spares and chains, the SLVT share, the hold
cells, setup at SS, the trees as built, latency, spread and SRAM leads,
overflow (on the derivative also the strip's), slew, the port registers'
clocks, the scan shift through every chain, the four-state reset and the
grade's margin against the 1.0 GHz port delays. They ran within the same
`make signoff`. Nothing stands in
`signoff/pending`. No release run (`--release`) was made, and release 1.5 is
not tagged. The RTL change after the freeze is the mend of `det_tvalid`
(r31).

Open and weak points, written down in the run records:

- The grade's workload power is 97.53 mW against release 1.4's target of
  not above 1.3's 97.49 mW, a miss of 0.04 mW.
  The target has no script of its own and stands here, not in
  `signoff/pending`.
- The grade's hold-cell count stands at 1,278 against its limit of 1,280,
  its `det_tready` margin against the 1.0 GHz port delays at +3.4 ps, and
  its mean `clk` latency at 337.7 ps against at most 340 ps.
  They moved by tens of cells and several picoseconds between trial layouts
  of r33 whose trees differed, so a change anywhere upstream of the ECO stage
  can put them over again.
- The ECO stage keeps a clock cell's routed input wire by checking that the
  new master's pin covers the old one's shapes. Sign-off's DRC and LVS judge
  the result; the flow has no check of its own for it.
- In one trial of r33, extracting the clock changes before the repairs made
  the grade's last check add 33 hold cells in shift mode, against none
  without that extraction. The cause was not traced.
- The link does not cross the derivative's partial-score column on M6 over
  the macros alone. No link cell stands in the strip under the column, but
  link nets take some wire through the strip's free tracks. The strip has no
  overflow, which is how the plan judges it; two further trials did not move
  the link off it (r28).
- The base revision's own ECO stage and last check load both corners in one
  session. The ECO revisions' last check reads one corner a session (r29).
- The SRAMs have a typical view only, so power, drop and every path through
  a macro are estimates. Some compare points of the block's RTL match rest
  on random cycles, where the synthesized netlist is proved equal to the RTL
  and the final netlist to the synthesized one; the derivative's RTL match
  is proved in full. The three surviving mutants of the gradient unit
  are proved harmless by the project's own proof, at both offset counts.
- A second placement seed of the base left 16 tracks of overflow after
  repair (r24).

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
there. CI passed in a dry run from a clean clone with an empty HOME in
936 s (15.6 minutes) at commit 6a300de, beside the clean build of r34.
Commits after 6a300de change only documents and run records.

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
