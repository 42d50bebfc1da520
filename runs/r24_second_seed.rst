r24: the base at a second placement seed
=========================================

One layout of the base revision was built with placement seed 2
(``PDET_SEED=2``) through the tree and routing stages of the release 1.4 flow,
in a build folder of its own, to see whether the tree and the route stage
hold on a placement that they were never tried on. It is a robustness run
and is not released. The placement differs from the release's
(``5_place.def`` hashes 8259f265 against 1f90eac9).

The first attempt, at commit 5c8585e, stopped in the tree stage: "scan net
scan_out[1] feeds 0 scan elements". Placement repair had put
``rebuffer12634`` in the place of ``scan_out_buffer_1``, and the scan order
step expected the chain to end on that buffer. Commit 2e68b33 lets a chain
end at its own output port; the release layouts, whose output buffers
survive, are regrouped as before. The second attempt, at 2e68b33, routed.

.. list-table::
   :header-rows: 1

   * - figure
     - seed 2
     - release layout
   * - ``clk`` spread at SS as built, once legalized (placement parasitics)
     - 17.0, 23.6 ps
     - 18.9, 18.9 ps
   * - ``clk`` mean latency at SS after the tree stage
     - 336.8 ps
     - 321.6 ps
   * - largest tree cell move on the routed layout
     - 1.40 um
     - 2.54 um
   * - global-route overflow, before and after repair
     - 4 and 16 tracks
     - 4 and 5 tracks
   * - setup at SS on the global routes after repair
     - +20.3 ps
     - +22.3 ps
   * - setup at SS on the router's extraction of the routed layout
     - +49.6 ps
     - +46.4 ps
   * - hold cells after routing
     - 969
     - 1,124

The tree held: no cell moved more than 1.4 um, and the spread after the tree
stage stayed under 24 ps. The overflow after repair rose to 16 tracks, under
the gate of 20, so the route stage's margin there is thinner than the release
layout shows. The routed layout reads a hold miss of 1.4 ps at FF on
``lite_clk`` on the router's own extraction, which the ECO stage would mend;
the ECO stage, sign-off and the later stages were not run on this seed.
