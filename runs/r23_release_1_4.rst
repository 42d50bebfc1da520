r23: the clean build of release 1.4
===================================

All four layouts of this build pass sign-off, and release 1.4 delivers them.
The base revision misses the release's targets on standard-cell area and
power on the workload; r25 traced the cause and tried five changes, and r26
built the best of them, which the metal revision could not route.

A fresh clone at commit 7675464, beside the locked copy of the limits and
testbench, with an empty build folder, ran::

    make handoff eco-equiv metal-equiv THREADS=8
    make -j2 signoff THREADS=8 SIGNOFF_FLAGS="--record -j 7"

The first command built the four layouts, their hand-off views and the ECO
and metal equivalence proofs from 06:44 to 07:04 (20 minutes). The second ran
the recorded sign-off of the four, two at a time, and then the project's own
checks. The release runs followed on the same build at the same commit, with
the command that ``make signoff`` gives each and ``--release`` in place of
``--record``, at most two at a time. Commit 7675464 differs from 2e68b33 only
in the run record r24, so every flow input is that of 2e68b33.

An earlier clean build at 2e68b33, on the machine that this project used
before, gave the same four layouts by hash. Its recorded runs of the base,
ECO and grade passed with the figures below, and so did the ECO revision's
release run. Four sign-off runs at once then took the machine's memory, and
the kernel stopped the metal revision's recorded run and the base revision's
release run before either reached a verdict. The machine was replaced before
the remaining runs, and the build folder was lost with it, so the whole
build and every sign-off run were made again as described above.

The layouts, by their hashes (sha256). The earlier build's began with the same
eight digits:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/final.def``
     - ``a91ad047f012ac195b4a64c5e3342a623e95abf427e623be76b9df89e018482b``
   * - ``build/eco/flow/final.def``
     - ``56e332e40bc081585ef9e232d7708a672e726dafde1a394ccdd8e93c08175b1c``
   * - ``build/metal/flow/final.def``
     - ``df5815786a472e5e73df9894243a813995955860a5dfc8f5fa1ac5710a036a43``
   * - ``build/pdet_1100/flow/final.def``
     - ``71d7047120f87b780edfce2a5ae8fc211a383df15136e10b7a85a412148acc94``

Sign-off
--------

Recorded runs (``make -j2 signoff``), the base and ECO revisions from 07:04
to about 07:26 and the metal revision and the grade from then to 07:49::

    SIGNOFF PASS pdet-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release runs, lock and record judged, the base and ECO revisions from 07:49
to 08:13 and the metal revision and the grade from 08:13 to 08:37::

    SIGNOFF PASS pdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each judged ``lock`` (3 of 3 items) and ``record`` against the recorded file
(21, 22, 25 and 21 items), at commit 7675464 with ``runs/signoff.csv`` as
the recorded runs left it, which was then committed. No other file of the
clone changed, and the four ``final.def`` files kept the hashes above.

The earlier build at 2e68b33 recorded the same figures on the base, ECO and
grade layouts, and its ECO release run passed (30 checks).

Against 1.3 and 1.1
-------------------

Timing is sign-off's, at 1.0 GHz for the base revision and 0.909 ns for the
grade. r20 is the clean build of 1.3 and r15 that of 1.1.

.. list-table::
   :header-rows: 1

   * - item
     - base, 1.1 (r15)
     - base, 1.3 (r20)
     - base, 1.4
     - grade, 1.1 (r15)
     - grade, 1.3 (r20)
     - grade, 1.4
   * - setup, func, SS / TT / FF (ps)
     - +34.3 / +176.8 / +250.8
     - +36.8 / +182.7 / +255.4
     - +39.8 / +183.8 / +254.7
     - +37.0 / +162.9 / +225.0
     - +37.9 / +173.1 / +232.3
     - +41.7 / +175.5 / +227.4
   * - hold, func, SS / TT / FF (ps)
     - +37.6 / +22.4 / +12.8
     - +30.3 / +20.7 / +13.0
     - +26.7 / +18.2 / +11.8
     - +33.4 / +20.6 / +12.0
     - +26.8 / +19.6 / +13.0
     - +29.0 / +19.3 / +13.0
   * - shift, setup at SS / hold at FF (ps)
     - +2,170.4 / +12.8
     - +2,113.5 / +13.0
     - +2,165.4 / +13.0
     - +2,173.4 / +12.1
     - +2,162.6 / +13.0
     - +2,163.5 / +13.1
   * - ``clk`` skew at SS, sign-off (ps)
     - 77.6
     - 60.5
     - 30.6
     - 56.9
     - 47.6
     - 30.2
   * - ``clk`` mean latency at SS, TT, FF (ps)
     - not kept
     - 321.5, 237.2, 189.1
     - 317.9, 234.7, 187.2
     - not kept
     - 323.1, 238.0, 189.8
     - 324.7, 240.8, 193.1
   * - ``lite_clk`` and ``link_clk`` mean latency at SS (ps)
     - not kept
     - 310.7, 266.3
     - 300.8, 261.2
     - not kept
     - 330.4, 230.0
     - 320.5, 240.6
   * - ``lite_clk`` and ``link_clk`` spread at SS (ps, own report)
     - not kept
     - 40.6, 7.9 (r21)
     - 27.7, 6.7
     - not kept
     - 33.0, 8.3 (r21)
     - 27.5, 6.5
   * - port skew, clock slew (ps)
     - not kept
     - 37.3, 46.8
     - 15.3, 30.7
     - not kept
     - 20.9, 46.5
     - 17.8, 31.1
   * - worst slew at SS (ps, limit 320)
     - 289.3
     - 256.6
     - 257.2
     - 318.5
     - 271.8
     - 283.2
   * - standard-cell area (sign-off)
     - 6,336.0 um2
     - 6,327.2 um2
     - 6,396.2 um2, +1.09 %
     - 6,364.2 um2
     - 6,355.4 um2
     - 6,344.2 um2, -0.18 %
   * - placed cells
     - 39,030
     - 38,640
     - 38,917
     - 38,288
     - 38,863
     - 38,636
   * - SLVT share (flow/check_targets.py)
     - 6.0 %
     - 2.1 %
     - 1.8 %
     - 8.4 %
     - 3.4 %
     - 5.3 %
   * - leakage at SS
     - 2.26 mW
     - 2.18 mW
     - 2.19 mW
     - 2.33 mW
     - 2.23 mW
     - 2.28 mW
   * - power on the workload at SS
     - 89.47 mW
     - 89.38 mW
     - 89.49 mW
     - 97.72 mW
     - 97.49 mW
     - 97.57 mW
   * - of it the clock tree
     - not kept
     - 2.98 mW
     - 2.95 mW
     - not kept
     - 3.17 mW
     - 3.14 mW
   * - static drop, VDD
     - 1.466 %
     - 1.466 %
     - 1.466 %
     - 1.606 %
     - 1.607 %
     - 1.606 %
   * - hold cells (of them HB delay cells)
     - 2,166 (2,101)
     - 1,431 (1,348)
     - 1,328 (1,257)
     - 2,288 (2,223)
     - 1,280 (1,211)
     - 1,130 (1,082)
   * - global-route overflow before / after repair (tracks)
     - 5 after
     - 3 / 4
     - 4 / 5
     - not kept
     - 2 / 4
     - 1 / 3
   * - largest tree cell move from its build place (um)
     - not kept
     - 32.9 (r21)
     - 2.54
     - not kept
     - 34.3 (r21)
     - 2.27
   * - SRAM clock leads at SS (ps, goal 80 +- 10)
     - not kept
     - 51.4 to 93.7 (r21)
     - 76.8 to 86.4
     - not kept
     - 58.6 to 88.1 (r21)
     - 75.0 to 87.1

Standard-cell area and power on the workload are over release 1.3's on the
base revision. The route stage's slew repair added 789 buffers on 508 nets
(249 pins over the flow's 290 ps aim on the global routes), where release
1.3's added 340 on 156 nets (113 pins). In 1.3 the tree stage's setup repair
had rebuffered and upsized many drivers to make up for its 54 ps of spread
(446 ``rebuffer`` cells more than placement left), and those drivers also
kept their slews in hand. With the tighter tree, setup at the tree stage
needed no such repair, so the slew repair on the routes did that work with
buffers: 785 more ``load_slew`` cells and 406 fewer ``rebuffer`` cells than
in 1.3. r25 traced this further and tried five changes, and r26 built the
best of them.

The ECO and metal revisions against 1.3 and 1.1 (sign-off; the metal
revision was added in 1.2, so r15 has none):

.. list-table::
   :header-rows: 1

   * - item
     - ECO, 1.1 (r15)
     - ECO, 1.3 (r20)
     - ECO, 1.4
     - metal, 1.3 (r20)
     - metal, 1.4
   * - setup, func, SS / TT / FF (ps)
     - +34.3 / +176.6 / +250.8
     - +36.7 / +182.1 / +255.1
     - +39.8 / +181.7 / +255.3
     - +36.8 / +182.0 / +255.7
     - +39.8 / +181.7 / +254.6
   * - hold, func, SS / TT / FF (ps)
     - +37.6 / +22.4 / +12.8
     - +30.2 / +20.6 / +13.0
     - +26.7 / +18.2 / +11.8
     - +30.1 / +20.6 / +13.0
     - +26.7 / +18.2 / +11.8
   * - shift, setup at SS / hold at FF (ps)
     - +2,170.4 / +12.8
     - +2,114.0 / +13.0
     - +2,165.5 / +13.1
     - +2,114.6 / +13.0
     - +2,165.5 / +13.0
   * - ``clk`` skew at SS (ps)
     - 77.6
     - 59.9
     - 30.6
     - not kept (the base's tree)
     - 30.6
   * - standard-cell area (um2)
     - not kept
     - 6,328.4
     - 6,396.6, +1.08 %
     - 6,327.2
     - 6,396.2, +1.09 %
   * - power on the workload at SS
     - 89.46 mW
     - 89.38 mW
     - 89.49 mW
     - 89.38 mW
     - 89.49 mW
   * - hold cells
     - not kept
     - 1,441
     - 1,330
     - 1,431
     - 1,328
   * - the change: cells added and moved, or nets rerouted
     - 15 of 200
     - 26 of 200
     - 17 of 200
     - 39 nets, 0 cells
     - 40 nets, 0 cells

The trees
---------

Own reports of the final layouts (``clocks_tree_CORNER.txt``, OpenROAD's
extraction, which equals sign-off's):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal
     - grade
   * - tree cells, largest move from the tree stage (um)
     - 830, 2.54
     - 830, 2.54
     - 830, 2.54
     - 753, 2.27
   * - ``clk`` at SS: mean, earliest, latest register (ps)
     - 317.8, 307.9, 338.5
     - 317.8
     - 317.8
     - 324.6, 310.3, 340.4
   * - ``clk`` spread at SS (ps, target 40)
     - 30.6
     - 30.5
     - 30.6
     - 30.1
   * - ``lite_clk`` and ``link_clk`` spread at SS (ps)
     - 27.7, 6.7
     - 27.6, 6.7
     - 27.7, 6.7
     - 27.5, 6.5
   * - SRAM clock leads at SS (ps, goal 80 +- 10)
     - 76.8 to 86.4
     - 76.8 to 86.5
     - 70.0 to 86.4
     - 75.0 to 87.1

The latest subtree of ``clk`` is bank 2's capture gate, 13.6 ps above the
mean at SS, and the earliest the configuration slots' gates, on the
``lite_clk`` side of the core (294.0 to 306.3 ps). The metal revision's
``u_partial0`` lead of 70.0 ps lies on the edge of its band as the
report's one decimal gives it. The macro's feed net
(``u_partial0_clock_feed12118``) has the base revision's wiring in the
metal DEF, but its extracted capacitance rose from 21.2 to 24.4 fF, and the
pin's clock arrives 6.9 ps later (241.8 against 234.9 ps), so the metal
revision's new wires run beside it. The target holds, with nothing to spare.

Gated subtrees of ``clk`` on the base revision, register clock arrival in ps
at SS (mean, min, max, registers) and the mean at FF::

    gate                                          regs SS mean  SS min  SS max FF mean
    g_bank[0].u_wport.u_capture_gate.u_icg         256   318.1   313.6   324.4   185.2
    g_bank[1].u_wport.u_capture_gate.u_icg         256   319.0   314.9   327.4   186.5
    g_bank[2].u_wport.u_capture_gate.u_icg         256   331.4   327.5   338.5   195.0
    g_bank[3].u_wport.u_capture_gate.u_icg         256   317.3   314.6   322.5   185.3
    g_bank[4].u_wport.u_capture_gate.u_icg         256   318.9   315.8   322.0   186.3
    g_bank[5].u_wport.u_capture_gate.u_icg         256   323.7   319.9   328.8   188.0
    g_bank[6].u_wport.u_capture_gate.u_icg         256   322.2   320.8   322.9   192.2
    g_bank[7].u_wport.u_capture_gate.u_icg         256   312.9   312.2   313.6   181.6
    u_accumulate.u_partial_gate.u_icg              512   314.6   309.0   319.4   185.5
    u_accumulate.u_segment_gate.u_icg              448   312.6   310.3   317.3   184.4
    u_accumulate.u_send_gate.u_icg                  90   319.0   314.9   323.7   191.2
    u_accumulate.u_total_gate.u_icg                512   311.3   308.1   315.0   183.8
    u_config.g_slot[0].u_gate.u_icg                 32   301.9   298.6   307.5   175.8
    u_config.g_slot[1].u_gate.u_icg                 32   302.6   298.7   308.4   177.4
    u_config.g_slot[2].u_gate.u_icg                 32   306.3   301.9   316.2   179.3
    u_config.g_slot[3].u_gate.u_icg                 32   304.7   300.5   311.4   178.6
    u_config.g_slot[4].u_gate.u_icg                 32   300.5   298.4   308.1   173.8
    u_config.g_slot[5].u_gate.u_icg                 32   299.1   296.7   305.7   173.2
    u_config.g_slot[6].u_gate.u_icg                 32   294.0   288.5   302.7   172.5
    u_config.g_slot[7].u_gate.u_icg                 32   297.9   296.4   300.8   172.8
    u_gradient.u_word_gate.u_icg                   128   327.9   324.5   329.2   189.5
    u_lane_sum.u_lane_gate.u_icg                   380   318.7   311.8   330.1   184.7
    u_lane_sum.u_side_gate.u_icg                   732   318.8   312.2   331.0   185.0
    u_stream_in.u_beat0_gate.u_icg                  75   321.2   320.5   321.8   188.6
    u_stream_in.u_beat1_gate.u_icg                  75   322.6   321.9   323.2   188.6
    u_stream_out.g_entry[0].u_entry_gate.u_icg      54   321.5   320.2   322.6   192.1
    u_stream_out.g_entry[10].u_entry_gate.u_icg     54   319.8   311.6   323.1   189.8
    u_stream_out.g_entry[11].u_entry_gate.u_icg     54   316.0   313.5   317.9   190.0
    u_stream_out.g_entry[12].u_entry_gate.u_icg     54   320.5   319.5   321.3   191.8
    u_stream_out.g_entry[13].u_entry_gate.u_icg     54   314.1   312.4   315.1   188.6
    u_stream_out.g_entry[14].u_entry_gate.u_icg     54   318.1   315.8   320.4   191.0
    u_stream_out.g_entry[1].u_entry_gate.u_icg      54   315.7   308.8   319.5   189.3
    u_stream_out.g_entry[2].u_entry_gate.u_icg      54   322.4   321.2   323.4   191.8
    u_stream_out.g_entry[3].u_entry_gate.u_icg      54   317.1   309.0   319.3   189.8
    u_stream_out.g_entry[4].u_entry_gate.u_icg      54   322.0   320.7   322.7   192.3
    u_stream_out.g_entry[5].u_entry_gate.u_icg      54   321.5   320.0   323.5   192.0
    u_stream_out.g_entry[6].u_entry_gate.u_icg      54   320.5   317.1   323.3   191.2
    u_stream_out.g_entry[7].u_entry_gate.u_icg      54   320.1   317.9   321.3   191.3
    u_stream_out.g_entry[8].u_entry_gate.u_icg      54   313.5   311.2   315.6   188.5
    u_stream_out.g_entry[9].u_entry_gate.u_icg      54   313.8   312.5   314.7   188.3
    u_stream_out.u_head_gate.u_icg                  54   312.2   310.4   313.7   187.7
    u_window.g_beat[0].u_beat_gate.u_icg            51   315.0   312.0   318.1   185.0
    u_window.g_beat[1].u_beat_gate.u_icg            51   314.8   311.0   318.6   184.9
    u_window.g_beat[2].u_beat_gate.u_icg            51   318.1   315.8   321.3   192.7
    u_window.g_beat[3].u_beat_gate.u_icg            51   313.6   309.7   318.7   184.2
    u_window.g_beat[4].u_beat_gate.u_icg            51   313.9   310.9   317.0   184.4
    u_window.g_beat[5].u_beat_gate.u_icg            51   317.8   314.5   319.7   186.3
    u_window.g_beat[6].u_beat_gate.u_icg            51   314.0   309.2   317.2   184.4
    u_window.g_beat[7].u_beat_gate.u_icg            51   317.7   315.6   319.4   186.2
    u_window.g_row[0].u_row_gate.u_icg              18   310.0   309.2   310.5   187.1
    u_window.g_row[1].u_row_gate.u_icg              18   309.1   308.3   309.6   186.7
    u_window.g_row[2].u_row_gate.u_icg              18   314.1   313.8   314.6   188.6
    u_window.g_row[3].u_row_gate.u_icg              18   313.0   312.7   313.3   188.0
    u_window.g_row[4].u_row_gate.u_icg              18   311.7   311.2   312.2   186.8
    u_window.g_row[5].u_row_gate.u_icg              18   311.4   310.5   311.8   186.8
    u_window.g_row[6].u_row_gate.u_icg              18   314.6   314.2   315.2   188.9
    u_window.g_row[7].u_row_gate.u_icg              18   311.7   310.6   312.2   187.1
    u_window.u_read_gate.u_icg                     256   311.5   310.0   314.7   186.4
    u_window.u_slot_gate.u_icg                     176   315.2   314.0   316.0   188.4

Hold cells by class and step
----------------------------

``make hold-report`` on the base layout, functional mode (OpenROAD's
extraction)::

    class                            buffers endpoints  below  per end   FF bef   FF aft   SS bef   SS aft
    scan-in paths                        418       416    385      1.1    -14.2     17.2     -7.4     47.9
    macro input pins                       1         1      0        -     21.7     56.8    114.5    197.8
    link inputs                          580       577    553      1.0    -16.9     13.0    -14.7     43.4
    stream and configuration inputs      174       273    253      0.7    -37.2     14.4    -58.1     47.4
    clk to lite_clk and back              19        17     16      1.2    -20.2     13.4     -6.3     67.6
    other                                136       136     92      1.5     -2.9     27.8     13.2     79.6
    total                               1328      1420   1299      1.0    -37.2     13.0    -58.1     43.4

By step (base): 4 at placement, 61 in the tree stage's setup repair and
1,026 in its hold repair, 6 and 27 at global route, 192 and 6 in the ECO
stage's functional and shift hold repair, and 6 in the last check. The scan
class holds 418 cells against 397 in 1.3, so the tighter tree did not
shorten the scan hops across clock gates (R33); 274 of them come from the
tree stage's hold repair.

``make grade-hold-report`` on the grade::

    class                            buffers endpoints  below  per end   FF bef   FF aft   SS bef   SS aft
    scan-in paths                        333       333    293      1.1    -10.7     21.5     -6.4     59.2
    macro input pins                       0         0      0        -        -        -        -        -
    link inputs                          564       536    530      1.1     -8.6     13.0     -8.8     34.6
    stream and configuration inputs      164       282    260      0.6    -34.3     14.8    -41.1     51.0
    clk to lite_clk and back              15        14     13      1.2    -21.4     26.5     16.5     98.4
    other                                 54        54     46      1.2     -2.8     27.0      9.9     73.9
    total                               1130      1219   1142      1.0    -34.3     13.0    -41.1     34.6

The hold report loads both corners in one session, so its port figures
count from one reference register for both. Sign-off, and the flow's last
report, which reads one corner a session, give 11.8 ps at FF on
``cfg_arvalid`` of the base revision, where this report gives 14.4 ps for
the class.

Worst paths
-----------

``make worst-paths`` on the base revision (ps; skew is the capture clock's
arrival less the launch clock's)::

         slack  edges   skew  CRPR   SRAM   cell   wire  setup uncert   port     sum levels     um  start  end
     1    39.8 1000.0  -46.4  16.5    0.0  867.4    9.5   23.3  30.0    0.0    39.8    25     53  u_accumulate.hs_data[16]$_DFF_P_/QN  u_window.g_beat[5].second[15]$_DFF_P_/D
     2    41.2 1000.0  -48.4  10.4    0.0  842.7   16.6   31.4  30.0    0.0    41.2    21     52  g_bank[1].u_wport.capture[2]$_DFF_P_/QN  u_lane_sum.west_sum[9]$_DFF_P_/D
     3    41.8 1000.0  -45.7  10.4    0.0  870.6    5.9   16.4  30.0    0.0    41.8    28     29  u_lane_sum.ls_x[0]$_DFF_P_/QN  u_accumulate.segment[153]$_DFF_P_/D

The worst setup path of 1.3 carried 88.6 ps of skew against it; the worst of
1.4 carries 46.4 ps, of which the common part of the tree gives back 16.5.
The five worst paths all lose 45 to 49 ps to skew, so the spread that is
left still costs setup margin, but no longer decides which bank sets it.
No hold delay cell lies on a path with less than 100 ps of setup slack at SS
(1,257 cells).

``make grade-worst-paths``::

         slack  edges   skew  CRPR   SRAM   cell   wire  setup uncert   port     sum levels     um  start  end
     1    41.7  909.0  -47.0   0.0    0.0  702.4   40.2   17.7  60.0    0.0    41.7    15     98  u_config.request_slot[0]$_DFFE_PP_/QN  u_config.seq_result[30]$_DFFE_PP_/D
     2    44.0  909.0  -55.0  10.3    0.0  745.1   17.7   27.5  30.0    0.0    44.0    19     10  g_bank[5].u_wport.capture[57]$_DFF_P_/QN  u_lane_sum.west_sum[86]$_DFF_P_/D
     3    49.2  909.0  -51.5  39.7    0.0  789.4    5.0   23.6  30.0    0.0    49.2    19     42  u_window.judge_slot[0]$_DFFE_PP_/QN  u_window.det_valid$_DFF_P_/D

The grade's worst path runs from ``lite_clk`` to ``clk`` in the configuration
block, with the 60 ps uncertainty of that crossing.

The ECO and metal revisions
---------------------------

The ECO stage on the base revision's routed database (``eco_edge.txt``)::

    cells added    15
    cells removed  14
    cells resized  0
    cells moved    0
    added + moved  15 of 200
    frozen         14 macro, 1441 pin, 830 clock, 2 grid; 0 changed

Its last check added 2 hold cells in shift mode, so sign-off counts 17 of
200 (``eco_cells_added_moved``); the touched paths keep +43.0 ps of setup
at SS and +18.8 ps of hold at FF. The metal revision (``metal.txt``)::

    spares used NAND2x1 5, NOR2x1 2, INVx1 7, AOI21x1 0, OAI21x1 0, XOR2x1 0, BUFx2 3
    nets rerouted  40, 1164.3 um of new wire
    changed layers M1 M2 M3 M4 M5 M6 M7 and V1 V2 V3 V4 V5 V6: 13 masks
    layers held    V7 M8 V8 M9 V9 Pad

Sign-off's frozen check gives 0 changes on ports, pins, pin order, outline,
clock tree, placement, base layers and V7 to Pad, and cells added, removed,
moved and resized are all 0. The touched paths, before and after
(``metal_timing_before.txt``, ``metal_timing_after.txt``, ps)::

    paths            corner check  before  after
    changed inputs   slow  setup    249.7   91.4
    changed inputs   slow  hold      77.9  120.1
    changed inputs   fast  setup    606.6  535.6
    changed inputs   fast  hold      29.8   51.5
    bank access      slow  setup    596.1  589.1
    bank access      fast  hold     126.7  131.2

Every changed net's slew at SS lies at or under 194.3 ps (``net6001``,
``metal_slews.txt``, 40 nets). Both revisions were proved equal to the
patched RTL and synthesis (``make eco-equiv metal-equiv``) in the first
command.

The 1.0 GHz port delays on the grade (R15)
------------------------------------------

``flow/port_delay_check.tcl`` times each grade layout at 0.909 ns on its final
extraction with the requirements' 450, 400 and 900 ps in place of the
grade's budgets, on the reference registers that the grade's constraints
take. It ran in ``make grade-own-checks``. It was seen to fail once, on the
working build of r22 whose grade layout has this layout's hash, with the
pixel input delay raised to 470 ps (``PDET_PORT_DELAYS="stream_in 470"``):
``det_tready`` read -4.4 ps and make stopped. Worst setup slack at SS on the
clean build::

    clk 909 ps, lite_clk 1818 ps, link_clk 1250 ps; stream_in 450 ps, stream_out 400 ps, config 900 ps
    port group           slack (ps)  worst port
    pixel inputs              +60.6  pix_tlast
    detection inputs          +15.6  det_tready
    stream outputs           +125.4  pix_tready
    AXI4-Lite inputs          +23.7  cfg_awaddr[11]
    AXI4-Lite outputs        +463.1  cfg_rdata[29]
    link inputs              +313.8  link_rst_n
    link outputs             +389.5  link_out_data[17]

In r20 the AXI4-Lite inputs read +128.2 ps and ``det_tready`` +8.5 ps. Why
the AXI4-Lite inputs' margin fell to +23.7 ps on this layout was not traced;
it stays positive, and the check holds it on every grade layout.

Own checks
----------

``make signoff`` ran the project's own checks on the four final layouts
after the recorded runs (07:49 to 07:54), and every one passed:

- the floorplan, spare and scan check, with its self-tests, on each layout,
  and the metal revision's spare use against its own list;
- ``flow/check_targets.py`` on each: threshold share (SLVT 1.8 % on the
  1.0 GHz revisions, 5.3 % on the grade), hold cells, setup, tree, latency,
  overflow and slew, with the check's self-test, which fails each new item
  on its own bad case in ``tests/cases/targets_bad``;
- the port-register clock check (``clocks_ports.txt``) on each;
- the scan shift simulation through all eight chains of each final netlist,
  after its self-test, in which a copy with two chains crossed fails on those
  two alone;
- the four-state reset check on the RTL and each final netlist (4,505
  samples, no unknown control output), after its self-test, in which a copy
  without the ``det_tvalid`` reset fails;
- the grade's 1.0 GHz port-delay check above.

``make hold-report``, ``make worst-paths``, ``make grade-hold-report`` and
``make grade-worst-paths`` ran on the clean build beside the recorded runs
(07:04 to 07:06), and the clock reports of all four at 07:10. ``make
picture route-picture clock-picture metal-picture grade-route-picture`` drew
the pictures in ``runs/`` from this build (07:56 to 07:58), each equal by hash
to the one drawn from the earlier build.

Not run
-------

- No fix was tried in this build for the two misses (standard-cell area
  and power on the workload); r25 and r26 record the attempts after it.
- Neither the ECO stage's repairs nor the hold report read one corner a
  session, so they still take one reference register for both corners.
- The flow's slew report and sign-off disagree on the grade's scan input
  ``u_accumulate.done_level[5]`` (145 ps in the flow's session, 283.2 ps at
  sign-off), although both read the same parasitics of that net (identical
  SPEF sections, 33.0 fF). The net runs 146 um on M7 from the ``scan_in[5]``
  buffer at the south edge. The layout tool gave 144.9 ps with each of the
  delay calculators it takes (dmp_ceff_elmore, dmp_ceff_two_pole, arnoldi,
  prima), so it likely leaves out the slew that the wire's resistance adds
  at the far pin; this was not proved.
- Useful skew, any RTL change, and sign-off with the 1.0 GHz port delays on
  the grade were not tried. The gate-level simulation of the grade is
  sign-off's gatesim alone.
- The SRAMs have a typical view only, so power, drop and every path through
  a macro are estimates.
