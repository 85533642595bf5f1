r09: clean checkout to SIGNOFF PASS
===================================

``make signoff NUM_THREADS=8`` ran in a fresh clone of commit a6fc995, which differs from r08 only in the slew margin of
global-route repair. It went from synthesis to GDS, the hand-off views, the whole signoff run and the own checks without a
hand step, and exited 0. The flow stages and views took 52 minutes (detailed route 24 of them), the signoff run 18 and
the own checks 5.
The clone had no lock folder beside it, so ``lock`` was not applicable there. It passes in the repository's own checkout.

Verdict::

    SIGNOFF PASS tkm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks::

    scan shift passed on build/tkm/final.v, 7697 scan flops in 8 chains
    rtl: XCHECK PASS
    netlist: XCHECK PASS
    utilization_floorplan_pct 53.97 54+-1 PASS
    slvt_share_pct 0.4 32 PASS
    threshold_loop_slack_ss_ps 382.5 0 PASS
    targets passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (signoff unless marked)
     - r08
     - r09
   * - setup slack, ``func`` SS, TT, FF
     - +11.7, +150.7, +210.7 ps
     - +12.7, +151.0, +210.6 ps
   * - hold slack, ``func`` FF, TT, SS
     - +1.0, +8.5, +23.7 ps
     - +4.0, +11.7, +23.8 ps
   * - ``shift`` setup (SS) and hold (FF)
     - +391.7 ps, +1.0 ps
     - +393.1 ps, +4.0 ps
   * - port registers from the register mean (limit 47.05 ps)
     - 27.8 ps
     - 25.5 ps
   * - clock skew, latency, clock-pin slew
     - 87.1 ps, 295.6 ps, 23.8 ps
     - 83.0 ps, 294.1 ps, 23.9 ps
   * - slew, capacitance, fanout
     - 6 to 10 SE pins over 320 ps
     - clean
   * - DRC beyond a stock block's, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static drop, worst rail
     - 1.35%
     - 1.35% (9.4 mV)
   * - placed cells, cell area
     - 60,085, 8,046 um2
     - 60,086, 8,046 um2
   * - power on the workload (TT)
     - 68.48 mW
     - 68.48 mW
   * - ECO swaps to SLVT, SLVT share (own check)
     - 72, 0.4%
     - 99, 0.4%
   * - threshold loop slack, cone (own check)
     - not measured
     - +382.5 ps, 405 cells in 59.0 x 23.7 um, register ring 146 cells in 7.2 x 9.7 um
   * - insertion delay and skew at the registers, ``core_clk`` (own clock report)
     - not measured
     - SS 313.8 ps and 88.7 ps, FF 190.4 ps and 55.7 ps
   * - insertion delay and skew at the macros, ``core_clk`` (own clock report)
     - not measured
     - SS 286.8 ps and 39.8 ps, FF 172.4 ps and 29.6 ps

The flow's own figures by stage: setup -0.1 ps and hold +9.6 ps after repair at global route with no overflow (five nets
buffered for slew), -5.0 ps after detailed route, +12.7 ps after the ECO.

Worst setup path at SS, the lane stall chain from a multiplier stage through the crossbar grant and the aligner release to
the ingress pop (``timing/func/SS/setup.rpt``, shortened)::

    Startpoint: u_mul.stage_doc[22]$_DFFE_PP_
    Endpoint: u_ingress.lane_data[60]$_DFFE_PP_
     0.3406 ^ u_mul.stage_doc[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.5467 v u_xbar._6647_/Y (OR3x1_ASAP7_75t_L)
     0.8249 v u_mul._10220_/Y (OR2x2_ASAP7_75t_L)
     0.9828 v u_aligner._6591_/Y (AND2x2_ASAP7_75t_L)
     1.1858 v u_ingress.lane_data[60]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     0.0127   slack (MET)

Worst hold path at FF, one stage of scan chain 4 between two sweep FIFO registers of bank 4 (``timing/func/FF/hold.rpt``)::

    Startpoint: g_bank[4].u_bank.fifo_scores[98]$_DFFE_PP_
    Endpoint: g_bank[4].u_bank.fifo_scores[146]$_DFFE_PP_
     0.1627 ^ g_bank[4].u_bank.fifo_scores[98]$_DFFE_PP_/CLK
     0.2086 v g_bank[4].u_bank.fifo_scores[146]$_DFFE_PP_/SI
     0.1993 ^ g_bank[4].u_bank.fifo_scores[146]$_DFFE_PP_/CLK
     0.0040   slack (MET)

``runs/signoff.csv`` was renewed from a second signoff run with ``--record`` on the same build. ``runs/r09_final.png`` is
the routed layout.

Not covered by this run: the mutant survivors listed in ``f01_bench_mutants.rst`` (the same four in the draw), bench runs
with ``test_mode`` at 1, and gate-level simulation with delays. Hold inside the block is thin at FF (+4.0 ps). Paths
that touch the SRAM rest on its typical-only model and are estimates.
