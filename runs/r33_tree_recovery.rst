r33: the clock trees recovered on the extracted wires
=====================================================

The layouts after the ``det_tvalid`` mend (r32) missed the project's own
tree targets on five of six layouts, and the 1.1 GHz grade missed its
hold-cell count and its ``det_tready`` margin against the 1.0 GHz port
delays. Seven trial layouts of the base revision, the grade and the
derivative on this machine led to the ECO stage of commit feef6a0, and a
clean build at that stage's commit passed sign-off and the own checks on all
six layouts (below).

Cause
-----

The tree stage balances ``clk`` on placement estimates. On the routed wires,
before the ECO stage, the base revision's spread at SS read 36.8 ps, and
after it 41.6 ps. Dumping the arrival of every leaf on ``7_route.def`` and on
``final.def`` showed the leaves of the bank 3 and bank 4 capture trees
11.5 ps later after the ECO, while the rest moved by under 2 ps. Their
trunk, ``clknet_leaf_0_clk``, also carries the feeds of four SRAM clock
pairs. The ECO stage resized those feeds, so the trunk's wire was destroyed
and routed again, and it came out far longer (83 wire segments on M6 where
the router had drawn 33). The same happened to the long nets from a feed to
its pin buffer: routed anew, they took 0 to 12 ps off a macro's lead.

Fix
---

- ``flow/tree_balance.tcl``: on the extracted wires, before any other change,
  buffers and clock gates on the paths to the latest and the earliest leaf
  are resized one at a time until the spread is under 36 ps, with the mean
  kept within 4 ps. A cell whose output feeds an SRAM pair keeps its size.
- A clock cell is resized only to a master whose input pin covers the routed
  pin's shapes (``pin_covered``), so the wire into it stays and only its
  output net is routed again. ``legalize_and_route`` keeps such a net's wire
  unless another changed cell stands on it.
- SRAM pairs: the pin buffer alone first, in sizes that keep the feed's wire;
  where the feed changes too, the pair aims at 85 ps. Where a pair at its
  best still leaves a lead more than 7 ps off, the launching registers' leaf
  buffers are sized. The clock changes are routed before the repairs, and a
  last pass in functional mode trims the pin buffers on the repaired wires.
- The derivative's SRAM pin buffers are BUFx12f (``flow/offsets_6.tcl``),
  because its ``u_weight3`` pair at its fastest left 69.7 ps with BUFx8.

Trials
------

Own checks on each trial's final layout (``flow/check_targets.py``, SS).

.. list-table::
   :header-rows: 1

   * - trial
     - base: spread, leads
     - ``pdet6``: spread, leads
     - grade: leads, hold cells
   * - 1: balance, feeds BUFx2 to BUFx16f, every touched net routed again
     - 41.6 ps, 69.8 to 81.9 ps (miss)
     - not run
     - not run
   * - 2: wires kept into resized clock cells
     - 32.3 ps, 74.8 to 84.8 ps
     - 29.2 ps, 67.2 to 86.1 ps (miss)
     - 70.1 to 87.2 ps, 1,284 (miss)
   * - 3: pin buffer first, last trim, no resize on nets that feed SRAMs
     - 32.3 ps, 74.6 to 83.5 ps
     - 29.2 ps, 69.7 ps at ``u_weight3`` (miss)
     - 69.9 ps at ``u_weight2`` (miss), 1,278
   * - 4: BUFx12f pin buffers everywhere
     - 55.6 to 81.8 ps (miss)
     - 30.8 ps, 74.5 to 82.5 ps
     - 64.8 ps (miss), 1,335 (miss), mean 339.4 ps
   * - 5: BUFx12f on the derivative, 85 ps aim for feed changes, launch leaves
     - 72.2 to 83.8 ps
     - 72.8 to 82.5 ps
     - 68.4 ps at ``u_weight2`` (miss), 1,278
   * - 6: clock changes routed and extracted before the repairs
     - 72.2 to 84.6 ps
     - 72.9 to 82.5 ps
     - 71.0 to 84.3 ps, 1,285 (miss)
   * - 7: as 6, without the extraction
     - 32.3 ps, 72.2 to 84.6 ps
     - 30.8 ps, 72.9 to 82.5 ps
     - 71.0 to 84.3 ps, 1,278; ``det_tready`` +3.4 ps

In trial 6 the last check added 33 hold cells in shift mode on the grade,
where trial 7 adds none; the cause was not traced, and trial 7's order stands.
The grade's hold-cell count stays within 2 of its limit.

Clean build
-----------

A fresh clone at commit f9e6832, with the project's copy of the limits but
without the locked originals that the ``lock`` check compares it with, and
an empty build folder, ran from 21:01::

    make -k -j2 signoff THREADS=7 SIGNOFF_FLAGS="--record -j 7"

It built the six layouts to GDS and the hand-off views, proved the ECO and
metal netlists, and ran the recorded sign-off of all six::

    SIGNOFF PASS pdet6-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet6-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The grade's recorded run was started by hand at 22:41, in the same clone
with the command that the make gives it (``signoff run
signoff/pdet_1100.toml --record -j 5``, into a folder of its own), beside the
block's base and ECO runs, so that it could end within the session; the
grade run that the make started at 23:11 was stopped at once. The metal revision's recorded run was started by the make at 22:59 and
ended at 23:35. Because its grade run was stopped, the make ended with an
error on that target, so ``make signoff`` itself did not end with exit 0.
An unrecorded run of the metal revision and one of the grade, started at
22:07 beside the make's runs, were stopped for memory: the kernel ended the
metal one after its placement, frozen and LVS checks had passed, and the
grade's was stopped by hand.

The ``lock`` check had no locked originals to compare with there, so it
reads not applicable. At f9e6832 in the working tree, where the lock stands
above the project, ``signoff run --only lock`` passed for ``pdet``,
``pdet_1100`` and ``pdet6``.

The six ``final.def`` files (sha256, first eight digits): base ``7adf72d6``, ECO ``3e51bc2d``, metal ``e5f9f971``, grade ``350314f1``, ``pdet6`` base ``a338b9cd`` and ECO ``a3624322``. The base
revision, the grade and the derivative are equal to the trial layouts of
trial 7, on which the pictures in ``runs/`` are drawn.

The derivative's own checks ran within its part of the make and passed.
The block's ran by ``make own-checks own-checks-eco own-checks-metal
grade-own-checks`` in the same clone, beside its sign-off runs, and passed
(exit 0): the trees within the targets on all four (``clk`` spread 32.1 ps on
the base, ECO and metal revisions and 32.5 ps on the grade, SRAM leads 71.0
to 84.7 ps), hold cells 1,180, 1,182, 1,180 and 1,278 (grade limit 1,280),
the scan shift through every chain and the four-state reset on each
netlist, and on the grade ``det_tready`` at +3.4 ps against the 1.0 GHz port
delays.

Clock figures of the recorded runs (``report.json``, figures, in ns unless
named ps). Sign-off gives the mean arrival per clock, mode and corner, and
``clock_skew_ns`` and ``port_skew_ns`` as the largest over all of them, so
the grade's largest mean latency (344.7 ps) is ``lite_clk``'s and its
``clk`` mean at SS is 337.8 ps::

    pdet-base   clk SS 0.3112  lite_clk SS 0.2980  clock_skew 0.0320  port_skew 0.0184  clock_slew_ps 27.9
    pdet-eco    clk SS 0.3112  lite_clk SS 0.2980  clock_skew 0.0320  port_skew 0.0184  clock_slew_ps 27.9
    pdet-metal  clk SS 0.3112  lite_clk SS 0.2980  clock_skew 0.0320  port_skew 0.0184  clock_slew_ps 27.9
    pdet_1100   clk SS 0.3378  lite_clk SS 0.3447  clock_skew 0.0326  port_skew 0.0181  clock_slew_ps 33.3
    pdet6-base  clk SS 0.2987  lite_clk SS 0.2915  clock_skew 0.0244  port_skew 0.0130  clock_slew_ps 34.2
    pdet6-eco   clk SS 0.2986  lite_clk SS 0.2915  clock_skew 0.0244  port_skew 0.0130  clock_slew_ps 34.2

The ``clk SS`` and ``lite_clk SS`` columns are ``clock_arrival_clk_func_SS_ns``
and ``clock_arrival_lite_clk_func_SS_ns``. The grade's port skew of 18.1 ps is
``lite_clk`` at FF, and the derivative's 13.0 ps comes from shift mode.

The ECO stage's reports give the derivative's ECO revision 8 cells added, 8
removed and 0 moved, and its last check 2 hold cells at FF, so 10 of 200,
as sign-off's ``eco_cells_added_moved`` records.

Against release 1.5's layouts (r30)
-----------------------------------

Every configuration has less standard-cell area than in r30 (base 6,317.1
against 6,396.2 um2, grade 6,324.2 against 6,344.2, derivative 5,679.0
against 5,708.6), and the base, ECO and metal revisions now meet release
1.4's area and power targets. Hold cells fell on the block's three
revisions (1,180, 1,182 and 1,180 against 1,328, 1,332 and 1,328) and on
the derivative (1,302 and 1,304 against 1,404), and rose on the grade
(1,278 against 1,130).

These figures end worse than r30's, though each meets its target:

.. list-table::
   :header-rows: 1

   * - layout
     - figure
     - r30
     - r33
   * - base and ECO
     - setup at FF
     - +254.7, +255.3 ps
     - +235.4, +235.4 ps
   * - base and ECO
     - clock skew, sign-off
     - 30.6, 30.5 ps
     - 32.0, 32.0 ps
   * - base and ECO
     - port skew, sign-off
     - 15.3 ps
     - 18.4 ps
   * - base and ECO
     - worst slew, flow
     - 257.2, 266.8 ps
     - 260.6, 273.4 ps
   * - base
     - setup at SS
     - +39.8 ps
     - +39.7 ps
   * - grade
     - setup at SS, flow
     - +41.7 ps
     - +39.2 ps
   * - grade
     - hold cells
     - 1,130
     - 1,278
   * - grade
     - overflow after repair
     - 3 tracks
     - 11 tracks
   * - grade
     - ``lite_clk`` and ``link_clk`` spread
     - 27.5, 6.5 ps
     - 28.7, 7.1 ps
   * - derivative
     - hold at FF, base revision
     - +13.0 ps
     - +12.8 ps
   * - derivative
     - power on the workload
     - 76.28 mW
     - 76.43 mW
   * - derivative
     - overflow before and after repair
     - 0 and 0
     - 1 and 1
   * - derivative
     - port skew, sign-off
     - 12.8 ps
     - 13.0 ps
   * - derivative
     - setup at TT and FF, base revision
     - +205.3, +264.1 ps
     - +188.7, +258.0 ps

The grade's workload power is 97.53 mW, against r30's 97.57 mW and release
1.4's target of 97.49 mW.

Not run
-------

The release runs (``--release``), so release 1.5 is not tagged. A CI dry run
from a clean clone with an empty HOME at f9e6832 passed in 1,107 s beside
this build.
