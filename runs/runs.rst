Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
     - loop slack (ps)
     - record
   * - r01
     - 390b4f2
     - placement
     - +0.6
     - 0
     - not run
     - not run
     - not run
     - 7,905
     - 59,302
     - +351.5
     - ``r01_trial_place.rst``
   * - r02
     - 7cfca9d
     - placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 7,448
     - 55,810
     - +364.5
     - ``r02_depth24_place.rst``
   * - r03
     - 17f9818
     - detailed route, GDS
     - -1.2
     - -5.2
     - +0.2 (FF)
     - 0
     - 0 (router)
     - 7,944
     - 59,908
     - +385.7
     - ``r03_route.rst``
   * - r04
     - 17f9818
     - whole sign-off on r03
     - -1.2
     - -5.2
     - +0.2 (FF)
     - 0
     - 86 (M6.W.3, M7.W.3)
     - 7,944
     - 59,908
     - +360.5
     - ``r04_signoff.rst``
   * - r05
     - 17f9818
     - ECO on r03, whole sign-off
     - +11.4
     - 0
     - +0.2 (FF)
     - 0
     - 86 (M6.W.3, M7.W.3)
     - 7,944
     - 59,908
     - +360.5
     - ``r05_eco_signoff.rst``
   * - r06
     - 416f6a7
     - global route (flow fixes)
     - +2.1
     - 0
     - +9.3 (FF)
     - 0
     - not run
     - not measured
     - 60,666
     - not measured
     - ``r06_fixes_grt.rst``
   * - r07
     - 2d723ff
     - clean checkout, ECO, whole sign-off
     - +13.8
     - 0
     - -4.4 (FF)
     - 0
     - 0
     - 8,090
     - 60,666
     - +379.9
     - ``r07_clean_signoff.rst``
   * - r08
     - 8443eaf
     - clean checkout, ECO, whole sign-off
     - +11.7
     - 0
     - +1.0 (FF)
     - 0
     - 0
     - 8,046
     - 60,085
     - +382.6
     - ``r08_clean_signoff.rst``
   * - r09
     - a6fc995
     - clean checkout, ECO, SIGNOFF PASS
     - +12.7
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 8,046
     - 60,086
     - +382.5
     - ``r09_signoff_pass.rst``
   * - f02
     - f684bb4
     - synthesis, bench, coverage and mutants on the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 60,306 at synthesis, netlist unchanged
     - not run
     - ``f02_bench_random_start.rst``
   * - r10
     - 0a52dc5
     - keep-out from the die; route, ECO, signoff timing only
     - +10.8 (+0.3 before the ECO)
     - 0
     - +0.3 (FF)
     - 0
     - 0 (router)
     - not run
     - 60,160
     - not run
     - ``r10_keepout_from_die.rst``
   * - r11
     - 0a52dc5 and the placement margin
     - route, ECO, signoff timing only
     - +15.0 (-0.2 before the ECO)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router)
     - not run
     - 60,217
     - not run
     - ``r11_placement_margin.rst``
   * - r12 to r15
     - r11 and a port balance at global route
     - global route only
     - -33.4, +2.6, stopped, -9.6
     - -51.3, 0, stopped, -380.3
     - +4.1, +4.5, stopped, -4.1 (FF)
     - 0
     - not run
     - not run
     - 60,182 to 60,307
     - not run
     - ``r12_r15_port_balance_at_grt.rst``
   * - r16
     - 48e64c7
     - clean checkout, ECO, signoff (``rebuilt`` failed: no committed views yet)
     - +15.0 (-0.2 before the ECO)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 8,055
     - 60,217
     - +338.6
     - ``r16_clean_signoff.rst``
   * - r17
     - 8ac13df (release 1.0)
     - clean checkout, ECO, SIGNOFF PASS, release run SIGNOFF PASS
     - +15.0 (-0.2 before the ECO)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 8,055
     - 60,217
     - +338.6
     - ``r17_release.rst``
   * - g01
     - 8ac13df (release 1.0)
     - timing of the released block at 833 ps, no change
     - -93.0
     - -58,885
     - not run
     - 0
     - 0
     - 8,055
     - 60,217
     - not run
     - ``g01_released_at_833.rst``
   * - a0
     - 7ad8a37 (1.0 placement)
     - global route at 833 ps
     - -16.3 (flow), +7.8 (sign-off constraints)
     - -103.6 (flow)
     - +18.8 (FF)
     - 0
     - not run
     - not measured
     - 68,413
     - +224.7 (placement)
     - ``a0_a1_layout_at_833.rst``
   * - a1
     - 7ad8a37
     - tree at 833 ps, stopped
     - -17.0 (flow), -12.5 (sign-off constraints)
     - -559.8 (flow)
     - +5.4 (FF)
     - not run
     - not run
     - not measured
     - 63,774
     - +228.7 (placement)
     - ``a0_a1_layout_at_833.rst``
   * - a2
     - 6dd8f97, e4774b0 after the ECO
     - ECO, routed hold step, signoff without views
     - +7.5 at 833 ps, +115.5 at 941 ps
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 8,352.8
     - 63,827
     - not run
     - ``a2_a3_closure_at_833.rst``
   * - h01
     - e4774b0 on the r17 block
     - routed hold step at a 10 ps margin
     - +10.2 (941 ps, flow)
     - 0
     - +8.8 (FF, flow)
     - 0
     - 0 (router)
     - not measured
     - 60,303
     - not run
     - ``h01_routed_hold_step.rst``
   * - a3
     - 992b87e
     - ECO, routed hold step, timing, clock, power and IR checks of ``tkm_1200``
     - +5.9 at 833 ps
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router)
     - not measured
     - 63,887
     - not run
     - ``a2_a3_closure_at_833.rst``
   * - r18
     - 1914b7d built, b606370 signed
     - clean checkout, both grades SIGNOFF PASS with ``--record``, release runs; four-state check failed
     - +5.9 at 833 ps, +113.9 at 941 ps
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 8,357.5
     - 63,887
     - +285.6 (833 ps)
     - ``r18_release.rst``
   * - r19
     - e9c89a5 and e2e8fac built, 2baa8ed signed
     - clean checkout, ECO after the routed hold step, both grades SIGNOFF PASS with ``--record``, release runs, every
       own check passed
     - +10.6 at 833 ps, +118.6 at 941 ps
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 8,364.6
     - 63,944
     - +284.0 (833 ps)
     - ``r19_release.rst``
   * - r20
     - 3896551
     - stopped at detailed route (DRT-0222 on two clock buffers without loads); spare coverage 13.2 um
     - -8.8 at global route
     - -39.1
     - +5.4 (FF, global route)
     - 0
     - not reached
     - not measured
     - 69,917 at global route
     - +275.1 (placed)
     - ``r20_r22_eco_ready_base.rst``
   * - r21
     - 7670c7a, 5f793b0 and 341d328 built
     - route stage clean, both grades SIGNOFF FAIL on reset slew (electrical), every own check passed
     - +10.7 at 833 ps, +118.7 at 941 ps
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 8,814.3
     - 69,278
     - +262.6 (833 ps)
     - ``r20_r22_eco_ready_base.rst``
   * - r22
     - r21 through the tree, f597c13 built, dfd8761 signed
     - clean route stage, both grades SIGNOFF PASS with ``--record``, release runs, every own check passed, ECO rehearsal
     - +10.5 at 833 ps, +118.5 at 941 ps
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 8,814.8
     - 69,280
     - +260.7 (833 ps)
     - ``r20_r22_eco_ready_base.rst``
   * - r23
     - copy of the r22 build, the ECO scripts before the two fixes that b5a501e holds
     - ECO stopped: DRT-1231 in the first attempt, 15 router violations after the second
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 15
     - 8,814.8
     - 69,280
     - not run
     - ``r23_r24_eco1_release_13.rst``
   * - r24
     - r22's build, placement again at 906c87b (equal to r22), ECO at b5a501e, signed at 6088779
     - release 1.3: ECO routed in one attempt, all four configurations SIGNOFF PASS with ``--record``
     - +10.5 at 833 ps, +118.5 at 941 ps
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 8,814.8
     - 69,280
     - +260.7 (833 ps)
     - ``r23_r24_eco1_release_13.rst``
   * - t3
     - a3a540c and the first hold repair, no new gates
     - global route
     - -6.1
     - -13.7
     - -16.1 (FF)
     - 0
     - not run
     - not counted
     - 66,328
     - not run
     - ``t02_t05_r25_release_14.rst``
   * - t4
     - 593f993 (gates, delay cells, margins 22/15, leaf-ordered chains, gate balance)
     - global route
     - -0.7
     - -1.1
     - +15.0 (FF)
     - 0
     - not run
     - not counted
     - 62,999
     - +277.2 (placement)
     - ``t02_t05_r25_release_14.rst``
   * - t5
     - 593f993 without the new gates
     - global route
     - not read
     - not read
     - not read
     - 0
     - not run
     - not counted
     - 62,729
     - not run
     - ``t02_t05_r25_release_14.rst``
   * - r25
     - t4's synthesis and placement, flow at 593f993, finished from the ECO block at b28d1e6, signed at 6b64e76
     - release 1.4: routed, hold step stopped on 18 router violations, finished from the ECO block
     - +10.5 at 833 ps, +118.5 at 941 ps
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 8,451.9
     - 62,999
     - +265.7 (833 ps)
     - ``t02_t05_r25_release_14.rst``
   * - r26
     - 877b3ac from an empty build, finished from the hold step's block at 4372025, signed at 052b722
     - release 1.5: routed, ECO, routed hold step with 0 router violations, final
     - +11.2 at 833 ps, +119.2 at 941 ps
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 8,355.5
     - 62,962
     - +86.3 (833 ps, to the register and its four copies)
     - ``r26_release_15.rst``
   * - r27
     - cf9c88f from a clean checkout and an empty build, flow of r26
     - rebuild of r26: routed, ECO, routed hold step with 0 router violations, final; signoff failed ``rebuilt`` only
     - +10.5 at 833 ps, +118.5 at 941 ps
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 8,356.0
     - 62,968
     - +84.4 (833 ps, to the register and its four copies)
     - ``r26_release_15.rst``
   * - r28
     - 287164b, two clones from a clean checkout and empty builds side by side (r28a, r28b), flow with ``flow/mirror.tcl``
     - routed, ECO, routed hold step with 0 router violations, final; every stage database and view of the two builds equal, and equal to r27's layout; signoff passed at both grades on r28a with its views
     - +10.5 at 833 ps, +118.5 at 941 ps
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 8,356.0
     - 62,968
     - +84.4 (833 ps, to the register and its four copies)
     - ``r28_r29_rebuild.rst``
   * - r29
     - 00fbac8 from a clean checkout and an empty build, ``make signoff``
     - rebuild of r28: every database and view equal to r28a's; SIGNOFF PASS at both grades with ``rebuilt`` and the record, every own check passed
     - +10.5 at 833 ps, +118.5 at 941 ps
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 8,356.0
     - 62,968
     - +84.4 (833 ps, to the register and its four copies)
     - ``r28_r29_rebuild.rst``

The loop slack of runs up to r25 was timed to the threshold register alone, and from r26 on to the register and
prune's four threshold copies.
