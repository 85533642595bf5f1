r20 to r22: ECO-ready base, release 1.2
=======================================

Three clean clones built the release 1.2 flow with ``make final views NUM_THREADS=8``, each with ``build/`` linked to
an empty cache folder. The flow adds spare groups before global placement, moves the keep-out's west and east edges out
by a site, repairs hold after the tree and at global route with 25 ps on functional and 18 ps on scan shift paths, and
routes only the touched nets in the routed hold step, at 11 ps. The route stage stops on any router violation.

r20: coverage and a router stop
-------------------------------

r20 ran at 3896551. Placement was sound (setup +23.2 ps at SS, SLVT 1.5%), with 82 spare groups. The spare coverage
script, run on its placed block, found 321 cells in the channels between the SRAMs beyond 11 um of a group, worst
13.2 um, since the eight grid points inside the SRAMs had no group within the 7 um shift limit::

    worst 13.197 um at g_bank\[3\].u_bank.u_sram.u_macro_72 (165.699, 16.335), nearest group spare_10_0
    FAIL 321 logic cells lie beyond 11.000 um of a spare group

The limit went to 9 um (7670c7a), which places 90 groups. r20 went on and stopped at the start of detailed routing::

    [ERROR DRT-0222] Pin clkbuf_5_10_0_core_clk_regs/Y is not visited by any guide
    [ERROR DRT-0222] Pin clkbuf_5_8_0_core_clk_regs/Y is not visited by any guide

Both buffers drove nets without a load. The port balance's late passes had moved their only children one level up the
tree, and with no load the net got no route guide. The balance now removes such buffers, and those above them that are
left without loads in turn (5f793b0). The same loop, run alone on r20's clock tree database, removed exactly these two.
r20 was not run further.

r21: clean route, one electrical failure
----------------------------------------

r21 ran at 7670c7a and, from the tree on, at 5f793b0. The route stage ended with no router violation, the first clean
route stage since the keep-out fault appeared in r19::

    [INFO DRT-0199]   Number of violations = 0.
    ROUTE: 0 router violations

The routed hold step first stopped on a clean route with "detailed_route left no report": ``tee`` ran the router where
the report's variable was not set, so the report went to a file named ``$drc_report``. With the command passed as a
value (341d328) the step ran::

    HOLD: 4 endpoints below 11.0 ps at ff before, 0 after, 4 cells inserted (BUFx2 4), 0 removed again,
    hold WNS 8.0 -> 11.7 ps at ff, setup WNS 10.2 -> 10.2 ps at ss, 0 router violations after 1 route attempts,
    run time 519 s

All four endpoints were SI pins. ``make signoff`` on r21 gave SIGNOFF FAIL at both grades, 29 checks passed and one
failed::

    fail slew/func/SS: 26 pins over; worst g_bank[7].u_bank._8161_/B 0.4019 ns (at most 0.32)

All 26 pins were loads of ``core_reset_n``, driven by one ``INVx11`` across the block. The net had 6 loads after the
tree and 36 after global route, where ``repair_timing`` removed 13 buffers (RSZ-0059), the reset's tree among them, after
the slew repair. The global route stage now repairs slew once more after timing repair (f597c13). Setup at SS was
+10.7 ps at 833 ps and hold +11.7 ps at FF on r21 (signoff's figures).

r22: the signed block
---------------------

r22 is a clean clone at f597c13 whose build folder took r21's stages up to the clock tree, since their inputs are
unchanged (the content stamps agree), and ran from global route on. After global route ``core_reset_n`` had 5 loads
again. The route stage ended with no router violation, and the hold step added five delay cells, all on SI pins::

    ROUTE: 0 router violations
    HOLD: 5 endpoints below 11.0 ps at ff before, 0 after, 5 cells inserted (BUFx2 5), 0 removed again,
    hold WNS 7.5 -> 11.4 ps at ff, setup WNS 10.1 -> 10.1 ps at ss, 0 router violations after 1 route attempts,
    run time 588 s

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (833 ps)
     - hold WNS at FF
     - cells, SLVT
   * - placement with the SLVT pass
     - +21.5 ps
     - not measured
     - 58,167, 1.7%
   * - after the tree and its repair
     - -2.8 ps
     - +5.2 ps
     - 69,047, 1.5%
   * - global route
     - -5.6 ps
     - +17.9 ps
     - 69,275, 1.5%
   * - detailed route, 0 violations
     - -3.3 ps
     - +7.5 ps
     - 69,275, 1.5%
   * - ECO, 2 rounds, 173 swaps
     - +10.1 ps
     - +7.5 ps
     - 69,275, 1.7%
   * - routed hold step, 5 cells, touched nets only
     - +10.1 ps
     - +11.4 ps
     - 69,280, 1.7%
   * - ECO after the hold step, nothing to swap
     - +10.1 ps
     - +11.4 ps
     - 69,280, 1.7%

The flow's hold after the tree (+5.2 ps) and at the first global route (+3.1 ps) is set by ``core_clk`` input paths,
which the flow reads with the 15 ps ``PORT_HOLD_MARGIN`` on top of the budget. Against release 1.1 (r19), detailed
routing took hold at FF from +17.9 to +7.5 ps rather than from +10.0 to +3.4 ps, and the hold step took 588 s
instead of 1,250 s and left setup where it was (r19: +12.9 to -3.3 ps). The routed window of the 643 port
registers was -12.2 to +29.9 ps at SS, -10.4 to +22.7 ps at TT and -8.9 to +18.5 ps at FF.

Sign-off
--------

The checkout moved to dfd8761, which adds the r22 views, and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran
there. It rebuilt the views, nothing of the layout, judged both grades and ran the own checks. Then ``signoff run
--release`` ran for each grade on the same build, each with its own ``--out``::

    make signoff:
    SIGNOFF PASS tkm: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS tkm_1200: 30 passed; not applicable: frozen, antenna, levels, record

    signoff run --release:
    SIGNOFF PASS tkm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tkm_1200: 31 passed; not applicable: frozen, antenna, levels

``make views-arcs`` ran on the same build after it, and its table is in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tkm`` (941 ps)
     - ``tkm_1200`` (833 ps)
   * - setup at SS, TT, FF
     - +118.5, +242.2, +277.3 ps
     - +10.5, +134.2, +169.3 ps
   * - hold at FF, TT, SS (both modes)
     - +11.4, +23.4, +38.3 ps
     - +11.4, +23.4, +38.3 ps
   * - shift mode setup at SS
     - +363.0 ps
     - +255.0 ps
   * - port registers from the register mean (643)
     - 29.9 ps at SS (limit 47.05)
     - 29.9 ps at SS (limit 41.65)
   * - power at TT on the workload, leakage
     - 70.1 mW, 1.13 mW
     - 75.8 mW, 1.13 mW
   * - static IR drop
     - 1.36% (9.5 mV)
     - 1.44% (10.1 mV)

Both grades: 69,280 placed cells, 8,814.8 um2 of cell area (r19: 63,944 and 8,364.6 um2), clock skew 90.5 ps and
latency 301.7 ps at SS (signoff's figures), no router or DRC violation, no overflow at global route, mutants 28 of 30
and 18 of 20 (survivors 2, 9, 105 and 110, as in r19), coverage 100% of lines and branches, the five views of each grade
equal to the committed ones.

The spares' share of power was estimated apart, with OpenSTA at TT on the final block and the views' SPEF at 833 ps,
clock activity from the constraints and the tool's default elsewhere: 0.38 mW for the 1,260 spares, of which 0.27 mW is
the clock pins of the 180 flops and 1.4 uW leakage. The clock buffers that the flops added to the tree are not in that
figure. The rest of the 0.9 mW over 1.1 at 833 ps comes from the hold cells and the added tree.

Own checks
----------

All passed on the signed build, run by ``make signoff``:

- Scan shift through every chain: 8 of 8 chains, 7,798 scan flops, as in r19.
- Four-state reset simulation: passed in the RTL and the synthesized netlist.
- Targets that signoff does not measure: utilization at the floorplan 54.29% (55.10% with the spares' area, which go in
  at placement), 59.82% of the final block (59.00% without spares), 90 spare groups and 1,260 spare cells (1.82% of the
  cells, 150.9 um2), every spare fixed and do-not-touch, SLVT 1.7%, threshold loop +260.7 ps at 833 ps (153 cells from
  the register to itself in 15.2 x 6.8 um), register insertion and skew 321.7 and 96.6 ps at SS, 195.2 and 60.8 ps at FF.
- Result slice bench: passed, 5,000 packets, 1,866 aborts with a tail beat.
- Crossbar mutant (``make check-xbar-mutant``): the mutant of r19's survivor 110 proved equal at the cut of ``u_xbar``
  and bank 4, with the SRAM wrapper outside the cut, by yosys ``sat`` with temporal induction at length 1, from every
  start state that both copies share, for all inputs. The same script finds the stuck-at-0 mutant different at bank 4's
  pending output in cycle 5 after reset. The proof is two-valued, so it covers no unknown values, and it assumes that
  signoff's mutation equals the edit that the script makes. Signoff still counts 110 as a survivor.
- Spare coverage on the placed block (``make check-spares``, also in CI): every logic cell within 10.6 um of a group.

Checks seen to fail:

- ``scripts/check_floorplan.py`` on the r19 floorplan fails the keep-out blockage, expected (31.158, 40.23, 75.924,
  80.73) against (31.212, 40.23, 75.87, 80.73).
- ``scripts/find_spares.py`` fails on a database without spares, an unknown kind, a missing instance, unplaced logic,
  nothing free within the distance, and, with a 7 um shift limit, the coverage of r20 (321 cells beyond 11 um).
- ``scripts/prove_xbar_mutant.py`` reports the stuck-at-0 mutant different, an undecided induction with a weakened
  relation as undecided, and a time-out as undecided (exit 2).

ECO rehearsal
-------------

``make eco-rehearsal NUM_THREADS=4`` ran on r22's final block, into ``build/eco``, and the result is not released::

    ECO: chosen spare spare_10_3_buf0 at 155.979 53.325 um, buffer rebuffer9071 (BUFx2_ASAP7_75t_L), 0.27 um apart
    ECO: nets rerouted 4: spare_10_3_lo net1924 net9062 spare_10_3_buf0_out
    ECO: route attempts 1, router violations 0, antenna nets 0
    ECO: cells moved 0, cells added 0
    ECO: setup WNS 10.1 -> 10.1 ps, TNS 0.0 -> 0.0 ps at ss
    ECO: hold WNS 11.4 -> 11.4 ps, TNS 0.0 -> 0.0 ps at ff
    SIGNOFF PARTIAL tkm_1200_eco (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench,
    coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The spare took 7 of the buffer's 15 loads. The frozen check kept base layers, pins and outline with 0 changes
(cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4), and equivalence, LVS, routing and
DRC passed on the changed block. The same rehearsal on r21 passed these checks too and failed electrical, from the
reset slew of that base.

Not run or not seen
-------------------

- The routed hold step's DRT-1231 retry did not fire, since the route never stopped there; its parsing was tried only
  on made-up router text. The ECO script's stops on a moved cell and on a router violation were not seen to fire.
- No timed gate-level simulation and no timing inside a top.
