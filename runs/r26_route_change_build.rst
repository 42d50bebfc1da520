r26: clean build with placement's slew buffers planned again, stopped at the metal revision
===========================================================================================

A fresh clone at commit fc5ed1e, which takes placement's slew buffers out
before the route stage's slew repair on the base (trial d of r25) and keeps
them on the grade, ran ``make handoff eco-equiv metal-equiv THREADS=8`` in an
empty build folder from 08:51. It stopped at 09:11 in the metal revision's
routing of its changed nets::

    route call 1: 27 violations
    route call 2: 9 violations
    route call 3: 9 violations
    route call 4: 9 violations
    9 routing violations are left on the changed nets

The nine are shorts on M2, M3 and V2 among three changed nets
(``_31849_``, ``metal_net11``, ``net6001``) and three held nets, and one open
on ``net7809``, all within 4 um of x 86, y 163, beside the pair-enable
registers. The cells there differ from r23's only in slew and setup buffers
(263 cells against 268 in the same window), so the area is not fuller. The
shorted nets all end on the cells of spare group ``spare31`` (its NAND2,
inverter and buffer), which abut, so the router has few ways into their
pins. One change of the metal stage was tried on this build: giving the
global router the held wires of M2 to M7 as obstructions, not only those of
M5 to M7. The route calls then left the same 27, 9, 9 and 9 violations, and
the change was not kept. Why the router could not resolve them was not
traced further.

What the build had made by then:

.. list-table::
   :header-rows: 1

   * - layout
     - ``final.def`` (sha256, first 16 digits)
     - figures (flow)
   * - base
     - ``b0154d2145cb5973``, trial d's layout of r25
     - 6,347.7 um2; setup +38.1 ps at SS; hold +10.9 ps at FF
   * - ECO
     - ``fb87edf862e275da``
     - 15 added, 14 removed, 0 moved; its last check added 6 cells for 9
       hold ends; 6,348.5 um2
   * - metal
     - not written
     - stopped as above
   * - grade
     - ``71d7047120f87b78``, r23's layout
     - as r23

Release 1.4 therefore keeps the flow of commit 7675464 and the signed-off
layouts of r23, and the route stage returned to it (commit 71f583f). The
base revision's misses on standard-cell area and power on the workload
stand, with trial d (6,347.7 um2 and 89.29 mW on the base) as the best
figure, limited by the metal revision's routing on that base. No sign-off
ran on this build.
