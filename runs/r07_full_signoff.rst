r07: the whole sign-off on the frozen RTL
=========================================

The design rebuilt from synthesis to the hand-off views at commit 6212fed,
then the whole sign-off run (``signoff run signoff/pdet.toml --record``) and
the project's own checks on the final layout. The RTL of this commit is the
frozen RTL. The layout took 8 minutes and the sign-off run 29 minutes on
8 threads.

Changes since r06
-----------------

Four cases from a second reading of the plan (R11 to R14 in the review
table) came first. Only R12 changed the RTL. Between levels the input stage
now takes a beat as a level's first only when ``pix_tuser[0]`` is 1, and
accepts and drops any other, so a source that was not reset with the core
finds the next level. R11 added 30 ps of port skew between ``clk`` and
``lite_clk`` to the uncertainty of the paths between them (90 and 60 ps of
setup, 38 ps of hold).

The added hold uncertainty at first put 4,976 hold buffers into the layout
at the clock-tree stage, against 3,787 in r06, and global routing after
repair overflowed by 30 tracks, at the foot of field A and in front of the
bank pins. Most of the new buffers sat on the 2,304 write-data pins of the
weight banks and the score line, which the staging register on
``lite_clk`` drives. The staging register never changes at an edge where a
macro writes, so the hold check of those paths is now taken one ``clk``
cycle early in the functional mode and dropped in shift. An assertion in the
RTL checks the rule in every bench run. With a copy of the RTL whose
sequencer holds its write strobe, every run of the bench failed on it::

    %Error: pdet.sv:468: Assertion failed in pdet_tb.dut.g_staging_steady[0]:
        staging register changed at a write of weight bank 0

The router's 9 markers of r06 came from abutted banks. Stacked macros now
stand 96 nm apart, and the router left no marker. The 36 slew misses on the
``scan_en`` tree came from repair, which passes by a net held constant by
the constraints. Repair now lifts the constant while it runs, and the worst
slew at SS is 313 ps, on a repair buffer, against 320 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - r06
     - r07
   * - hold buffers, clock-tree stage / total
     - 3,787 / about 6,100
     - 3,791 / 6,135
   * - global-route overflow after repair (tracks)
     - 9
     - 2
   * - router markers
     - 9
     - 0
   * - setup, func, SS / TT / FF (ps)
     - +57.9 / not kept / not kept
     - +57.7 / +205.0 / +268.1
   * - hold, func, SS / TT / FF (ps)
     - +23.5 / +13.7 / +5.1
     - +24.0 / +7.8 / +0.9
   * - setup and hold, shift, worst corner (ps)
     - +2,189 / +9.5
     - +2,176 / +8.9
   * - slew misses at SS
     - 36 (369 ps)
     - 0 (313 ps worst)
   * - clock slew, port skew, skew (ps)
     - not finished
     - 44.8, 53.4 (shift), 77.2
   * - power at SS on the workload
     - not run
     - 90.06 mW (macros 73.24 mW)
   * - static drop, VDD / VSS
     - not run
     - 1.466 % / 1.081 %
   * - DRC, LVS
     - pass
     - pass (0 deck violations, SRAMs as black boxes)
   * - standard cells, area, utilization
     - about 35,000, 6,625 um2
     - 42,673 with taps, 6,667.4 um2, 54.76 %
   * - SLVT share of cells
     - 5.5 % (placed)
     - 8.6 % (final)

Sign-off's verdict lines, first run::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row pdet:ir: remove the row

Every check passed its own items. The run failed only on rows of the pending
list under which nothing failed any more, so the list was removed and the run
repeated without ``--record`` on the same layout (26 minutes)::

    PASS  gatesim      22 of 22 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS pdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds the recorded figures of the first run.

The project's own checks on the final layout all pass: the floorplan and
scan check (chains of 1,153 to 1,203 flops, 4.34 %, one lockup latch), the
SLVT share, clock skew and insertion at the port registers at SS and FF
(``clk`` 310.9 ps mean and 6.7 ps from it at SS, ``lite_clk`` 328.8 and
19.2, ``link_clk`` 227.8 and 5.1), the scan shift through all eight chains
of ``final.v`` and the four-state reset check on the RTL and ``final.v``.

The SRAM clock offsets ended at 57 to 87 ps at SS and 14 to 51 ps at FF
(tree-stage report), against the planned 80 ps at SS. The weight banks, each
launched from eight pair registers, spread the most.

Weak points
-----------

Hold at FF is +0.9 ps, on ``link_in_data[0]`` into the first link stage,
and +8.9 ps in shift. A top that reads the block's views can see a few ps
less than the block alone, so this margin is thin for integration. The
mutant check still has three survivors in the gradient unit, argued in r04
to change no output, and not proved. The ``rtl`` check rests 103 of 32,526
compare points on 20,000 random cycles instead of a proof. Power and static
drop rest on the SRAMs' stated power and are estimates.
