r05: clock tree, routing and the first layout sign-off checks
=============================================================

The layout stages from the clock tree to the GDS at commit f933659 (the same
RTL as r03), and sign-off's timing and layout checks on the routed database,
run with ``--only slack,clocks,electrical,placement,macros,grid,routing``
before the last ECO round. The GDS was merged, but the decks (DRC and LVS) and
the whole sign-off run were not run in this session.

Clock trees at SS (slow) and FF (fast), from the tree stage's report:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - insertion SS, mean (ps)
     - skew SS (ps)
     - insertion FF, mean (ps)
     - skew FF (ps)
   * - ``clk``
     - 8,087
     - 313.7
     - 43.8
     - 184.6
     - 41.1
   * - ``lite_clk``
     - 331
     - 315.2
     - 24.0
     - 185.5
     - 23.9
   * - ``link_clk``
     - 1,153
     - 261.1
     - 8.7
     - 156.6
     - 8.5

The SRAM clock pins hang on the register tree and are clocked 49 to 79 ps
ahead of the registers that launch into them at SS, and 14 to 48 ps at FF,
against the planned 80 ps. The tree has 758 buffers (BUFx12, BUFx8, BUFx4).

Sign-off's figures on the routed database:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS / TT / FF
     - +74.3 / +206.1 / +275.2 ps (``det_tready`` to the FIFO output register at SS)
   * - hold, func, SS / TT / FF
     - +11.9 / +8.3 / +1.7 ps
   * - setup, shift, SS
     - +2,176.9 ps
   * - hold, shift, SS / TT / FF
     - -51.1 / -40.8 / -38.1 ps, 4 of 21,329 endpoints, from ``scan_in[2]``
   * - clock latency, skew, port skew, clock slew
     - 309.8 ps, 46.0 ps, 23.3 ps, 38.1 ps (at most 60)
   * - placement, macros, grid, clocks
     - pass
   * - router violations
     - 9 (8 M4 spacing, 1 M4 short, at weight-bank and bank-6 pin edges)
   * - slew
     - 42 pins over 0.32 ns, worst 394.9 ps on a repair buffer
   * - port buffers
     - 124 ports meet logic with no buffer, ``cfg_araddr[10]`` and others
   * - cells, utilization, wire length
     - 42,215 placed, 54.7 %, 858,284 um on M2 to M7

The ECO round on the routed database then added or resized 164 cells and
routed 318 nets again; its own timing report gives no setup, hold, slew or
load miss in either mode afterwards, while the router still leaves 10
violations. These last figures come from the flow's timing, not from sign-off.

Open: the router violations at the bank pin edges (the pins sit on M4 with the
escapes of about 500 pins per edge), the port buffers, the slew misses until
sign-off confirms the ECO, the decks, power and static drop, and the whole
sign-off run with ``--record``.
