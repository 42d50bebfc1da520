r17: the metal-only edge-pair revision
======================================

The metal stage was brought up on the base layout with spares (r16), in a
scratch folder, one stage at a time, before it went into ``mk/metal.mk``.
Each run below changed one thing that the one before showed to be the cause.
"Violations" are those the detailed router left on the changed nets.

.. list-table::
   :header-rows: 1
   :widths: 4 36 12 48

   * - run
     - form
     - violations
     - what the report showed
   * - 1
     - ECO's 15 cells synthesized onto the spare types (31 gates: 11 NAND2,
       9 NOR2, 6 OAI21, 4 INV, 1 AOI21), 15 cells freed, 79 nets routed
       anew; groups at tile centres
     - 372
     - The router stopped after its first round ("this layout does not
       close"). Shorts with held wires all along field A's strip, from
       y = 100 to 175 um: the gates sat in four groups 15 to 70 um apart,
       and the freed cells' inputs ran to a tie 15 um away.
   * - 2
     - as 1, nets that only gain a pin keep their wires
     - 301
     - the same places
   * - 3
     - a mask on each changed register's input with the edge-flag
       registers' outputs (7 NAND2, 7 INV), no cell freed, 36 nets
     - 31, then 27 after a second call
     - The three flag nets met at (25, 123) um on M6 and V6, and the pins
       of the groups at y = 173 um were hemmed in.
   * - 4
     - mask nets that carry the flag with a pin nearest the register
     - 77
     - "more nets than tracks" on x = 87.7 um from y = 158 to 172 um: every
       changed net climbed the strip from the registers to the groups.
   * - 5
     - groups 4 um above and below the registers (r16)
     - 6
     - M6 shorts on y = 161.5 um over both east bank columns. The tap of
       ``net12850`` for ``enable_q[6]`` (x = 189 um) had been extended with
       no guide: global routing routed 30 of 36 nets, none that only gained
       a pin, and takes no account of special signal wiring. Giving it the
       held M5 to M7 wires as obstructions changed nothing.
   * - 6
     - every changed net routed anew
     - 0
     - Setup -15.5 ps at SS to ``enable_q[6]``, and slews of 796, 372 and
       361 ps at SS on three tapped nets: x1 and x2 drivers saw new wires
       of 80 to 120 um.
   * - 7
     - a spare BUFx2 at the pin of each net tapped more than 30 um away,
       every net anew
     - 5, in four calls
     - M3 shorts on x = 83.95 um from y = 138 to 157 um: two tapped nets of
       12 and 5 pins rerouted in full through the strip.
   * - 8
     - as 7, nets that only gain a pin keep their wires and are extended
     - 0, first call
     - as below

The stage keeps the form of run 8, with the obstructions of run 5 for global
routing. From ``build/metal/flow/reports/metal.txt`` and the timing reports
of that run::

    spares used NAND2x1 6, NOR2x1 1, INVx1 7, AOI21x1 0, OAI21x1 0, XOR2x1 0, BUFx2 3
    spares left NAND2x1 68, NOR2x1 73, INVx1 67, AOI21x1 37, OAI21x1 37, XOR2x1 37, BUFx2 34
    nets rerouted  40, 854.6 um of new wire
    changed layers M1 M2 M3 M4 M5 M6 M7 and V1 V2 V3 V4 V5 V6: 13 masks
    layers held    V7 M8 V8 M9 V9 Pad

.. list-table::
   :header-rows: 1

   * - paths
     - before: SS setup / SS hold / FF hold
     - after: SS setup / SS hold / FF hold
   * - changed register inputs
     - +181.1 / +81.3 / +33.3 ps
     - +96.2 / +107.2 / +46.3 ps
   * - through the tapped nets' drivers
     - +181.1 / +81.3 / +33.3 ps
     - +96.2 / +107.2 / +46.3 ps
   * - bank access cycle
     - +650.1 / +35.0 / +96.8 ps, one gate
     - +650.1 / +35.0 / +96.8 ps, one gate

The worst slew of a changed net is 193.0 ps at SS (``metal_tap1``, the
buffered tap that crosses the east bank columns to ``enable_q[6]``), against
320 ps. The masks took 14 gates of the two groups over the registers and of
those near ``enable_q[0]`` and ``enable_q[6]``, and three buffers. Old wiring
of the rerouted nets reached M7, so the change is read as 13 masks, and
every layer from V7 up is held.

Both equivalence checks of ``make metal-equiv`` proved the final netlist
equal to the patched RTL and to the patched synthesis.

The frozen check, seen to fail
------------------------------

The frozen check of ``pdet-metal`` was run once (``--only frozen``) with its
start taken from a copy of the base DEF in which one M8 stripe of VDD was
moved up by 0.1 um. It failed on that layer alone::

    FAIL  frozen       12 of 13 items passed, 179 s
            fail layer/M8: 1 changes: VDD (wire 500 new at 2.592 190.27)

The configuration copy for this run was made in a scratch checkout and not
kept.
