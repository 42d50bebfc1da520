r31: the det_tvalid mend and the first layouts after it
=======================================================

``det_tvalid`` stayed high for the first cycle of the core reset. The core
reset ``rst`` rises after the sixth ``clk`` edge that samples ``rst_n`` low,
and ``pix_tready``, gated with ``rst``, falls in the cycle that follows that
edge. ``det_tvalid`` came straight from the detection FIFO's output
register, which ``rst`` clears one edge later, so a receiver that raised
``det_tready`` in that cycle took a detection inside the core reset, against
*pdet interface*, section Core reset.

RTL change
----------

This is a change to the frozen RTL, with a failing test as its reason (the
specification, section RTL freeze). In ``pdet_stream_out`` (commit 033b0f2)
the output register is now the internal ``head_valid``, which also drives the
term that lets the head advance, and the port is ``head_valid`` AND NOT
``rst``. The FIFO is otherwise unchanged. ``pix_tready`` was already gated,
and no other valid or ready output is on the core clock. The ECO patch does
not touch the file and applies as before, so the change is in every
configuration: the base, ECO and metal revisions, the grade and both
revisions of the derivative.

The testbench (commit 60a4425) times the outputs from the first cycle of the
core reset: its hold window starts at edge f + 7 for ``rst_n`` driven low at
edge f, where it started at f + 9, a detection taken inside the window fails,
and the ``core_reset`` run has a step in which detections wait with
``det_tready`` low, ``rst_n`` falls, and ``det_tready`` rises in the first
cycle of the core reset. On the RTL before the mend the run fails at eight
and at six offsets::

    ERROR (core_reset mid-traffic) det_tvalid high during core reset, clk edge 7 after rst_n was driven low
    ERROR (core_reset ready in the first cycle) detection taken during core reset, clk edge 7 after rst_n was driven low
    ERROR (core_reset ready in the first cycle) det_tvalid 1 and pix_tready 0 in the first cycle of the core reset

After it, the eleven runs pass at both offset counts (simulator, seed 1).
The four-state check's bad copy took the reset off ``det_tvalid``'s register
by matching its text, and stopped the first CI dry run at 033b0f2; it now
takes the reset off ``head_valid`` (commit 137de02) and still fails as it
must.

Trial layouts
-------------

The six layouts were built at 033b0f2 in a build folder of their own
(``make -k -j2 handoff grade-handoff eco-equiv metal-equiv THREADS=8``).
Synthesis now gives 27,479 cells at eight offsets (27,450 before), so every
placement differs from r30's. Four layouts reached the GDS; two stages
stopped.

The derivative's ECO stage stopped on its scan chain walk::

    Error: eco_edge.tcl, 716 scan chains: chain 1 ends after 1125 flops at 0 scan loads; chain 6 ends after 1125 flops at 0 scan loads

Placement repair had taken the place of the output buffers of chains 1 and 6
with buffers of its own, so the chains end at their ``scan_out`` ports. The
scan order step accepts that since r24, but the ECO stage's walk still
expected ``scan_out_buffer_N``. It now ends at the chain's own port as well
(commit dc03195), and the derivative's ECO revision then read 8 of 200 cells
added and moved and chains of 1,124 to 1,155 flops.

The grade's final report stopped on the release margin::

    Error: final_report.tcl, 71 final layout short of the release's margins: functional setup 27.1 ps at SS

The worst path ran from ``u_accumulate.hs_data[16]`` through a 21-level
adder chain into ``u_window.g_beat[6].second[14]``, and its last cell was a
hold cell that the ECO stage had added for shift-mode hold (``hold19180``,
HB3xp67, 85.9 ps at SS). The last check repaired only ends under 10 ps of
setup. It now repairs up to the recovery margin, 38 ps on the base and the
derivative and 39 ps on the grade, which the threshold recovery already
keeps (commit 5ee3ec7). On the grade it repaired two ends; on the base and
the derivative no end lay under the margin, so their last check did not
change.

.. list-table::
   :header-rows: 1

   * - figure (flow's last report)
     - at 033b0f2
     - with dc03195 and 5ee3ec7
   * - grade, functional setup at SS
     - +27.1 ps, stopped
     - +38.4 ps
   * - grade, shift hold at FF
     - not reached
     - +12.9 ps
   * - grade, last check
     - 0 ends under 10 ps
     - 2 ends under 39 ps, 12 cells added or resized, 29 nets routed again
   * - derivative's ECO revision
     - stopped on the chain walk
     - 8 added, 8 removed, 0 moved; 0 router violations
   * - base, ECO and metal revisions, functional setup at SS
     - +38.4, +38.8, +38.5 ps
     - the same
   * - derivative, functional setup at SS, overflow
     - +47.4 ps; 3 and 3 tracks, none in the strip
     - the same

With both fixes all six layouts reached the GDS and the hand-off views, and
the ECO and metal netlists were proved equal to the patched RTL. No sign-off
run was made on this build; the clean build of r32 followed.

Not run
-------

Sign-off of the trial build, and a second seed of any layout.
