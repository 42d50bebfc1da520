r14: the clean build of release 1.0.1
=====================================

Release 1.0.1 mends three faults of 1.0 that lie outside the layouts: the
pin order file of the hand-off, the rebuild of every stage by the own checks
after sign-off, and a run record's wording. A fresh clone at commit 3cd5fd4,
beside the locked copy of the limits and testbench, with an empty build
folder, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 8"

from 12:30:45 to 13:36:32 (66 minutes), exit 0: 11 minutes to build both
revisions to GDS with their hand-off views and the ECO's equivalence proofs,
23 and 26 minutes for the two release runs of sign-off, and 6 for the own
checks on both.

Sign-off::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pdet-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 264 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS pdet-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both are release runs, with lock and record judged. Their figures are those
of v1.0: setup +34.3 ps at SS, hold +12.8 ps at FF, 89.47 and 89.46 mW,
27,450 and 27,445 cells after synthesis, die 56,036 um2, pixel rate
100.005 % with no row stall, and 15 cells added or moved by the ECO.

The layouts are v1.0's, by their hashes (sha256):

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/final.def``
     - ``d78dd7f3cddc9b60921c07256bcd2c8b597423bcf681b254b2f19b5726fa78d9``
   * - ``build/eco/flow/final.def``
     - ``84db8ea65e5cc9e2290f9b0c8b7d94b496508ec304e4cca6491f6a548555940f``

Pin order file
--------------

``flow/pin_order.py`` wrote ``VDD`` and ``VSS`` once each as east M9 pins.
It now lists the 1,439 signal pins in order along their edges and then the
26 M9 straps with their nets and extents. ``flow/check_pin_order.py`` holds
the file to the hand-off LEF in ``make handoff``. In this build, for each
revision::

    pin order selftest: the copy with a pin moved fails, as it must (LEF pin missing or different in the file: link_out_data[387] east M6 288.217 51.024)
    pin order selftest: the copy with a pin dropped fails, as it must (LEF pin missing or different in the file: link_out_data[387] east M6 288.217 51.024)
    pin order selftest: the copy with a strap dropped fails, as it must (LEF strap missing in the file: VSS M9 6.76 8.36 2.961 192.249)
    pin order: PASS, 1439 signal pins and 26 straps agree with build/handoff/base/pdet.lef

The v1.0 file fails the same check with 28 faults, the 26 straps missing and
the two supply lines not in the LEF.

The own checks' rebuild
-----------------------

In the 1.0 rebuild the own checks' sub-make ran synthesis and every layout
stage again after both sign-off runs had passed. ``make --debug=why`` gave
the reason as "unknown reasons" for every stage from synthesis on. The
Makefile held ``.SECONDARY:`` with no prerequisites, which makes GNU make
take every target for secondary, and so the checksum files for
intermediate. When a target is missing, GNU make revisits the intermediate
files behind it, and a checksum file, whose rule depends on the phony
``FORCE``, then always counts as changed. ``reports/clocks_ports.txt`` is
written only by the own checks, so it is missing when they start, and every
stage above it was made again. The layout tools' result caches gave
identical files, which is why the signed-off hashes did not move.

The line is gone. A five-rule copy of the Makefile's scheme shows the same
behaviour with the line and none without it, and on a built folder
``make check-clocks`` with the report removed made only the report's rule.
In this build the log holds no synthesis or layout stage after the second
sign-off verdict: the own checks ran the clock report on both final layouts,
the scan shift simulation and the four-state check. ``build/synth/pdet.v``
(12:30:52), both ``final.def`` files (12:34:56 and 12:37:38) and the base
GDS (12:36:32) kept their times.

Not run
-------

The release runs were not recorded again, so ``runs/signoff.csv`` is v1.0's,
and ``record`` held both runs to it within 2 %.
