r09: hold repair at its causes, and the clean build of the base revision
========================================================================

r08 signed off with 8,695 hold buffers in 45,233 placed cells, a fifth of the
layout. This run finds which endpoints they serve, removes the two causes
that account for most of them, and rebuilds the base revision from a fresh
clone with an empty build folder. The RTL is unchanged (frozen at 6212fed).
The outline is now fixed in the floorplan stage at the frozen figures (core
283.932 x 189.270 um, die 288.252 x 194.400 um), and the specification's die
area goal holds it.

Hold buffers by endpoint class
------------------------------

``flow/hold_report.tcl`` follows each hold buffer of a final layout to the
endpoints it reaches and classes them. "Before" is the same layout timed
with every hold buffer taken out, on the extracted wires (nets that lost a
buffer estimated from the placement). "Below" counts endpoints under the
12 ps margin before repair at FF or SS, and "per end" divides the buffers by
them. Functional mode, slack in ps:

.. list-table::
   :header-rows: 1

   * - class
     - r08 buffers / endpoints / below / per end
     - r08 FF before, after
     - r09 buffers / endpoints / below / per end
     - r09 FF before, after
   * - scan-in paths
     - 6,249 / 4,360 / 2,785 / 2.2
     - -32.5, +15.4
     - 591 / 555 / 331 / 1.8
     - -31.3, +24.8
   * - link inputs
     - 912 / 577 / 541 / 1.7
     - -9.1, +11.8
     - 595 / 577 / 538 / 1.1
     - -11.1, +20.0
   * - stream and configuration inputs
     - 566 / 332 / 267 / 2.1
     - -42.5, +22.4
     - 333 / 337 / 269 / 1.2
     - -38.8, +27.7
   * - clk to lite_clk and back
     - 56 / 99 / 48 / 1.2
     - -13.7, +22.4
     - 35 / 98 / 51 / 0.7
     - -14.4, +27.7
   * - macro input pins
     - 53 / 40 / 5 / 10.6
     - +3.6, +33.3
     - 37 / 37 / 5 / 7.4
     - +6.7, +36.9
   * - other
     - 859 / 910 / 53 / 16.2
     - -15.1, +25.8
     - 575 / 726 / 48 / 12.0
     - -14.3, +26.0
   * - total
     - 8,695 / 6,183 / 3,632 / 2.4
     - -42.5, +11.8
     - 2,166 / 2,250 / 1,201 / 1.8
     - -38.8, +20.0

Scan-in paths took 72 % of the buffers. Neighbours of a chain sat 2 to 4 um
apart and their clock arrivals differed by 0.0 ps on average, so neither
placement nor skew was the cause. The cause was the chain order: the
placement walk of the stitching stage crossed from one clock leaf to another
5,654 times (5,823 in r08), and a shift path between leaves shares only the
trunk of its two clock paths. It then gets about 8 ps of the derate's
pessimism back, against about 29 ps on one leaf, while its data path is a
clock-to-QN of 27 to 50 ps. ``flow/scan_order.tcl`` now regroups each run of
one domain within a chain by clock leaf once the tree is built, nearest leaf
first. 778 leaf changes remain, the chain wiring is 20,856 um instead of
24,840 um, and chain membership, lengths and lockup latches are unchanged.

The dont-use list of ``flow/setup.tcl`` now gives its reasons. It barred the
delay cells HB1xp67 to HB4xp67 through its ``xp`` pattern. Freed for every
repair, the delay cells gave little, because hold repair chose HB1xp67, whose
delay at FF (10 ps) is that of a BUFx2. Hold repair now inserts only HB3xp67
and HB4xp67 (21 and 28 ps at FF for about the area of a BUFx2), which every
other repair leaves alone. The router left no marker with them, and DRC of
the GDS passes.

Trials, each a whole layout in a scratch folder of its own with the
functional hold count after the ECO stage:

.. list-table::
   :header-rows: 1

   * - trial
     - hold cells
     - placed cells with taps
     - note
   * - r08 (BUFx2 and BUFx4 only)
     - 8,695
     - 45,233
     -
   * - HB1xp67 to HB4xp67 free for all repair
     - 8,594 (7,623 HB1xp67)
     - 41,234
     - repair picks the smallest delay cell
   * - HB3xp67 and HB4xp67 free, buffers too
     - 7,789
     - 40,750
     - repair still takes BUFx2 first
   * - hold repair with HB3xp67 and HB4xp67 only
     - 6,459
     - 39,432
     - two slew misses after the ECO stage, shift mode
   * - the same, chains regrouped by leaf in the walk's order
     - 2,530
     - 35,456
     - 554 ps slew where a delay cell drove a 100 um scan hop between leaves
   * - the same, nearest leaf first
     - 2,718
     - 36,108
     - clean
   * - r09: delay cells for hold repair only
     - 2,166
     - 35,556
     - clean

Two classes keep more than two buffers for each endpoint below the margin:
macro input pins (7.4) and other (12.0). Both are small, and most of their
endpoints meet the margin on the final wires without the buffers (37 of
37 and 678 of 726). The buffers were inserted at the clock tree stage, on
wires estimated from the placement and with the macros' early clocks as then
built, where more endpoints missed. Which stage added each of them was not
traced. The link inputs need their buffer by construction: the minimum
input delay of 0 counts from the register nearest the mean clock arrival,
and the capturing flop clocks up to 16 ps later with no common path.

Delay cells are slow at SS, three to four times their delay at FF, and a
path that needs hold delay and is also long now pays more setup for it. The
worst setup at SS fell from +57.0 to +34.3 ps.

Worst paths
-----------

From ``flow/worst_paths.tcl`` (``reports/worst_paths.txt``), on the final
layout and its extracted wires, functional mode, the worst path of each bus.
Skew is the capture clock's arrival less the launch clock's, CRPR the
pessimism given back; the split adds up to the slack. All in ps.

.. list-table::
   :header-rows: 1

   * - setup at SS
     - slack
     - skew + CRPR
     - cells / wire
     - port
     - path
   * - 1
     - 26.6
     - -52.7 + 17.5
     - 881.4 / 9.5
     -
     - ``u_accumulate.done_row[0]`` to ``total[366]``, 29 levels
   * - 2
     - 33.4
     - -52.2
     - 412.2 / 1.8
     - 452.8
     - ``pix_tvalid`` to ``u_stream_in.fill_q[0]``, 7 levels
   * - 3
     - 34.2
     - -55.4
     - 388.1 / 12.7
     - 453.6
     - ``det_tready`` to ``u_stream_out.head[10]``, 12 levels
   * - 4
     - 36.1
     - -41.5 + 36.2
     - 907.9 / 4.4
     -
     - ``u_window.judge_slot[2]`` to ``det_valid``, 18 levels
   * - 5
     - 39.9
     - -49.1 + 17.5
     - 868.1 / 8.2
     -
     - ``u_lane_sum.ls_x[1]`` to ``u_accumulate.segment[223]``, 26 levels

No SRAM starts any of them: the worst path from a weight bank's read data
has over 600 ps to spare. What limits them, and what would buy the next
50 ps:

1. The accumulator's total is a ripple-carry sum (14 full adders take most
   of the 881 ps), launched from the latest clock leaf into a register behind
   a clock gate that arrives 53 ps earlier, and one HB3xp67 on the path costs
   87 ps at SS. SLVT on the path's cells measured +158 ps on the r08 layout
   (SLVT is 8 % of cells against a limit of 35 %).
2. The pixel stream's 450 ps input budget, 52 ps of skew to the gated
   capture register, and two HB3xp67 hold cells (173 ps at SS) on a path that
   needs them only at FF. A shorter delay cell on the second one, or SLVT on
   the two logic cells, gives the 50 ps.
3. ``det_tready`` passes the port buffer and two inverters to the FIFO's
   select logic, 12 levels inside the 450 ps port budget, with 52 ps of skew
   to the gated head register. 105 ps of its cells are RVT. A register stage
   on ``det_tready`` in ``pdet_stream_out`` (an RTL change) would buy far
   more than 50 ps, SLVT on the RVT cells perhaps half of it (not measured).
4. The window's judge compares the 22-bit score with the threshold as a
   chain of 14 OA332 and AO332 gates, 473 ps of them RVT. SLVT on that chain
   is the first step (not measured).
5. The lane sum into the segment adder, eight ripple full adders and an
   XOR, 295 ps of them RVT: as path 1.

The five worst hold paths at FF are scan hops of 1 to 2 um, at +13.0 to
+14.2 ps, between flops on different leaves of one clock gate, where the
pessimism given back (17 to 29 ps) nearly covers the skew. Each is one
clock-to-QN (about 31 ps) and no buffer, so they stand just above the 12 ps
margin, which is where repair leaves them.

Weak points
-----------

The three surviving mutants of ``pdet_gradient`` are now proved to change no
output of the block (``tests/gradient_proof``, ``make gradient-proof``, in
``make test``). No port stimulus that the interface allows can expose them,
because each changes only bytes or accesses of a gradient-row macro that no
legal stream reads back. An equivalence proof at the module's ports cannot
hold, since the macro write data really differ. The write side is proved
equal at the macro pins but for those bytes and accesses, and on the read
side a taint on them is proved never to reach a valid label, an enabled pair
or an enabled bank address, for every stream of equal-length rows up to
1920 x 1080 (k-induction at depth 12 with stated invariants, and a two-copy
proof that the taint rules match the RTL). Each proof also runs on a bad
input that must fail, and does. The proof assumes the bench's SRAM behaviour
and clock gates as enables with ``scan_en`` at 0.

The ``rtl`` check of sign-off rested 103 of 32,526 compare points on random
cycles in r08, and rests 108 in r09. All are bits of one register group
(``points.txt`` of the check; its other lines are the ten low bits of
``u_gradient.s5_ax_scaled`` and ``s5_ay_scaled``, which synthesis drops
because the compare never reads them, and the lockup latch of chain 6):

.. list-table::
   :header-rows: 1

   * - group
     - points in r09
     - why the proof does not close
   * - ``u_lane_sum.west_sum[*]``
     - 108 of 352, in 29 of the 32 lanes (bit 8 in 29 lanes, bit 9 in 22,
       bit 10 in 21, bit 7 in 13, bit 6 in 12, bit 5 in 9, bit 4 in 2)
     - the next state is an 11-bit sum of six sign-extended 8-bit
       captures, added as a chain in the RTL and built by synthesis as a
       carry-save tree of 35 to 38 full adders for an upper bit; the
       check's SAT sweep stops at its conflict limit on these bits, while
       the same tree closes in the other lanes, so they sit at that limit

The registers are not retimed or merged, and the equivalence tool proves the
whole final netlist equal to the RTL (``make equiv`` on the placed netlist,
and ``tools/equiv.py`` on the routed one, EQUIVALENT).

Sign-off of the clean build
---------------------------

A first clean build, from a fresh clone at commit 49f5549, built both
revisions identically (the same ``final.def`` hashes as below) but failed its
sign-off, on two faults of the configuration and the Makefile. Asked for
``--record`` and ``--release`` together, sign-off refused with "CI and
releases compare figures with the record; write it in a run of your own".
Run again with ``--record`` alone, the base revision failed ``crossings``::

    FAIL  crossings    4 of 5 items passed, 126 s
        fail unlisted/func: 3065 crossings with no [[crossing]] entry: u_config.acknowledge (clk) to u_config.state[2] (lite_clk), ...
        note: if clk and lite_clk keep a fixed phase, say so: related_clocks = [["clk", "lite_clk"]]

The key ``related_clocks`` had come to stand after the new ``[vars]`` table of
``signoff/pdet.toml``, so TOML read it as an entry of that table. It now
stands before the table (commit afc583c), and ``crossings`` passed on the same
layout in a run of its own (5 of 5) before the build was repeated. That run
was stopped there, and the whole build was made again from a new clone.

A fresh clone at commit afc583c with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` in 66 minutes: 13 to
build both revisions to GDS and hand-off views, with the ECO's equivalence
proofs, 24 for the whole sign-off of the base revision, 24 for the ECO
revision's (r10) and 5 for the project's own checks on both. The base
layout's ``final.def`` is identical, by its hash, to that of the build in
which the hold and path reports above were made. The base run gave::

    PASS  slack        36 of 36 items passed, 498 s
    PASS  clocks       22 of 22 items passed, 1208 s
    PASS  mutants      2 of 2 items passed, 1423 s
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   lock         (no locked copy beside the clone, nothing compared)
    SIGNOFF PASS pdet-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The line for ``lock`` is given here in short. The clone stood apart from the
locked copy of the limits and testbench, so ``lock`` had nothing to compare
there. ``record`` is not judged in a run that records. Both are
judged in the release run of the same build (r10). The die-area goal reads
56,036 um2 against 56,030 to 56,040.

.. list-table::
   :header-rows: 1

   * - item
     - r08
     - r09
   * - setup, func, SS / TT / FF (ps)
     - +57.0 / +204.3 / +266.6
     - +34.3 / +176.8 / +250.8
   * - hold, func, SS / TT / FF (ps)
     - +31.3 / +16.7 / +7.8
     - +37.6 / +22.4 / +12.8
   * - shift, setup at SS / hold at FF (ps)
     - +2,175.5 / +11.6
     - +2,170.4 / +12.8
   * - hold buffers and delay cells
     - 8,695
     - 2,166
   * - placed cells (sign-off), cell area, utilization
     - 45,233, 6,873.6 um2, 55.15 %
     - 39,030, 6,336.0 um2, 54.15 %
   * - SLVT share of cells
     - 8.1 %
     - 6.0 %
   * - power at SS on the workload
     - 90.26 mW
     - 89.47 mW
   * - static drop, VDD / VSS
     - 1.466 % / 1.081 %
     - 1.466 % / 1.081 %
   * - clock slew, skew (ps)
     - 44.8, 77.2
     - 43.6, 77.6
   * - worst slew at SS
     - 313.5 ps
     - 289.3 ps
   * - global route overflow after repair, router markers
     - 2, 0
     - 5, 0
   * - rtl compare points on random cycles
     - 103
     - 108

The project's own checks passed on the final layout: the floorplan and scan
check, the SLVT share (6.0 % of 39,030 cells), scan shift through all eight
chains (1,153 to 1,203 flops, 4.34 %), the four-state reset check on the RTL
and the final netlist, and the port-register clocks at SS (clk 314.4 ps mean
and 6.9 ps from it, lite_clk 329.3 and 15.5, link_clk 227.6 and 5.7) and FF
(185.8 and 4.7, 191.5 and 17.6, 137.0 and 4.2). Each ran first on its own bad
case and failed there.

Nothing is pending. Not done: the hold buffers of the macro and other classes
were not traced to the stage that added them.
