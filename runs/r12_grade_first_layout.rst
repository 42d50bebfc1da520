r12: the grade's first layout, with the base revision's settings
================================================================

The grade was synthesized again at 0.909 ns with the base revision's script
and laid out with the base revision's stages and settings, in
``build/pdet_1100``, at commit f1846f4. Only the constraints differ, through
``PDET_GRADE=1100``. Synthesis gave 27,443 standard cells (9,571 flops,
6.7 % SLVT) against 27,450 for the base revision, with its worst path 27.3 ps
short at synthesis's own 10 % late derate.

Stage by stage
--------------

Worst setup slack on ``clk`` at SS, from the stages' own reports, in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - note
   * - placement, ideal clocks
     - +43.8
     - ``det_tready`` to the FIFO head
   * - clock tree, after repair to 10 ps
     - +28.0
     - hold at FF +10.0
   * - global routes, after repair
     - +18.7
     - 5 tracks of overflow
   * - detailed routes, extracted
     - +21.5
     - 0 router violations, hold at FF +7.9 on ``link_in_*``
   * - ECO stage, extracted
     - +1.8
     - hold repair on 29 functional and 5 shift ends, 460 cells added or
       resized

Sign-off (``--only slack,clocks,electrical``) on this layout::

    FAIL  electrical   11 of 13 items passed, 402 s
            fail slew/func/SS: 1 pins over; worst rebuffer2831/Y 0.3244 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 403 s
    PASS  clocks       22 of 22 items passed, 954 s
    figures: period_ns=0.909 setup_slack_ns=0.007637 hold_slack_ns=0.011935

So the grade's timing closed at the first attempt, at +7.6 ps of setup and
+11.9 ps of hold, and one slew limit failed.

Worst paths after the ECO stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - setup at SS
     - slack
     - skew + CRPR
     - cells / wire
     - path
   * - 1
     - 1.8
     - -39.5 + 22.8
     - 837.2 / 5.8
     - ``u_window.update_cy[0]`` to ``g_slot[4].value[20]``, 25 levels
   * - 2
     - 27.2
     - -39.5 + 22.8
     - 806.5 / 3.3
     - ``u_window.update_cy[0]`` to ``g_slot[5].value[20]``, 26 levels
   * - 3
     - 33.8
     - -47.1 + 40.2
     - 809.3 / 5.5
     - ``u_window.judge_slot[0]`` to ``det_valid``, 19 levels
   * - 4
     - 38.4
     - -56.2
     - 350.5 / 2.2, port 413.6
     - ``pix_tlast`` to ``u_stream_in.hold_q``, 6 levels
   * - 5
     - 41.4
     - -30.9 + 16.7
     - 791.4 / 9.4
     - ``u_accumulate.done_row[1]`` to ``total[415]``, 26 levels

The five worst hold paths at FF stood at +12.0 to +13.0 ps, four scan hops
and one ``link_in_*`` input.

Causes
------

Hold repair at the ECO stage cost the setup margin. Between the detailed
routes and the end of the ECO stage the worst setup fell from +21.5 to
+1.8 ps, and no setup repair ran in between, only the repair of 34 hold ends
and 4 slews. Hold repair is free to take setup slack down to zero.

The slew miss is on the staging register's write data into bit 200 of six
weight banks: a BUFx4f from setup repair drives the six pins across the bank
columns, and its route came out 4.4 ps over the limit. Repair kept no
margin on the global routes.

Clock skew on the worst paths. The worst paths show 31 to 56 ps of skew
before the pessimism given back, as in r09. The mean clock arrival at SS of
the registers behind clock gates and of those without was measured by a
one-off query on this layout (not kept in the repository): 312.2 ps behind
gates (6,848 registers) and 303.7 ps without (1,239). The same query on the
v1.0 base layout read 321.8 and 312.6 ps. Gated registers are therefore not
clocked early on the whole, and the skew of these paths is mostly the 5 %
derate on the part of a 310 ps tree that launch and capture do not share:
the mid-point arrivals of path 1 are 309.0 ps at the launch and 316.6 ps at
the capture, so the capture is later, and the derates turn 7.6 ps of help
into 16.7 ps of loss. A shallower tree or more shared tree per path would
give that back; neither was tried.

What followed
-------------

r13 keeps hold repair off paths with less than 20 ps of setup slack, keeps
10 % of each slew limit in hand on the global routes, and repairs setup to
30 ps at the tree and 15 ps on the global routes, in ``flow/grade_1100.tcl``.
The SLVT share and the delay cells on critical paths of this layout were not
measured before it was replaced.
