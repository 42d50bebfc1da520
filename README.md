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

![placed layout, run r07](runs/pdet_place.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Targets and results

Every figure below is from the final layout of run r08
(`runs/r08_hold_margin.rst`): the r07 layout (`runs/r07_full_signoff.rst`)
with 12 ps of hold margin added by the ECO stage at commit 01a4bd4. Timing is
sign-off's, with extracted parasitics and 5 % OCV. Figures that rest on the
SRAMs' typical-only views are estimates.

| target | specification | measured (r08) |
|---|---|---|
| setup, functional mode | met at SS, TT and FF | +57.0 / +204.3 / +266.6 ps |
| hold, functional mode | met at every corner | +31.3 / +16.7 / +7.8 ps at SS / TT / FF |
| setup and hold, shift mode | met at every corner | +2,175.5 ps at SS, +11.6 ps at FF |
| TNS | 0 | 0 in both modes |
| clock tree | slew at most 60 ps, port registers near the mean | 44.8 ps slew, 77.2 ps skew; port skew 11.3 ps of 50 (clk, func, SS), 53.3 ps of 250 in shift |
| port registers, own script | within 5 % of the period or 30 ps of the mean | SS: clk 311.1 ps mean, 6.8 ps off; lite_clk 328.9, 19.2; link_clk 228.0, 4.9 |
| SRAM clock offset | about 80 ps early at SS | 57 to 87 ps at SS, 14 to 51 ps at FF (r07 tree) |
| throughput | one pixel per cycle, no stall | bench_pixel_rate_pct 100.005, bench_row_stall_cycles 0 |
| size | about 48,000 cells after scan insertion | 27,450 cells after synthesis (9,571 flops), 45,233 placed with taps |
| SRAMs | 12 (10 to 14 accepted) | 14, with eight offsets |
| SLVT share | at most 35 % of cells | 8.1 % of 45,233 (flow/check_targets.py) |
| outline | 3:2, 52 % starting utilization | core 283.932 x 189.270 um, die 288.252 x 194.400 um, 51.96 % |
| global route | no overflow | 2 tracks after repair (r07) |
| router DRC | clean | 0 markers |
| slew and capacitance | within limits | 0 over, worst 313.5 ps of 320 at SS |
| DRC, LVS | clean | pass (SRAMs as black boxes, no SRAM layout on this machine) |
| antenna | clean | not applicable, ASAP7 has no antenna rules |
| power | | 90.26 mW at SS on the workload, about 73 mW of it the SRAMs' stated power |
| static IR drop | at most 2 % per rail | 1.466 % VDD, 1.081 % VSS |
| equivalence | final netlist equal to the RTL | proved against synthesis; RTL match with 103 of 32,526 points by random cycles |
| scan | eight chains, equal within 5 % | 1,153 to 1,203 flops (4.34 %), every chain of the final netlist shifts its pattern (make scan-sim) |
| reset | no control output unknown after reset | none over 4,505 cycles, RTL and final netlist (make xprop) |
| coverage and mutants | 90 % lines and branches | 100 % and 100 %; mutants 96.7 % and 90 % |
| edge-pair ECO | at most 200 cells, equivalent, signed off | not started |

## What is closed and what is open

The base revision is closed: the whole sign-off run on the r08 layout gives
SIGNOFF PASS, and the project's own checks pass. Its RTL is frozen at commit
6212fed, with the outline above, as `doc/specification.rst` (section RTL
freeze) records. No item is pending.

Open: the edge-pair ECO revision and its own sign-off configuration. Weak
points, written down in the run records: three mutants in the gradient unit
survive and are argued, not proved, to change no output; 103 compare points of
the RTL match rest on random cycles; the hold margin took about ten buffers an
endpoint because the library's delay cells are barred.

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
draws the layout. `make signoff` rebuilds everything to the GDS and the
hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC and
pin order in `build/handoff`), runs the whole sign-off and then the
project's own checks on the final layout, clock skew and insertion at the
port registers among them (`make check-clocks`). `build/` holds every result and can be a link to a cache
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
