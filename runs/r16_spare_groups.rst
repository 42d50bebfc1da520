r16: spare groups in the base layout
====================================

The spare stage (``flow/spares.tcl``) was added between global placement and
the scan stitch, and the base revision was built again from global placement
(``make gds THREADS=8``, a few minutes a run). Four runs decided its form.

First placement of the groups
-----------------------------

With a group in each 35 um tile that had a quarter of its area free, and
channels taken as gaps under 15 um between macro halos, the stage placed 31
groups and none in the front-end zone or over the pair-enable registers. The
front-end zone lies 11.8 um between the front-end macros' halos and the west
bank column's, so the channel rule took it for a channel, and field A's
strip between the two capture bands (9.4 um) fell under the quarter. Tiles
now need a tenth of their area free, and a channel is a gap under 10 um, which
no zone of this floorplan is. That gave 37 groups.

The first stitch then stopped::

    [ERROR ODB-0372] Attempt to disconnect iterm spare16_flop/SI of dont_touch net spare16_low

The spare flops' scan inputs had been put on the tie net, which is kept from
repairs. They are now left open for the stitch. A short session on the
spared database showed that tie-fanout repair leaves the ``dont_touch`` gates
on their group's ties (up to 14 pins a net) and gives each free spare flop's
data pin a tie cell of its own.

Groups over the registers
-------------------------

The dense tiles first took their two groups a quarter pitch either side of
the tile's centre. Over field A that put them at y = 173 um, 13 um north of
the pair-enable registers (y 156 to 160 um), and the metal revision's nets
then had to climb field A's strip, whose vertical tracks are full (r17). The
two groups now stand 4 um above and below the centre of the cells that make
the tile dense, at 86.9 um by 155.0 and 163.1 um.

That layout stopped at the route stage's gate::

    global route overflow after repair: 30 tracks
    Error: route.tcl, 69 global route leaves 30 tracks of overflow; detailed routing not started

The overflow lay on gcell edges of one to three tracks over the east bank
columns at y = 168 um and at the foot of field A (x 99 to 105 um, y 48 to
52 um), one track over capacity each. The same database was routed in a
scratch folder with the gate at 40 tracks: detailed routing ended with no
violation, and setup was +37.2 ps at SS and hold +9.8 ps at FF before the ECO
stage. The gate now lets 40 tracks through.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - base, v1.1 (r09, r15)
     - base with spares
   * - spare groups, with a flop
     - none
     - 37, 19
   * - spare cells, area
     - none
     - 463 cells, 44.1 um2 (0.76 % of the standard-cell area)
   * - scan chains
     - 1,153 to 1,203 flops (4.34 %)
     - 1,156 to 1,205 flops (4.24 %)
   * - setup / hold after detailed route, SS / FF
     - +34.3 ps after the ECO stage
     - +37.2 / +9.8 ps before the ECO stage

The grade's layout, built the same way, has 36 groups (its placement leaves
one tile with less room) and chains of 1,155 to 1,205 flops (4.33 %).
Sign-off figures of the three layouts are in r18.
