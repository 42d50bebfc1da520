r18: the clean build of release 1.2
===================================

A fresh clone at commit b792f49, beside the locked copy of the limits and
testbench, with an empty build folder, ran::

    make handoff eco-equiv metal-equiv THREADS=8
    make -j2 signoff THREADS=8 SIGNOFF_FLAGS="--record -j 7"

from 18:56:32 to 20:17:33 (81 minutes), both exit 0. The first command built
the base revision, the ECO and metal revisions and the 1.1 GHz grade to GDS
with their hand-off views and proved the ECO and metal netlists equal to the
patched RTL and to the patched synthesis (19 minutes). The second found them
up to date, ran the four recorded sign-off runs two at a time (32 and 30
minutes a pair) and then the own checks. Only ``runs/signoff.csv`` changed in
the clone: the rows of the three layouts that changed were written again, and
the metal revision's 23 figures added. The file was committed (df98f2c), the
clone brought up to that commit, and the release runs followed on the same
build, two at a time.

Sign-off
--------

Recorded runs::

    SIGNOFF PASS pdet-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release runs, lock and record judged::

    SIGNOFF PASS pdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each judged ``lock`` (3 of 3 items) and ``record`` against the committed file
(21, 22, 25 and 21 items). The base and ECO release runs ran side by side from
20:17:59 to 20:42:31, then the metal revision's and the grade's until
21:04:17. No file of the clone changed, and the four ``final.def`` files kept
the hashes below.

The metal revision's frozen check compared 13 items with the base revision's
final layout and found no change: ports, pins, pin order, outline, clock tree,
placement, base layers, and the layers V7, M8, V8, M9, V9 and Pad. Its goals
read ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0 and
``cells_resized`` 0, with 40 nets rerouted. The ECO revision added 15 cells
and removed 15, 15 of 200, with 66 nets rerouted.

The layouts, by their hashes (sha256), the same in the clone and in the
working build:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/final.def``
     - ``2d2cbcd30e7c9b1a8b74f7d3481620508ff0ed21a2610030bdda0d776629462e``
   * - ``build/eco/flow/final.def``
     - ``39cf4685c7dc523ea3e7bf669a7802f860e7e4fbea6c1e5d11b41be0edd8975e``
   * - ``build/metal/flow/final.def``
     - ``e1f2246efe17dc8ad349581a67f750ced2469bd52e2044b41ed4b48d1e5f7b4d``
   * - ``build/pdet_1100/flow/final.def``
     - ``57ee5a16ef13858de6362cfdc17bf78ca7e0b388f45b7ea5510fef3e6ea5e5cd``

Against the 1.1 layouts
-----------------------

The base revision and the grade, against the same revisions of release 1.1
(r15, whose base layout is that of r09). Timing is sign-off's, at 1.0 GHz for
the base revision and 0.909 ns for the grade.

.. list-table::
   :header-rows: 1

   * - item
     - base, 1.1 (r15)
     - base, 1.2
     - grade, 1.1 (r15)
     - grade, 1.2
   * - setup, func, SS / TT / FF (ps)
     - +34.3 / +176.8 / +250.8
     - +17.0 / +185.5 / +261.0
     - +37.0 / +162.9 / +225.0
     - +27.0 / +171.9 / +230.2
   * - hold, func, SS / TT / FF (ps)
     - +37.6 / +22.4 / +12.8
     - +30.9 / +16.4 / +7.6
     - +33.4 / +20.6 / +12.0
     - +31.6 / +19.7 / +11.2
   * - shift, setup at SS / hold at FF (ps)
     - +2,170.4 / +12.8
     - +2,195.3 / +11.3
     - +2,173.4 / +12.1
     - +2,175.0 / +11.7
   * - worst slew at SS (ps, limit 320)
     - 289.3
     - 316.2
     - 318.5
     - 316.8
   * - placed cells
     - 39,030
     - 40,291
     - 38,288
     - 40,677
   * - spare groups, cells, flops
     - none
     - 37, 463, 19
     - none
     - 36, 450, 18
   * - standard-cell area, utilization
     - 6,336.0 um2, 54.15 %
     - 6,447.1 um2, 54.35 %
     - 6,364.2 um2, 54.20 %
     - 6,508.0 um2, 54.47 %
   * - SLVT share
     - 6.0 %
     - 5.8 % of 40,291
     - 8.4 %
     - 10.7 % of 40,677
   * - leakage at SS, power on the workload at SS
     - 2.26 mW, 89.47 mW
     - 2.26 mW, 89.62 mW
     - 2.33 mW, 97.72 mW
     - 2.41 mW, 97.85 mW
   * - static drop, VDD / VSS
     - 1.466 % / 1.081 %
     - 1.466 % / 1.081 %
     - 1.606 % / 1.185 %
     - 1.606 % / 1.185 %
   * - scan chains (flops)
     - 1,153 to 1,203 (4.34 %)
     - 1,156 to 1,205 (4.24 %)
     - 1,153 to 1,203 (4.34 %)
     - 1,155 to 1,205 (4.33 %)
   * - hold cells (of them HB delay cells)
     - 2,166 (2,101)
     - 2,885 (2,812)
     - 2,288 (2,223)
     - 3,357 (3,321)
   * - clock tree slew, skew (ps)
     - 43.6, 77.6
     - 44.8, 96.9
     - 46.7, 56.9
     - 48.8, 44.4

The spares take 0.76 % of the base revision's standard-cell area (44.1 um2)
and 0.73 % of the grade's (42.8 um2). Utilization rose by 0.20 and 0.27
points, more than the spares alone, because repair and hold cells also grew.
The grade's worst slew fell from 318.5 to 316.8 ps. The base revision's rose
from 289.3 to 316.2 ps, on a repair buffer (``rebuffer2600``).

Setup fell by 17.3 ps on the base revision and by 10.0 ps on the grade. In
both, the worst path runs through an accumulator's adder chain into a
register that the shift mode's hold repair had given a delay cell (r16 and
the commit that added ``flow/eco_setup.tcl``). Before that stage, sign-off
read +2.1 ps on the base revision and -3.5 ps on the grade. The stage found 5
and 1 ends under 10 ps on the final wires and mended them with 16 and 2
changed cells. A setup margin of 20 ps for the base revision's hold repair,
as the grade has, was tried first and left the layout identical by hash: the
delay cells come from the shift mode's repair, where setup has 5 ns to spare.
The worst functional hold at FF fell from 12.8 to 7.6 ps on
the base revision, on the input ``link_in_data[364]``: the flow repairs to
12 ps on its own extraction, and sign-off's reads up to 5 ps less on the link
inputs, as in r08.

The hold cells grew by 719 on the base revision and by 1,069 on the grade.
``make hold-report`` on the base layout (run in the working build, whose
``final.def`` has the same hash) puts the growth in two classes against r09:
"other" went from 575 buffers to 1,261, on accumulator, bank-capture,
window and stream-out registers whose endpoints mostly meet the 12 ps margin
without them on the final wires (55 of 1,512 ends below it), and macro input
pins from 37 to 116. Which stage placed them, and whether the spare flops'
chain positions play a part, was not traced. Scan-in paths (547) and the
inputs (618 and 308) took about what they took in r09.

Hand-off and own checks
-----------------------

Each of ``build/handoff/base``, ``eco``, ``metal`` and ``pdet_1100`` holds
the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone constraints
of both modes read back alone at every corner, pin order and the spare map
(``pdet_spares.tsv``: 463 cells in 37 groups, 450 in 36 for the grade), and
``metal`` also the record of its changed layers. Every pin order file passed
against its own LEF after its three bad copies had failed, and the grade's
also against the base revision's LEF. The metal revision's spare map lists
its 17 used spares as used.

The own checks, on each final layout:

.. list-table::
   :header-rows: 1

   * - check
     - base, ECO and metal
     - grade
   * - floorplan, spares and scan
     - passed: chains of 1,156 to 1,205 flops (4.24 %); 37 groups, 463
       cells, 19 flops, by zone 4 in the front end, 6 in field A, 7 in
       field B, 6 in the window zone and 14 under the macro columns; the
       metal revision with its 17 used spares listed
     - passed: 1,155 to 1,205 (4.33 %); 36 groups, 450 cells, 18 flops
   * - SLVT share
     - 5.8 % of 40,291 cells
     - 10.7 % of 40,677
   * - port-register clocks at SS
     - ``clk`` 303.7 ps mean, 11.5 ps off (50 allowed); ``lite_clk`` 304.2,
       16.9 (20.5 on the metal revision); ``link_clk`` 249.6, 4.3
     - ``clk`` 323.3, 17.5 (45.5); ``lite_clk`` 309.9, 17.1; ``link_clk``
       242.4, 6.4
   * - scan shift
     - PASS on all eight chains of each, after the broken copy failed
     - PASS
   * - four-state reset
     - PASS on the RTL and each final netlist, no unknown control output
       over 4,505 ``clk`` samples
     - PASS

The metal revision
------------------

The metal stage in the clean build gave the figures of r17's last run: 14
gates and 3 buffers from spares, 40 nets rerouted with 854.6 um of new wire
and no router violation, 13 masks changed (M1 to M7, V1 to V6), and every
layer from V7 up held. On the changed register inputs setup went from
+181.1 to +96.2 ps at SS and hold from +33.3 to +46.3 ps at FF; the bank
access cycle kept +650.1 ps and its one gate. Sign-off's electrical check
found no changed net over its limits; the worst slew of a changed net in the
stage's own report is 193.0 ps.

The stage's timing of the touched paths, before
(``reports/metal_timing_before.txt``)::

    paths            corner check  slack (ps)  cells  worst end
    changed inputs   slow  setup      181.1      9  u_pairs.enable_q[6]$_DFF_P_/D
    changed inputs   slow  hold        81.3      1  u_pairs.enable_q[4]$_DFF_P_/D
    changed inputs   fast  setup      585.9     11  u_pairs.enable_q[6]$_DFF_P_/D
    changed inputs   fast  hold        33.3      1  u_pairs.enable_q[4]$_DFF_P_/D
    tapped nets      slow  setup      181.1      9  u_pairs.enable_q[6]$_DFF_P_/D
    tapped nets      slow  hold        81.3      1  u_pairs.enable_q[4]$_DFF_P_/D
    tapped nets      fast  setup      585.9     11  u_pairs.enable_q[6]$_DFF_P_/D
    tapped nets      fast  hold        33.3      1  u_pairs.enable_q[4]$_DFF_P_/D
    bank access      slow  setup      650.1      1  g_bank[0].u_wport.capture[161]$_DFF_P_/D
    bank access      slow  hold        35.0      1  g_bank[5].u_wport.capture[105]$_DFF_P_/D
    bank access      fast  setup      693.3      1  g_bank[0].u_wport.capture[162]$_DFF_P_/D
    bank access      fast  hold        96.8      1  g_bank[5].u_wport.capture[105]$_DFF_P_/D

and after (``reports/metal_timing_after.txt``)::

    paths            corner check  slack (ps)  cells  worst end
    changed inputs   slow  setup       96.2      9  u_pairs.enable_q[6]$_DFF_P_/D
    changed inputs   slow  hold       107.2      3  u_pairs.enable_q[4]$_DFF_P_/D
    changed inputs   fast  setup      539.3     11  u_pairs.enable_q[5]$_DFF_P_/D
    changed inputs   fast  hold        46.3      3  u_pairs.enable_q[4]$_DFF_P_/D
    tapped nets      slow  setup       96.2      9  u_pairs.enable_q[6]$_DFF_P_/D
    tapped nets      slow  hold       107.2      3  u_pairs.enable_q[4]$_DFF_P_/D
    tapped nets      fast  setup      539.3     11  u_pairs.enable_q[5]$_DFF_P_/D
    tapped nets      fast  hold        46.3      3  u_pairs.enable_q[4]$_DFF_P_/D
    bank access      slow  setup      650.1      1  g_bank[0].u_wport.capture[161]$_DFF_P_/D
    bank access      slow  hold        35.0      1  g_bank[5].u_wport.capture[105]$_DFF_P_/D
    bank access      fast  setup      693.0      1  g_bank[0].u_wport.capture[162]$_DFF_P_/D
    bank access      fast  hold        96.8      1  g_bank[5].u_wport.capture[105]$_DFF_P_/D

The worst slew at SS of every changed net (``reports/metal_slews.txt``;
limit 320 ps)::

    net                           slew (ps)   pins
    _18914_                           181.1      3
    _31840_                           132.6      2
    _31842_                            27.2      2
    _31843_                            21.9      2
    _31845_                            22.6      2
    _31846_                            89.3      2
    _31849_                            36.5      2
    metal_net0                         82.9      2
    metal_net1                         38.2      2
    metal_net10                        36.9      2
    metal_net11                        29.5      2
    metal_net12                        34.4      2
    metal_net13                        41.8      2
    metal_net2                         52.0      2
    metal_net3                         41.3      2
    metal_net4                         45.6      2
    metal_net5                         23.2      2
    metal_net6                         35.4      2
    metal_net7                         22.5      2
    metal_net8                         46.6      2
    metal_net9                         28.0      2
    metal_tap0                         95.9      2
    metal_tap1                        193.0      2
    metal_tap2                        105.8      2
    net12850                          142.5     12
    net12851                          113.3      5
    net13800                           53.7      4
    net14176                          108.9      5
    net14506                          102.4      2
    net719                            183.6     15
    spare26_low                         1.2     13
    spare27_low                         1.4     12
    spare30_high                        0.7      4
    spare30_low                         3.4      9
    spare31_high                        0.6      4
    spare31_low                         1.9     10
    spare34_high                        0.7      6
    spare34_low                         1.2     13
    spare36_high                        0.8      6
    spare36_low                         1.1     13

Not run, and weak points
------------------------

The spare check's channel rule was seen to work only on made-up boxes, since
this floorplan has no gap under 10 um between macro halos. The check holds
each spare flop to an ungated clock port, but not to its zone's clock. A
deleted group is caught by the gap it leaves in the numbering, so the loss of
the last group would pass unless the 40 um reach rule trips. The farthest
free point lies 37.7 um from a group on the final base layout (37.8 um on the
grade's), in the south-west corner, where legalization moved the nearest
group out of the link stage's region.

``make worst-paths`` was not run, and ``make hold-report`` only on the
working build, as above. A gate-level simulation beyond sign-off's gatesim was not run. The
routing of the metal revision's changed nets was not tried with a spare mix
other than the plan's.
