r20: the clean build of release 1.3
===================================

A fresh clone at commit fa78522, beside the locked copy of the limits and
testbench, with an empty build folder, ran::

    make handoff eco-equiv metal-equiv THREADS=8
    make -j2 signoff THREADS=8 SIGNOFF_FLAGS="--record -j 7"

The first command built the four layouts, their hand-off views and the ECO
and metal equivalence proofs from 23:28 to 23:53 (25 minutes, on a machine
that also ran a CI dry run). The second ran the base revision's and the ECO
revision's recorded sign-off side by side. The base revision passed. The ECO
revision failed one check, with one pin over the slew limit::

    FAIL  electrical   11 of 13 items passed, 539 s
            fail slew/func/SS: 1 pins over; worst u_pairs.enable_q[6]$_DFF_P_/D 0.353 ns (at most 0.32)

The ECO stage had repaired setup and hold on the touched paths but not slew,
and the new AND5x1 that drives ``enable_q[6]``, east of both east bank
columns, drove its wire beyond the limit. make then ran the metal revision's
recorded sign-off, which passed, and stopped before the grade's.

The fix (commits 40943f6 and c5c8450) repairs slew on the ECO's touched nets
to the flow's 290 ps, and then runs the base revision's last check without
its threshold swaps (``flow/eco_check.tcl``), because the slew buffer moved
the register that the port budgets of ``lite_clk`` refer to, and the
AXI4-Lite inputs read +7.5 ps of hold at FF in a trial (partial sign-off run,
slack and electrical), +13.0 ps after the check. Neither commit changes an
input of the base revision's, the metal revision's or the grade's stages.
The clone was brought up to c5c8450 and ``make handoff eco-equiv metal-equiv``
rebuilt the ECO revision alone (01:03 to 01:09); the other three layouts kept
the hashes below. The grade's recorded run and the ECO revision's then ran
side by side with the commands that ``make signoff`` gives them.

Sign-off
--------

Recorded runs::

    SIGNOFF PASS pdet-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release runs, lock and record judged::

    SIGNOFF PASS pdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each judged ``lock`` (3 of 3 items) and ``record`` against the recorded file
(21, 22, 25 and 21 items). The base revision's ran from 01:32 to 02:10, the
metal revision's and the grade's from 01:37 to 02:17 and the ECO revision's
from 02:07 to 02:50, at commit c5c8450 with ``runs/signoff.csv`` as the
recorded runs left it, which was then committed (f246fdb). No other file of
the clone changed, and the four ``final.def`` files kept the hashes below.

The layouts, by their hashes (sha256):

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/final.def``
     - ``6f470b60964e24522407948e4bd10a7ef0eb8071cc0d3e2338d44cbc1e69c750``
   * - ``build/eco/flow/final.def``
     - ``c39a0d70af298f729168c60986116bf180e9db467a835be9ae8decface41a3fa``
   * - ``build/metal/flow/final.def``
     - ``d3daebd046f38ee739b22f50323b952f779d07440884d0c64a3c837c9fab4c71``
   * - ``build/pdet_1100/flow/final.def``
     - ``828c950a16eb2b8288fbd600459e79aa335f68885af4340f619024a860417211``

Against 1.2 and 1.1
-------------------

Timing is sign-off's, at 1.0 GHz for the base revision and 0.909 ns for the
grade. r18 is the clean build of 1.2 and r15 that of 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - base, 1.1 (r15)
     - base, 1.2 (r18)
     - base, 1.3
     - grade, 1.1 (r15)
     - grade, 1.2 (r18)
     - grade, 1.3
   * - setup, func, SS / TT / FF (ps)
     - +34.3 / +176.8 / +250.8
     - +17.0 / +185.5 / +261.0
     - +36.8 / +182.7 / +255.4
     - +37.0 / +162.9 / +225.0
     - +27.0 / +171.9 / +230.2
     - +37.9 / +173.1 / +232.3
   * - hold, func, SS / TT / FF (ps)
     - +37.6 / +22.4 / +12.8
     - +30.9 / +16.4 / +7.6
     - +30.3 / +20.7 / +13.0
     - +33.4 / +20.6 / +12.0
     - +31.6 / +19.7 / +11.2
     - +26.8 / +19.6 / +13.0
   * - shift, setup at SS / hold at SS, TT, FF (ps)
     - +2,170.4 / FF +12.8
     - +2,195.3 / +30.9, +20.1, +11.3
     - +2,113.5 / +30.3, +20.7, +13.0
     - +2,173.4 / FF +12.1
     - +2,175.0 / +31.6, +19.7, +11.7
     - +2,162.6 / +21.1, +19.6, +13.0
   * - worst slew at SS (ps, limit 320)
     - 289.3
     - 316.2
     - 256.6
     - 318.5
     - 316.8
     - 271.8
   * - placed cells
     - 39,030
     - 40,291
     - 38,640
     - 38,288
     - 40,677
     - 38,863
   * - standard-cell area, utilization
     - 6,336.0 um2, 54.15 %
     - 6,447.1 um2, 54.35 %
     - 6,326.5 um2, 54.13 %
     - 6,364.2 um2, 54.20 %
     - 6,508.0 um2, 54.47 %
     - 6,355.4 um2, 54.18 %
   * - SLVT share (flow/check_targets.py)
     - 6.0 %
     - 5.8 %
     - 2.1 % of 38,640
     - 8.4 %
     - 10.7 %
     - 3.4 % of 38,863
   * - leakage at SS
     - 2.26 mW
     - 2.26 mW
     - 2.18 mW
     - 2.33 mW
     - 2.41 mW
     - 2.23 mW
   * - power on the workload at SS
     - 89.47 mW
     - 89.62 mW
     - 89.38 mW
     - 97.72 mW
     - 97.85 mW
     - 97.49 mW
   * - of it: clock tree, registers, combinational, SRAMs (mW)
     - not kept
     - 3.04, 7.44, 5.91, 73.24
     - 2.99, 7.43, 5.73, 73.24
     - not kept
     - 3.18, 7.98, 6.31, 80.39
     - 3.17, 7.98, 5.95, 80.38
   * - static drop, VDD / VSS
     - 1.466 % / 1.081 %
     - 1.466 % / 1.081 %
     - 1.466 % / 1.081 %
     - 1.606 % / 1.185 %
     - 1.606 % / 1.185 %
     - 1.607 % / 1.185 %
   * - clock tree slew, skew (ps)
     - 43.6, 77.6
     - 44.8, 96.9
     - 46.8, 60.5
     - 46.7, 56.9
     - 48.8, 44.4
     - 46.5, 47.6
   * - scan chains (flops)
     - 1,153 to 1,203 (4.34 %)
     - 1,156 to 1,205 (4.24 %)
     - 1,155 to 1,205 (4.33 %)
     - 1,153 to 1,203 (4.34 %)
     - 1,155 to 1,205 (4.33 %)
     - 1,155 to 1,205 (4.33 %)
   * - spare groups, cells, flops
     - none
     - 37, 463, 19
     - 37, 463, 19
     - none
     - 36, 450, 18
     - 36, 449, 17
   * - hold cells (of them HB delay cells)
     - 2,166 (2,101)
     - 2,885 (2,812)
     - 1,431 (1,348)
     - 2,288 (2,223)
     - 3,357 (3,321)
     - 1,280 (1,211)
   * - global-route overflow before / after repair (tracks)
     - 5 after (1.1 rebuilt)
     - 2 / 30
     - 3 / 4
     - not kept
     - 0 / 3
     - 2 / 4

The power breakdown groups sign-off's figures: the clock tree, the registers
(sequential), the combinational cells and the SRAMs' stated power. The hold
and repair cells are part of the combinational figure. Summed from sign-off's
power of each instance (``power/instances.tsv``) by the names that the
flow's repairs give, the hold cells take 0.114 mW on the base revision
(0.183 mW in r18) and 0.104 mW on the grade (0.198 mW), and the repair
buffers (``rebuffer``, ``load_slew``) 3.19 mW (3.22 mW) and 3.17 mW
(3.34 mW). r15 kept no such file.

Hold cells by class and step
----------------------------

``make hold-report`` on the clean build's base layout, functional mode,
against the same report on the 1.1 layout (rebuilt from ef5c4cc, same hash
as r15) and on 1.2 (r18). "Below" counts the ends under the margin without
their cells, on the wires that the report read: the router's extraction for
1.1 and 1.2 (margin 12 ps), OpenROAD's for 1.3 (margin 13 ps).

.. list-table::
   :header-rows: 1

   * - class
     - 1.1: cells, ends below
     - 1.2: cells
     - 1.3: cells, ends below
   * - scan-in paths
     - 591, 331 of 555
     - 547
     - 397, 356 of 388
   * - macro input pins
     - 37, 5 of 37
     - 116
     - 38, 23 of 39
   * - link inputs
     - 595, 538 of 577
     - 618
     - 588, 544 of 577
   * - stream and configuration inputs
     - 333, 269 of 337
     - 308
     - 204, 267 of 301
   * - ``clk`` to ``lite_clk`` and back
     - 35, 51 of 98
     - 35
     - 13, 37 of 61
   * - other
     - 575, 48 of 726
     - 1,261
     - 191, 171 of 191
   * - total
     - 2,166
     - 2,885
     - 1,431, 1,372 of 1,517

By the step that added them (base revision; the grade in brackets)::

    class                                 place   cts_set  cts_hold    rt_set   rt_hold eco_f_set  eco_func eco_shift  checks
    scan-in paths                            0        10       254         4        13         0       108         8       0
    macro input pins                         0         0        20         0         2         0        16         0       0
    link inputs                              0        53       490         0         0         0        45         0       0
    stream and configuration inputs          4         4       151         6        31         0         8         0       0
    clk to lite_clk and back                 0         0        11         0         0         0         2         0       0
    other                                    0         0       157         2         5         0        27         0       0
    total                                    4        67      1083        12        51         0       206         8       0
    grade total                            (1)      (35)     (976)      (33)      (55)       (0)     (174)       (6)      (0)

The tree stage's hold repair, on placement estimates, puts three quarters
of them, 596 on ends that missed only at FF and 477 at both corners; the ECO
stage adds 206 on OpenROAD's extraction of the routed layout. The last check
(``eco_setup.tcl``) swapped 1,248 cells from SLVT to LVT on the base revision
and 1,866 on the grade, and mended no end on either. No hold delay cell of the
base revision stands on a path with less than 50 ps of setup slack at SS
(``make worst-paths``: 15 of 1,348 under 100 ps).

Worst paths
-----------

``make worst-paths`` on the base revision::

    setup at SS, slack = edges + skew + CRPR - setup - uncertainty - port - SRAM - cell - wire
         slack  edges   skew  CRPR   SRAM   cell   wire  setup uncert   port     sum levels     um  start  end
     1    37.0 1000.0  -88.6  10.5    0.0  808.3   14.8   31.8  30.0    0.0    37.0    20     30  g_bank[5].u_wport.capture[112]$_DFF_P_/QN  u_lane_sum.west_sum[163]$_DFF_P_/D
     2    38.6 1000.0  -45.7   0.0    0.0  782.0   56.4   17.3  60.0    0.0    38.6    14     97  u_config.request_slot[2]$_DFFE_PP_/QN  u_config.seq_result[9]$_DFFE_PP_/D
    hold at FF, slack = SRAM + cell + wire + port - edges - skew + CRPR - hold - uncertainty
     1    13.0    0.0   24.3  19.6    0.0   32.4    0.1    6.7   8.0    0.0    13.0     1      4  u_lane_sum.west_sum[111]$_DFF_P_/QN  u_lane_sum.west_sum[334]$_DFF_P_/SI

and on the grade (``make grade-worst-paths``)::

     1    37.7  909.0  -52.9  10.1    0.0  771.0    9.7   17.8  30.0    0.0    37.7    22     85  u_lane_sum.west_sum[319]$_DFF_P_/QN  u_lane_sum.ls_sum[328]$_DFF_P_/D

The worst setup path of the base revision starts at a capture register of
bank 5, whose tree arrives late (run r19): 88.6 ps of skew.

The ECO and metal revisions
---------------------------

The ECO revision added 16 cells and removed 14 in its own stage, with one
resize and one slew buffer among them, and its last check added 10 delay
cells at the AXI4-Lite inputs: 26 added and 0 moved, 26 of 200 in sign-off's goal, with 14 removed. The metal revision's stage bound
the change to 14 gates and 3 buffers of the spares, rerouted 39 nets with
1,024.8 um of new wire, changed 13 masks (M1 to M7, V1 to V6) and held V7
and up. On its changed register inputs setup was +110.7 ps at SS and hold
+46.9 ps at FF, and its changed nets' worst slew 250.2 ps
(``metal_tap2``). Sign-off's frozen check found no change in 13 items, and
its goals read 0 cells added, removed, moved and resized.

The 1.0 GHz port delays on the grade (R15)
------------------------------------------

The grade's final layout was timed at 0.909 ns on its final extraction with
a scratch copy of the functional constraints whose 1100 row held the
requirements' 450, 400 and 900 ps in place of the grade's 410, 365 and
820 ps, by a one-off query in the layout tool (not kept in the repository).
Worst setup slack at SS:

.. list-table::
   :header-rows: 1

   * - ports
     - grade's budgets
     - 1.0 GHz delays
     - 1.0 GHz delays, r13
   * - pixel inputs
     - +94.4
     - +54.4
     - +2.8
   * - detection inputs (``det_tready``)
     - +48.5
     - +8.5
     - +4.8
   * - AXI4-Lite inputs
     - +208.2
     - +128.2
     - -4.7
   * - stream outputs
     - +115.6
     - +80.6
     - +112.5 or more
   * - AXI4-Lite outputs
     - +533.3
     - +453.3
     - +112.5 or more

So the grade's layout of 1.3 meets the 1.0 GHz delays on every port.
Sign-off was not run with them.

Own checks
----------

``make own-checks own-checks-eco own-checks-metal grade-own-checks`` ran on
the clean build at c5c8450 after the recorded runs (make had stopped before
them at the ECO revision's failure), with exit 0:

.. list-table::
   :header-rows: 1

   * - check
     - base, ECO and metal
     - grade
   * - floorplan, spares and scan
     - passed: chains of 1,155 to 1,205 flops (4.33 %); 37 groups, 463
       cells, 19 flops, each on its zone's clock (``clk`` 15, ``link_clk``
       2, ``lite_clk`` 2) and every group of the spare stage's list present
     - passed: 36 groups, 449 cells, 17 flops (``clk`` 15, ``link_clk`` 2)
   * - SLVT share, hold cells
     - 2.1 %; 1,431 (ECO 1,441, metal 1,431), at most 2,166
     - 3.4 %, at most 8.4 %; 1,280, at most 2,288
   * - overflow, slew (the base revision's and the grade's own reports)
     - 4 tracks after repair; 239.4 ps in the flow
     - 4 tracks; 254.6 ps in the flow
   * - port-register clocks at SS
     - ``clk`` 324.4 ps mean, 14.9 ps off (50 allowed); ``lite_clk`` 310.8,
       25.3; ``link_clk`` 266.3, 4.4
     - ``clk`` 329.2, 16.9 (45.5); ``lite_clk`` 330.4, 20.9; ``link_clk``
       230.1, 4.7
   * - scan shift
     - PASS on all eight chains of each, after the broken copy failed
     - PASS
   * - four-state reset
     - PASS on the RTL and each final netlist, no unknown control output
       over 4,505 ``clk`` samples
     - PASS

Not run
-------

A second placement seed; the whole recorded sign-off of the base and metal
revisions at the final commit (they ran at fa78522, and their layouts kept
their hashes); gate-level simulation beyond sign-off's.
