pdet integration
================

``pdet`` is delivered to SoC integration as a hard block on ASAP7, a flat
layout of 288.252 x 194.400 um with fourteen SRAM macros, signed off at SS
(0.63 V, 100 C), TT and FF in a functional and a scan-shift mode. The SoC
carries two instances, one for each forward camera. What the ports do is
given in *pdet interface*. This document gives what integration must know and
keep. Figures are those of the base revision in run r23, the clean build of
release 1.4, unless another run is named; run r30, the clean build of
release 1.5, rebuilt that layout by hash and signed it off again. Those of
the ECO and metal revisions, the 1.1 GHz speed grade and the six-offset
derivative are given at the end.

Hand-off
--------

``make handoff`` writes each revision into a folder of its own,
``build/handoff/base`` for the base revision, ``build/handoff/eco`` for the
edge-pair ECO revision, ``build/handoff/metal`` for the metal-only revision of
the same change, ``build/handoff/pdet_1100`` for the 1.1 GHz speed grade, and
``build/handoff/pdet6-base`` and ``build/handoff/pdet6-eco`` for the six-offset
derivative's base and ECO revisions. The folders hold the same files, and the
metal revision's also holds the record of its changed layers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``pdet.gds``
     - layout. The SRAMs are left as their LEF abstracts, because the kit has
       no layout for them.
   * - ``pdet.lef``
     - abstract. Pins at the die edge, M9 supply straps, and every layer
       from M1 to M9 blocked over the whole outline.
   * - ``pdet_SS.lib``, ``pdet_TT.lib``, ``pdet_FF.lib``
     - timing models at the three corners
   * - ``pdet.v``
     - routed netlist, fill and tap cells included
   * - ``pdet.spef``
     - parasitics of the routed layout, one set for every corner
   * - ``pdet_func.sdc``, ``pdet_shift.sdc``
     - constraints of the two modes, written from the final layout
   * - ``pdet_pins.txt``
     - pin order. One line for each signal pin with its edge, layer and
       position, in order along each edge, then one line for each M9 supply
       strap with its net and extent. ``make handoff`` checks it against
       ``pdet.lef``.
   * - ``pdet_timing.txt``
     - worst setup and hold of each clock, mode and corner, from the
       hand-off files read back alone
   * - ``pdet_spares.tsv``
     - spare map. One line for each spare cell with its group, master,
       place, state (unused, or used by the metal revision), clock and scan
       chain position
   * - ``pdet_changed_layers.txt``
     - metal revision only: spares used and left, nets rerouted, the changed
       metal and cut layers with their mask count, and the layers held

Two instances
-------------

Both instances use the same views. They share no signal, so each is timed
against its own ports only, and their clocks can come from one source or from
two. The rule between ``clk`` and ``lite_clk`` applies within each instance.
Each instance has its own resets, its own AXI4-Lite slave with 16-bit
addresses, which the SoC maps into two separate windows, and its own eight
scan chains. The two weight sets are loaded separately.

Each instance's link is a separate crossing with a latency of exactly two
``link_clk`` cycles. Which fabric links cross which instance is the SoC
floorplan's choice. A link that passes through both instances in series takes
four cycles, so it must be counted as two crossings. The block requires
nothing of link ports that are not used, other than a defined level on its
inputs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - shift mode
     - mean insertion delay at SS / TT / FF
     - spread of the port registers at SS
   * - ``clk``
     - 1.0 GHz
     - 200 MHz
     - 317.9 / 234.6 / 187.2 ps
     - 8.7 ps
   * - ``lite_clk``
     - 500 MHz, rising with every second ``clk`` rising edge
     - 200 MHz
     - 300.8 / 222.5 / 176.9 ps
     - 15.3 ps
   * - ``link_clk``
     - 800 MHz, asynchronous to the other two
     - 200 MHz
     - 261.2 / 200.0 / 164.4 ps
     - 4.2 ps

Paths between ``clk`` and ``lite_clk`` are timed as synchronous. The SoC must
deliver the two at the ports within 30 ps of each other, in either direction,
and check this at its own level. The block's constraints add these 30 ps to
the uncertainty of every path between the two clocks, as *pdet interface*,
section Clocks, states. In shift mode the tester drives the three clock ports
from one 200 MHz source.

The insertion delays are the mean clock arrival at every register of each
clock, and the spread is the largest distance of a register behind the ports
from that mean, both as sign-off's clock check measures them on the base
revision's final layout of run r23. A top-level tree that balances its
registers against the block's must count them.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - takes effect
     - clears
   * - ``rst_n``
     - asynchronous, active low
     - after the sixth rising ``clk`` edge that samples it, through a
       two-flop synchronizer and four delay flops
     - pipeline, input buffer, detection FIFO, CTRL, MAG_THRESHOLD and
       DROP_COUNT
   * - ``lite_rst_n``
     - asynchronous, active low
     - after the second rising ``lite_clk`` edge that samples it
     - AXI4-Lite handshake state
   * - ``link_rst_n``
     - synchronous to ``link_clk``, active low
     - at the ``link_clk`` edge that samples it
     - sideband bits of the link

The three resets are independent, and no order between them is required.
Each acts only through edges of its own clock, so that clock must run while
the reset is asserted and released. ``link_rst_n`` has no synchronizer in the
block and must come from a ``link_clk`` register of the fabric. No reset
clears the SRAMs, so after power-up, once ``rst_n`` and ``lite_rst_n`` are
released, software loads the weights and thresholds over AXI4-Lite while IDLE
is 1 and then sets CTRL.RUN.

Port timing
-----------

Every port budget counts from the clock's mean arrival at the block's own
registers (the insertion delays above), not from the clock port. The minimum
input delay of 0 therefore means that an input may change no earlier than the
clock reaches the registers behind it, and the minimum output delay of 0 that
a receiving register may ask for no hold beyond that point. Inputs are
characterized with a BUFx2_ASAP7_75t_R driver and outputs with a load of
10 fF. A weaker driver or a heavier load must be timed at the top.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``pix_*``, ``det_*``
     - ``clk``
     - 450 / 0 ps
     - 400 / 0 ps
   * - ``cfg_*``
     - ``lite_clk``
     - 900 / 0 ps
     - 900 / 0 ps
   * - ``link_in_*``, ``link_rst_n``
     - ``link_clk``
     - 550 / 0 ps
     -
   * - ``link_out_*``
     - ``link_clk``
     -
     - 600 / 0 ps
   * - ``scan_in``, ``scan_out``, shift mode
     - ``clk`` at 200 MHz
     - 2,000 / 0 ps
     - 2,000 / 0 ps

``rst_n`` and ``lite_rst_n`` reach only their synchronizers. Their delay from
the port is bounded to 1,000 ps and 2,000 ps, and they have no hold
requirement. ``scan_en`` is held at 0 in the functional mode and at 1 in shift
mode and is not timed, so the tester must let it settle before the first edge
of either mode. In shift mode the functional ports are not timed, and the
three resets are held inactive.

Hold margin
-----------

The layout flow repairs every endpoint whose hold slack is below 13 ps, on
OpenROAD's extraction of the routed layout, which sign-off also uses, and
stops a layout whose final wires read under 10 ps. At FF, the corner that
sets the hold margin, sign-off gives:

.. list-table::
   :header-rows: 1

   * - paths
     - worst hold slack at FF
     - where
   * - every path of the functional mode
     - 11.8 ps
     - the AXI4-Lite input ``cfg_arvalid`` into ``u_config.rresp[1]``
   * - every path of the shift mode
     - 13.0 ps
     - a scan hop inside bank 4's weight port

Input ports are among the paths of the first row, so they keep at least
11.8 ps beyond the block's 8 ps hold uncertainty, for the top's own clock
skew to the inputs. At TT the worst hold is 18.2 ps and at SS 26.7 ps.

The port budgets count from the mean arrival of each clock at the block's
registers, which the constraints name as the register nearest that mean
(``-reference_pin``). Sign-off times one corner in each session, so that
register is chosen again at every corner and need not be the same at SS and
FF. On the base revision of r23 it takes ``u_config.request_word[2]`` at SS
and ``u_config.g_slot[2].slot_data[9]`` at FF for ``lite_clk``. A session
that loads both corners takes one register for both, so the flow's last
report reads each corner alone, as sign-off does, and then gives sign-off's
worst hold (r21, r23). The ``lite_clk`` tree has no register near its mean:
on the release 1.3 layouts the nearest lay 1.0 ps from it at SS and 2.5 ps at
FF, on two leaves on either side. A small change near the configuration
block's clock tree can therefore move the reference from one leaf to the
other, and every AXI4-Lite budget with it, by up to 6 ps at FF, while the
mean itself moves by less than 0.5 ps (r20, r21). The flow repairs hold with
a 13 ps margin for this reason. Its repair steps still load both corners,
and on r23 the AXI4-Lite inputs read 11.8 ps at FF after a repair aimed at
13 ps. On ``clk`` and ``link_clk`` registers lie within 0.01 ps of the mean,
so their reference changes by name only.

Pins and layers
---------------

Signals route on M1 to M7 inside the block, and M8 and M9 carry the grid.
The pins sit on the die edge. Each interface takes a stretch of its edge in
bit order and alternates between two layers.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - north
     - ``pix_*`` in the west part, ``clk``, ``rst_n``, ``lite_clk``,
       ``lite_rst_n`` and ``cfg_*`` in the middle, ``det_*`` in the east part
     - 268
     - M5, M7
   * - west
     - ``link_in_*``, ``link_clk``, ``link_rst_n``, in the south part
     - 578
     - M4, M6
   * - east
     - ``link_out_*``, each bit level with its input bit
     - 576
     - M4, M6
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - M5, M7

``pdet_pins.txt`` gives the exact place of every signal pin and the extent of
every supply strap, as ``pdet.lef`` has them. The pin order is the block's
own and does not change between revisions.

Power
-----

VDD and VSS are the block's 13 M9 straps of each net. The straps run north to
south over the whole core, 1.6 um wide, and alternate VSS and VDD with 1.6 um
between them, so each net has a strap every 21.6 um. The first VSS strap lies
6.76 um from the west edge of the die and the first VDD strap 9.96 um from it.
The top grid must reach every strap.

On the workload the block takes 89.49 mW at SS, 73.2 mW of it the SRAMs'
stated power, 2.95 mW the clock tree and 2.19 mW leakage. Sign-off's static drop, fed at the M9 straps, is:

.. list-table::
   :header-rows: 1

   * - net
     - drop at SS
     - share of the block's 2 % limit
   * - VDD
     - 9.2 mV
     - 1.466 %
   * - VSS
     - 6.8 mV
     - 1.081 %

The block was closed as one level, with the whole 2 % of 0.63 V for itself.
In the SoC the drop of the top grid up to the straps adds to the block's own,
so the limit is shared between the levels. If the SoC holds its cells to the
same 2 %, the top grid may drop at most 0.534 % (3.4 mV) on VDD and 0.919 %
(5.8 mV) on VSS up to the straps of each instance. A smaller share for the
block means a denser grid inside it.

SRAM models
-----------

The fakeram macros of the kit have one typical Liberty view, used at every
corner, with 218 ps from clock to read data and 50 ps of setup and hold. The
constraints derate their delays by 10 % early and late. Every timing figure of
a path through an SRAM, the power and the static drop are therefore
estimates, and so are the block's timing models for those paths. The macro
power is the specification's: 3 mW for each weight bank, 2 mW for each
256 x 64, 1.5 mW for each 256 x 256 and 1 mW for the 256 x 32. The GDS holds
no SRAM layout, and DRC and LVS took the macros as black boxes.

Constraints
-----------

The committed constraints compute the port budgets' reference during the
timing run, with a helper of the sign-off command that an integrator does not
have. The hand-off constraints are written from the final layout instead.
Every delay is a number, clocks are propagated, and each port delay names the
register it counts from with ``-reference_pin``. That register is the one
nearest the mean clock arrival at SS and FF together, where sign-off takes the
one nearest the mean at each corner. The constraints keep the driver, load,
derates and exceptions of the committed ones.

They are read back with the hand-off files alone, as an integrator reads
them: Liberty of one corner for the cells and the SRAMs, ``pdet.v``,
``pdet.spef`` and one mode's constraints. The check fails on a name that
matches nothing, on an ideal clock, on a port with neither a delay nor a
bound, on an unconstrained endpoint of the functional mode and on a failing
path. ``make handoff`` first runs it on a copy that names a missing register,
which must fail. Fill and tap cells have no Liberty view and link as empty
boxes. On the r23 layout the worst slack of each mode and corner reads:

.. list-table::
   :header-rows: 1

   * - item
     - sign-off (ps)
     - hand-off files (ps)
   * - setup, functional, SS / TT / FF
     - 39.8 / 183.8 / 254.7
     - 32.0 / 187.8 / 259.3
   * - hold, functional, SS / TT / FF
     - 26.7 / 18.2 / 11.8
     - 27.0 / 17.8 / 11.5
   * - setup, shift, SS
     - 2,165.4
     - 2,166.3
   * - hold, shift, FF
     - 13.0
     - 11.5

The hand-off files read hold at FF 0.3 ps below sign-off in the functional
mode and 1.5 ps below in shift mode, and a top should budget with the lower
of the two.

The differences come from the parasitics. ``pdet.spef`` is the layout tool's
extraction, written with the views, while sign-off and the flow's last
stages use OpenROAD's. The layout tool's gave 4.6 % more net capacitance on
the r08 layout, so the worst setup at SS reads lower here (7.7 ps on r08,
7.8 ps on r23). On the r08 layout, where the comparison was made in full, the hand-off
constraints on sign-off's extraction gave sign-off's figures within 1.2 ps on
every path inside the block. On the ports the single reference register moved
the figures by up to 4 ps, and the worst link-input hold at FF read 6.1 ps
against sign-off's 7.8 ps, so a top should budget with the lower of the two.

Note that timers differ in which clock arrival at the reference register
they take for a hold check at an output. With the same files of the r08
layout the worst output hold at FF read 52 ps in a standalone OpenSTA and
43 ps in the layout tool, against sign-off's 50.1 ps.

ECO and metal revisions
-----------------------

The ECO revision keeps ports, pins, pin order, outline and clock tree, and
its macros and grid are those of the base revision, as sign-off's frozen
check confirms. It differs in 15 cells added and 14 removed in the
pair-enable logic, and in 4 delay cells of its last check (2 on scan paths,
2 on an AXI4-Lite read path), which add no clock sink and no scan flop. The metal revision keeps all that and every cell in
its place, fill included, and differs only in the wiring of 40 nets on M1 to
M7, which connect 17 spare cells. The views of either replace the base
revision's without a change at the top. Their figures (run r23; the ECO
revision's from r30, whose last check reads one corner a session):

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
     - metal revision
   * - setup, functional, SS / TT / FF
     - 39.8 / 183.8 / 254.7 ps
     - 39.8 / 181.7 / 255.3 ps
     - 39.8 / 181.7 / 254.6 ps
   * - worst hold at FF, functional / shift mode
     - 11.8 / 13.0 ps
     - 13.1 / 13.1 ps
     - 11.8 / 13.0 ps
   * - insertion delay at SS: clk, lite_clk, link_clk
     - 317.9, 300.8, 261.2 ps
     - 317.9, 300.8, 261.2 ps
     - 317.9, 300.8, 261.2 ps
   * - static drop, VDD / VSS
     - 1.466 % / 1.081 %
     - 1.466 % / 1.081 %
     - 1.466 % / 1.081 %
   * - power at SS on the workload
     - 89.49 mW
     - 89.49 mW
     - 89.49 mW

The three revisions are therefore interchangeable at the ports, and a top
closed with one holds with the others within these figures. The hand-off
folders ``build/handoff/base``, ``build/handoff/eco`` and
``build/handoff/metal`` hold the same files for each.

Speed grade at 1.1 GHz
----------------------

The grade ``pdet_1100`` (run r23) is the base revision's RTL laid out again
for a 0.909 ns ``clk`` on the same outline, floorplan, pins, grid and scan
chains. It replaces the base revision at the same place in the SoC floorplan
with no change at the top: ``make handoff`` checks its pin order file
against the base revision's LEF as well as its own, and every signal pin and
supply strap stands where the base revision has it. Its views are in
``build/handoff/pdet_1100``, with the same files as the other folders. Only
the views of the grade may be used with it, since its netlist and parasitics
are its own.

What differs at the ports:

.. list-table::
   :header-rows: 1

   * - item
     - base revision (r23)
     - 1.1 GHz grade (r23)
   * - ``clk`` / ``lite_clk`` in the functional mode
     - 1.0 GHz / 500 MHz
     - 1.1 GHz (0.909 ns) / 550 MHz (1.818 ns)
   * - ``pix_*`` and ``det_*``, input / output budget
     - 450 / 400 ps
     - 410 / 365 ps
   * - ``cfg_*``, input / output budget
     - 900 / 900 ps
     - 820 / 820 ps
   * - link, scan, resets, uncertainty, port skew between ``clk`` and
       ``lite_clk``
     - as given above
     - the same
   * - mean insertion delay at SS: ``clk``, ``lite_clk``, ``link_clk``
     - 317.9, 300.8, 261.2 ps
     - 324.7, 320.5, 240.6 ps
   * - at TT
     - 234.6, 222.5, 200.0 ps
     - 240.8, 236.3, 182.0 ps
   * - at FF
     - 187.2, 176.9, 164.4 ps
     - 193.1, 187.4, 148.1 ps
   * - spread of the port registers at SS: ``clk``, ``lite_clk``, ``link_clk``
     - 8.7, 15.3, 4.2 ps
     - 13.7, 17.8, 3.3 ps
   * - worst hold at FF, functional / shift mode
     - 11.8 / 13.0 ps
     - 13.0 / 13.1 ps
   * - power at SS on the workload
     - 89.49 mW, SRAMs at 33.5 mW stated
     - 97.57 mW, SRAMs at 36.85 mW stated
   * - static drop at SS, VDD / VSS
     - 1.466 % / 1.081 %
     - 1.606 % (10.1 mV) / 1.381 % (8.7 mV)

The SoC must deliver ``lite_clk`` at 550 MHz with the grade, from the source
of ``clk``: at 500 MHz its edges would drift against those of a 1.1 GHz
``clk``, and every timed path between the two would fail. The port budgets
keep the share of the cycle that the base revision's have, so the SoC's own
paths to and from the ports must arrive within 410, 365 and 820 ps. Timed
against the 1.0 GHz block's 450, 400 and 900 ps instead, at 0.909 ns on the
grade's final layout and extraction of r23, the worst setup slack at SS is
+60.6 ps at the pixel inputs, +15.6 ps at ``det_tready``, +23.7 ps at the
AXI4-Lite inputs, and +125.4 and +463.1 ps at the stream and AXI4-Lite
outputs, so this layout also meets those delays on every port (finding R15
of *Design review*; the r13 layout missed them by 4.7 ps at the AXI4-Lite
inputs). ``make grade-own-checks`` repeats this on every grade layout
(``flow/port_delay_check.tcl``). Sign-off was not run with them, so the
locked budgets stay the grade's contract.
The top grid's share of the 2 % drop limit shrinks with the grade: at most
0.394 % (2.5 mV) on VDD and 0.619 % (3.9 mV) on VSS up to the straps of each
instance, if the SoC holds its cells to the same 2 %. ``lite_clk`` must still
rise with every second ``clk`` rising edge.

Spare cells and the metal revision
----------------------------------

Every layout carries spare-cell groups, 37 in the 1.0 GHz layouts and 36 in
the speed grade's (*pdet specification*, section Spare cells and the metal
revision), and the spare map of each comes with its hand-off folder. A late change is made with
them in metal alone, on the layout as delivered.

The edge-pair change is delivered in two forms with the same function, proved
equal to the same patched RTL. The ECO revision adds 19 cells (r30) and keeps
macros, pins, clock tree and grid, so it replaces the base revision while the
base layers are still open. The metal revision changes no cell, fill
included, and only the wiring on M1 to M7, so it replaces the base revision
once the base layers are made: only the masks that its changed-layers record
lists are made again, 13 of them in r23 (M1 to M7 and V1 to V6). Both keep the base revision's ports, pins, pin order,
outline and clock tree, and their views replace the base revision's without a
change at the top.

Six-offset derivative
---------------------

``pdet6`` is the block built with six offsets and the requirements' twelve
SRAMs, for an SoC whose classifier is trained on offsets 0 to 5. It is a
block of its own, on its own outline with its own pin order, and it does not
take the place of ``pdet`` in a floorplan. Ports, port names, pin sides,
clocks, modes, resets, port budgets, constraints and the edge-pair change are
those of ``pdet``, and so is everything given above unless this section says
otherwise. Banks 6 and 7 (0x7000 to 0x7FFF) are unmapped, and their
responses are given in *pdet interface*, section Six-offset derivative. It is
delivered as a base revision and an ECO revision, made by the same ECO stage
from the same patch, in ``build/handoff/pdet6-base`` and
``build/handoff/pdet6-eco`` with the same files as the other folders. The
ECO revision replaces the derivative's base revision without a change at the
top.

.. list-table::
   :header-rows: 1

   * - item
     - ``pdet`` (base revision)
     - ``pdet6`` (base revision)
   * - die
     - 288.252 x 194.400 um (56,036 um2)
     - 269.622 x 181.440 um (48,920 um2)
   * - core
     - 283.932 x 189.270 um
     - 265.302 x 176.850 um
   * - SRAMs
     - 14: ``u_grad_row0``, ``u_grad_row1`` (256x64), ``u_label_row``
       (256x32), ``u_weight0`` to ``u_weight7`` (64x256), ``u_partial0``,
       ``u_partial1``, ``u_score_line`` (256x256)
     - 12: the same without ``u_weight6`` and ``u_weight7``
   * - pins
     - north 268, west 578, east 576, south 17
     - the same ports on the same edges, at their own positions
       (``pdet_pins.txt``); the link's pins start 12.264 um above the core's
       foot, and no south pin stands under the partial-score column (x 184.4
       to 217.7 um)
   * - M9 supply straps
     - 26
     - 25
   * - mean insertion delay at SS / TT / FF: ``clk``
     - 317.9 / 234.6 / 187.2 ps
     - 294.6 / 218.5 / 175.1 ps
   * - ``lite_clk``
     - 300.8 / 222.5 / 176.9 ps
     - 292.6 / 213.7 / 167.5 ps
   * - ``link_clk``
     - 261.2 / 200.0 / 164.4 ps
     - 224.0 / 169.8 / 138.5 ps

The insertion delays of the derivative are the mean clock arrival at every
register of each clock on its final layout, from the flow's clock report
(``reports/clocks_tree_*.txt``) of run r30. ``lite_clk`` and ``clk`` reach
the registers within 2.0 ps of each other at SS, so the rule between the two
ports is kept as in ``pdet``.

The two revisions of the derivative, run r30:

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - ECO revision
   * - setup, functional, SS / TT / FF
     - 38.2 / 205.3 / 264.1 ps
     - 38.2 / 205.6 / 264.1 ps
   * - worst hold at FF, functional / shift mode
     - 13.0 / 13.1 ps
     - 13.0 / 13.1 ps
   * - spread of the port registers at SS: ``clk``, ``lite_clk``,
       ``link_clk`` (``clk`` skew over every register)
     - 12.8, 6.7, 8.9 ps (29.2 ps)
     - the same tree (frozen)
   * - power at SS on the workload
     - 76.28 mW, 61.56 mW of it in the SRAMs
     - 76.28 mW
   * - static drop at SS, VDD / VSS
     - 1.462 % (9.21 mV) / 1.084 % (6.83 mV)
     - 1.462 % (9.21 mV) / 1.084 % (6.83 mV)
   * - cells added and moved by the ECO (limit 200)
     -
     - 10 added, 9 removed, 0 moved or resized, 45 nets routed again

The static drop limit of 2 % per rail is the block's alone, as for ``pdet``:
the top grid's share is what the SoC's own limit leaves above the figures
given here.

