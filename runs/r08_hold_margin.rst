r08: hold margin for integration
================================

The r07 layout passed sign-off with +0.9 ps of hold at FF, on
``link_in_data[0]`` into the first link stage. A top that reads the block's
views can see a few ps less hold than the block alone, so the ECO stage now
repairs every endpoint whose hold slack is below 12 ps, in both modes, where
it repaired only failing ones before. Sign-off's extraction read up to 5 ps
less hold than the ECO stage's own on the link inputs, which the 12 ps
allows for. Only ``flow/eco.tcl`` changed (commit 01a4bd4), so the layout was
rebuilt from the routed database of r07, and the whole sign-off was run with
``--record``.

The ECO stage found 234 functional and 6 shift endpoints below the margin,
and inserted 2,391 and then 213 hold buffers and resized 679 cells. The
router then left no marker. From its record::

    func before: setup 0 hold 234 slew 1 load 0
    shift before: setup 0 hold 6 slew 0 load 0
    3238 cells added or resized, 6265 nets routed again
    router violations 0
    shift after: setup 0 hold 0 slew 0 load 0

.. list-table::
   :header-rows: 1

   * - item
     - r07
     - r08
   * - setup, func, SS / TT / FF (ps)
     - +57.7 / +205.0 / +268.1
     - +57.0 / +204.3 / +266.6
   * - hold, func, SS / TT / FF (ps)
     - +24.0 / +7.8 / +0.9
     - +31.3 / +16.7 / +7.8
   * - hold, shift, SS / TT / FF (ps)
     - +18.2 / +15.8 / +8.9
     - +31.3 / +19.1 / +11.6
   * - hold buffers
     - 6,135
     - 8,695
   * - placed cells with taps, cell area, utilization
     - 42,673, 6,667.4 um2, 54.76 %
     - 45,233, 6,873.6 um2, 55.15 %
   * - SLVT share of cells
     - 8.6 %
     - 8.1 %
   * - power at SS on the workload
     - 90.06 mW
     - 90.26 mW
   * - static drop, VDD / VSS
     - 1.466 % / 1.081 %
     - 1.466 % / 1.081 %
   * - worst slew at SS
     - 313.3 ps
     - 313.5 ps

The whole run gave::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not judged in a run that records, so the run was repeated
without ``--record`` on the same layout (23 minutes)::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS pdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
The worst hold at FF is now on ``link_in_data[139]`` into the first link
stage, +7.8 ps. The port-register clock report of this layout, now run in
the layout tool, gives ``clk`` 311.1 ps mean at SS and 6.8 ps from it,
``lite_clk`` 328.9 and 19.2, ``link_clk`` 228.0 and 4.9, and at FF 183.6 and
4.9, 191.4 and 15.6, 137.4 and 3.7.

The margin cost 2,560 cells and 206 um2 of area (3 %), about ten buffers
for each endpoint, since a buffer adds little delay at FF. The list of cells
that repair may not use bars the library's delay cells (``HB1xp67`` to
``HB4xp67``, caught by its ``xp`` pattern), which could give the same delay
with fewer cells. That was not tried.
