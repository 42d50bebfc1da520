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

Figures are from the runs in `runs/`: placement at commit 175c6f9 (r03),
the bench at 03a2628 (r04) and the routed layout at f933659 (r05), each named
in its row. Placement timing uses ideal clocks; routed timing is sign-off's,
with extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| setup, functional mode | met at SS, TT and FF | +74.3 / +206.1 / +275.2 ps after routing | r05 |
| setup after placement | clk, lite_clk, link_clk | +58.6, +217.1, +376.4 ps | r03 |
| hold, functional mode | met at every corner | +11.9 / +8.3 / +1.7 ps at SS / TT / FF | r05 |
| hold, shift mode | met at every corner | +9.5 ps after the ECO stage | r06 |
| clock tree | slew at most 60 ps, port registers near the mean | 38.1 ps slew, 23.3 ps port skew, 46.0 ps skew | r05 |
| SRAM clock offset | about 80 ps early at SS | 49 to 79 ps at SS, 14 to 48 ps at FF | r05 |
| throughput | one pixel per cycle, no stall | pixel_rate_pct 100, row_stall_cycles 0 | bench, test=workload |
| size | about 48,000 cells after scan insertion | 27,523 cells after synthesis, 35,093 standard cells after placement repair (taps aside) | r03 |
| SRAMs | 12 (10 to 14 accepted) | 14, with eight offsets | r01 |
| SLVT share | at most 35 % of cells | 5.5 % of 35,093 cells after placement (flow/check_targets.py) | r03 |
| outline | 3:2, 52 % starting utilization | 283.932 x 189.270 um, 51.99 % | r03 |
| static IR drop | at most 2 % per rail | 1.19 % VDD, 1.11 % VSS, estimate at placement | r03 |
| router DRC | clean | 9 markers at abutted weight-bank edges | r06 |
| slew and port buffers | within limits, a buffer at each port | 36 pins of the scan_en tree over 0.32 ns (worst 369 ps); port buffers pass | r06 |
| DRC, LVS | clean | both pass (SRAMs as black boxes) | r06 |
| power, static drop on the routed grid | within 2 % | not run | |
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

The layout is routed and merged to GDS (r05). Functional setup and hold are
met at every corner by sign-off's timing on the extracted layout.

DRC and LVS pass and shift-mode hold is met after the ECO stage (r06).

Open: the 9 router markers at the abutted bank edges, the slew misses on the
scan_en tree, power and static drop on the routed grid, the whole sign-off run with its record, the RTL freeze, and
the ECO revision. Every open check is listed in `signoff/pending` with its
reason and figure. The design is not signed off.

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
