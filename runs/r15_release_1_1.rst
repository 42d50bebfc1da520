r15: the clean build of release 1.1
===================================

A fresh clone at commit a14881a, beside the locked copy of the limits and
testbench, with an empty build folder, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"

from 13:55:58 to 15:31:40 (96 minutes), exit 0. It built the base revision,
the ECO revision and the 1.1 GHz grade to GDS with their hand-off views in
16 minutes, proved the ECO's netlists equal to the patched RTL, ran the
recorded whole sign-off of each (21, 25 and 24 minutes) and then the own
checks on each (9 minutes). Only ``runs/signoff.csv`` changed in the clone:
the grade's 19 figures were added, and those of both 1.0 GHz revisions were
written again unchanged. The file was committed (ef6997b), the clone brought
up to that commit, and the release runs followed on the same build.

Sign-off
--------

Recorded runs::

    SIGNOFF PASS pdet-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pdet_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release runs, lock and record judged::

    SIGNOFF PASS pdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pdet_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each judged ``record`` against the committed file (21, 22 and 21 items) and
``lock`` (3 of 3 items). The base revision's release run ran beside the ECO
revision's recorded run, and the other two beside each other, each in a
result folder of its own.

The grade's figures equal those of its unrecorded run in r13: setup +37.0 /
+162.9 / +225.0 ps at SS / TT / FF at 0.909 ns, hold +33.4 / +20.6 /
+12.0 ps, 97.72 mW on the workload at SS, 27,443 cells after synthesis, die
56,036 um2, pixel rate 100.005 % with no row stall. The 1.0 GHz revisions
give the figures of r09 and r10.

The layouts, by their hashes (sha256):

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/final.def``
     - ``d78dd7f3cddc9b60921c07256bcd2c8b597423bcf681b254b2f19b5726fa78d9``,
       as in v1.0 and v1.0.1
   * - ``build/eco/flow/final.def``
     - ``84db8ea65e5cc9e2290f9b0c8b7d94b496508ec304e4cca6491f6a548555940f``,
       as in v1.0 and v1.0.1
   * - ``build/pdet_1100/flow/final.def``
     - ``f6ed1e04c06b616edb3db1c7a74c4ff9be7d29edadd3c9cd10c3dd4bc6d27f03``,
       as in r13

Hand-off and own checks
-----------------------

``build/handoff/pdet_1100`` holds the grade's GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, standalone constraints of both modes read back alone at
every corner, and pin order. Its pin order file passed against its own LEF,
after the three bad copies had failed, and against the base revision's LEF::

    pin order: PASS, 1439 signal pins and 26 straps agree with build/handoff/pdet_1100/pdet.lef
    pin order: PASS, 1439 signal pins and 26 straps agree with build/handoff/base/pdet.lef

The own checks of the grade, on its final layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - passed: eight chains of 1,153 to 1,203 flops (4.34 %), one lockup
       latch
   * - SLVT share
     - 8.4 % of 38,288 cells (3,235 SLVT)
   * - port-register clocks at SS
     - ``clk`` 310.1 ps mean, 13.1 ps off (45.5 allowed); ``lite_clk``
       305.8, 13.0 (90.9); ``link_clk`` 241.2, 3.0 (62.5)
   * - port-register clocks at FF
     - ``clk`` 181.1, 4.5; ``lite_clk`` 177.8, 12.8; ``link_clk`` 143.2, 3.7
   * - scan shift
     - PASS on all eight chains, after the broken copy failed on chains 1
       and 2 alone
   * - four-state reset
     - PASS on the RTL and the final netlist, no unknown control output over
       4,505 ``clk`` samples

The own checks started no synthesis or layout stage: after the last
sign-off verdict the log holds only the clock reports, the scan and
four-state simulations and the checks above, and ``pdet.v`` and
``final.def`` of all three kept their times.

Against the 1.0 GHz revisions
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - base revision, 1.0 GHz
     - grade, 1.1 GHz
   * - power at SS on the workload
     - 89.47 mW
     - 97.72 mW
   * - leakage at SS, sign-off
     - 2.26 mW (2.5 %)
     - 2.33 mW (2.4 %)
   * - SLVT share
     - 6.0 % of 39,030
     - 8.4 % of 38,288
   * - static drop, VDD / VSS
     - 1.466 % / 1.081 %
     - 1.606 % / 1.185 %
   * - delay cells
     - 2,101
     - 2,223

Sign-off's leakage includes the SRAMs' 1.80 mW, so the standard cells leak
0.45 and 0.53 mW.
