r22: trial layouts of the clock plan of release 1.4
===================================================

The fixes of *Layout flow*, section Clock plan of release 1.4, were tried in
the working build on the placements of release 1.3, which the flow changes
leave as they were (the stages up to ``5_place`` gave the same databases).
Figures are the flow's, on OpenROAD's extraction of the final wires, which
equals sign-off's (r21). One partial sign-off run (slack, clocks and
electrical) was made on the first trial of the base. None of these layouts
was released.

The first trial
---------------

With the tree cells joined to their regions and held firm, and nothing else
changed, the spread at SS after the tree stage fell from 54.4 to 18.9 ps on
the base, with legalization adding nothing. On the final wires:

.. list-table::
   :header-rows: 1

   * - figure
     - base, r20
     - base, trial
     - grade, r20
     - grade, trial
   * - ``clk`` mean / spread at SS (ps)
     - 321.5 / 60.5
     - 317.6 / 32.6
     - 323.0 / 47.5
     - 322.6 / 42.1
   * - SRAM leads at SS (ps)
     - 51.4 to 93.7
     - 70.9 to 88.8
     - 58.6 to 88.1
     - 71.9 to 94.5
   * - largest tree cell move (um)
     - 32.9
     - 2.54
     - 34.3
     - 2.16
   * - hold cells
     - 1,431
     - 1,302
     - 1,280
     - 1,260

Sign-off's partial run on the base read +38.1 ps of setup at SS, +11.8 ps
of hold at FF (``cfg_arvalid`` into ``u_config.rresp[1]``, where the flow's
two-corner report read 13.2 ps), a mean latency of 317.7 ps, a ``clk`` skew
of 32.5 ps and a port skew of 15.3 ps, and passed its slack, clocks and
electrical checks.

The grade missed the spread by 2.1 ps. Its latest registers sat on two
leaves of ``u_lane_sum.u_side_gate``, whose 732 registers lie across the
core: ``clknet_leaf_40__12585_`` at (196.8, 183.3) and
``clknet_leaf_39__12585_`` at (196.5, 139.1), 121 and 76 um from their
level-2 buffer at (169.7, 89.9), arrived at 351 and 344 ps against a mean of
322.6 ps. They were already late on the placement estimate of the tree
stage (350.7 ps), so the builder, not the routes, left them so.

Clusters and buffer distance
----------------------------

The tree stage alone was run again on the same placements with bounds on the
clusters' diameter and on the distance between buffers. Spread and mean of
``clk`` at SS on placement parasitics once legalized (ps):

.. list-table::
   :header-rows: 1

   * - tree setting
     - base
     - grade
   * - size 24 only
     - 18.9 / 321.6
     - 28.1 / 334.7
   * - diameter 60 um
     - 25.3 / 335.1
     - 20.1 / 332.9
   * - diameter 80 um
     - 27.8 / 318.1
     - 29.2 / 327.8
   * - diameter 100 um
     - 26.5 / 322.9
     - 26.9 / 320.6
   * - buffer distance 60 um
     -
     - 29.4 / 420.1
   * - both 60 um
     -
     - 28.5 / 381.6

The buffer distance added 45 to 85 ps of latency and was dropped. A bound of
60 um helps the grade and harms the base, so it is a setting of the grade.
The SRAM feeds, which hang on the tree after the builder, add up to 8 ps of
spread where they load one branch more than another (base at 80 um: 19.5 ps
after the builder, 27.8 ps after the feed step).

Sizing the SRAM clock pairs
---------------------------

On the first trial the routes moved the pins by up to 11 ps against their
registers, since the pairs were placed on estimated wires. These ways were
tried:

.. list-table::
   :header-rows: 1

   * - trial
     - base leads (ps)
     - grade leads (ps)
     - outcome
   * - feed and pin buffer sized in the ECO stage, cells beside a wider one
       moved, with the 60 um cluster bound on both
     - 73.4 to 89.8
     - 75.0 to 87.1
     - The feed's input is a net of the register tree. On the base it was
       routed again after the sizes were chosen, the shift mode missed hold
       at 195 ends, and the layout ended with 1,470 hold cells.
   * - the same, with the bound on the grade alone
     - 76.8 to 86.4
     - 75.0 to 87.1
     - Spread 30.6 and 30.1 ps, hold cells 1,328 and 1,130, setup +39.8
       and +41.7 ps. Kept.
   * - pin buffer alone sized in the ECO stage, over fill or over logic
       cells that make room
     - 70.1 to 84.2
     - 69.3 to 85.6
     - No size of the pin buffer moved ``u_weight1`` of the grade, which
       stayed 10.7 ps short.
   * - pair sized on the global routes of the route stage, then the pin
       buffer in the ECO stage
     - 71.9 to 87.0
     - 71.1 to 84.1
     - The grade's spread rose to 43.2 ps, on a far leaf of
       ``u_side_gate`` 10 ps later than before, and the route stage's
       estimates were 7 ps from the final wires. Dropped.

Setup of the grade
------------------

With the 60 um bound the grade read +31.2 ps at SS on a ``lite_clk`` path
from ``u_reset.hold_tail`` to ``u_config.request_word[5]``, through two delay
cells: ``hold14684``, added at the tree stage for the AXI4-Lite input
``cfg_araddr[10]``, and ``hold15205``, added by the ECO stage for a scan hop
(``u_pairs.s_west_edge[1]`` to ``u_lane_sum.ls_x[9]``) that shares its net.
Hold repair on the grade was allowed down to 20 ps of setup. With 38 ps the
path read +103.7 ps and the worst path +37.6 ps on ``clk``, where the last
check's threshold recovery had kept 36 ps, under release 1.3's +37.9 ps.
With the recovery keeping 39 ps on the grade and 38 ps on the base, the
trials read +41.7 and +39.8 ps.

Not run
-------

The route stage's count of overflow, ``routed_overflow`` as ``route.tcl``
defines it, was run on the 1.3 tree database with an incremental start, which
prints no congestion table, and stopped with "global route printed no
congestion total". On every full route of these trials it gave the figure of
the router's table (4 and 5 tracks on the base, 1 and 3 on the grade).

Sign-off was not run on any trial but the first base layout, and the ECO and
metal revisions were not built on a trial base.
