r06: sign-off timing, layout and decks on the routed layout
===========================================================

The layout of r05 rebuilt from the routing stage with the commit that follows
2488b58 (the route stage's repair also covers ports held constant by the
constraints), then sign-off with ``--only slack,clocks,electrical,placement,
macros,grid,routing`` and, separately, ``--only drc,lvs``.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup, func, SS
     - +57.9 ps
   * - hold, func, FF / TT / SS
     - +5.1 / +13.7 / +23.5 ps
   * - setup and hold, shift
     - +2,189 ps and +9.5 ps (the ECO stage added 325 hold buffers on scan_in paths)
   * - slack check
     - every item passes
   * - placement, grid, macros
     - pass (utilization 54.7 %, tap distance 12.4 um)
   * - DRC
     - pass; 116 of 580 windows checked, every marker in a rule that stock blocks also break
   * - LVS
     - pass; the four SRAM types are black boxes, since no GDS of them is on this machine
   * - routing
     - opens, shorts, inside and top layer pass; 9 router markers fail
   * - electrical
     - load and port buffers pass; slew at SS fails on 36 pins, worst 369 ps against 320
   * - clocks
     - not finished on this build; passed on the r05 build (skew 46 ps, port skew 23 ps, clock slew 38 ps)

The router markers come from the floorplan. Stacked banks abut, and each upper
bank's ``rd_out[0]`` pin lies 48 nm above its bottom edge, while the lower
bank's M4 blockage needs 72 nm of spacing, so no legal wire reaches that pin.
A 48 nm gap tried in a scratch copy moved the markers between the two
blockages. The next try is a 96 nm gap (two M4 pitches), with the column
limit and the floorplan check's abutment rule taking the gap into account.

The slew misses are on the ``scan_en`` buffer tree. The constraints hold
``scan_en`` constant in the functional mode, and the flow's repair does not
size that tree; releasing the constant around the repair in the ECO stage is
the next try, not yet run.

Hold into the SRAMs needed hold buffers (about 3,900 at the tree stage and
2,200 at global route, mostly on inputs with no minimum delay and on SRAM
inputs): the early SRAM clock shrank from 68 to 86 ps after hook-up to 49 to
79 ps after repair, and the cause is not yet found. Global-route overflow was
6 tracks, 9 after repair, at bank pin edges with 1 to 4 tracks per gcell edge.
