r13: the grade with its own repair settings
===========================================

The grade's layout of r12 was built again with the settings of
``flow/grade_1100.tcl``, each taken from a cause that r12 shows: hold repair
keeps 20 ps of setup slack in hand, electrical repair keeps 10 % of each
slew limit in hand on the global routes, and setup is repaired to 30 ps at
the clock tree and to 15 ps on the global routes (commits 70c0360 and
303b3c3). Synthesis, floorplan, placement and scan are r12's.

Two attempts failed on the way:

- The slew margin was first given to every electrical repair. At placement
  it rebuffered the scan outputs, so the chains lost their end buffers and
  the clock tree stage stopped in the scan regrouping (``scan net
  scan_out[0] feeds 0 scan elements``). The margin now applies on the
  global routes only.
- With that, the ECO stage left three slews over the limit after its
  routes, up to 492 ps at ``g_bank[7].u_wport.capture[115]/SI``, driven by
  ``hold16471``: delay cells that hold repair placed on scan hops drove
  longer routes than their estimate. Sign-off failed ``electrical`` on them.
  The ECO stage now repairs slew and load once more on the extracted wires
  and routes the changed nets again; the second round changed 2 cells and
  4 nets and left no slew over its limit.

Stage by stage
--------------

Worst setup slack on ``clk`` at SS, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - r12
     - r13
   * - placement, ideal clocks
     - +43.8
     - +43.8
   * - clock tree, after repair
     - +28.0
     - +42.4
   * - global routes, after repair
     - +18.7
     - +35.0
   * - detailed routes, extracted
     - +21.5
     - +40.1
   * - end of the ECO stage
     - +1.8
     - +27.4 (a path from ``clk`` to ``lite_clk``); +34.1 within ``clk``
   * - sign-off, SS
     - +7.6
     - +37.0

Worst paths
-----------

From ``flow/worst_paths.tcl`` on the final layout, in ps:

.. list-table::
   :header-rows: 1

   * - setup at SS
     - slack
     - skew + CRPR
     - cells / wire
     - path
   * - 1
     - 27.4
     - -32.7
     - 735.2 / 4.1
     - ``u_reset.hold_tail`` to ``u_config.request_word[4]``, ``clk`` to
       ``lite_clk`` with 90 ps of uncertainty, 13 levels
   * - 2
     - 34.1
     - -43.2 + 22.9
     - 801.2 / 5.6
     - ``u_window.update_cy[0]`` to ``g_slot[2].value[19]``, 26 levels
   * - 3
     - 39.2
     - -54.2 + 10.3
     - 769.5 / 8.9
     - ``u_lane_sum.west_sum[176]`` to ``ls_sum[185]``, 22 levels
   * - 4
     - 40.0
     - -42.6 + 22.9
     - 796.3 / 5.2
     - ``u_window.update_cy[1]`` to ``g_slot[3].value[20]``, 24 levels
   * - 5
     - 42.8
     - -48.4
     - 355.1 / 1.5, port 414.0
     - ``pix_tlast`` to ``u_stream_in.beat0_q[64]``, 6 levels

The five worst hold paths at FF stand at +12.0 to +13.8 ps: a
``link_in_data`` input and four scan hops.

Placement. Four of the five setup paths stay within one zone, their ends 6
to 17 um apart, and lose 1.5 to 5.6 ps to wire. Path 3 runs 98 um from the
west pre-sum in field A, across the middle bank column, to the lane sums
under the east banks, which is the crossing the floorplan plans for the lane
sums; its wire costs 8.9 ps. Placement is therefore not what limits these
paths, and the zones and regions were left as they are.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - v1.0 layout at 0.909 ns (r11)
     - r13
   * - worst setup at SS, flow / sign-off
     - -64.4 ps / not run
     - +27.4 / +37.0 ps
   * - worst hold at FF, sign-off
     - +12.8 ps
     - +12.0 ps
   * - delay cells on paths under 50 / 100 ps of setup slack
     - 71 / 141 of 2,101
     - 17 / 89 of 2,223
   * - worst setup slack through a delay cell
     - -64.4 ps
     - +27.4 ps
   * - SLVT share of placed cells
     - 6.0 % of 39,030
     - 8.4 % of 38,288
   * - standard-cell leakage at SS, report_power
     - 0.419 mW
     - 0.479 mW (+14 %)
   * - mean clock arrival at SS, registers behind gates / without
     - 321.8 / 312.6 ps
     - 313.4 / 304.8 ps

The leakage figures are the layout tool's ``report_power`` at SS on the
final layouts, sequential, combinational and clock cells together; the
SRAMs add 1.80 mW to each. The clock arrivals come from the one-off query of
r12. The layout's repairs took the SLVT cells from 1,825 after synthesis to
3,235, far below the limit of 35 %. The share of r12 was not measured, so
the part that the 30 ps margin added is not known.

Sign-off
--------

The whole sign-off of this layout, not recorded, gave every check but
``record``, which had no row for ``pdet_1100`` yet::

    PASS  slack        36 of 36 items passed, 994 s
    PASS  electrical   13 of 13 items passed, 992 s
    PASS  clocks       22 of 22 items passed, 1780 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  drc          3 of 3 items passed, 2608 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pdet_1100: run once with --record, and commit it
    SIGNOFF FAIL pdet_1100 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: setup +37.0 / +162.9 / +225.0 ps at SS / TT / FF, hold
+33.4 / +20.6 / +12.0 ps, shift setup +2,173.4 ps and hold +12.1 ps, clock
slew 46.7 ps, skew 56.9 ps, port skew 19.6 ps, 97.72 mW on the workload at
SS (2.33 mW of leakage), static drop 1.606 % on VDD and 1.185 % on VSS, 27,443
cells after synthesis and 38,288 placed, and a pixel rate of 100 % with no
row stall at 0.909 ns.

Hold at FF reads 11.97 ps at sign-off, where the flow repairs to 12 ps on
its own extraction.

Against the 1.0 GHz port delays
-------------------------------

A review of the grade's plan (finding R15 of *Design review*) asked
whether the grade would also meet the requirements' port delays of 450, 400
and 900 ps, which the locked limits of the grade replace by 410, 365 and
820 ps. The final layout was timed at 0.909 ns with a scratch copy of the
functional constraints whose 1100 row held 450, 400 and 900 ps, by a one-off
query in the layout tool on its own extraction (not kept in the repository).
Worst setup slack at SS, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - grade's budgets
     - 1.0 GHz delays
   * - pixel inputs
     - +42.8
     - +2.8
   * - detection inputs (``det_tready``)
     - +44.8
     - +4.8
   * - AXI4-Lite inputs
     - +75.3
     - -4.7
   * - stream and AXI4-Lite outputs
     - +147.5 or more
     - +112.5 or more

So the grade meets the 1.0 GHz delays on every port but the AXI4-Lite
inputs, where ``cfg_awaddr[12]`` to ``u_config.request_word[4]`` misses by
4.7 ps. Sign-off was not run with these delays.

Not tried
---------

Useful skew from the tree builder, a shallower clock tree and any RTL
change. None was needed for closure: no path of the grade is pending.
