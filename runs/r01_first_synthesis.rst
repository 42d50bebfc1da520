r01: first synthesis at six offsets
===================================

The first synthesis of the complete RTL, with six offsets and twelve SRAMs, at
the slow corner with the functional constraints and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - six offsets (r01)
     - eight offsets (r03)
   * - cells, SRAMs included
     - 24,976
     - 27,271
   * - flops
     - 8,944
     - 9,571
   * - standard-cell area before the scan swap
     - 4,241 um2
     - 4,636 um2
   * - SLVT share
     - 3.6 %
     - 5.0 %

The planned size is about 48,000 cells after scan insertion, and the scan swap
adds no cells. The offset count is the parameter that the specification lets
move, within 4 to 8, to come nearest that size. Each offset adds a weight bank,
its port and its share of the lane sums, about 1,250 cells, so eight offsets
come nearest, and the block stays well under the planned count. No logic was
added for size. The floorplan was redrawn for eight banks (r03).

Two paths also came out of this run. The ready outputs of the AXI4-Lite port
were driven through the core hold, a ``clk`` register, so at the ``clk`` edge
between two ``lite_clk`` edges only 40 ps remained against the port's 900 ps
budget (-168.7 ps in the eight-offset synthesis). The hold now reaches them
through a ``lite_clk`` register, and the core reset is delayed two more cycles
so that the readies still fall a ``lite_clk`` cycle ahead of it. The
accumulator's zeroing select fans out to 512 adder inputs and showed -128.7 ps
by the synthesis estimate; placement buffers it (r02 met it by +75 ps).
