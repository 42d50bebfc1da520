Runs
====

Each run that decided something has a record beside this table. Timing is at
SS in the functional mode, with ideal clocks before the clock tree. Area is the
standard-cell area of the netlist after the scan swap, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk / lite_clk / link_clk (ps)
     - TNS (ps)
     - hold
     - overflow (tracks)
     - DRC
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - before d2b659a
     - synthesis, six offsets
     - -16.1 (ideal, synthesis)
     - -23.9
     - not run
     - not run
     - not run
     - 4,241 before the swap
   * - `r02 <r02_place_six_banks.rst>`_
     - d344925 flow, six-offset RTL
     - placement repair
     - +75.1 / +189.3 / +300.4
     - 0
     - not run
     - 54
     - not run
     - 4,893
   * - `r03 <r03_place_eight_banks.rst>`_
     - 175c6f9
     - placement repair
     - +58.6 / +217.1 / +376.4
     - 0
     - not run
     - 124
     - not run
     - 5,354

   * - `r04 <r04_bench_mutants.rst>`_
     - 03a2628
     - RTL bench, coverage, mutants
     - bench 11 of 11, coverage 100 % / 100 %, mutants 93.3 % / 90 %
     -
     -
     -
     -
     -

   * - `r05 <r05_routed.rst>`_
     - f933659
     - routing, GDS merged
     - +74.3 / func setup at SS; hold +1.7 func FF, -51.1 shift SS
     - 0 func
     - -51.1 ps shift (before the ECO)
     - not kept
     - 9
     - 6,625 (placed, routed)

   * - `r06 <r06_signoff_layout.rst>`_
     - commit after 2488b58
     - GDS, sign-off layout and decks
     - +57.9 func SS setup
     - 0
     - +5.1 ps func FF, +9.5 ps shift
     - 9 after repair
     - 9 router; deck DRC pass
     - 6,625

   * - `r07 <r07_full_signoff.rst>`_
     - 6212fed
     - whole sign-off, frozen RTL
     - +57.7 func SS setup, every check's items pass
     - 0
     - +0.9 ps func FF, +8.9 ps shift
     - 2 after repair
     - 0 router; deck DRC pass
     - 6,667.4 (final, with taps)

   * - `r08 <r08_hold_margin.rst>`_
     - 01a4bd4
     - ECO with 12 ps hold margin, whole sign-off
     - +57.0 func SS setup
     - 0
     - +7.8 ps func FF, +11.6 ps shift
     - 2 (r07)
     - 0 router; deck DRC pass
     - 6,873.6 (final, with taps)

   * - `r09 <r09_hold_causes.rst>`_
     - afc583c, clean build
     - whole sign-off of the base revision, recorded
     - +34.3 func SS setup
     - 0
     - +12.8 ps func FF, +12.8 ps shift
     - 5 after repair
     - 0 router; deck DRC pass
     - 6,336.0 (final, with taps)

   * - `r10 <r10_eco_edge_pairs.rst>`_
     - afc583c, the same build
     - ECO revision, whole sign-off, recorded
     - +34.3 func SS setup
     - 0
     - +12.8 ps func FF, +12.8 ps shift
     - incremental
     - 0 router; deck DRC pass
     - 6,336.1 (final, with taps)

   * - `r11 <r11_base_at_1100.rst>`_
     - v1.0 layout, f1846f4 constraints
     - the v1.0 base layout timed at 0.909 ns
     - -64.4 func SS setup
     - not summed
     - +12.8 ps func FF
     - as r09
     - as r09
     - 6,336.0

   * - `r12 <r12_grade_first_layout.rst>`_
     - f1846f4
     - 1.1 GHz grade, base settings, sign-off slack, clocks, electrical
     - +21.5 / +87.8 / +356.6 at route (flow); +7.6 worst at sign-off
     - 0
     - +11.9 ps func FF
     - 5 after repair
     - 0 router; one slew 4.4 ps over its limit
     - not measured

   * - `r13 <r13_grade_settings.rst>`_
     - 303b3c3
     - 1.1 GHz grade, own settings, whole sign-off
     - +40.1 / +76.1 / +357.6 at route (flow); +37.0 worst at sign-off
     - 0
     - +12.0 ps func FF, +12.1 ps shift
     - 2 after repair
     - 0 router; deck DRC pass
     - 6,364.2 (final, with taps)

   * - `r14 <r14_release_1_0_1.rst>`_
     - 3cd5fd4, clean build
     - both revisions, release runs of sign-off, own checks
     - +34.3 func SS setup, layouts identical to r09 and r10 by hash
     - 0
     - +12.8 ps func FF
     - as r09
     - 0 router; deck DRC pass
     - 6,336.0 and 6,336.1 (final, with taps)

   * - `r15 <r15_release_1_1.rst>`_
     - a14881a, clean build
     - base, ECO and 1.1 GHz grade, recorded and release runs, own checks
     - base and ECO as r09 and r10; grade +37.0 worst at sign-off
     - 0
     - +12.8 ps (1.0 GHz), +12.0 ps (grade) func FF
     - as r09; grade 2 after repair
     - 0 router; deck DRC pass
     - 6,336.0, 6,336.1 and 6,364.2 (final, with taps)

   * - `r16 <r16_spare_groups.rst>`_
     - dad24ab
     - base with spare groups, to the route and ECO stages; sign-off of base,
       metal and grade on the working build, and the functional setup stage
     - +37.2 func SS setup at route (flow); at sign-off +2.1 (base) and
       -3.5 (grade), then +17.0 and +27.0
     - 0
     - +9.8 ps func FF at route (flow), before the ECO stage
     - 30 after repair, routed with no violation
     - 0 router
     - 6,447.1 (final, with taps, in r18)

   * - `r17 <r17_metal_revision.rst>`_
     - fc395f4
     - metal revision, eight runs of its stage; frozen check on a bad start
     - +96.2 on the changed register inputs at SS (flow)
     - 0
     - +46.3 ps on the changed register inputs at FF (flow)
     - none on the changed nets
     - 372 router violations in the first run, 0 in the last
     - as the base

   * - `r18 <r18_release_1_2.rst>`_
     - b792f49, clean build
     - base, ECO, metal and 1.1 GHz grade, recorded and release runs, own checks
     - +17.0 (1.0 GHz revisions), +27.0 (grade) worst at sign-off
     - 0
     - +7.6 ps (1.0 GHz), +11.2 ps (grade) func FF
     - 30 (base) and 3 (grade) after repair, routed with no violation
     - 0 router; deck DRC pass
     - 6,447.1 (base, metal), 6,447.3 (ECO), 6,508.0 (grade), final with taps
   * - `r19 <r19_recovery_trace.rst>`_
     - ef9880a (1.2 layouts), trials on the recovery flow up to 3353387
     - trace of the 1.2 layouts; trial layouts in a scratch build
     - +57.2 (trial b2, partial sign-off run)
     - 0
     - +10.7 ps func FF (trial b2)
     - 5 (b2), 15 (grade trial g1); 22 to 35 with the incremental route
     - not run
     - not kept
   * - `r20 <r20_release_1_3.rst>`_
     - fa78522 clean build, ECO revision at c5c8450
     - base, ECO, metal and 1.1 GHz grade, recorded and release runs, own checks
     - +36.8 (base), +36.7 (ECO), +37.9 (grade) worst at sign-off
     - 0
     - +13.0 ps (1.0 GHz), +13.0 ps (grade) func FF
     - 4 (base) and 4 (grade) after repair, routed with no violation
     - 0 router; deck DRC pass
     - 6,326.5 (base, metal), 6,328.4 (ECO), 6,355.4 (grade), final with taps
   * - `r21 <r21_tree_trace.rst>`_
     - c5c8450 (1.3 layouts)
     - trace of the 1.3 clock trees, no layout built
     - +36.8 (base), +37.9 (grade), sign-off of r20
     - 0
     - +13.0 ps func FF (r20)
     - 4 and 4 (r20)
     - not run
     - not built
   * - `r22 <r22_tree_trials.rst>`_
     - trials on the 1.4 flow up to da8cfb1, working build
     - base and grade to the final layout; ECO and metal on the kept trial
     - +38.1 (first base trial, partial sign-off run); +39.8 (base) and
       +41.7 (grade) in the flow on the kept trial
     - 0
     - +11.8 ps func FF (first base trial, sign-off)
     - 5 (base) and 3 (grade) after repair on the kept trial
     - 0 router
     - not read
   * - `r23 <r23_release_1_4.rst>`_
     - 7675464 clean build (flow of 2e68b33); an earlier build at 2e68b33 cut off
     - base, ECO, metal and 1.1 GHz grade, recorded and release runs, own checks
     - +39.8 (base, ECO, metal), +41.7 (grade) worst at sign-off
     - 0
     - +11.8 ps (1.0 GHz), +13.0 ps (grade) func FF
     - 5 (base) and 3 (grade) after repair, routed with no violation
     - 0 router; deck DRC pass
     - 6,396.2 (base, metal), 6,396.6 (ECO), 6,344.2 (grade), final with taps
   * - `r24 <r24_second_seed.rst>`_
     - 2e68b33 (first attempt at 5c8585e), build of its own
     - base at placement seed 2, to the routed layout; not released
     - +20.3 at global route after repair, +49.6 on the router's extraction (flow)
     - 0
     - -1.4 ps lite_clk FF on the router's extraction, before the ECO stage
     - 4 before repair, 16 after
     - not read
     - not read
   * - `r25 <r25_area_trials.rst>`_
     - 7675464 with trial changes, copies of r23's build; 1.3 rebuilt at 2f36096
     - base to the route stage in five trials, trial d to the final layout of
       base and grade; partial sign-off of trial d's base
     - +38.3 (trial d base, sign-off), +39.2 (trial d grade, flow)
     - 0
     - +10.8 ps func FF (trial d base, sign-off)
     - 4 to 10 after repair; 4 (trial d base), 6 (grade)
     - not read
     - 6,330.7 at the route stage, 6,347.7 final (trial d base)
   * - `r26 <r26_route_change_build.rst>`_
     - fc5ed1e clean build, not released
     - stopped at the metal revision's routing (9 violations on its changed
       nets); base, ECO and grade built
     - +38.1 (base, flow)
     - 0
     - +10.9 ps func FF (base, flow)
     - 4 (base) after repair
     - 9 router violations on the metal revision's changed nets
     - 6,347.7 (base), 6,348.5 (ECO), final with taps
   * - `r27 <r27_derivative_outline.rst>`_
     - 09376b2
     - derivative: synthesis and placement repair, outline fixed
     - +71.7 / +199.9 / +308.8
     - 0
     - not run
     - 31 after placement repair
     - not run
     - 4,924.0 after the swap
   * - `r28 <r28_derivative_strip.rst>`_
     - 09376b2 to fa8486a, trials in build/pdet6
     - derivative to the final layout in five trials; trial c kept
     - +38.2 (trial c, flow's last report); +17.6 (trial b, stopped)
     - 0
     - +13.0 ps func FF (trial c, flow)
     - 0 before repair, 0 after (trial c)
     - 0 router violations
     - 4,924.0 after the swap
   * - `r29 <r29_one_corner_eco_check.rst>`_
     - fe4c8f4 with the ECO check of 9515f88; 1.3 grade rebuilt at 2f36096
     - ECO revision's last check, one corner a session; grade's port-delay
       trace; partial sign-off of the ECO revision
     - +39.8 (ECO, sign-off)
     - 0
     - +13.1 ps func FF, +14.1 ps on the AXI4-Lite inputs (ECO, sign-off)
     - the base revision's
     - not read
     - the base revision's and 19 cells
   * - `r30 <r30_release_1_5.rst>`_
     - 285ca93, clean build
     - six layouts to GDS and hand-off views; recorded sign-off of all six
       passes; release runs in the record
     - +39.8 (base, ECO, metal), +41.7 (grade), +38.2 (pdet6 base and ECO),
       sign-off
     - 0
     - +11.8 (base, metal), +13.1 (ECO), +13.0 (grade, pdet6) ps func FF,
       sign-off
     - 4 and 5 (base), 1 and 3 (grade), 0 and 0 (pdet6)
     - 0 router violations; DRC and LVS pass on all six
     - 6,396.2 (base, metal), 6,396.7 (ECO), 6,344.2 (grade), 5,708.6 (pdet6
       base), 5,708.7 (pdet6 ECO), final with taps
   * - `r31 <r31_det_tvalid_mend.rst>`_
     - 033b0f2 with dc03195 and 5ee3ec7, trial build
     - RTL mend of ``det_tvalid`` and its test; six layouts to GDS after two
       stops (ECO stage's scan walk on pdet6, grade's setup margin)
     - +38.4 (base), +38.4 (grade, after 5ee3ec7; +27.1 before), +47.4
       (pdet6), flow's last report
     - 0
     - +12.9 ps shift FF (grade, flow)
     - 3 and 3 (pdet6), none in the strip
     - 0 router violations
     - not read
   * - `r32 <r32_clean_build_after_mend.rst>`_
     - 5ee3ec7, clean build
     - six layouts to GDS and hand-off views; recorded sign-off of all six
       passes; own tree checks miss on five
     - +38.4 (base, metal), +38.8 (ECO), +39.2 (grade), +47.6 (pdet6),
       sign-off
     - 0
     - +13.0 (base, metal), +13.1 (ECO, pdet6), +12.9 (grade) ps FF
     - 3 and 2 (base), 4 and 11 (grade), 3 and 3 (pdet6)
     - 0 router violations; DRC and LVS pass on all six
     - 6,320.2 (base, metal), 6,320.4 (ECO), 6,324.7 (grade), 5,710.6 (pdet6)

   * - `r33 <r33_tree_recovery.rst>`_
     - feef6a0 trials; f9e6832, clean build
     - seven trial ECO stages of base, grade and pdet6; six layouts to GDS
       and hand-off views, recorded sign-off (see the record), own checks
       pass on all six
     - +39.7 (base), +40.3 (ECO), +39.8 (metal), +39.3 (grade), +43.5
       (pdet6 base), +42.6 (pdet6 ECO), sign-off
     - 0
     - +13.1 (base, ECO, metal), +13.0 (grade), +12.8 (pdet6 base), +13.1
       (pdet6 ECO) ps func FF, sign-off
     - 3 and 2 (base), 4 and 11 (grade), 1 and 1 (pdet6)
     - 0 router violations; DRC and LVS pass on all six
     - 6,317.1 (base, metal), 6,317.3 (ECO), 6,324.2 (grade), 5,679.0 (pdet6
       base), 5,679.1 (pdet6 ECO), final with taps
   * - `r34 <r34_clean_make_signoff.rst>`_
     - 0c643af and 6a300de, clean builds
     - ``make signoff`` from clean checkouts, six layouts to GDS, recorded
       sign-off and own checks; layouts equal to r33's by hash
     - as r33
     - 0
     - as r33
     - as r33
     - as r33
     - as r33

``pdet_place.png`` is the placed layout of the base revision in r33
(``make picture``), ``pdet_route.png`` the routed layout
of the base revision in r33 (``make route-picture``), ``pdet_clk_tree.png``
the ``clk`` tree of the base revision's final layout in r33, its nets over
the macros (``make clock-picture``), ``pdet_eco_area.png`` the part of the
ECO revision's layout that r10 edited, ``pdet_1100_route.png`` the routed
layout of the 1.1 GHz grade in r33 (``make grade-route-picture``), and
``pdet_metal_area.png`` the pair-enable area of the metal revision in r33,
with the spares that it used picked out (``make metal-picture``).
``pdet6_place.png`` is the placed layout of the six-offset derivative in
r33, and ``pdet6_route.png`` and
``pdet6_clk_tree.png`` are its routed layout and ``clk`` tree in r33
(``make pdet6-picture``, ``pdet6-route-picture``, ``pdet6-clock-picture``).
