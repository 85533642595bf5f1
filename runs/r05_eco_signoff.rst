r05: threshold-voltage ECO on the routed block, second sign-off run
====================================================================

The routed database of r03 missed setup at SS by 1.2 ps on the lane stall chain. ``repair_timing`` on a routed database
stops with RSZ-0074 after ``global_route -start_incremental`` and crashes without it in this OpenROAD version, so the ECO
stage (``flow/eco.tcl``) swaps cells on the failing paths to their SLVT twins in place. The twins share footprint and pin
shapes, so no net is routed again and the routed extraction still holds. Registers, clock gates, the SRAM and clock-tree
cells are never swapped. A swap that lands on a hold miss at FF is undone.

The ECO ran on ``build/tkm/route.odb`` with the committed ``func`` SDC, then fill and GDS as in ``make final``. signoff ran
with ``--record`` (``-j 10``) on the result, and the own checks on the same files.

ECO log::

    ECO: round 1, 62 endpoints below 10 ps, 114 swaps kept, 0 undone for hold, setup WNS 11.4 ps TNS 0.0 ps at ss,
         hold WNS 0.2 ps TNS 0.0 ps at ff, SLVT 0.43%
    ECO: 1 rounds, 114 cells to SLVT, 0 barred for hold, setup WNS 11.4 ps against a margin of 10 ps

.. list-table::
   :header-rows: 1

   * - figure (signoff)
     - r04 (routed)
     - r05 (after the ECO)
   * - setup slack, ``func`` SS
     - -1.2 ps (8 endpoints)
     - +11.4 ps
   * - setup slack, ``func`` TT and FF
     - +147.9 ps, +210.8 ps
     - unchanged
   * - hold slack, ``func`` FF
     - +0.2 ps
     - +0.2 ps
   * - ``shift`` setup and hold, SS
     - +381.2 ps, +24.1 ps
     - unchanged
   * - SLVT share (own check)
     - 0.2%
     - 0.4%
   * - threshold loop slack (own check)
     - +360.5 ps
     - +360.5 ps
   * - power on the workload
     - 68.64 mW
     - 68.65 mW

Verdict: ``SIGNOFF FAIL tkm (not signed off): 23 passed; failed: slack, record; open: ir, drc, clocks, electrical``. Both
failures were pending rows under which nothing failed any more (setup at SS and the missing record), and both rows are
removed. With them removed the same figures give an open verdict, with ``ir``, ``drc``, ``clocks`` and ``electrical``
still open as in r04. ``runs/signoff.csv`` holds this run's figures. The scan shift passed on the ECO netlist (eight
chains, 1,408 bits each).

Not run: the ECO through ``make final`` as one command from the routed stage. The ECO database was built by the stage
script run by hand with the committed SDC while the flow files changed around it, and fill and GDS were then run by their
own commands.
