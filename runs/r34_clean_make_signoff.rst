r34: make signoff from a clean checkout
=======================================

``make signoff`` from a clean checkout at 13ecf5c failed on the grade's
sign-off run. Every item that reads the design file failed with the same
line::

    pdet_1100:design:run: design: there is no file build/pdet_1100/design.json

and so did bench, coverage, slack, size, crossings, equiv, rtl and
structure. The grade's design file, which gives the bench the grade's clock
periods, was a prerequisite of the ``signoff`` target alone, and GNU make
takes a target's prerequisites in order, so the file was made after the
grade's run. In r33 the grade's recorded run was started by
hand and the make's own grade run was stopped at once, so the fault did not
show. ``make -n signoff`` on a clean clone
shows the order: before the fix the grade's ``signoff run`` is line 405 and
``flow/grade_design.py`` line 412; after it (commit 0c643af) the design
file is made at line 411 and the run follows at line 412.

Clean build at 0c643af
----------------------

A fresh clone at commit 0c643af, beside the locked limits so that the
``lock`` check applies, with an empty build folder, ran from 12:46::

    make -k -j2 signoff THREADS=7 SIGNOFF_FLAGS="--record -j 7"

All six recorded sign-off runs passed, the grade's among them::

    SIGNOFF PASS pdet6-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet6-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The six ``final.def`` files are r33's by hash (base ``7adf72d6``, ECO
``3e51bc2d``, metal ``e5f9f971``, grade ``350314f1``, ``pdet6`` base
``a338b9cd`` and ECO ``a3624322``), and the recorded figures left
``runs/signoff.csv`` unchanged.

The make still ended with exit 2 after 158 minutes, in the own checks::

    mv: cannot stat 'build/sums/build/flow/7_route.odb.sum.new': No such file or directory
    make[2]: *** [Makefile:53: build/sums/build/flow/7_route.odb.sum] Error 1
    make[1]: *** [Makefile:302: own-checks-eco] Error 2

The own checks run with the jobs of the make's ``-j``. The ECO and metal
revisions' checks each start a sub-make for the four-state check, and both
check the sum of the routed database at once. The checksum rule wrote the
new sum to one shared file name (``.sum.new``), so one make removed the
file that the other was about to move. In r33 the block's own checks were
run by a make of their own, started by hand, and the fault did not show.
Two makes that check the routed database's sum at the same time failed in
10 of 10 tries with the shared name. The rule now writes to a
file of its own from ``mktemp`` (commit 6a300de), and the same test failed
in 0 of 10.

The test with the shared name also changed sums in that clone for a moment,
where one make moved a file that the other was still writing, and the base
layout's stages behind them were built again there. That clone was
therefore not used for the final run.

Clean build at 6a300de
----------------------

A second fresh clone at commit 6a300de, beside the locked limits, with an
empty build folder, ran the same command from 15:43. It ended with exit 0
after 149 minutes::

    SIGNOFF PASS pdet6-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet6-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of all six layouts ran within the make and passed, each
check's self-test on its bad cases included. Some lines::

    hold cells 1180, of them 1125 HB delay cells, at most 1431 for grade 1000
    hold cells 1278, of them 1191 HB delay cells, at most 1280 for grade 1100
    detection inputs           +3.4  det_tready
    scan shift PASS: build/flow/final.v (130 s)
    xprop: PASS, no unknown control output over 4505 clk samples, 3 detections

The six ``final.def`` files are again r33's by hash, and the recorded
figures left ``runs/signoff.csv`` unchanged, so every figure of the README
stands. CI passed in a dry run from a third clean clone at 6a300de with an
empty HOME in 936 s, beside this build's layouts.

Not run
-------

No release run (``--release``) was made, and release 1.5 is not tagged.
Both builds ran ``make -k -j2``; a full ``make signoff`` without ``-j`` was
not run, and its order of the grade's design file and run rests on
``make -n signoff`` alone.
The grade's workload power (97.53 mW against 97.49 mW) stays a miss, as in
r33.
