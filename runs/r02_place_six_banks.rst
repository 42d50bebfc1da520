r02: placement with six weight banks
====================================

The layout flow through placement repair on the six-offset netlist of r01
(24,976 cells), with the flow of commit d344925 and the six-offset RTL that
preceded commit d2b659a. Timing is at SS in the functional mode with scan
flops, clock gates, 5 % derate, the specification's uncertainty and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 265.302 x 176.850 um (die 269.622 x 181.440 um)
   * - starting utilization
     - 51.93 %
   * - WNS / TNS, ``clk``
     - +75.1 ps / 0
   * - WNS / TNS, ``lite_clk``
     - +189.3 ps / 0
   * - WNS / TNS, ``link_clk``
     - +300.4 ps / 0
   * - global-route overflow
     - 54 tracks on 53 gcell edges
   * - scan chains
     - 8, lengths 1,113 (seven) and 1,153, spread 3.6 %

Timing met with margin, but the floorplan check failed on one rule. The cell
area was about half of the plan, so the core sized for 52 % utilization was
176.85 um high, and the partial-score column (168 um of macros) left 8.8 um of
rows below it, under the 15 um that the plan keeps under every column. The
check reported::

    FAIL column height: partials leaves 8.8 um of rows below, at least 15.0 needed

The cause is the size, not the floorplan, and the specification's own answer
is the offset count (r01). With eight offsets the cell and macro area grow, the
core grows to 189.27 um, and the same column keeps 21.3 um (r03).

Two placement choices came from this run. Each column's weight ports are held
in one band 15 um deep in front of the column's pins, not one band per bank:
with a band per bank the three captures that one lane adder reads ended up as
much as 100 um apart, and that adder missed by 143 ps. Link stage 2 is not held
under the score line: held there its flops piled up on the region's west side
and the overflow rose from about 90 to 350 tracks, while left free about three
quarters of them settle there anyway.
