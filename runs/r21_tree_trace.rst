r21: trace of the clock trees of release 1.3
============================================

The clock trees of the clean build of release 1.3 (r20, commit c5c8450) were
traced on the base layout and on the 1.1 GHz grade before the flow was
changed. The tree stage was run again in scratch from each ``5_place.odb``
with the stage's own script of v1.3, with the tree cells written out after the
builder, after the SRAM feed step and after the first legalization. The rebuild
equals the real stage: the builder's summaries, the 931 and 934 port buffers,
the four and five ``lite_clk`` root delay cells, the 14 SRAM offsets and the
first legalization's displacement (22,294.9 and 22,135.1 um) are those of
``cts.log``, and the 830 and 788 tree cells carry the names and masters of
``6_cts.def``.

Timing on the final layouts was read in sessions of one corner each, with
sign-off's libraries, layout and extraction. These agree with sign-off's
record within 0.3 ps (``clk`` spread at SS 60.49 against 60.48 ps on the
base and 47.52 against 47.57 ps on the grade). Tree cells are the clock
buffers, the clock gates, the SRAM clock pairs and the ``lite_clk`` root delay
cells; a walk of the clock networks from the three ports finds no other cell.

Where the tree cells go
-----------------------

The builder places tree cells inside the placement regions and relocates every
clock gate that belongs to no group: 51 of the 59, 50 of them by more than
10 um. The eight configuration gates of ``lite_clk`` go about 100 um east into
``bank_ports_6_7``, and ``u_lane_sum.u_side_gate`` 76 um (148.5 um on the
grade) into ``bank_ports_3_4_5``. Only the eight capture gates are group
members, and they stay.

.. list-table:: Base, moves from where the tree was built (Manhattan, um)
   :header-rows: 1

   * - stage
     - cells
     - over 1 um
     - over 3 um
     - over 10 um
     - largest
   * - first legalization
     - 830
     - 217
     - 194
     - 92
     - 32.78
   * - ``6_cts.def``
     - 830
     - 222
     - 202
     - 94
     - 32.78
   * - ``7_route.def``
     - 830
     - 222
     - 202
     - 94
     - 32.89
   * - ``final.def``
     - 830
     - 222
     - 202
     - 94
     - 32.89

The grade reads 218, 180 and 88 cells after the first legalization and 227,
184 and 92 in ``final.def``, largest 34.34 um. Of the cells that stood
outside every region at build time, the legalization moved 4 of 607 (15 of
573 on the grade) by at most 2.5 um. The rest of the tree stage moved 50 and
46 cells by at most 4.8 um, routing one grade cell by 1.03 um, and the ECO
stage none.

.. list-table:: Base, tree cells standing in a region when the tree was built
   :header-rows: 1

   * - region
     - cells
     - group members
     - moved over 10 um
     - largest move (um)
   * - ``bank_ports_0_1_2``
     - 58
     - 3
     - 25
     - 31.16
   * - ``bank_ports_3_4_5``
     - 56
     - 3
     - 22
     - 32.89
   * - ``bank_ports_6_7``
     - 60
     - 2
     - 37
     - 15.88
   * - ``link_stage_1``
     - 32
     - 0
     - 1
     - 32.78
   * - ``west_sum``
     - 17
     - 0
     - 9
     - 24.89

The largest moves are leaf buffers of the capture trees, for example
``clkbuf_leaf_9__12554_`` of bank 5 from (102.76, 79.52) to (89.59, 99.23),
and the root of ``link_clk``, which the builder puts at the west port inside
``link_stage_1`` and legalizing pushes 32.8 um east, adding 16.4 ps of
latency. Every weight bank's SRAM pin buffer stands in its bank-port band and
is pushed 12.5 to 17.6 um across it, and ``u_grad_row1``'s feed 20.5 um.

What it does to the clocks
--------------------------

On placement parasitics the ``clk`` spread at SS is 18.9 ps after the builder
on the base (24.6 ps on the grade), 18.1 (28.3) ps after the SRAM feed step
and 53.2 (50.6) ps after the first legalization. Bank 2's registers arrive
26.7 ps later and bank 5's 20.1 ps later than built.

.. list-table:: Final layouts, sign-off's extraction (ps)
   :header-rows: 1

   * - layout
     - ``clk`` mean / spread at SS
     - at TT
     - at FF
     - ``lite_clk`` spread at SS
     - ``link_clk`` spread at SS
   * - base
     - 321.5 / 60.5
     - 237.3 / 50.2
     - 189.1 / 45.7
     - 40.6
     - 7.9
   * - grade
     - 323.0 / 47.5
     - 238.0 / 46.9
     - 189.8 / 46.5
     - 33.0
     - 8.3

Sign-off's three extraction files are the same, so TT is the typical
libraries on that one extraction. The SRAM clock pins lead their launching
registers by 51.4 (``u_grad_row1``) to 93.7 ps at SS on the base, against a
goal of 80 ps, with all eight weight banks 5.5 to 18.3 ps short, and by 58.6
to 88.1 ps on the grade.

The clock nets that stand out are ``clknet_leaf_1_clk`` of the base, a BUFx12
whose net spans 195.6 um and carries the capture gates of banks 0 to 4 (160.8
um and banks 2 and 5 on the grade), ``clknet_leaf_0_lite_clk``, which carries
all eight configuration gates over 118.6 um (162.4 um), and the ``link_clk``
trunks of up to 104.5 um (242.6 um).

The extremes
------------

On the base the latest register is ``g_bank[2].u_wport.capture[118]`` at
365.4 ps, and the earliest ``g_bank[5].u_wport.ram_addr[1]`` at 304.9 ps,
alone on a BUFx4 leaf that was moved 19.1 um. The base's worst setup path
(+37.0 ps at SS) ends at ``u_lane_sum.west_sum[163]`` and is launched from
bank 5, with 40.3 ps of skew against it, so the tree sets the base
revision's setup margin. On the grade the earliest register is
``u_lane_sum.west_sum[217]`` at 296.6 ps, with 44.0 ps of skew against its
worst setup path (+88.0 ps), and the latest ``g_bank[5].u_wport.capture[168]``
at 344.1 ps.

The port budgets' reference register
------------------------------------

Each layout's extraction in the flow equals sign-off's, so extraction plays no
part any more. Sign-off reads one corner a session and takes, at each corner,
the register nearest that corner's mean. The flow's last report read both
corners at once, and the helper then takes the register whose larger distance
from the two means is the smallest. On the base, ``lite_clk`` thus refers to
``u_config.g_slot[1].slot_data[19]`` at SS (1.15 ps under the mean) and
``g_slot[7].slot_data[24]`` at FF (2.69 ps over) at sign-off, and to
``slot_data[24]`` at both corners in the flow. With one corner loaded, the
flow picks sign-off's register on all four layouts. The flow read the
AXI4-Lite inputs 2.41 ps above sign-off at SS on the base.

The ECO revision's 5.5 ps came from its slew buffer's wire (``net16161``,
``load_slew16418`` to ``u_pairs.enable_q[6]``), which runs one M6 track from
the ``lite_clk`` trunk for 21.7 um and adds 2.63 fF to it. The ``g_slot[7]``
leaf then arrives 2.12 ps later at FF, ``slot_data[24]`` moves to 4.56 ps
over the mean, and ``g_slot[1].slot_data[19]`` (3.31 ps under) becomes the
nearest. The reference's early arrival at FF drops by 5.48 ps, and hold on
``cfg_wdata[14]`` falls from 13.10 to 7.47 ps, which the ECO revision's last
check repaired. The mean itself moved by 0.26 ps. No ``lite_clk`` register
lies within 1.0 ps of the mean at SS or 2.5 ps at FF, and the two nearest
leaves sit on either side of it, so a small change of one leaf moves the pick.
This is sign-off's own rule, so only the flow's reading of it can change.

Not measured
------------

No arrivals were read on ``6_cts`` or ``7_route`` with extracted wires, and the
shift mode was not timed. Why the builder moves clock gates that belong to no
group is not known, only what it does. The 1.6 ps gap of the r19 trial layout
was not timed again, since that layout is no longer kept. The plan that
follows from this trace is in *Layout flow*, section Clock plan of
release 1.4.
