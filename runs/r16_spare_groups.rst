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

Sign-off on the first layouts with spares
-----------------------------------------

Whole sign-off runs on the working build, at commit fc395f4 and its
uncommitted successors, before the clean build of r18:

- Base revision (``-j 7``): every check passed but ``record``, which had no
  row for the new figures yet. Setup at SS read +2.1 ps::

      FAIL  record       20 of 21 items passed, 0 s
              fail setup_slack_ns: 0.002099, recorded as 0.034327 (within 0.02)

  The worst path runs from ``u_accumulate.done_row[0]`` through 14 full
  adders to ``u_accumulate.total[174]``, and ends in ``hold18138``, an
  HB3xp67 of 87.6 ps. By its number that cell came from the ECO stage's hold
  repair in shift mode, the last 66 of the stage's 507 cells, where paths
  between ``clk`` and ``lite_clk`` carry 38 ps of hold uncertainty and setup
  has 5 ns to spare.
- Metal revision: every check passed but ``record``, which had no row yet.
  ``frozen`` passed its 13 items, and the goals read 0 cells added, removed,
  moved and resized.
- 1.1 GHz grade::

      FAIL  slack        35 of 36 items passed, 339 s
              fail setup/func/SS: -0.003496 ns (at least 0), u_accumulate.done_row[0]$_DFFE_PP_/QN to u_accumulate.total[142]$_DFF_P_/D; 1 of 22312 endpoints miss, by 0.003496 ns in all

  That path ends in ``hold17806``, an HB3xp67 of 85.1 ps, the same cause.

Two fixes failed first. A setup margin of 20 ps on the base revision's hold
repair, as the grade has, left the layout identical by hash, since the shift
mode's repair never sees functional setup. Timing functional setup again
inside the ECO stage, with ``set_mode func`` after the shift mode, found no
end under 10 ps, while a session of its own read -9.7 ps on the grade's
path: the new mode had no timing corners of its own. The fix is a stage of
its own, ``flow/eco_setup.tcl``, which found 5 ends under 10 ps on the base
revision and 1 on the grade and mended them with 16 and 2 changed cells.
Sign-off's slack check then read, on the same builds (``--only
slack,corners,electrical,parasitics``)::

    base:  setup_slack_ns=0.016997 hold_slack_ns=0.007565
    grade: setup_slack_ns=0.027019 hold_slack_ns=0.011156

and the ECO and metal revisions passed ``frozen``, ``equiv``, ``slack`` and
``electrical`` with the same slacks. Their ``goals`` could not be judged in
such partial runs, since the bench figures were not measured.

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
