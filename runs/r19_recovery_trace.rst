r19: trace of the 1.2 layouts and trial layouts of the recovery
=================================================================

The layouts of release 1.2 (r18) were traced before the flow was changed,
and each fix was tried on a layout built in a scratch folder. The 1.1 base
layout was rebuilt from commit ef5c4cc for comparison; its ``final.def``
has the hash that r15 records, so it is the layout of release 1.1. The 1.2
layouts are those of the clean build of r18.

Hold cells by stage
-------------------

The hold cells (instances ``hold<n>``) of each stage's database:

.. list-table::
   :header-rows: 1

   * - layout
     - after the tree
     - added at global route
     - added by the ECO stage
     - final
   * - base, 1.1 (r15)
     - 1,119
     - 595
     - 452
     - 2,166
   * - base, 1.2 (r18)
     - 1,163
     - 1,215
     - 507
     - 2,885

The route stage's log of r18 shows the cause. With a margin of 5 ps, hold
repair found 9 failing ends and inserted 1,206 delay cells, and the worst end
came out at +9.9 ps (``u_link.first_data[507]``): the router's hold repair
also pads ends that meet the margin narrowly. In r15 the same step gave 584 cells to 5 ends. The tree
stage gave 1,099 cells to 1,078 ends (margin 10 ps, worst 10.2 ps after), and
the ECO stage 441 cells to 16 ends in the functional mode and 66 to 6 in the
shift mode. By class and stage, r18's 1,261 cells of class "other" came 106
from the tree stage, 936 from global route and 219 from the ECO stage, on
ends of which 55 of 1,512 were under the margin without them.

The route stage's hold repair was repeated on r18's ``6_cts.odb`` with three
settings:

.. list-table::
   :header-rows: 1

   * - hold repair at global route
     - hold cells after it
     - worst hold at FF
   * - margin 5 ps, as in r18
     - 2,378 (the same as r18)
     - +9.9 ps
   * - margin 5 ps, only ends under the margin mended
     - 1,183
     - +5.4 ps
   * - margin -1 ps
     - 1,537
     - +6.5 ps

Overflow
--------

Global routing of r18 left 2 tracks of overflow before repair and 30 after.
Trial b1 (padding off, slew aimed at 300 ps, spares placed as in 1.2) left 2
and 26. The overflow stood on gcell edges at x 93.5 um from y 164 to 176 um,
at the edge of the capture band of ``u_weight3``, next to the two spare
groups of the pair-enable area (``spare30`` and ``spare31`` at x 86.9 um,
y 155 and 163 um), and along y 167.6 um at the east bank columns. Trial b2
differs from b1 only in the spare stage, which put the dense areas' groups at
the emptiest free points within 12 um of their cells: 5 tracks before repair
and 5 after. No second seed was run.

Hold gap between the flow and sign-off
--------------------------------------

On r18's base layout the flow timed ``link_in_data[364]`` at +12.9 ps of hold
at FF and sign-off at +7.6 ps. Libraries, uncertainty, derates, input slew
and input delay are the same. The wires are not: the flow read the router's
own extraction, sign-off OpenROAD's, both with the platform's rules. They
agree on resistance within 1 %, but OpenROAD's lumps a straight run's
capacitance at its ends, which makes the ``link_clk`` trunk 12.6 ps later at
the capture register and 8.8 ps later at the reference register of the port
budgets. With sign-off's parasitics read in the flow's own session the five
worst link ends read within 0.05 ps of sign-off.

.. list-table::
   :header-rows: 1

   * - end (``link_in_data``)
     - [364]
     - [361]
     - [402]
     - [378]
     - [352]
   * - flow, router's extraction
     - 12.94
     - 13.14
     - 13.81
     - 14.43
     - 14.35
   * - sign-off
     - 7.6
     - 8.4
     - 8.7
     - 9.0
     - 9.3
   * - ``link_clk`` trunk wires
     - -5.33
     - -5.33
     - -5.31
     - -5.33
     - -5.33
   * - data nets
     - -1.63
     - -1.04
     - -1.38
     - -1.66
     - -1.33
   * - another reference register
     - +1.60
     - +1.60
     - +1.60
     - +1.60
     - +1.60

On trial b1, the same final layout read +12.0 ps of hold at FF on ``clk``
with the router's extraction and +6.4 ps (``u_weight3`` ``addr_in[5]``) with
``flow/extract.tcl``.

Slew
----

r18's final base layout read 318.5 ps on ``rebuffer2600/Y`` in the flow and
316.2 ps at sign-off, and 272 pins were over 300 ps. Trial b2, repaired to
300 ps, read 282.6 ps in the flow and 287.3 ps at sign-off, on another pin.

Skew
----

Sign-off's skew is the spread of ``clk`` arrival at SS over the register
clock pins. Read with the same procedure, 1.1 gives 77.9 ps and 1.2 96.8 ps.
Most of the spread is made after the tree is built: directly after the tree
builder the spread was 21.6 ps (1.1) and 23.2 ps (1.2), and after the SRAM
clock feeds and legalization 66.3 and 73.1 ps, because buffers of the capture
trees placed inside the capture-band fences are evicted by up to 32 um. Bank
5's registers then arrive 34 ps (1.1) and 42 ps (1.2) late, the maximum in
both. The spare flops are at neither extreme, but they changed the ungated
sinks, and the builder grouped the clock gates anew: bank 6's registers
arrive 11.6 ps earlier, the new minimum. Trial b2 read 49.2 ps at the tree
stage, and 59.9 ps with a cluster diameter of 60 um. Blockages over the
fences during the tree gave 27 ps with 49 ps more latency; that was not
taken through routing.

Threshold mix of the grade
--------------------------

Trial g1 of the grade (padding off, spares moved, OpenROAD's extraction)
ended with 9.25 % of its 38,931 cells in SLVT and an estimated leakage of
2.31 mW at SS. A swap of SLVT cells to LVT in steps of falling slack, with
the swaps on paths under 35 ps taken back, left 3.54 % and 2.22 mW in 2 s,
setup +35.2 ps, hold unchanged. The router's own power recovery
(``-recover_power 100`` with the footprint kept and a setup margin of 35 ps)
on trial b1 changed the share from 6.28 to 6.16 % and the leakage not at
all, while setup fell from 50.1 to 37.9 ps, and was not used.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - trial
     - flow
     - hold cells
     - overflow after repair
     - flow's final timing
     - sign-off
   * - b1, base
     - padding off, slew 300 ps, spares as in 1.2, route gate at 40 for the trial
     - 1,155
     - 26
     - setup +44.9 ps, hold +12.0 ps (router's extraction)
     - not run
   * - b2, base
     - b1 with the spares moved, ECO and last check on OpenROAD's extraction, margin 12 ps
     - 1,297
     - 5
     - setup +56.8 ps, hold +12.1 ps, slew 282.6 ps
     - partial (slack, electrical): setup +57.2 ps, hold +10.7 ps at FF on
       ``cfg_wdata[22]``, slew 287.3 ps
   * - g1, grade
     - as b2
     - 1,378
     - 15
     - setup +42.0 ps, hold +12.0 ps, slew 248.1 ps
     - not run

In b2's hold report the 1,297 cells came 1,083 from the tree stage's hold
repair, 47 from its setup repair, 25 and 14 from global route, 119 from the
ECO stage's functional repair and 5 from its shift repair, and 4 from
placement. The flow read 12.3 ps on ``cfg_wdata[22]``, sign-off 10.7 ps; the
cause of that 1.6 ps was not settled.

Overflow and spare clocks on the first layouts of the new flow
---------------------------------------------------------------

The working build of the flow above gave 5 tracks of overflow after repair
on the base revision and 19 on the grade. The grade's own checks then
failed the new spare-clock rule of the floorplan check on two groups::

    FAIL spare clock: spare06_flop is clocked by clk, 16 of the 16 flops nearest spare06 at (232.86, 21.60) are on link_clk, the spare stage chose clk
    FAIL spare clock: spare34_flop is clocked by lite_clk, 10 of the 16 flops nearest spare34 at (83.39, 177.93) are on clk, the spare stage chose lite_clk

With flops only where 14 of 16 nearest flops agree, trials b4 (base) and g2
(grade) stopped at the route stage's gate with 23 and 28 tracks, and again
with 35 and 22 once each group's whole box had to be free. The overflow
stood at the west edge of ``u_weight3``'s capture band (x 93.5 um, y 163 to
177 um) and along the bank columns' pin edges, wherever the groups were.
Before repair these layouts read 2 to 4 tracks. The same databases, routed
globally anew after the repair in place of the incremental route, read 4
tracks each, and the route stage now does so.

Not run: a second seed, the ECO and metal revisions on the trial bases, and
whole sign-off runs of any trial. The trials ran before the threshold swaps,
the 290 ps slew aim and the 13 ps hold margin were added.
