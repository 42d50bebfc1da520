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

![placed layout, run r03](runs/pdet_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Targets and results

Figures are from the runs in `runs/` at commit 175c6f9, except where a row
names another. Placement timing uses ideal clocks, before the clock tree.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | WNS +58.6 ps, TNS 0 after placement | r03 |
| configuration clock | 500 MHz | WNS +217.1 ps after placement | r03 |
| link clock | 800 MHz | WNS +376.4 ps after placement | r03 |
| hold at SS and FF | met | not run (no clock tree yet) | |
| throughput | one pixel per cycle, no stall | pixel_rate_pct 100, row_stall_cycles 0 | bench, test=workload |
| size | about 48,000 cells after scan insertion | 27,523 cells after synthesis, 35,093 standard cells after placement repair (taps aside) | r03 |
| SRAMs | 12 (10 to 14 accepted) | 14, with eight offsets | r01 |
| SLVT share | at most 35 % of cells | 5.5 % of 35,093 cells after placement (flow/check_targets.py) | r03 |
| outline | 3:2, 52 % starting utilization | 283.932 x 189.270 um, 51.99 % | r03 |
| static IR drop | at most 2 % per rail | 1.19 % VDD, 1.11 % VSS, estimate at placement | r03 |
| DRC, LVS, antennas | clean | not run (no routing yet) | |
| equivalence | placed netlist equal to the RTL | proved | r03 |
| scan | eight chains, equal within 5 % | 1,153 to 1,203 flops, 4.3 %, every chain shifts its pattern (make scan-sim) | r03 |
| reset | no control output unknown after reset | none over 4,505 cycles, RTL and placed netlist (make xprop) | r03 |
| coverage and mutants | 90 % lines and branches; 85 % and 70 % of mutants | 100 % and 100 %; 93.3 % and 90 % | r04 |
| edge-pair ECO | at most 200 cells, equivalent, signed off | not started | |

## What is closed and what is open

Closed at this commit: the specification, interface and review documents, the
reference model and its cases, the RTL of every unit at full size, the
testbench (eleven runs, all passing), constraints for both modes, synthesis, and
the layout flow through placement with scan stitching, which meets the
placement timing targets on every clock and passes the floorplan check, the
equivalence proof and sign-off's early run.

Open: the clock tree, routing, extraction, the GDS, the full sign-off run and
the ECO revision. Every check that cannot pass yet is listed in
`signoff/pending` with its reason. The design is not signed off.

The cell count stays under the planned 48,000 even at the largest offset count
that the specification accepts; the specification says why, and no logic was
added to reach a size.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's own checks and the case check, sign-off's lock, design,
bench, coverage and mutant checks, synthesis, the layout flow through
placement, the floorplan and scan check, the threshold-share check, the
equivalence proof of the placed netlist, sign-off's early run on the placed
DEF, the scan shift simulation through all eight chains and the four-state
reset check. Each project check runs first on its own bad case and must fail
there. `make place` stops after placement, and `make picture`
draws the layout. `build/` holds every result and can be a link to a cache
folder.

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
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout stages, floorplan check and picture |
| `tools/` | synthesis script and the tool commands |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and review |
| `runs/` | run table, run records and the layout picture |
