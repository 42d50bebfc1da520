pdet interface
==============

``pdet`` takes pyramid levels of 8-bit luma on a 64-bit AXI4-Stream slave,
scores every 4 x 8-cell window of every level against a linear classifier,
and returns each window whose score reaches the level's threshold on a
64-bit AXI4-Stream master. Weights, thresholds and control are reached
through a 32-bit AXI4-Lite slave. A 576-bit fabric link crosses the block on
its own clock and touches no other logic. This document gives what is seen
at the ports and in the registers. The score of a window is defined in
*pdet specification*, section Algorithm, and the reference model
``model/pdet_model.py`` computes it bit for bit. The six-offset derivative
``pdet6`` differs only in its weight space (section Six-offset derivative).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``lite_clk``
     - in
     - 1
     -
     - configuration clock, 500 MHz, derived from ``clk``
   * - ``lite_rst_n``
     - in
     - 1
     - asynchronous
     - configuration reset, active low
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 800 MHz, asynchronous to ``clk``
   * - ``link_rst_n``
     - in
     - 1
     - ``link_clk``
     - link reset, active low, synchronous
   * - ``pix_tvalid``
     - in
     - 1
     - ``clk``
     - pixel beat valid
   * - ``pix_tready``
     - out
     - 1
     - ``clk``
     - pixel beat ready
   * - ``pix_tdata``
     - in
     - 64
     - ``clk``
     - 8 pixels, byte 0 westmost
   * - ``pix_tkeep``
     - in
     - 8
     - ``clk``
     - valid pixels of a row's last beat
   * - ``pix_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a row
   * - ``pix_tuser``
     - in
     - 8
     - ``clk``
     - [0] level's first beat, [1] level's last beat, [7:2] level index
   * - ``det_tvalid``
     - out
     - 1
     - ``clk``
     - detection valid
   * - ``det_tready``
     - in
     - 1
     - ``clk``
     - detection ready
   * - ``det_tdata``
     - out
     - 64
     - ``clk``
     - detection (score, window, level)
   * - ``det_tlast``
     - out
     - 1
     - ``clk``
     - 1 on every beat
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``lite_clk``
     - write address channel
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata``, ``cfg_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``lite_clk``
     - write data channel
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp``
     - out, in, out
     - 1, 1, 2
     - ``lite_clk``
     - write response channel
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr``
     - in, out, in
     - 1, 1, 16
     - ``lite_clk``
     - read address channel
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata``, ``cfg_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``lite_clk``
     - read data channel
   * - ``link_in_data``, ``link_in_side``
     - in
     - 512, 64
     - ``link_clk``
     - link data and sideband, west edge
   * - ``link_out_data``, ``link_out_side``
     - out
     - 512, 64
     - ``link_clk``
     - link data and sideband, east edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - all clocks in shift mode
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - all clocks in shift mode
     - scan chain outputs, tied to 0 in the RTL and connected when the
       chains are stitched in layout

The AXI4-Lite port has no PROT signals. Inputs are characterized as driven
by a BUFx2 cell and outputs with a 10 fF load. Port budgets are given against
the port's own clock at the slow corner.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - edge
   * - pixel stream
     - ``clk``
     - 450 ps
     - 400 ps
     - north, west part
   * - detections
     - ``clk``
     - 450 ps
     - 400 ps
     - north, east part
   * - AXI4-Lite
     - ``lite_clk``
     - 900 ps
     - 900 ps
     - north, middle
   * - link in
     - ``link_clk``
     - 550 ps
     -
     - west, south part
   * - link out
     - ``link_clk``
     -
     - 600 ps
     - east, south part
   * - scan (shift mode)
     - all three at 200 MHz
     - 2.0 ns
     - 2.0 ns
     - south

Clocks
------

``clk`` runs at 1.0 GHz. ``lite_clk`` runs at 500 MHz, and its rising edges
coincide with every second rising edge of ``clk``. Paths between them are
timed as synchronous paths, so no synchronizer separates the configuration
logic from the core. The SoC must deliver the two at the ports within 30 ps
of each other, in either direction, and check this at its own level. The
block's constraints add these 30 ps to the setup and hold uncertainty of
every path between the two clocks (setup 90 ps from ``clk`` to ``lite_clk``
and 60 ps back, hold 38 ps both ways).
``link_clk`` runs at 800 MHz, is asynchronous to both and clocks only the
link stages. In shift mode all three clock ports are driven at 200 MHz from
one source.

Pixel stream
------------

A level is sent as rows from top to bottom, each row as beats from west to
east. Pixel x of a row is byte ``x mod 8`` of beat ``floor(x / 8)``.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``pix_tdata[8n+7:8n]``
     - pixel ``8 * beat + n`` of the row, unsigned
   * - ``pix_tkeep``
     - ``8'hFF`` on every beat except a row's last, where it is ``2^k - 1``
       for k valid pixels (1 to 8) starting at byte 0. It is ignored on
       other beats.
   * - ``pix_tlast``
     - 1 on the last beat of every row
   * - ``pix_tuser[0]``
     - 1 on a level's first beat
   * - ``pix_tuser[1]``
     - 1 on a level's last beat, which also has ``pix_tlast`` = 1
   * - ``pix_tuser[7:2]``
     - level index, taken from the level's first beat

Between levels, that is after IDLE = 1, after the core reset or after a
level's last beat, a beat accepted with ``pix_tuser[0]`` = 1 starts a level.
A beat accepted between levels with ``pix_tuser[0]`` = 0 is dropped and has
no effect. ``pix_tuser[0]`` is ignored inside a level. The level width W is the pixel count of its first row and must be
32 to 1920, and every row of the level must have W pixels. The height H is
the row count and must be 64 to 1080. The 6-bit index tells up to 64
levels apart.

The block consumes one pixel per ``clk`` cycle, so a beat takes 8 cycles and
a short last beat takes k cycles. A two-beat input buffer sits behind
``pix_tready``, which is low while both buffered beats are waiting. When the
source offers a beat in every cycle, the span from a row's first accepted beat
to its last is at most 8 cycles per beat after the first, and no cycle is lost
between rows.

After a level's last beat the block inserts one flush row of W pixel slots,
which labels the level's bottom row. ``pix_tready`` stays low from the level's
last beat until the flush row's last slot and rises in the cycle of that
slot, so the first pixel of the next level follows the flush row without a
gap. ``pix_tready`` is also low while IDLE = 1 and while the core reset is in
effect, from the cycle in which the core reset first applies.

Detections
----------

Each detection is a packet of one beat, and ``det_tlast`` is 1 on every
beat. The detection stream marks no end of a level or frame: a level can end
with no detection, and its last detection can leave long before its last
window is judged. A receiver finds a detection's level in its level field.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - window score, 22-bit two's complement sign-extended to 32 bits
   * - [39:32]
     - window column w, the window's west cell column
   * - [47:40]
     - window row v, the window's top cell row
   * - [53:48]
     - level index
   * - [63:54]
     - 0

A level of W x H pixels has windows w = 0 to floor(W/8) - 4 and
v = 0 to floor(H/8) - 8, each 4 cells wide and 8 cells high with cells of
8 x 8 pixels. A window is a detection when its score is greater than or
equal to the level's threshold, read as the signed value of THRESHOLD[l]
bits [21:0]. Every window is judged against the threshold of its own level,
even when it completes after the next level's first beat has been taken.
Detections leave in stream order of their levels, within a level by window
row from top to bottom and within a row by window column from west to east.

Detections pass through a 16-entry FIFO. Windows complete at most one every
8 cycles, and with ``det_tready`` held high the FIFO never fills. A
detection that finds the FIFO full is dropped and DROP_COUNT is incremented,
saturating at 0xFFFF. The pixel stream never waits for the detection
port. ``det_tvalid`` is low while the core reset is in effect.

Run and idle
------------

CTRL.RUN starts and stops the detector, and STATUS.IDLE shows whether it has
stopped. After the core reset RUN = 0 and IDLE = 1. RUN takes a new value at
the ``lite_clk`` edge that accepts the write to CTRL.

.. list-table::
   :header-rows: 1

   * - event
     - result
   * - RUN set while IDLE = 1
     - IDLE falls and ``pix_tready`` rises within 4 ``clk`` cycles.
   * - RUN cleared while a level is in progress (its first beat accepted,
       its last not yet)
     - Beats are accepted up to the level's last beat, the flush row
       follows, and IDLE rises once the pipeline has drained through the
       window stage, within 64 ``clk`` cycles of the flush row's last slot.
   * - RUN cleared between levels
     - A beat can still be accepted in the ``clk`` cycle that follows the
       edge at which RUN changes. If it has ``pix_tuser[0]`` = 1 it starts
       a level, which is then taken, flushed and drained as above. Otherwise no further beat is
       accepted, and IDLE rises after the drain.
   * - RUN set again before IDLE has risen
     - The block continues without going idle, and beats are accepted
       again within 4 ``clk`` cycles of the edge that sets RUN.

While IDLE = 1 the weight banks and the score-line memory belong to the load
sequencer, ``pix_tready`` is low and, with RUN = 0, the weight and threshold
space can be read and written. While IDLE = 0 they belong to the pipeline.

Configuration interface
-----------------------

The AXI4-Lite slave has 16-bit byte addresses and 32-bit data, and
``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]`` are ignored. It handles one
transaction at a time. After a transaction has been accepted, no other is
accepted until its response has been taken. A write is accepted only when
``cfg_awvalid`` and ``cfg_wvalid`` are both high, and both channels are
accepted in the same cycle.

The slave picks its next transaction at the first ``lite_clk`` edge at
which it is free, from the requests present at that edge, and raises the
ready outputs of that transaction alone in the following cycle. A write counts as present only when
``cfg_awvalid`` and ``cfg_wvalid`` are both high. When a write and a read are
both present at the edge that picks, the write is taken first. A read that
has already been picked, shown by ``cfg_arready`` high, is taken before a
write that arrives after the pick.

.. list-table::
   :header-rows: 1

   * - ``bresp``, ``rresp``
     - name
     - cause
   * - 0
     - OKAY
     -
   * - 2
     - SLVERR
     - write to a mapped address with ``cfg_wstrb`` other than ``4'hF``,
       weight or threshold access while IDLE = 0, transaction caught by the
       core reset
   * - 3
     - DECERR
     - read or write of an unmapped address, whatever ``cfg_wstrb``,
       unless caught by the core reset

A transaction that receives SLVERR or DECERR has no effect, and the read data
of an error response is 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 18 10 10 36

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - CTRL
     - rw
     - 0
     - [0] RUN
   * - 0x0004
     - STATUS
     - ro
     - 1
     - [0] IDLE
   * - 0x0008
     - MAG_THRESHOLD
     - rw
     - 16
     - [9:0] gradient magnitude threshold
   * - 0x000C
     - DROP_COUNT
     - ro
     - 0
     - [15:0] detections dropped at a full FIFO, saturating at 0xFFFF
   * - 0x4000 + b * 0x800 + w * 0x20 + s * 4
     - WEIGHT[b][w][s]
     - rw while IDLE = 1
     - kept
     - b = bank 0 to 7, w = word 0 to 63, s = slot 0 to 7. Bits [8n+7:8n]
       hold the signed weight of lane 4s + n.
   * - 0x8000 + l * 4
     - THRESHOLD[l]
     - rw while IDLE = 1
     - kept
     - l = level 0 to 63. Bits [21:0] hold the signed threshold. Bits
       [31:22] are stored and read back and have no effect.

Register bits not listed read as 0 and ignore writes. The weight space fills
0x4000 to 0x7FFF and the threshold space 0x8000 to 0x80FF, and every address
outside these and 0x0000 to 0x000F is unmapped. Writes to STATUS and
DROP_COUNT with ``cfg_wstrb`` = ``4'hF`` are answered OKAY and change
nothing. DROP_COUNT is cleared only by the core reset. A pair index 8a + b (a the label of the pixel, b that of
its partner) selects word w of bank k for offset k, and lane p of that word
is the weight added to window position p.

Weight and threshold space
~~~~~~~~~~~~~~~~~~~~~~~~~~

Weights and thresholds are held in 256-bit macro words of eight 32-bit
slots. WEIGHT[b][w] is word w of weight bank b. THRESHOLD[l] is slot
``l[2:0]`` of score-line word ``248 + l[5:3]``, so thresholds 8m to 8m + 7
share one word.

Writes go through a 256-bit staging register. A write to slot s stores its
data into slot s of the staging register and is answered OKAY. A write
to slot 7 (address bits [4:2] = 7) stores its data, then writes the whole
staging register to the macro word named by its own address, and its
response follows the macro write. The bank and word named by writes to
slots 0 to 6 therefore select nothing. Slots that have not been written
since the last commit keep their previous staging values, even when these
were staged for another word, and the slots may be written in any order.
Only the address decides: no count of writes is kept, so a word whose load
was cut short, by the configuration reset for example, is loaded again from
any slot and committed by its slot-7 write. To
change one threshold, all eight thresholds of its word are written and the
one in slot 7 last.

A read of the weight or threshold space reads the macro word and returns the
addressed slot. It does not see the staging register, so a slot written but
not yet committed reads back its old macro value.

This space is open only while CTRL.RUN = 0 and IDLE = 1, both as seen
when the transaction is accepted. Otherwise every read or write of it is
answered SLVERR and changes nothing, the staging register included. A
weight write accepted just after the write that sets RUN is therefore
refused even while IDLE is still 1, and since transactions are handled one
at a time, the core never leaves IDLE during a macro access.

A slot write is stored in the staging register when its address and data
are accepted, even if its response is later lost to the configuration
reset. The staging register has no reset and keeps its contents through
both resets. A commit that the core reset answers with SLVERR may or may
not have written its macro word, so software writes that word again.
Macro contents survive both resets.

Link
----

The link is two registered stages on ``link_clk``. A value sampled on
``link_in_data`` and ``link_in_side`` at rising edge k of ``link_clk``
appears on ``link_out_data`` and ``link_out_side`` after rising edge k + 1, a
latency of exactly two cycles.

``link_rst_n`` is sampled on the rising edge of ``link_clk`` like the data.
The sideband bits of a beat sampled while ``link_rst_n`` is low leave as 0,
and the sideband bits of every other beat leave unchanged. The data bits are
never reset. The beat sampled at the first edge after release is therefore
carried with the two-cycle latency, and a beat sampled before assertion
still leaves whole. Until two edges have passed after power-up the outputs
are unknown. The link reset affects no other port.

Resets
------

The three resets are independent of each other, and none of them changes
the weight, threshold or score-line macro contents.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized by two ``clk`` flops and delayed by four more. The
core reset is therefore asserted after the sixth rising ``clk`` edge that
samples ``rst_n`` low and released after the sixth that samples it high,
with one cycle of uncertainty from the synchronizer. A hold signal rises
with the synchronizer output, four ``clk`` cycles before the core reset, and
falls two ``clk`` cycles after the core reset ends. CTRL and MAG_THRESHOLD are
held at their reset values while the ready outputs are low.

The configuration side sees the hold through a ``lite_clk`` register. Its
ready outputs therefore fall at the first ``lite_clk`` edge after the hold
rises, two or three ``clk`` cycles before the core reset, and rise again at
the first ``lite_clk`` edge after the hold falls, three or four ``clk``
cycles after the core reset ends. A transaction taken at the edge at which
the ready outputs fall is answered SLVERR, whatever its address, and has
no effect.

.. list-table::
   :header-rows: 1

   * - item
     - during the core reset
     - after it
   * - CTRL, MAG_THRESHOLD, DROP_COUNT
     - return to 0, 16 and 0
     - reset values
   * - pipeline, input buffer, detection FIFO
     - cleared, and a level in progress is abandoned
     - empty, IDLE = 1
   * - ``pix_tready``
     - low
     - low until RUN is set. Beats are then accepted, and dropped up to
       the first one with ``pix_tuser[0]`` = 1, which starts a level.
   * - ``det_tvalid``
     - low
     - low until the next detection
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``
     - low from the first ``lite_clk`` edge after the hold rises
     - a transaction can be accepted from the second ``lite_clk`` edge
       after the hold falls, and sees the reset values
   * - transaction accepted and still waiting for its macro access
     - answered SLVERR. A response already presented stays as presented
       until it is taken.
     -
   * - link
     - unaffected
     - unaffected

Beats accepted before the core reset is asserted are discarded with the
level they belong to. The source need not be reset with the core. If it goes
on with the rest of the level, those beats are accepted and dropped once RUN
is set, so the stream neither stalls nor starts a level in its middle,
provided the source drives ``pix_tuser[0]`` = 0 on every beat but a level's
first, and the next level is processed normally. While the source offers
them, dropped beats are accepted at least once every 8 ``clk`` cycles.
Clearing RUN while beats are being dropped acts as between levels: at most the beat of the next ``clk`` cycle
is accepted, and IDLE rises within 64 ``clk`` cycles.

Configuration reset
~~~~~~~~~~~~~~~~~~~

``lite_rst_n`` is synchronized by two ``lite_clk`` flops, so the
configuration reset is asserted after the second rising ``lite_clk`` edge
that samples it low and released after the second that samples it high.
While it is in effect every ready and valid output of the AXI4-Lite port is
low. A transaction in flight, accepted or
with its response presented, is dropped without a response. A macro write
that has already started completes. The core keeps running, the pixel and
detection streams continue, and the registers keep their values. From the
first ``lite_clk`` edge after it ends a new transaction can be accepted, or
up to two ``lite_clk`` edges later, while a macro access that it cut
finishes.

When both resets overlap, the configuration reset keeps every AXI4-Lite
valid output low, so a transaction in flight receives no response.

Link reset
~~~~~~~~~~

See Link. Only the sideband bits of the link are affected.

Scan
----

``scan_en`` is 0 in functional mode. In shift mode the tester holds
``scan_en`` at 1 and the three resets inactive and drives all three clocks at
200 MHz. There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a write and a read of one register, both present at the edge that
       picks the next transaction
     - The write is taken first, and the read returns the written value.
   * - a write that arrives after a read has been picked (``cfg_arready``
       high)
     - The read is taken first and returns the value before the write.
   * - a read or write arriving while another transaction is in progress
     - It waits until the response of the first has been taken.
   * - ``cfg_awvalid`` without ``cfg_wvalid``, or the reverse
     - Nothing is accepted until both are high.
   * - weight or threshold access while IDLE = 0 or RUN = 1
     - SLVERR, no effect, staging register unchanged
   * - commit against a pipeline read of the same bank
     - They cannot meet. Commits are accepted only while IDLE = 1, when the
       bank ports belong to the load sequencer, and a commit's response
       comes before any later write can set RUN.
   * - commit and a read of the same macro word
     - Served one after the other. A read accepted after the commit's
       response returns the committed data.
   * - a write with partial ``cfg_wstrb`` to a slot
     - SLVERR, the staging register keeps its old slot value, and a slot-7
       write commits nothing
   * - RUN cleared and set again before IDLE rises
     - The block continues without going idle.
   * - a level's last windows completing after the next level has started
     - Each window is judged by its own level's threshold and carries its
       own level index.
   * - a detection and a full FIFO
     - The detection is dropped and DROP_COUNT is incremented, saturating
       at 0xFFFF. The FIFO counts as full when it holds 16 entries, even
       if one leaves in the same cycle.
   * - a read of DROP_COUNT or STATUS while the value changes
     - The read returns the value before or after the change, and the order
       is free.
   * - core reset during a write or commit
     - SLVERR, unless its response has already been presented
   * - configuration reset during a commit
     - The macro write completes if it has started, and no response is
       given.
   * - link reset during traffic
     - Sideband bits of beats sampled during the reset leave as 0, data bits
       pass unchanged.

Not specified
-------------

The following are left open, and a testbench must not depend on them:

- the pixel from which a MAG_THRESHOLD value written while IDLE = 0
  applies. It takes effect within four ``clk`` cycles, so the value should
  be written while IDLE = 1.
- the number of cycles before a response, and the cycles in which
  ``pix_tready`` is low because the input buffer is full
- the behaviour for a pixel stream that breaks the rules of Pixel stream
- ``det_tdata`` while ``det_tvalid`` is low

Six-offset derivative
---------------------

``pdet6`` has the ports, clocks, resets, registers and behaviour of ``pdet``
given above, with weight banks 0 to 5 alone. A window's score sums the pairs
of offsets 0 to 5, and the detection format is unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - ``pdet``
     - ``pdet6``
   * - 0x4000 to 0x6FFF
     - WEIGHT[0] to WEIGHT[5]
     - WEIGHT[0] to WEIGHT[5]
   * - 0x7000 to 0x77FF
     - WEIGHT[6]
     - unmapped
   * - 0x7800 to 0x7FFF
     - WEIGHT[7]
     - unmapped

Every read or write of 0x7000 to 0x7FFF is answered DECERR, whatever
``cfg_wstrb``, RUN and IDLE, unless caught by the core reset. Such a write
has no effect. A write to slot 7 there commits no macro word, and a write to slots 0 to 6 there leaves the
staging register as it was. A read there returns 0.
