r07: first run from a clean checkout, flow of r06 routed and signed off
=====================================================================

``make signoff NUM_THREADS=8`` ran in a fresh clone of commit 2d723ff (the r06 flow with the frozen outline as fixed
numbers), with a build folder of its own. It went from synthesis through detailed route and the ECO, and stopped in
the ECO stage's shift-mode check::

    setup WNS 384.5 ps, TNS 0.0 ps at ss
    hold WNS -11.5 ps, TNS -450.5 ps at ff
    Error: eco_shift.tcl, 18 shift mode misses hold at ff by 11.5 ps

The ECO database was then taken as the stage's output by hand (``cp build/flow/9_eco.odb build/tkm/eco.odb``) and
``make signoff`` was run again in the same clone, which made fill, GDS, the views, the whole signoff run and the own
checks. The clone has no lock folder beside it, so signoff's ``lock`` check was not applicable there.

Verdict::

    SIGNOFF FAIL tkm (not signed off): 23 passed; failed: ir, drc, slack, electrical; open: clocks

``ir``, ``drc`` and ``electrical`` failed only because their pending rows were stale: the fixes of r06 removed the
``scan_en`` slew misses, the M6.W.3 and M7.W.3 markers and the VSS drop. ``slack`` and ``clocks`` hold the two real misses::

    fail hold/func/FF: -0.004436 ns (at least 0), post_valid[4] to u_ingress.count[9]$_SDFF_PN0_/D; 30 of 15923 endpoints miss
    fail hold/shift/FF: -0.004436 ns (at least 0), post_valid[4] to u_ingress.count[9]$_SDFF_PN0_/D; 30 of 15923 endpoints miss
    fail port_skew/func/SS/core_clk: 0.054749 ns (at most 0.04705), u_sorter.result_count[1]$_SDFFE_PP0P_/CLK at 0.3349, mean 0.2802; 95 of 704 port registers over
    fail port_skew/func/TT/core_clk: 0.04742 ns (at most 0.04705), u_sorter.result_count[1]$_SDFFE_PP0P_/CLK at 0.2584, mean 0.211; 20 of 704 port registers over

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (old flow, ECO)
     - r07
   * - setup slack, ``func`` SS, after the ECO (66 cells to SLVT)
     - +11.4 ps
     - +13.8 ps
   * - setup slack before the ECO (routed)
     - -1.2 ps
     - +0.6 ps
   * - hold slack, ``func`` FF
     - +0.2 ps
     - -4.4 ps (30 endpoints, all posting inputs)
   * - ``shift`` setup and hold, worst corner
     - +381.2 ps, +0.2 ps
     - +384.5 ps (SS), -4.4 ps (FF)
   * - port registers from the register mean, SS
     - 57 ps
     - 54.7 ps (95 of 704 over 47.05 ps)
   * - ``scan_en`` slew misses
     - 7,698 SE pins
     - none
   * - DRC markers beyond a stock block's
     - 86 (M6.W.3, M7.W.3)
     - 0
   * - static drop, worst rail
     - VSS 2.23%
     - 1.35% (9.4 mV)
   * - router violations
     - 0
     - 0
   * - placed cells
     - 59,908
     - 60,666
   * - power on the workload
     - 68.65 mW
     - 68.86 mW
   * - SLVT share, threshold loop slack (own check)
     - 0.4%, +360.5 ps
     - 0.4%, +379.9 ps
   * - scan shift, four-state reset (own checks)
     - pass
     - 8 of 8 chains, RTL and netlist pass

The detailed route took 27 minutes at 8 threads (52 in r03).

Diagnosis
---------

Port skew. The worst port registers were the ingress registers on the west edge. A full clock path showed the cause::

    16.49  147.84 ^ clkbuf_6_16__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
    84.25  232.09 ^ clkbuf_leaf_137_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

The tree builder placed 29 branch buffers at points of its tree that fall inside the keep-out, and legalization left them
on its edge. ``clkbuf_6_16__f`` stood at x 76.2 um and drove 17 leaf buffers at x 3 to 12 um, so its net ran round the
keep-out, which blocks M1 to M7, with all its loads at the far end (84 ps at FF on one stage, against about 20 ps for a
normal leaf). The r06 balance then made it worse, since it raised every port register to the latest one. Its global-route
figure of +23 ps was taken against the port registers' own mean, while signoff measures against the mean of all registers.

Hold. The posting inputs met hold by 4 ps in the flow and missed it by 4.4 ps at signoff. The flow's sessions load SS and
FF together, and ``at_mean_arrival`` then picks one reference register for both corners. A session with FF alone, as signoff
runs it, picks another one, whose early arrival is 11 ps earlier at FF, so the input budget lands earlier by that much.

Shift stop. The same input paths miss hold in shift mode, and the ECO's shift check stopped the build there although
signoff judges shift mode itself.

Fixes in the next run
---------------------

- After the tree, each tree buffer more than 25 um from the middle of its loads moves to that middle, so that the long wire
  carries one load, and ``repair_clock_nets`` buffers it. Port registers more than 20 ps after the register mean then have
  their branch buffer moved one level up the tree, and those more than 16 ps before it get a balance buffer. Tried at
  global route in a build of its own: port registers -17.2 to +23.2 ps from the register mean at SS (GRT estimate), and
  -12.6 to +15.5 ps at FF. Setup +0.0 ps and hold +10.0 ps after repair, 59,641 cells, no overflow.
- The flow reads the ``func`` constraints with ``PORT_HOLD_MARGIN=15``, which sets the core_clk input budgets to -15 ps for
  hold in flow sessions only. signoff reads them as before.
- A shift-mode miss after the ECO is printed as a warning and left to signoff.
