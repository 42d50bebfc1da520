r10: the edge-pair ECO revision
===============================

Requirement 8 is taken as a late change: after netlist freeze, on the routed
and signed-off database of the base revision (r09), with macros, pins, clock
tree and grid frozen. The base RTL, scripts and bench are unchanged, and
``make`` still rebuilds the base database from them.

The change
----------

``eco/pdet_pairs.patch`` makes a pair whose partner column lies outside 0 to
W - 1 skip, where the base revision pairs it with the edge pixel. It adds a
term ``outside[k]``, taken from the registered edge flags, to the enables of
the offsets with dx other than 0, ahead of the pair registers. The bank read
cycle keeps its one gate of enable logic in both revisions. ``make eco-rtl``
applies the patches of ``eco/`` to a copy under ``build/eco``, and
``eco/pdet_tb.patch`` adds the run ``edges`` to the copy's bench.

The new case ``edges`` streams levels 32, 1920 and 32 pixels wide, with
heavy weights on the lanes of a window's first and last cell column, so that
every offset pairs at columns 0, 1, 2, W - 2 and W - 1 from row 0 on. Its
generator checks in the model that clamping any single (offset, column)
entry, or skipping any single pair in error, changes a detected score. Every
case is also written with the ECO revision's detections into
``tests/cases/eco``, and the ECO bench (``make eco-bench``) reads those. On
the patched copy the bench passes in full (17 items), coverage is 100 % of
lines and branches and the mutant check passes. The base RTL, which still
clamps, fails the ECO's ``edges`` run (``make eco-bench-selftest``)::

    ERROR (edges stream) detection 0 is 00090000000d342d (level 9, row 0, column 0, score 865325), expected 00090000000bf714 (level 9, row 0, column 0, score 784148)
    BENCH FAIL 4 errors

The ECO on the routed database
------------------------------

``flow/eco_patch.py`` simulates the base's final netlist and the patched
synthesis on 16,384 random patterns and compares the next state of every
register. Seven differ, ``u_pairs.enable_q`` of offsets 0 and 2 to 7, as the
patch intends (offset 1 has dx = 0). For each, the new cone is built from the
patched netlist, and a patched net is replaced by a base net wherever a base
net carries the same values, the one nearest the register first. The rebuilt
cones are checked against the patched ones on every input combination, or on
fresh random patterns for ``enable_q[5]`` (29 inputs), whose proof is the
equivalence run below. Structural matching of the two netlists was tried
first and did not serve: resynthesis restructured 2,056 cones that the
change does not touch, and it asked for 5,847 new cells.

``flow/eco_edge.tcl`` then edits the base's ``final.odb``:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells added
     - 15 (4 AND5x1, 2 AND4x1, AND3x1, AND2x2, 4 OA21x2, OA22x2, OR2x2,
       NAND2x1)
   * - cells removed
     - 15 (13 gates of the old enable logic, one HB3xp67 and one buffer that
       drove them)
   * - cells resized, moved
     - 0, 0
   * - added and moved, against the limit of 200
     - 15
   * - new flops
     - none, so no clock sink and no scan change
   * - fill sites
     - 148 emptied and 147 filled again, not counted above
   * - router markers after incremental routing
     - 0

The new cells stand in field A beside the pair-enable registers, at x 83.3 to
92.0 um and y 141 to 160 um. Every other cell was locked while they were
legalized, so five of them stand 10 to 25 um east of the centre of their
nets, which lies over the west bank column. The script checks that the 14
macros, 1,441 pins, 833 clock-tree cells and the two grid nets are unchanged,
and that all eight scan chains keep their lengths (1,153 to 1,203 flops).

.. image:: pdet_eco_area.png
   :width: 400

The area from x 70 to 100 um and y 135 to 165 um, without wiring; the ECO's
cells are picked out. The macros of the west and middle bank columns stand
on both sides.

Timing of the paths that the ECO touches (163 endpoints), on the stage's own
extraction, worst slack in ps; no repair was needed:

.. list-table::
   :header-rows: 1

   * - corner and check
     - base
     - ECO
   * - SS setup
     - +132.5
     - +134.8
   * - SS hold
     - +44.5
     - +45.5
   * - FF setup
     - +558.1
     - +541.9
   * - FF hold
     - +17.5
     - +17.9

Equivalence (``make eco-equiv``): the patched synthesis equals the patched
RTL, and the ECO's final netlist equals both the patched RTL and the patched
synthesis, each EQUIVALENT from the equivalence tool. The base's final
netlist against the patched RTL is not equivalent, as it must not be.

Sign-off of the ECO revision
----------------------------

The ECO revision is the variant ``eco`` of ``signoff/pdet.toml``
(``signoff/pdet-eco.toml``): the same locked limits, the patched copy's
design file and bench, the ECO's layout, a ``[frozen]`` table started from the
base revision's final layout, and a goal of at most 200 cells added and
moved. It ran in the clean build of r09 (commit afc583c), after the base::

    PASS  frozen       7 of 7 items passed, 293 s
    PASS  slack        36 of 36 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 1326 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pdet-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Sign-off's frozen check finds 15 cells added, 15 removed, none resized or
moved and 77 nets rerouted, which agrees with the stage's own report, and no
change to ports, pins, pin order, outline, clock tree or the M8 and M9 grid.
The goal reads 15 against at most 200.

.. list-table::
   :header-rows: 1

   * - item
     - base (r09)
     - ECO (r10)
   * - setup, func, SS / TT / FF (ps)
     - +34.3 / +176.8 / +250.8
     - +34.3 / +176.6 / +250.8
   * - hold, func, SS / TT / FF (ps)
     - +37.6 / +22.4 / +12.8
     - +37.6 / +22.4 / +12.8
   * - shift, setup at SS / hold at FF (ps)
     - +2,170.4 / +12.8
     - +2,170.4 / +12.8
   * - cells after synthesis, placed cells
     - 27,450, 39,030
     - 27,445, 39,030
   * - power at SS on the workload
     - 89.47 mW
     - 89.46 mW
   * - static drop, VDD / VSS
     - 1.466 % / 1.081 %
     - 1.466 % / 1.081 %
   * - bench
     - 16 items, pixel rate 100.005 %, no stall
     - 17 items with ``edges``, pixel rate 100.005 %, no stall
   * - rtl compare points on random cycles
     - 108
     - 110, all in ``u_lane_sum.west_sum``

The worst paths of the base revision stand, since the ECO touched none of
them. The mutant check draws its mutants from the patched copy and leaves the
three survivors of the gradient unit, which is unchanged and which
``tests/gradient_proof`` covers. The project's own checks passed on the ECO
revision: floorplan and scan, SLVT share (6.0 %), scan shift through all
eight chains with the base's chain lengths, the four-state reset check on
the patched RTL and the ECO's final netlist, and the port-register clocks
(at SS clk 314.4 ps mean and 6.9 ps from it, lite_clk 329.3 and 15.4,
link_clk 227.6 and 5.7).

Both revisions' hand-off views were written by ``make handoff`` in the same
build, with standalone constraints for each mode read back with the hand-off
files alone (``build/handoff/eco/pdet_timing.txt``): the ECO's worst setup at
SS reads 26.6 ps and worst hold at FF 13.0 ps, as the base's do.

Release
-------

With the record of the two runs committed (commit 90be98a), both revisions
were run again with ``--release`` on the same build, from a checkout that
stands beside the lock, so that the lock and the record are judged too. The
two runs went side by side with 7 cores each, in 28 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 348 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pdet-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is release 1.0, tagged ``v1.0``. Nothing is pending. Open, and written
down: every figure that rests on the SRAMs' typical-only views is an
estimate, and 108 and 110 compare points of the ``rtl`` check rest on random
cycles (r09).
