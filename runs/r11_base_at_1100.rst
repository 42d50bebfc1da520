r11: the base layout timed at 1.1 GHz
=====================================

Before any work on the speed grade, the routed base revision of v1.0 (r09,
``final.def`` sha256 ``d78dd7f3...fa78d9``) was timed against the grade's
constraints: ``flow/worst_paths.tcl`` with ``PDET_GRADE=1100`` on a copy of
its ``final.odb`` and ``final.spef``, so 0.909 ns on ``clk`` and the grade's
port budgets, with everything else as signed off.

Worst paths
-----------

Functional mode, worst path of each bus, in ps. Skew is the capture clock's
arrival less the launch clock's, CRPR the pessimism given back.

.. list-table::
   :header-rows: 1

   * - setup at SS
     - slack
     - skew + CRPR
     - cells / wire
     - path
   * - 1
     - -64.4
     - -52.7 + 17.5
     - 881.4 / 9.5
     - ``u_accumulate.done_row[0]`` to ``total[366]``, 29 levels
   * - 2
     - -54.9
     - -41.5 + 36.2
     - 907.9 / 4.4
     - ``u_window.judge_slot[2]`` to ``det_valid``, 18 levels
   * - 3
     - -51.1
     - -49.1 + 17.5
     - 868.1 / 8.2
     - ``u_lane_sum.ls_x[1]`` to ``u_accumulate.segment[223]``, 26 levels
   * - 4
     - -47.7
     - -51.4 + 10.2
     - 846.7 / 12.1
     - ``g_bank[1].u_wport.capture[65]`` to ``u_lane_sum.west_sum[97]``,
       20 levels
   * - 5
     - -40.8
     - -50.6 + 25.7
     - 853.9 / 7.9
     - ``u_accumulate.hs_data[32]`` to ``u_window.g_beat[5].third[16]``,
       24 levels

The five worst hold paths at FF are the scan hops of r09 at +13.0 to
+14.2 ps, since no hold check depends on the period.

The worst path is 64.4 ps short, against the plan's estimate of about
-57 ps. Each of the five loses 31 to 41 ps to the clock after the pessimism
given back. The stream port paths of r09 (``pix_tvalid`` and ``det_tready``)
fall out of the five, because their budgets shrink by 40 and 35 ps with the
period.

Hold cells on setup-critical paths
----------------------------------

Of the 2,101 delay cells (HB3xp67 and HB4xp67) that hold repair placed, 71
lie on paths with less than 50 ps of setup slack at 0.909 ns and 141 on
paths with less than 100 ps. The worst path of the design carries one
(``hold17001``, -64.4 ps through it), and the next four delay cells stand on
paths at -32.8 to -27.5 ps.

What followed
-------------

The 1.0 GHz layout was repaired against a 1.0 GHz clock, so synthesis and
every repair stopped where that clock was met. The grade is therefore
implemented again from synthesis at its own period, on the same outline,
floorplan, pins and scripts (r12), rather than patched from this layout.
