r08: clean checkout to a whole sign-off verdict in one command
=============================================================

``make signoff NUM_THREADS=8`` ran in a fresh clone of commit 8443eaf with a build folder of its own, from synthesis to
GDS, the hand-off views, the whole signoff run and the own checks, without a hand step. It took 73 minutes to the signoff
run (synthesis 2, placement 6, clock tree 6, global route 5, detailed route 27, ECO 3) and 18 more for signoff. The clone
had no lock folder beside it, so signoff's ``lock`` check was not applicable there. It passes in the repository's own
checkout (``signoff run signoff/tkm.toml --only lock``).

Verdict::

    SIGNOFF FAIL tkm (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    fail slew/func/SS: 6 pins over; worst u_mul.stage_doc[2]$_DFFE_PP_/SE 0.3391 ns (at most 0.32), clone6408/A 0.3383 ns (at most 0.32)
    fail slew/func/FF: 10 pins over; worst u_mul.stage_doc[2]$_DFFE_PP_/SE 0.3597 ns (at most 0.32), clone6408/A 0.3588 ns (at most 0.32)

The same six to ten pins fail in both modes at every corner. The ``make`` process was stopped by hand after the signoff
verdict, while its own checks ran on to the end in the background. They all passed: scan shift through the eight chains,
the four-state reset simulation on RTL and netlist, and the targets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (signoff unless marked)
     - r07
     - r08
   * - setup slack, ``func`` SS (after the ECO, 72 cells to SLVT)
     - +13.8 ps
     - +11.7 ps
   * - hold slack, ``func`` FF
     - -4.4 ps
     - +1.0 ps
   * - ``shift`` setup (SS) and hold (FF)
     - +384.5 ps, -4.4 ps
     - +391.7 ps, +1.0 ps
   * - port registers from the register mean (limit 47.05 ps)
     - 54.7 ps at SS
     - 27.8 ps
   * - clock skew, latency, clock-pin slew
     - 89.5 ps, 280.2 ps, 23.8 ps
     - 87.1 ps, 295.6 ps, 23.8 ps
   * - slew over the limit
     - none
     - 6 to 10 SE pins on one scan-enable net (339 to 360 ps)
   * - DRC beyond a stock block's, router violations
     - 0, 0
     - 0, 0
   * - static drop, worst rail
     - 1.35%
     - 1.35% (9.4 mV)
   * - placed cells, cell area
     - 60,666, 8,090 um2
     - 60,085, 8,046 um2
   * - power on the workload
     - 68.86 mW
     - 68.48 mW
   * - SLVT share, threshold loop slack (own check)
     - 0.4%, +379.9 ps
     - 0.4%, +382.6 ps

The flow's own figures by stage: setup -0.1 ps and hold +9.6 ps at global route with no overflow, setup -5.3 ps and hold
+1.0 ps after detailed route, and +11.7 ps after the ECO.

Worst setup path at SS in ``func`` (``timing/func/SS/setup.rpt``), the lane stall chain from the multiplier stage through
the crossbar grant and the aligner to the ingress pop, shortened::

    Startpoint: u_mul.stage_doc[32]$_DFFE_PP_
    Endpoint: u_ingress.lane_data[138]$_DFFE_PP_
     0.3316 ^ u_mul.stage_doc[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.5681 v u_xbar._6488_/Y (OR4x1_ASAP7_75t_L)
     0.8503 v u_mul._10212_/Y (OR2x2_ASAP7_75t_L)
     0.9732 v u_aligner._6797_/Y (AND2x2_ASAP7_75t_L)
     1.1983 v u_ingress.lane_data[138]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

Worst hold path at FF, one stage of scan chain 4 between two sweep FIFO registers of bank 4, whose clocks come from
different branches 39 ps apart::

    Startpoint: g_bank[4].u_bank.fifo_scores[98]$_DFFE_PP_
    Endpoint: g_bank[4].u_bank.fifo_scores[146]$_DFFE_PP_
     0.1620 ^ g_bank[4].u_bank.fifo_scores[98]$_DFFE_PP_/CLK
     0.2079 v g_bank[4].u_bank.fifo_scores[146]$_DFFE_PP_/SI
     0.2014 ^ g_bank[4].u_bank.fifo_scores[146]$_DFFE_PP_/CLK
     0.0010   slack (MET)

Diagnosis
---------

The failing pins hang on one branch of the scan-enable tree (``net1889``, 54 loads from y 27 to 76 um along the west
column, 97 fF). Global routing repaired its slew to within the 320 ps limit by its own estimate (316.7 ps at the worst pin),
and the routed net came out 14% slower (359.7 ps). Global route now repairs slew with a 20% margin
(``repair_design -slew_margin 20``). Run r09 is the next clean-checkout run with that change.

Port skew and hold are closed by the changes after r07: the port registers lie within 27.8 ps of the register mean,
and the posting inputs, which missed hold by 4.4 ps, now meet it with room. The worst hold path is internal and meets
by 1.0 ps.
