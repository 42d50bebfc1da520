pdet specification
==================

The design
----------

``pdet`` is the co-occurrence gradient-histogram pedestrian detector of the
driver-assist vision SoC. Pyramid levels of 8-bit luma, built by the SoC's
scaler, arrive from the vision DMA at one pixel per core cycle. Every pixel
is labelled with one of eight gradient orientations or none, and each label
is paired with the labels of eight neighbours. Each pair reads an 8-bit
classifier weight for all 32 positions that the pixel's cell can take in a
window of 4 x 8 cells. Cell sums are kept per cell column, window sums per
window column, and a window whose score reaches the level's threshold leaves
as a detection. A 576-bit fabric link crosses the block from west to east on
its own clock and touches nothing else.

The block is one flat level on ASAP7 at 1.0 GHz with fourteen SRAM macros and
about 27,500 cells. What is seen at its ports and registers is given
in *pdet interface*. The reference model ``model/pdet_model.py`` implements
the algorithm below bit for bit, and ``model/gen_cases.py`` writes the bench
cases in ``tests/cases`` from it.

The detector follows the gradient-histogram scheme with a sliding-window
linear classifier over a scale pyramid (Advani, *Large-Scale Object
Recognition for Embedded Wearable Platforms*, section 3.1). Centred
differences are taken in a streaming window buffer (section 3.2.1.1.2), cells
are 8 x 8 pixels and windows step by one cell (section 3.2.2.3.1), and the
levels of the pyramid pass one after another through the same pipeline
(section 3.3).

Offset count
~~~~~~~~~~~~

The number of pair offsets, ``OFFSETS`` in ``rtl/pdet_pkg.sv``, sets the
size of the block. Each offset has its own weight bank, bank port and share of
the lane pre-sums. It may lie between 4 and 8, and it is the value in that
range whose cell count after scan insertion comes nearest to the estimate of
48,000 cells. Scan insertion replaces flops one for one and adds only the
lockup latches, the chain ends and the ``scan_en`` buffers, so the count of
the synthesized netlist stands for it.

.. list-table::
   :header-rows: 1

   * - ``OFFSETS``
     - SRAM macros
     - cells
     - source
   * - 6
     - 12
     - 24,976
     - first synthesis
   * - 8
     - 14
     - about 27,500
     - synthesis of the RTL as built

Each offset adds about 1,250 cells, so every value in the range stays below
the estimate and eight comes nearest. ``OFFSETS`` is therefore 8, and the
block has fourteen macros. The remaining gap is left as it is, since the
requirements allow no logic that serves only to reach a size. The
derivative ``pdet6`` is built from the same RTL with six offsets (section
Six-offset derivative).

The planned size is corrected to about 27,500 cells after synthesis and scan
insertion, from the first synthesis at six offsets (run r01) and the
synthesis at eight offsets with the redrawn floorplan (run r03). The
specification's ceiling on the sign-off cell count is 55,000, twice the
corrected figure. Placement adds taps, repair and hold buffers and the clock
tree to the synthesized count, so the placed figure is higher and is given in
the run records.

Algorithm
---------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - bound
   * - pixel
     - 8-bit unsigned
     -
   * - dx, dy
     - 9-bit signed, x to the east, y to the south
     - 255
   * - label
     - 4 bits, 0 to 7 for bins of 45 degrees centred on 45k degrees, 8 for
       none
     -
   * - weight
     - 8-bit two's complement
     - -128 to 127
   * - west pre-sum (banks 0 to 5)
     - 11-bit signed
     - 6 x 128 = 768
   * - east pre-sum (banks 6 and 7)
     - 11-bit signed
     - 2 x 128 = 256
   * - lane sum
     - 11-bit signed, exact
     - 8 x 128 = 1,024
   * - segment sum (8 pixels of one row)
     - 14-bit signed, exact
     - 8 x 1,024 = 8,192
   * - half-cell sum (4 rows of a cell)
     - 16-bit signed, exact
     - 4 x 8,192 = 32,768
   * - window-row contribution R_j (4 cells)
     - 18-bit signed, exact
     - 4 x 32,768 = 131,072
   * - window score
     - 22-bit signed, exact
     - 32 x 2 x 32,768 = 2^21
   * - threshold
     - 22-bit signed per level
     -

Each sum reaches its bound only with weights of -128, and the bound then
lies exactly at the negative end of its format (-2^10, -2^13, -2^15, -2^17
and -2^21). The positive ends are never reached, because the largest weight
is 127. Nothing saturates and no sum wraps. The bench case ``extreme`` drives
half-cell sums to exactly -32,768 and a window score to exactly -2^21.

Labels
~~~~~~

Pixels are I(x, y) with x from 0 to W - 1 and y from 0 to H - 1. Neighbours
outside the level are replaced by the edge pixel, with
``xm = max(x-1, 0)``, ``xp = min(x+1, W-1)``, ``ym = max(y-1, 0)`` and
``yp = min(y+1, H-1)``.

- ``dx = I(xp, y) - I(xm, y)`` and ``dy = I(x, yp) - I(x, ym)``, with
  ``ax = |dx|`` and ``ay = |dy|``
- label 8 when ``ax + ay < MAG_THRESHOLD`` or ``ax + ay = 0``
- otherwise, when ``256 ay <= 106 ax``, label 0 if ``dx > 0`` and 4 if not
- otherwise, when ``256 ax <= 106 ay``, label 2 if ``dy > 0`` and 6 if not
- otherwise label 1, 3, 5 or 7 for (dx > 0, dy > 0), (dx < 0, dy > 0),
  (dx < 0, dy < 0) and (dx > 0, dy < 0)

The ratio 106/256 = 0.4141 stands in for tan 22.5 degrees = 0.4142. Because
``ax + ay`` never exceeds 510, a MAG_THRESHOLD above 510 leaves every pixel
unlabelled.

Pairs and offsets
~~~~~~~~~~~~~~~~~

Bank k serves offset k, for k from 0 to 7.

=====  ====  ====
k      dx    dy
=====  ====  ====
0      -1    0
1      0     -1
2      -1    -1
3      +1    -1
4      -2    0
5      +2    -1
6      -2    -1
7      -3    0
=====  ====  ====

For pixel (x, y) and offset k, ``a = label(x, y)`` and the partner is
``b = label(clamp(x + dx_k, 0, W-1), y + dy_k)``. A pair with dy = -1 in a
level's first row is skipped. A pair is enabled when it is not skipped and
``a < 8`` and ``b < 8``, and it then reads word ``8a + b`` of bank k, whose
byte p is the weight of lane p.

In the ECO revision a partner column outside 0 to W - 1 skips the pair
instead of clamping. The base revision pairs these with the edge pixel, as
the launch customer's trained weights expect. With eight offsets the rule
touches three columns in the west and two in the east, because offset 7
reaches three columns back.

.. list-table::
   :header-rows: 1

   * - column
     - offsets whose partner lies outside the level
   * - 0
     - 0, 2, 4, 6, 7
   * - 1
     - 4, 6, 7
   * - 2
     - 7
   * - W - 2
     - 5
   * - W - 1
     - 3, 5

Cells and windows
~~~~~~~~~~~~~~~~~

Lanes are the 32 window positions ``p = i + 4j``, with i the cell's column in
the window (0 to 3) and j its row (0 to 7). The lane sum L(x, y)[p] is the sum
of the weights of lane p over the enabled pairs of pixel (x, y).

Cell (cx, cy) holds columns 8cx to 8cx + 7 of rows 8cy to 8cy + 7. Only
complete cells count, with ``cx < floor(W/8)`` and ``cy < floor(H/8)``. The
half-cell sum H0(cx, cy)[p] adds L over rows 8cy to 8cy + 3 of the cell and
H1(cx, cy)[p] over rows 8cy + 4 to 8cy + 7.

A level has ``floor(W/8) - 3`` window columns and ``floor(H/8) - 7`` window
rows. The score of window (w, v) is the sum over i = 0 to 3 and j = 0 to 7 of
``H0(w+i, v+j)[i+4j] + H1(w+i, v+j)[i+4j]``, and the window is a detection
when the score is greater than or equal to the level's threshold.

Window scan
~~~~~~~~~~~

The scan reuses every cell for all 32 windows that hold it, as in Advani,
*Large-Scale Object Recognition for Embedded Wearable Platforms*, section
3.2.2.3.2, where a cell's features serve every region of interest that
contains it and a buffer indexed by cell column holds the running dot
products. Here each pixel adds its pair weights into all 32 lanes at once.
The 8 pixels of a cell row segment are summed per lane, and at each segment
end the running half-cell sum of cell column cx is read from a
partial-score macro, added and written back. Rows 0 and 4 of a cell row
start from zero, and rows 3 and 7 yield final half-cell sums H0 and H1.
Splitting the cell into halves keeps every stored sum within 16 bits.

The window stage takes the half-cell sums 64 bits a cycle over 8 cycles. In
pixel rows 3 and 7 of cell row cy it adds ``R_j(w)``, the sum over i of
``H(w+i)[i+4j]``, into slot ``(cy - j) mod 8`` of score-line word w for every
j. On the row-3 pass slot ``cy mod 8`` (j = 0) is written instead of added,
and on the row-7 pass j = 7 completes window (w, cy - 7) when cy >= 7. Score
slots are stored as 22 bits sign-extended to 32. The level index travels with
the pixels and the sums, and the level's threshold is read from the score line
when its first sums arrive, so a level's last windows are judged by their own
threshold while the next level streams.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - module
     - work
   * - input
     - ``pdet_stream_in``
     - two-beat buffer on ``pix_*``, one pixel a cycle out, row and level
       framing, flush row, RUN and IDLE. Between levels only a beat with
       ``pix_tuser[0]`` = 1 is taken, and others are accepted and dropped,
       so a source that was not reset with the core finds the next level.
   * - gradient
     - ``pdet_gradient``
     - rows y - 1 and y - 2 in the two gradient-row macros, 8 pixels a word,
       label of pixel (x, y - 1) while row y streams
   * - pairs
     - ``pdet_pairs``
     - current label row in shift registers, previous row from the
       label-row macro, pair index and enable per offset, edge flags
   * - P
     - ``pdet_weight_port``
     - pair register at the bank's pins, load sequencer mux ahead of it
   * - R
     - ``pdet_weight_port``
     - bank access, one AND gate of enable mask, capture register at the pin
       edge
   * - A1
     - ``pdet_lane_sum``
     - west pre-sum of banks 0 to 5 and east pre-sum of banks 6 and 7 per
       lane, 11 bits each
   * - A2
     - ``pdet_lane_sum``
     - 11-bit lane sum, west plus east
   * - A3
     - ``pdet_accumulate``
     - 14-bit segment sum per lane over 8 pixels
   * - PS
     - ``pdet_accumulate``
     - partial-score read, add and write back at each segment end
   * - window
     - ``pdet_window``
     - 8 beats of half-cell sums, window-column sums, score-line
       read-modify-write, threshold compare
   * - output
     - ``pdet_stream_out``
     - 15 stored entries and the output register, 16 detections in all
   * - config
     - ``pdet_config``
     - AXI4-Lite slave, registers, staging register, load sequencer
   * - link
     - ``pdet_link``
     - two registered stages of 576 bits on ``link_clk``

Lane-sum grouping
~~~~~~~~~~~~~~~~~

The captures of banks 0 to 5 face field A, the logic between the west and
middle bank columns, and are added there per lane into the west pre-sum. The
captures of banks 6 and 7 face field B, east of the east banks, and are added
there into the east pre-sum. Both are registered at 11 bits, and the lane sum
adds them in field B, so that only the 352 wires of the west pre-sum cross the
middle and east bank columns. Eleven bits hold the lane sum exactly for eight
offsets, since its only value of magnitude 1,024 is -1,024.

Latency
~~~~~~~

The latencies below were measured in simulation of the RTL with no bubble in
the pixel slots and an empty detection FIFO. In the front end a beat accepted
in cycle a leaves ``pdet_stream_in`` as pixel slots a + 2 + j for its bytes
j, and the slot of pixel (x, y) yields the pairs of pixel (x, y - 1) at the
outputs of ``pdet_pairs`` 9 cycles later. A bubble after column x delays
these pairs by its length, because the label of column x - 1 is computed when
column x arrives. A row's last column is labelled one cycle after it
arrives, in the cycle that the next row's column 0 would take.

The back end is timed from cycle m, in which ``pdet_pairs`` shows a slot.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - cycle
   * - pair registers at the bank pins hold the slot
     - m + 1
   * - bank access, 218 ps after the edge that ends m + 1
     - m + 2
   * - capture register holds the masked word
     - m + 3
   * - west and east pre-sums registered
     - m + 4
   * - lane sum valid
     - m + 5
   * - partial-score write of the segment (last slot of a segment)
     - m + 7
   * - half-cell sum beats j = 0 to 7 (rows 3 and 7, last slot of a segment)
     - m + 8 to m + 15
   * - score-line read of the window column (beat 5)
     - m + 14
   * - score-line write
     - edge that ends m + 17
   * - detection leaves the window stage
     - m + 18
   * - ``det_tvalid``
     - m + 19

A window whose bottom-right pixel is (x, y) is labelled while row y + 1
streams, and x is byte 7 of its beat. Its detection therefore reaches
``det_tvalid`` 2 + 7 + 9 + 19 = 37 cycles after the beat of row y + 1 that
holds column x is accepted, which is about one row after the pixel itself.

Drain and IDLE
~~~~~~~~~~~~~~

``pdet_stream_in`` restarts a count of ``DRAIN_CYCLES`` = 56 at every slot
it emits, and IDLE can rise only once the count has run out. After a stop
IDLE therefore rises 57 cycles after the flush row's last slot s. The last
pairs leave ``pdet_pairs`` at s + 9, and the last score-line write takes place
at the edge that ends s + 26 (m + 17), so the count leaves 30 cycles of
margin over the measured back end and stays 7 cycles within the limit of
64. The bank ports and the score-line port pass to the
load sequencer only when IDLE is 1, so no pipeline access is lost.

Throughput and turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~

Within a row the block takes one pixel every cycle without a stall. A
1080p60 camera's pyramid at eight levels per octave has 33 levels from
1920 x 1080 down to 120 x 68, with 12,990,372 pixels, 12,267 rows and 21,809
flush slots per frame. At 1.0 GHz a frame has 16,666,667 cycles, so the
pyramid uses 78% of them (779 Mpixel/s), and about 298 cycles per row are
left for row and level turnaround.

The block needs none of them within a level. With a source that always
offers a beat there is no gap between rows, into the flush row or from the
flush row into the next level, because ``pix_tready`` rises in the cycle that
generates the flush row's last slot. The only turnaround is the flush row of
W slots per level. In simulation of the ``workload`` run ``pixel_rate_pct``
is 100.005 and ``row_stall_cycles`` is 0. The rate lies slightly above 100
because the empty buffer takes the level's first two beats in consecutive
cycles.

Detection rate
~~~~~~~~~~~~~~

A window completes only in pixel row 7 of a cell row, at most one per cell
segment, so detections arise at most once every 8 cycles. The detection port
can send one a cycle, and the 16-entry FIFO rides out at least 126 cycles of
``det_tready`` low at the highest rate before a detection is dropped. The
pyramid above has 178,257 windows per frame, 10.7 million a second, against
a bound of 125 million.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 32 16

   * - instances
     - macro
     - size (um)
     - use
     - accesses
   * - ``u_grad_row0``, ``u_grad_row1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - pixel rows y - 1 and y - 2, 8 pixels a word, row y in
       ``u_grad_row{y mod 2}``
     - one read (x mod 8 = 0) and one write (x mod 8 = 7 or the row end) per
       8 cycles
   * - ``u_label_row``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - previous label row, 8 labels a word
     - reads at columns 0 and 8g + 6, writes at 8g + 7 and the row end
   * - ``u_weight0`` to ``u_weight7``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - word = pair index, byte p = weight of lane p
     - one read every cycle, writes only while IDLE = 1
   * - ``u_partial0``, ``u_partial1``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - word = cell column, lanes 0 to 15 and 16 to 31, 16 bits each
     - a read in a segment's second slot and a write after its last, rows 0
       and 4 without the read, rows 3 and 7 without the write
   * - ``u_score_line``
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - word = window column, 8 slots of 32 bits, words 248 to 255 hold the
       64 thresholds
     - per window column a read on beat 5 and a write three cycles later, in
       rows 3 and 7 of a cell row, the threshold at level start

Every access pattern fits a single port at one pixel per cycle, and no read
of a macro ever meets a write of the same macro in one cycle. Each macro sits
behind a wrapper (``pdet_sram_256x64``, ``pdet_sram_256x32``,
``pdet_sram_64x256``, ``pdet_sram_256x256``) with a simulation model of the
project's own, in which read data appears after the edge that samples
``ce_in`` and a read during a write returns the old word. The macros have a
typical Liberty view only, with 218 ps clock to read data and 50 ps setup and
hold. Their instances carry a 10% derate (240 ps and 55 ps), and every figure
below that rests on them is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port and edge
     - func
     - shift
     - setup / hold uncertainty
   * - ``clk``
     - ``clk``, north
     - 1.000 ns
     - 5.0 ns
     - 30 / 8 ps
   * - ``lite_clk``
     - ``lite_clk``, north
     - 2.000 ns, rising with every second ``clk`` rising edge
     - 5.0 ns
     - 60 / 8 ps
   * - ``link_clk``
     - ``link_clk``, west
     - 1.250 ns, asynchronous
     - 5.0 ns
     - 40 / 8 ps

``clk`` and ``lite_clk`` are related, and paths between them are timed. A
path from ``lite_clk`` to ``clk`` or back has one ``clk`` period. The SoC
delivers the two phase-aligned at the ports, and their trees are balanced to
each other. The SoC's two clock branches can still differ, so the ports may
be up to 30 ps apart either way. That skew is a rule for integration and is
added to the uncertainty of every path between the two clocks: 90 ps of
setup from ``clk`` to ``lite_clk``, 60 ps from ``lite_clk`` to ``clk``, and
38 ps of hold both ways. Without it, a path that closes hold with no slack at
FF would capture a cycle early once ``lite_clk`` reached its port late, and
neither block sign-off nor a zero-skew simulation would show it. ``link_clk`` shares no path with them.

ASAP7's scan flops have no asynchronous reset, so every reset is synchronized
in its own domain and used synchronously (``pdet_reset``). ``rst_n`` passes a
two-flop synchronizer (``pdet_sync``), and the core reset ``rst`` follows the
synchronizer output through four more flops. ``core_hold`` rises with the
synchronizer output and falls two cycles after ``rst``. It clears CTRL and
MAG_THRESHOLD and blocks the load sequencer. The AXI4-Lite side takes it
through a ``lite_clk`` register (``hold_seen``) for its ready outputs, which
therefore fall at the first ``lite_clk`` edge after the hold rises, two or
three ``clk`` cycles before the core reset. The register is needed because
the hold can change at the ``clk`` edge between two ``lite_clk`` edges, from which the
900 ps output budget leaves only 40 ps to the port. The four flops keep the
core reset behind the ready outputs by at least one ``lite_clk`` cycle.

``lite_rst_n`` passes a two-flop synchronizer on ``lite_clk`` and clears the
AXI4-Lite handshake state only. ``link_rst_n`` is synchronous to
``link_clk`` and timed as an input with no synchronizer. It clears stage 1's
sideband bits directly and stage 2's through a one-flop copy, so the first
beat after release keeps the two-cycle latency.

The modes are ``func`` and ``shift``, constrained by
``constraints/pdet_func.sdc`` and ``constraints/pdet_shift.sdc``. In
``shift`` the tester drives the three clock ports at 200 MHz from one
source, holds ``scan_en`` at 1 and keeps the resets inactive.

Scan test
~~~~~~~~~

Full scan has eight chains of equal length within 5%, about 1,200 flops
each, ordered by placement and then, once the clock tree is built, by clock
leaf. A lockup latch is inserted wherever a chain changes clock, and no chain
ends on a synchronizer's first stage.

A shift path between flops on different clock leaves shares only the trunk of
their clock paths, so it gets little of the derate's pessimism back and
needed hold delay. With the placement order alone 5,823 neighbours of a chain
sat on different leaves and took 6,249 hold buffers (run r08). Grouped by
leaf, 776 such neighbours remain. At 200 MHz
one chain load takes about 6.0 us.

Clock gating
~~~~~~~~~~~~

Clock gates are ICGx1 cells behind ``pdet_clock_gate``, with SE tied to
``scan_en``. They gate the input buffer (one per beat), the gradient read
words, each bank's capture register, the A1 and A2 banks, the accumulators,
the partial-score data registers, the window stage, the detection FIFO
entries and output register, and the staging register (one per slot, on
``lite_clk``). Each enable is the valid of the stage it loads. There are 59
gates in all.

Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area of the scan-inserted netlist plus the
macro area, over the core area, as ``initialize_floorplan`` and the sign-off
utilization figure count it. It is 52% at the start, and the core is a 3:2
rectangle with the long side west to east.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 2
     - 1,404.5
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 351.1
     - 1
     - 351.1
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
     - 8
     - 12,448.8
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - 2,793.0
     - 3
     - 8,379.0
   * - all
     -
     -
     - 14
     - 22,583.4

The outline follows from the measured cell area, with

- ``A_cell``, the standard-cell area of the synthesized netlist, about
  4,700 um2
- ``A_scan = A_cell + n_flop * (a_scan_flop - a_flop)``, the same netlist
  with every flop counted at the area of its scan twin, about 1.15 A_cell
- ``A_macro`` = 22,583.4 um2
- ``A_core = (A_scan + A_macro) / 0.52``
- core height ``H = sqrt(A_core / 1.5)``, rounded to whole rows of 0.27 um,
  and width ``1.5 H``, rounded to sites of 0.054 um

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that run r07 records, and the outline with
it. The frozen netlist has 27,450 standard cells after synthesis, 9,571 of
them flops. Its standard-cell area is 4,644.6 um2, and the scan twins of the
flops add 697.7 um2, so ``A_scan`` is 5,342.3 um2. With the macros'
22,583.4 um2, ``A_core`` is 53,703 um2. The frozen outline is:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 283.932 (5,258 sites)
     - 189.270 (701 rows)
     - 53,739.8
   * - die
     - 288.252
     - 194.400
     - 56,036.2

The core is 1.5001 times as wide as it is high, and starting utilization is
51.96%. These figures are those of the floorplan report that the layout flow
writes. The floorplan stage sets this outline as a fixed number of rows and
sites, so a netlist that grows later (ECO or hold cells) keeps it, and the
specification bounds the die area at 56,030 to 56,040 um2. The floorplan check
fails on any other core or die. A later RTL change needs a reason from a report, a review or a
failing test, and is listed in the run records.

Macro columns
~~~~~~~~~~~~~

Macros are flush with the north edge of the core, and stacked macros stand
96 nm (two M4 pitches) apart on their pinless edges. A weight bank's lowest
read-data pin lies 48 nm above its bottom edge, and an abutting macro below
would put its M4 blockage within the 72 nm that the wide-metal spacing rule
asks of that pin's wire. The gap is not counted as macro height. In
orientation R0 a fakeram has its pins on its west edge, and macros whose pins
face east are placed MY. The columns and the
zones of logic between them run from west to east as follows.

::

      pix_*                cfg_*, clocks                                  det_*
    +------+----+-------+---------+-------+-------+-------+-------+--------+-------+
    | GR0 >|    | WB0 > |         | < WB3 | WB6 > |       | < PS0 |        | < SL  |
    |------| FE |-------|  field  |-------|-------| field |       | window |       |
    | GR1 >|zone| WB1 > |    A    | < WB4 | WB7 > |   B   |-------|  zone  |-------|
    |------|    |-------|         |-------|-------+       | < PS1 |        | link  |
    | LR  >|    | WB2 > |         | < WB5 |               |       |        | stage |
    |------+    |-------|         |-------+               |-------+        |   2   |
    | link stage 1      |         |                                        |       |
    +-------------------+---------+----------------------------------------+-------+
      scan_*                      > pins face east (MY), < pins face west (R0)

.. list-table::
   :header-rows: 1
   :widths: 16 42 12 10 10 10

   * - column or zone
     - contents
     - orientation
     - width (um)
     - stack (um)
     - rows below at H = 189.27 um
   * - front-end macros
     - ``u_grad_row0``, ``u_grad_row1``, ``u_label_row``, link stage 1 in
       the rows below
     - MY, pins east
     - 16.72
     - 126.0
     - 63.3
   * - front-end zone
     - input, gradient, pair former, resets
     -
     - floor
     -
     -
   * - west banks
     - ``u_weight0`` to ``u_weight2``
     - MY, pins east
     - 33.25
     - 140.4
     - 48.9
   * - field A
     - pair and capture registers of banks 0 to 5 in bands of 15 um in front
       of both pin edges, west pre-sum, configuration and staging register
     -
     - rest
     -
     -
   * - middle banks
     - ``u_weight3`` to ``u_weight5``
     - R0, pins west
     - 33.25
     - 140.4
     - 48.9
   * - east banks
     - ``u_weight6``, ``u_weight7``, back to back with the middle banks
     - MY, pins east
     - 33.25
     - 93.6
     - 95.7
   * - field B
     - pair and capture registers of banks 6 and 7, east pre-sum, lane sums,
       accumulators, partial-score logic
     -
     - floor
     -
     -
   * - partial-score macros
     - ``u_partial0`` over ``u_partial1``
     - R0, pins west
     - 33.25
     - 168.0
     - 21.3
   * - window zone
     - window stage, detection FIFO
     -
     - floor
     -
     -
   * - score line
     - ``u_score_line``, link stage 2 in the rows below
     - R0, pins west
     - 33.25
     - 84.0
     - 105.3

Every macro pin edge faces the logic that uses it, and none faces another
macro or the die edge. The middle and east banks stand back to back, so their
pinless edges abut and no row is left between them. Capture and pair
registers are placed by query in a band about 15 um deep in front of each
bank's pins. A zone is never narrower than its floor, which is the room its
neighbours' pin edges need (15 um at a bank, 14 um at another macro, the
keep-out at a pinless edge) or the width at which its cells fill half its
rows, whichever is larger. Field A takes the width that is left.

Column-height check
~~~~~~~~~~~~~~~~~~~

No column may stack more than 168 um of macros, and every column must keep at
least 15 um of rows below it in the real core, so that no row beside or under
a macro is shorter than 14 um. The tallest column, the partial-score macros,
therefore needs ``H >= 168 + 15 = 183`` um. By the outline formulas this
holds while ``A_scan >= 0.52 * 1.5 * 183^2 - A_macro``, that is while the
scan-inserted cell area stays above about 3,540 um2. The width gives the same
bound. The macro columns take 16.72 + 5 x 33.25 = 182.97 um and the zone
floors about 91.3 um at the present netlist, 274.3 um in all, which a 3:2
core reaches at a height of 182.9 um. At the measured outline the
partial-score column keeps 21.2 um of rows, and field A is about 9.6 um
wider than its floor. The floorplan stage stops on a column that breaks
either limit, and the floorplan check in CI measures both again on the
placed design.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ``pix_*`` over the front-end zone, ``clk``, ``rst_n``, ``lite_clk``,
       ``lite_rst_n`` and ``cfg_*`` over field A, ``det_*`` over the window
       zone
     - 268
   * - west
     - ``link_clk``, ``link_rst_n``, ``link_in_*``, on the south part below
       the front-end macros
     - 578
   * - east
     - ``link_out_*``, level with ``link_in_*``
     - 576
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17

The west pins share the edge from 1 um above the core's bottom to 1 um below
the front-end keep-out, about 60 um at the measured outline. They alternate
between M4 and M6, so each layer has a pin every 0.21 um, at least four M4 or
three M6 tracks apart. The pin order is the project's own and is written in
the floorplan script.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry the grid. The macros block M1
to M4, so buses cross the macro columns on M6, which is horizontal with a
pitch of 0.064 um. The pair indices of banks 0 to 5 cross the west bank
column. Across the middle and east bank columns run the 352 wires of the west
pre-sum, the 256 staging-register wires to the data pins of banks 6 and 7 and
the score line, the pair indices and tags of banks 6 and 7 (about 50 wires)
and the link's 576 wires, about 1,250 in all. A core of 189.27 um offers
2,957 M6 tracks, of which these take about 42%, and the link keeps to the
south half. The 64 half-cell-sum wires cross the partial-score column. Over
logic the link also uses M4.

The grid has M1 and M2 rails, M5 straps over logic and over the macros that
reach the macros' M4 supply pins, and an M8 and M9 mesh whose M9 straps are
the block's supply pins.

Clocking
~~~~~~~~

The ``clk`` tree is built from the north and balanced to the ``lite_clk``
tree. The macros' clock pins are taken from the register tree at a planned
early offset d of about 80 ps at SS (two buffer stages), so that hold into
the macros is met by skew rather than by delay cells on their 3,100 address,
strobe and data pins. The offset shrinks with the cell delays to about 40 ps
at FF, so some pins still take hold buffers there.

Every cell of the three trees (buffers, clock gates, the ``lite_clk`` root
delay cells and the SRAM clock pairs) stays within 3 um of where the tree
was built, on every revision, so that later repairs and the ECO and metal
revisions place around the trees and never move them. The ``clk`` spread
over its registers at SS is at most 40 ps and its mean latency at most
340 ps, and each macro clock pin leads its launching registers by 80 ps
within 10 ps at SS.

The write data of the weight banks and the score line (2,304 pins) comes from
the staging register on ``lite_clk``. A staging slot is loaded only when an
AXI4-Lite write is accepted, a commit reaches its macro at least one ``clk``
cycle after its slot-7 write, and the next write is accepted only after the
commit has answered. No macro therefore writes at an edge where the staging
register changes. The functional constraints take the hold check of these
paths one ``clk`` cycle early, and an assertion in the RTL fails the bench if
the staging register changes in the cycle that a macro writes. Without it,
the 38 ps of hold uncertainty between the two clocks would put about 1,200
more delay cells in the bank channels. In shift mode these paths have no hold
check, because the chains drive the macros at random and what they store
during shift is never used. The ``link_clk`` tree enters on the west edge and
serves stage 1 under the front-end macros and stage 2 under the score line.

Budgets
-------

Every figure in this section is an estimate. The macro terms rest on the
typical-only SRAM view with its 10% derate, and the cell terms are ASAP7 RVT
figures for a DFFHQNx1 (78 ps clock to output at SS, 35 ps at FF, 20 ps setup
at SS), an AND2x2 (about 40 ps at SS, 15 ps at FF) and a BUFx4 (41 ps at SS,
22 ps at FF) at light load. OCV is 5% on the terms that do not share a clock
path.

Weight-bank cycle
~~~~~~~~~~~~~~~~~

The pair registers load at edge n, the bank samples them at edge n + 1, and
the capture register takes the read data at edge n + 2. The pair register
drives the bank's address and strobes through one inverter, which restores
the polarity of the QN-output scan flop, and no logic. In the access cycle
the read data leaves the bank, passes one AND gate of the enable mask and is
captured within about 15 um of the pin. The requirements allow up to four
gates there, so the ECO keeps its room. The macro clock runs early by the
offset d (80 ps at SS, about 44 ps at FF for the same two buffer stages).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - terms (ps)
     - slack (ps)
   * - setup, pair register to bank pins, SS
     - 1,000 - d 80 - setup 55 - uncertainty 30 - OCV 10 - clock to
       output 78 - wire 15
     - 732
   * - hold, pair register to bank pins, FF
     - clock to output 35 - (hold 55 + uncertainty 8 + OCV 4 - d 44)
     - 12
   * - hold, pair register to bank pins, SS
     - clock to output 78 - (hold 55 + uncertainty 8 + OCV 8 - d 80)
     - 87
   * - setup, bank to capture register, SS
     - 1,000 + d 80 - access 240 - AND gate 40 - wire 10 - OCV 15 -
       setup 20 - uncertainty 30
     - 725
   * - hold, bank to capture register, FF
     - access 196 + AND gate 15 - OCV 11 - d 44 - uncertainty 8 - hold 2
     - 146

The access is 218 ps typical, 240 ps with the late derate and 196 ps with the
early one. Without the offset the FF hold check into the macros is short by
about 32 ps on each pin, so d must stay above about 32 ps at FF and well
below the 725 ps of setup slack at SS. The setup slack would absorb a
slow-corner access of up to about 960 ps.

Link stages
~~~~~~~~~~~

A ``link_clk`` cycle of 1,250 ps less 40 ps of uncertainty leaves 1,210 ps per
stage.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - terms (ps)
     - left for wire (ps)
   * - ``link_in_*`` to stage 1
     - 1,250 - input 550 - uncertainty 40 - setup 20
     - 640
   * - stage 1 to stage 2, about 250 um of repeated M6
     - 1,210 - clock to output 78 - setup 20 - OCV 20
     - 1,092
   * - stage 2 to ``link_out_*``
     - 1,250 - output 600 - uncertainty 40 - clock to output 78
     - 532

A repeater every 40 um or so brings the 250 um crossing to about 300 ps.
``link_rst_n`` takes the link input budget.

Ports
~~~~~

Port budgets are given in *pdet interface*. Against ``clk`` the pixel inputs
leave 520 ps to the first register and the detection outputs 570 ps from the
last. The AXI4-Lite port leaves 1,040 ps each way in its 2 ns cycle. Every
AXI4-Lite output is driven from ``lite_clk`` registers, because a ``clk``
register that changes between two ``lite_clk`` edges leaves only 40 ps
(2,000 - 900 - 1,000 - 60). Port drivers are BUFx2 and loads 10 fF.

Placement and power
~~~~~~~~~~~~~~~~~~~

Placed timing at SS, with scan flops, clock gates, 5% OCV and uncertainty,
is held within 5% of the period (50 ps) before routing starts. At most 35% of
cells are SLVT. Static IR drop is at most 2% per rail at SS (12.6 mV at
0.63 V), with 3 mW per weight bank, 2 mW per 256 x 64, 1.5 mW per 256 x 256
and 1 mW for the 256 x 32, 33.5 mW of macro power in all. The block is one
level, so the whole limit belongs to it and none is shared with a parent.

Flops and cells
~~~~~~~~~~~~~~~

The synthesized netlist has 9,571 flops.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - main groups
   * - weight ports
     - 2,136
     - 8 x 267: capture 256, pair register 8, enable copies 3
   * - accumulator
     - 1,605
     - segment sums 32 x 14, partial-score read data 512, running sums 512,
       half-cell sums on their way out and tags
   * - lane sums
     - 1,201
     - pre-sums 2 x 32 x 11, lane sums 32 x 11, tags
   * - link
     - 1,153
     - 2 stages x 576 and the reset copy
   * - window stage
     - 1,116
     - window-column sums 8 x 51, contributions 8 x 18, score-line data
       256, slot sums 8 x 22, threshold and compare
   * - detection FIFO
     - 893
     - 15 entries x 54 bits, output register 54, pointers, DROP_COUNT
   * - gradient
     - 533
     - read words, edge registers, difference and label stages
   * - configuration
     - 384
     - staging register 256, AXI4-Lite state, registers, sequencer
   * - pairs
     - 271
     - label shift registers, previous-row words, edge flags, pair registers
   * - input
     - 269
     - two buffered beats of 75 bits, framing, drain count
   * - resets
     - 10
     - two synchronizers, four delay flops, hold
   * - all
     - 9,571
     -

Sign-off
--------

There is one level, ``pdet``, configured in ``signoff/pdet.toml``, which
includes the locked ``signoff/pdet.limits.toml``. Its modes are ``func`` and
``shift``. The ECO revision is the variant ``eco`` of the same
configuration, with a ``[frozen]`` table and the ECO's own goals. The
1.1 GHz speed grade and the six-offset derivative have configurations of
their own (sections Speed grade at 1.1 GHz and Six-offset derivative), and
the entries that all of them share stand in ``signoff/common.toml``. Because the block is one flat level, the check of
timing across a hierarchy does not apply.

The bench's run ``workload`` streams the 1920 x 72 level and a four-level
pyramid with the source offering a beat in every cycle and ``det_tready``
high. ``pixel_rate_pct`` is 100 P / (t_last - t_first + 8), with P the pixel
count of the 1920-wide level and t_first and t_last the cycles in which its
first and last beats are accepted. ``row_stall_cycles`` is, summed over the
workload's rows, the number of cycles by which the span from a row's first
accepted beat to its last exceeds 8 cycles per beat after the first. Both are
measured at the ports.

Both revisions have been taken through routing, extraction and the whole
sign-off run from one clean build (runs r09 and r10), and every check passed.
The three mutants of the gradient unit that the mutant check leaves alive
change only macro bytes and accesses that no legal stream reads back, which
``tests/gradient_proof`` proves. The latencies and flop counts
above are measured, and the outline comes from the floorplan report. The
budgets in this document remain the plan's estimates, and the run records give
the measured figures. Beside the sign-off run, the project's own checks cover
the scan shift through every chain, the four-state reset check, the SLVT
share, the floorplan and scan targets, and clock skew and insertion delay at
the port registers.

ECO provision
-------------

The edge-pair change replaces the edge-pixel substitution with a skip in the
enables of the affected offsets, at the columns listed under Pairs and
offsets. The edge flags already exist in ``pdet_pairs`` for the replication
(``s_west_edge`` for three columns, ``s_east_edge`` for two), so the change
lies ahead of the pair registers and the access cycle keeps its single gate.
The requirements budget it at about 40 gates and four flops. The pair-former
area is kept below 50% placement density, and its clock leaves have room for
four more flops. The ECO adds or moves at most 200 cells, leaves macros,
pins, clock tree and grid as they are, and is proved equivalent to the
patched RTL.

The patch (``eco/pdet_pairs.patch``) reads only the registered edge flags, so
it needs no new flop, and the four flops of the requirements' estimate are
not used. It changes the next state of seven pair-enable registers
(``enable_q`` of every offset with dx other than 0). The ECO stage
(``flow/eco_edge.tcl``) finds them by simulating the base's final netlist and
the patched synthesis on the same random patterns, builds their new cones from
base nets where a base net already carries the value, and removes the gates
left without load. The run records give the cells added, removed and moved.

In the synthesized netlists of both revisions the bank read cycle holds one
gate of enable logic. Each address and strobe pin is driven by its pair
register through one inverter, which only restores the polarity of the
QN-output flip-flop, and each read-data bit passes one AND2 gate of the
enable mask on its way to the capture register. The ECO adds no cell there,
because its logic lies ahead of the pair registers, so both revisions keep
within the four gates that the requirements allow.

``model/gen_cases.py`` also writes every bench case with the ECO revision's
expected detections into ``tests/cases/eco``, and the ECO revision's
testbench, patched from ``eco/``, reads them and adds the run ``edges``. That
case streams levels 32 and 1920 pixels wide with heavy weights on their edge
cells, so that a single pair clamped where it should be skipped, or skipped
where its partner lies inside the level, changes a detection. The base RTL
fails this run.

Speed grade at 1.1 GHz
----------------------

The base revision is also delivered as a speed grade at 1.1 GHz, with the
sign-off configuration ``signoff/pdet_1100.toml`` (named ``pdet_1100``), which
includes the locked ``signoff/pdet_1100.limits.toml``. The grade is built
from the frozen RTL on the frozen outline, with the base revision's
floorplan, pin order, power grid, clock structure and scan plan, so it takes
the base revision's place in the SoC floorplan with no change at the top. It
still takes one pixel per cycle, so it carries 1.1 times the base revision's
pixel rate. Modes, clock names and port prefixes are those of ``pdet``.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - 1.1 GHz grade
   * - ``clk`` period, functional mode
     - 1.000 ns
     - 0.909 ns
   * - ``lite_clk`` period, functional mode
     - 2.000 ns
     - 1.818 ns, rising on every second ``clk`` edge
   * - ``link_clk`` period
     - 1.250 ns
     - 1.250 ns
   * - uncertainty, setup / hold
     - 30, 60 and 40 / 8 ps
     - the same
   * - ``pix_*`` and ``det_*``, input / output delay
     - 450 / 400 ps
     - 410 / 365 ps
   * - ``cfg_*``, input / output delay
     - 900 / 900 ps
     - 820 / 820 ps
   * - ``link_in_*`` / ``link_out_*``
     - 550 / 600 ps
     - the same
   * - shift mode
     - 5.0 ns on every clock, scan ports 2.0 ns
     - the same
   * - macro power at SS
     - 3, 2, 1.5 and 1 mW, 33.5 mW in all
     - 3.3, 2.2, 1.65 and 1.1 mW, 36.85 mW in all

The stream ports keep 45 % and 40 % of the core period, and the AXI4-Lite
port 45 % of its own, rounded up to 5 ps. Macro power scales with the clock.
The functional constraints take both periods and these budgets from one
table, which the environment variable ``PDET_GRADE`` (1000 or 1100) selects,
so the two grades share every other line.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

A path within ``clk``, or between ``clk`` and ``lite_clk``, loses 91 ps of its
cycle, a path within ``lite_clk`` 182 ps, a stream port path 51 or 56 ps and
an AXI4-Lite port path 102 ps. Hold checks do not change. With the terms of
the Budgets section:

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - check
     - terms (ps)
     - slack (ps)
   * - setup, pair register to bank pins, SS
     - 909 - d 80 - setup 55 - uncertainty 30 - OCV 10 - clock to output
       78 - wire 15
     - 641
   * - setup, bank to capture register, SS
     - 909 + d 80 - access 240 - AND gate 40 - wire 10 - OCV 15 - setup 20
       - uncertainty 30
     - 634
   * - pixel inputs to the first register
     - 909 - input 410 - uncertainty 30
     - 469
   * - last register to the detection outputs
     - 909 - output 365 - uncertainty 30
     - 514
   * - AXI4-Lite, each way
     - 1,818 - 820 - uncertainty 60
     - 938
   * - a ``clk`` register into an AXI4-Lite output
     - 1,818 - 820 - 909 - uncertainty 60
     - 29

The AXI4-Lite outputs therefore stay on ``lite_clk`` registers. The link is
unchanged. Placed timing at SS is held within 5 % of the period (45 ps)
before routing, and the registers on port paths within 45.5 ps of their
clock's mean arrival. Static drop stays at most 2 % per rail with the
scaled macro power.

Implementation
~~~~~~~~~~~~~~

The grade is synthesized again at its own period with the base revision's
script, and the layout stages run in a build folder of their own
(``make grade-TARGET``) with the base revision's scripts. The settings in
which the grade differs stand in ``flow/grade_1100.tcl``. Hold repair keeps
20 ps of setup slack in hand, so that delay cells stay off paths that are
short of setup, electrical repair keeps 10 % of each slew limit in hand on
the global routes, and setup is repaired to 30 ps at the clock tree and to
15 ps on the global routes. The base revision's layouts are unchanged by
these settings. The run records give the measured figures, and the grade
needs no change to the RTL.

Spare cells and the metal revision
----------------------------------

Every layout (base, ECO and ``pdet_1100``) carries spare-cell groups, so that
a change found after the base layers are made can be made in metal alone.
The fourth revision, ``metal``, makes the edge-pair change that way on the
base revision's routed database. The ECO revision stays the delivered form
of the change while the base layers are still open.

Spare groups
~~~~~~~~~~~~

A group holds two NAND2x1, two NOR2x1, two INVx1, one AOI21x1, one OAI21x1,
one XOR2x1 and one BUFx2, with one TIEHIx1 and one TIELOx1 for their inputs,
all in LVT. Every second group also holds an SDFHx1, where at least 14 of
the 16 nearest flops share one clock; otherwise the flop goes to the next
group where they do. The gates keep
``dont_touch`` and leave their outputs open. The flop is left free, since the
tree builder can't take a ``dont_touch`` sink. Its clock pin is on that
ungated clock of its zone, scan
enable on ``scan_en`` and data on the group's low tie. Placement repair moves
port registers toward their pins after the spare stage, and in zones decided
by a narrow majority the final layout's nearest flops had another clock. Tie-fanout repair
leaves the gates on their group's ties, and gives each spare flop's data
input a tie cell of its own.

The groups are made by ``flow/spares.tcl`` after global placement and before
the scan stitch, so the stitch puts the flops on the chains and the tree
builder hangs them on leaves. The core is cut into tiles of about 35 um
(8 by 5 tiles of 35.49 x 37.85 um). A tile with at least a tenth of its area
free for cells gets one group at the free point nearest its centre. A free
point lies outside every macro and its halo, outside the 15 um capture
bands in front of the weight banks and in no channel narrower than 10 um
between macros. A tile that holds a pair-enable register of field A, four
window-compare registers or 20 configuration cells gets two groups instead,
at the free points with the least cell area within 4 um of them, no further
than 12 um from the centre of those cells and at least 8 um apart. Placed at
the centre itself, as in release 1.2, the groups in field A reached into a
capture band. Every point of a group's box must be free. That gives 37
groups, 19 with a flop, and 463 cells on the 1.0 GHz layouts, and 36, 17 and
449 on the grade's.

The floorplan and scan check holds every layout to this: each group whole,
no spare in a keep-out, every unused spare input on its group's tie, no
unused spare output loaded, and every spare flop on a chain and on an
ungated clock. ``make handoff`` writes each layout's spare map
(``pdet_spares.tsv``: group, cell, master, place, state, clock and chain).

The metal revision
~~~~~~~~~~~~~~~~~~

The metal revision uses the ECO revision's patch in ``eco/`` unchanged and is
proved equal to the same patched RTL. Its stage runs on the base revision's
routed database and changes no cell: every cell keeps its master and place,
fill included, and only wiring is added or removed.

The change is found by ``flow/metal_patch.py`` as a mask on the input of each
changed pair-enable register. Simulating the base netlist and the patched
synthesis on the same random patterns, the new input equals the old one and
a base net, or the old one and not a base net, for every register. Of the
nets that carry the edge flag, the one with a pin nearest the register is
taken. The old cones then stay as they are, nothing is freed, and the change
is two gates a register. The masks are synthesized with a Liberty that holds
only the spare gate types, and each gate is bound to the nearest free spare
of its type, the gates nearest their registers first. A base net tapped more
than 30 um from its nearest pin gets a spare BUFx2 at that pin, so its driver
does not see the long wire. Had a type run out near the registers, the group
mix would have been revised, since the revision never adds a cell.

The stage lifts ``dont_touch`` from the spares and tie nets that it takes.
Every net that loses a pin (a register's old input, a tie net) is routed
anew, because its old wire would still reach the pin. A net that only gains
a pin keeps its wires and is extended. The changed nets are routed in a
session of their own, read from the DEF, in which every other net is held as
special wiring, since an ordinary incremental route moves neighbouring wires.
Global routing doesn't account for special signal wiring, so held wires on
M5 to M7 are also given to it as obstructions, which are taken away before
detailed routing. The new wiring is spliced into the patched DEF, and the
splice holds cells, pins, vias and grid to the base as text.

The changed layers are read from the result: every metal and cut layer that
holds an old wire of a rerouted net or a new one. Every layer above the
highest changed metal must stay as in the base, and sign-off's frozen check
on ``pdet-metal`` compares those layers, with the ports, pins, pin order,
outline, clock tree, placement and base layers. The stage also times every
changed register input, every tapped net and the bank access cycle at SS and
FF before and after the change, and reports the slew of every changed net.

Six-offset derivative
---------------------

``pdet6`` is the same RTL built with six offsets, offsets 0 to 5 of the
table under Pairs and offsets, for an SoC whose classifier is trained on
those. It has twelve SRAM macros, with weight banks ``u_weight0`` to
``u_weight5``. Ports, clocks, modes, port budgets, the registers, the
edge-pair ECO and the targets of this specification are those of ``pdet``,
except that only banks 0 to 5 of the weight space are mapped. The responses
to banks 6 and 7 (0x7000 to 0x7FFF) are given in *pdet interface*, section
Six-offset derivative.

Choosing the count
~~~~~~~~~~~~~~~~~~

The design define ``PDET_SIX_OFFSETS`` selects six offsets. It sets
``OFFSETS`` to 6 in ``pdet_pkg`` and leaves the instances ``u_weight6`` and
``u_weight7`` out of ``pdet``, so banks 0 to 5 keep their names and placement
finds them by the same query. Without the define the RTL is that of ``pdet``
as frozen. No parameter is overridden at any level.

``make pdet6-TARGET`` makes TARGET in ``build/pdet6`` with ``OFFSETS=6``.
Its design file ``build/pdet6/design.json`` is written from ``design.json``
by ``flow/offsets_design.py``, which adds the define for the RTL and the
testbench and gives the testbench the six-offset cases. The sign-off
configuration is ``signoff/pdet6.toml``, with the variants ``base`` and
``eco`` (``pdet6-base`` and ``pdet6-eco``). The ECO revision's patched copy
is made from the patches in ``eco/`` that serve ``pdet``.

Datapath
~~~~~~~~

The formats keep the widths given under Number formats, so every sum stays
exact. With six banks the lane sum puts banks 0 to 2 into the west pre-sum
and banks 3 to 5 into the east pre-sum.

.. list-table::
   :header-rows: 1

   * - item
     - ``pdet``
     - ``pdet6``
   * - weight banks
     - 8
     - 6
   * - SRAM macros
     - 14
     - 12
   * - west pre-sum
     - banks 0 to 5, bound 768
     - banks 0 to 2, bound 384
   * - east pre-sum
     - banks 6 and 7, bound 256
     - banks 3 to 5, bound 384
   * - lane sum bound
     - 1,024
     - 768
   * - half-cell sum bound
     - 32,768
     - 24,576
   * - window score bound
     - 2^21
     - 1,572,864

The edge-pair change of the ECO revision touches two columns at each edge
and five pair-enable registers, those of offsets 0, 2, 3, 4 and 5.

.. list-table::
   :header-rows: 1

   * - column
     - offsets whose partner lies outside the level
   * - 0
     - 0, 2, 4
   * - 1
     - 4
   * - W - 2
     - 5
   * - W - 1
     - 3, 5

Verification at both counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the offset count as an argument, and
``model/gen_cases.py`` writes every bench case for both counts. The
six-offset cases are in ``tests/cases/six``, with the ECO revision's
detections in ``tests/cases/six/eco``. They stream the levels of the
eight-offset cases with banks 0 to 5 of their weights, and their thresholds
are picked from the six-offset scores. At six offsets the case ``extreme``
drives half-cell sums to -24,576 and a window score to -1,572,864.

The testbench takes its bank count from ``pdet_pkg::OFFSETS``, which is
compiled with the design, so one file serves both counts and its checks at
eight offsets are those of release 1.4. At six offsets it runs the same
eleven runs on the six-offset cases, and the ECO revision adds the run
``edges`` on the patched copy with the cases of ``tests/cases/six/eco``. Two
runs differ from their eight-offset form. While idle, the ``axi`` run reads
banks 6 and 7 and writes them with full and partial strobes at 0x7000,
0x72AC, 0x72BC, 0x751C, 0x77FC, 0x7800, 0x7AAC, 0x7ABC, 0x7D1C, 0x7FFC and
0x7FFF. While running, it writes 0x718C and 0x7FFC and reads 0x7000 and
0x7FFF. It expects DECERR with read data 0 for each access, no commit to any
bank and no change to the staging register. The ``lite_reset`` run reloads
its second word into bank 4 instead of bank 6.

At six offsets every run passes on both revisions. The workload gives
``pixel_rate_pct`` 100.005 and ``row_stall_cycles`` 0, coverage reaches 100 %
of lines and branches, and the mutant check catches 29 of 30 mutants and 18
of 20 in control logic. Its three survivors are the gradient mutants named
under Sign-off, and ``tests/gradient_proof`` proves them harmless at six
offsets too. The four-state reset check takes the define from the design
file, and its testbench leaves banks 6 and 7 out.
