r32: the clean build after the det_tvalid mend
==============================================

A fresh clone at commit 5ee3ec7, with an empty build folder, ran::

    make -k -j2 signoff THREADS=8 SIGNOFF_FLAGS="--record -j 7"

It built the six layouts to GDS and the hand-off views, proved the ECO and
metal netlists, and ran the recorded sign-off of all six::

    SIGNOFF PASS pdet6-base: 28 passed
    SIGNOFF PASS pdet6-eco: 29 passed
    SIGNOFF PASS pdet-base: 28 passed
    SIGNOFF PASS pdet-eco: 29 passed
    SIGNOFF PASS pdet-metal: 29 passed
    SIGNOFF PASS pdet_1100: 28 passed

The RTL change behind this build is the mend of r31: ``det_tvalid`` is the
detection FIFO's output register AND NOT the core reset (commit 033b0f2),
because the port stayed high for the first cycle of the core reset. Every
layout is new. ``runs/signoff.csv`` is the recorded file of this build.

The make ended with exit 2, because the project's own checks failed on the
derivative's layouts (``clk`` spread and one SRAM lead). The block's own
checks were run on a trial build whose six ``final.def`` files are equal by
hash. A second build from the committed files at e02592f, whose RTL and flow
are 5ee3ec7's, gave the six
hashes again (009529f5 base, ca319a1f ECO, 1dc1a4de metal, 0d8607f1 grade,
23080af7 and 3692f003 derivative), and sign-off without ``--record`` passed
there on all six, with the record check against the committed file::

    SIGNOFF PASS pdet6-base: 29 passed
    SIGNOFF PASS pdet6-eco: 30 passed
    SIGNOFF PASS pdet-base: 29 passed
    SIGNOFF PASS pdet-eco: 30 passed
    SIGNOFF PASS pdet_1100: 29 passed
    SIGNOFF PASS pdet-metal: 30 passed

That make also ended with exit 2 on the derivative's own checks, with the
same lines as the first::

    FAIL latency: clk spread 41.0 ps at SS, above 40 ps
    FAIL latency: u_weight3.u_ram clock pin 69.2 ps ahead of its launching registers

so the block's own checks were again not reached in it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, SS unless stated)
     - base
     - ECO
     - metal
     - 1.1 GHz grade
     - ``pdet6`` base
   * - functional setup
     - +38.4 ps
     - +38.8 ps
     - +38.4 ps
     - +39.2 ps
     - +47.6 ps
   * - hold at FF
     - +13.0 ps
     - +13.1 ps
     - +13.0 ps
     - +12.9 ps
     - +13.1 ps
   * - standard-cell area
     - 6,320.2 um2
     - 6,320.4 um2
     - 6,320.2 um2
     - 6,324.7 um2
     - 5,710.6 um2
   * - power on the workload
     - 89.34 mW
     - 89.34 mW
     - 89.34 mW
     - 97.53 mW
     - 76.52 mW
   * - ``clk`` spread at SS (own check, at most 40 ps)
     - 48.6 ps, miss
     - 48.6 ps, miss
     - 48.6 ps, miss
     - 33.0 ps
     - 41.0 ps, miss
   * - SRAM leads (own check, 80 +- 10 ps)
     - 66.7 to 94.2 ps, miss
     - 66.7 to 94.4 ps, miss
     - 66.7 to 94.2 ps, miss
     - 66.5 to 83.9 ps, miss
     - u_weight3 69.2 ps, miss
   * - hold cells (own check)
     - 1,218
     - 1,220
     - 1,218
     - 1,286, miss against 1,280
     - 1,352

The ECO revision adds 14 cells and removes 16 in the ECO stage, and its last
check adds 2: 16 of 200, none moved. The metal revision uses 18 spares and
reroutes 39 nets. The derivative's ECO revision adds 16 of 200.

Diagnosis of the tree misses
----------------------------

On the base revision the capture-gate subtrees of banks 3 and 4 arrive at
331.7 and 335.9 ps against a ``clk`` mean of 312.6 ps. Both gates hang below
``clkbuf_leaf_2_clk``, a BUFx8 60 um from its driver, whose stage takes
about 66 ps, and the gates' clock pins are reached at 195 ps where bank 6's
is reached at 169 ps. The skew at the clock-tree stage was 28.4 ps on
placement estimates and grows to 48.6 ps on the extracted wires. The ECO
stage sizes the SRAM clock pairs towards the 80 ps lead, but the feed of
``u_weight1`` is already the smallest buffer of its range, so the lead
stays at 94.2 ps. The misses stand in ``signoff/pending``.

Not run
-------

The release runs, and a recovery of the trees.
