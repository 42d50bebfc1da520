r25: trials on the standard-cell area of release 1.4
=====================================================

The clean build of r23 left the base revision's standard-cell area 1.09 %
above release 1.3's (6,396.2 against 6,327.2 um2, at most 0.5 % allowed) and
its power on the workload 0.11 mW above (89.49 against 89.38 mW). The trials
below ran on copies of r23's build folder at commit 7675464, each from the
layout stage that it changed, with four threads, and were judged on the
route stage's database (``7_route.def``), as the flow's notes ask.

Trace
-----

Release 1.3's base layout was built again from commit 2f36096 in a build
folder of its own, and the standard cells of both were summed by the name of
the step that added them (cell areas from the kit's LEF, tap and fill cells
left out, um2):

.. list-table::
   :header-rows: 1

   * - cells
     - placement (both)
     - tree stage, 1.3
     - tree stage, 1.4
     - route stage, 1.3
     - route stage, 1.4
   * - slew buffers (``load_slew``)
     - 1,206, 128.7
     - 868, 76.8
     - 1,202, 112.9
     - 1,193, 104.7
     - 1,978, 180.8
   * - setup buffers (``rebuffer``)
     - 6,082, 480.0
     - 6,528, 482.4
     - 6,082, 499.8
     - 6,593, 480.2
     - 6,187, 486.7
   * - hold cells
     - 4, 0.3
     - 1,154, 100.9
     - 1,091, 95.5
     - 1,217, 106.3
     - 1,124, 98.3
   * - all standard cells
     - 6,022.8
     - 6,277.6
     - 6,322.0
     - 6,308.5
     - 6,378.8

The placements are the same. In 1.3 the tree stage's setup repair, driven by
54 ps of spread, took out 338 of placement's slew buffers and buffered those
nets again; in 1.4 it had little to repair and kept all but 4. The route
stage then found 249 slew misses on the global routes (113 in 1.3), and its
repair added 789 buffers on 508 nets (340 on 156). The whole difference at
the route stage, 70.3 um2, lies in the slew buffers (+76.1 um2).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - cells at the route stage (um2)
     - setup at SS on the global routes
     - overflow after repair
     - kept
   * - r23
     - none
     - 6,378.8
     - +22.3 ps
     - 5
     -
   * - a
     - power and area recovery on the global routes after the repairs
       (``repair_timing -recover_power 100``, 45 ps of setup kept)
     - 6,375.8
     - +19.5 ps
     - 10
     - no
   * - b
     - setup margin of the tree stage 30 ps, the grade's value
     - 6,365.1
     - +30.6 ps
     - 6
     - no
   * - c
     - the route stage's slew repair plans every net anew
       (``repair_design -pre_placement``)
     - 6,371.8
     - +31.8 ps
     - 5
     - no
   * - d
     - placement's slew buffers taken out before the route stage's slew
       repair
     - 6,330.7
     - +24.3 ps
     - 4
     - base only
   * - e
     - the flow's slew aim on the routes 300 ps in place of 290
     - 6,365.8
     - +40.6 ps
     - 5
     - no

Trials a, c and e are read from the route stage's printed design area, whose
macros and taps are the same in each. Only d removed most of the difference:
its repair added 1,837 buffers on 1,491 nets in place of the 1,202 that
placement had left, and the route stage ended with 1,821 slew buffers of
150.7 um2 against r23's 1,978 of 180.8 um2, 48.1 um2 less in all.

Trial d on the final layout
---------------------------

The ECO stage and the last report of trial d, with the project's checks and
a partial sign-off run (``--only power,slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - trial d, base
     - trial d, grade
   * - standard-cell area
     - 6,396.2 (base), 6,344.2 (grade) um2
     - 6,347.7 um2, +0.33 % on 1.3
     - 6,310.7 um2
   * - setup at SS (sign-off for the base)
     - +39.8 ps, +41.7 ps
     - +38.3 ps
     - +39.2 ps (flow)
   * - hold at FF (sign-off for the base)
     - +11.8 ps, +13.0 ps
     - +10.8 ps
     - +13.1 ps (flow)
   * - power on the workload at SS (sign-off)
     - 89.49 mW
     - 89.29 mW
     - not run
   * - ``clk`` spread at SS
     - 30.6 ps, 30.1 ps
     - 29.9 ps (sign-off)
     - 42.0 ps (flow), over 40
   * - hold cells, SLVT share
     - 1,328 and 1.8 %; 1,130 and 5.3 %
     - 1,324 and 2.2 %
     - 1,162 and 3.2 %
   * - worst slew (flow), overflow
     - 257.6 ps, 5; 263.8 ps, 3
     - 273.3 ps, 4
     - 272.3 ps, 6

On the base, trial d meets the area and power targets with every other
target of the release that these runs measure. On the grade its new routes
moved the side sums' leaves, and the spread of ``clk`` at SS rose over the
target, although no tree cell moved more than 2.27 um; why was not traced.
The flow took trial d for the base and kept placement's slew buffers on the
grade (commits c6cd8c6 and fc5ed1e), and the clean build of that flow (r26)
stopped at the metal revision, whose changed nets did not route on the new
base. The flow went back to that of r23 (commit 71f583f).

Not run
-------

Trials a, b, c and e were judged at the route stage alone. The grade's trial
had no sign-off run. Trial d's ECO and metal revisions were built only in
r26.
