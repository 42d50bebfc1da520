r03: placement with eight weight banks
======================================

The layout flow through placement repair at commit 175c6f9: eight offsets,
27,523 cells and 9,571 flops after synthesis, and the floorplan redrawn for
eight banks. Timing is at SS in the functional mode with scan flops, clock
gates, 5 % derate, the specification's uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 283.932 x 189.270 um, 701 rows (die 288.252 x 194.400 um)
   * - starting utilization
     - 51.99 % (cells 5,354.4 um2 after the scan swap, macros 22,583.4 um2)
   * - rows below the tallest column
     - 21.3 um under the partial-score column
   * - WNS / TNS, ``clk``
     - +58.6 ps / 0 (``det_tready`` to the FIFO output register)
   * - WNS / TNS, ``lite_clk``
     - +217.1 ps / 0 (lockup latch to a staging-register scan input)
   * - WNS / TNS, ``link_clk``
     - +376.4 ps / 0 (link stage 2 to ``link_out_data``)
   * - global-route overflow
     - 124 tracks on 119 gcell edges, no edge without free tracks
   * - scan chains
     - 8, lengths 1,153 to 1,203, spread 4.34 %, one lockup latch
   * - floorplan check, equivalence, early sign-off
     - pass, pass, SIGNOFF PARTIAL with every early item passing

The first split of the width between columns gave field A 30 um. Its cells
were pushed out, the global route overflowed by 28,300 tracks and ``clk``
missed by 364 ps. The zones now get their width in proportion to the macro
pins that face them, above a floor of 15 um at each bank pin edge, which gives
field A 39.4 um. The enable-mask gates are held in their bank's band, and the
west pre-sum registers in the middle of field A level with the bottom bank; at
the middle bank's height their 352 sums ran down field A and crowded it.
Holding field B's lane sums level with the west sums was tried and raised the
overflow to 1,638 tracks, so it was dropped. Legalization cost the longest
adder inputs up to 100 ps (``clk`` at -60 ps), so timing repair runs again
after it.

Open: the zones' floors take 91.3 of the 99.5 um between the columns, so a
wider column or much more field logic stops the floorplan stage. The east banks
abut the middle banks and sit 36 nm off the 54 nm site grid, which the check
allows for that column. Hold, the clock tree and routing are not run at this
stage.
