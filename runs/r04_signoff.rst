r04: first whole sign-off run
=============================

``signoff run`` with the project's configuration (``-j 8``) on the routed database of r03 (RTL of commit 17f9818), its GDS
and its synthesized netlist, copied aside so that later flow runs could not change them during the run. The own checks ran
on the same files: ``scripts/scan_shift.py``, ``scripts/xcheck.sh`` (RTL and synthesized netlist) and ``scripts/targets.py``.
The run was not started from a clean checkout, and ``make signoff`` as a whole was not run.

Verdict: ``SIGNOFF FAIL tkm (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical, record``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass. Coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20, gate simulation 24 of 24 items on the
       synthesized and final netlists.
   * - size, structure, equiv, rtl, crossings, macros, grid, placement, routing, lvs, corners, parasitics, sdc, constrained,
       exceptions, power, goals
     - pass. 0 router violations, 335,409 um of signal wire, 68.6 mW on the workload (44.6 mW of it the eight macros with
       the specification's 2 mW each).
   * - slack
     - fail. Setup at SS in ``func`` -1.2 ps on 8 of 15,925 endpoints (TNS -5.2 ps). Every other mode and corner meets, hold
       at FF +0.2 ps.
   * - electrical
     - fail. 7,698 pins over the slew limit, all on the ``scan_en`` net (204 ns at the SE pins).
   * - clocks
     - fail. Port registers of ``core_clk`` spread 57 ps from their mean at SS (limit 47.05 ps), 53 ps at TT, 50 ps at FF.
   * - drc
     - fail. ``M6.W.3`` (64 markers) and ``M7.W.3`` (22 markers) on pin shapes at the die edges. 17,912 markers lie in 18
       rules that stock blocks break too and are not judged.
   * - ir
     - fail. VSS 2.23% (15.6 mV) at bank 3, limit 2%. VDD within the limit.
   * - record
     - error, no ``runs/signoff.csv`` yet.
   * - antenna, levels, faults, frozen, rebuilt
     - not applicable

Own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass. Seven ``core_clk`` chains of 1,088 flops and one ``apb_clk`` chain of 81, 1,408 bits compared on each
   * - four-state reset
     - pass on the RTL and on the synthesized netlist. STATUS reads 0 with no X.
   * - utilization at the floorplan
     - 53.97% (core less keep-out), 54.75% on the final database. signoff's ``utilisation_pct`` reads 50.6%.
   * - SLVT share
     - 0.2% (limit 32%)
   * - threshold loop
     - +360.5 ps at SS. Register back to itself: 145 cells in 7.0 x 10.6 um.
   * - clock tree at SS
     - ``core_clk`` registers 296.6 ps mean insertion, 92.2 ps spread. Macro clock pins 273.4 ps, 7.7 ps spread.
       ``apb_clk`` 72.5 ps, 2.4 ps.

Worst setup path (``timing/func/SS/setup.rpt``), the lane stall chain from a multiplier stage through the crossbar grant,
the aligner release and the ingress pop::

    Startpoint: u_mul.stage_doc[11]$_DFFE_PP_
    Endpoint: u_ingress.lane_data[92]$_DFFE_PP_
      0.3572 ^ u_mul.stage_doc[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.5894 v u_xbar._7403_/Y (AND2x4_ASAP7_75t_L)
      0.8290 v u_mul._10190_/Y (OR2x2_ASAP7_75t_L)
      0.9729 v u_aligner._6661_/Y (AND2x2_ASAP7_75t_L)
      1.1024 v place3794/Y (BUFx4_ASAP7_75t_SL)
      1.1724 v u_ingress.lane_data[92]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      1.1712   data required time
     -0.0012   slack (VIOLATED)

Worst hold path at FF in ``func`` held by 0.2 ps. The first path in ``timing/func/FF/hold.rpt``::

    Startpoint: apb_pwrite (input port clocked by apb_clk)
    Endpoint: u_regs.access_write$_DFFE_PP_
      0.0654   data arrival time
      0.0556   data required time
      0.0097   slack (MET)

Diagnosis and fixes
-------------------

- ``scan_en`` was never buffered because the flow timed with the ``func`` SDC, whose case analysis makes ``scan_en`` and
  ``test_mode`` constant, so repair skipped the net. The flow must leave both free, as the sign-off modes alone hold them.
- The M6 and M7 pin shapes are twice the minimum width, which the deck forbids. The pins need an odd multiple.
- The core's last 9 um on the east side carry no M7 strap, so bank 3's current reaches a feed point through M5 and M6
  alone. The M7 straps must reach the east edge.
- The latest port register is ``u_ingress.lane_data[125]`` at 334 ps against a mean of 277 ps at SS, and 92 of 704 port
  registers lie outside 47 ps. The tree was built for overall skew with no regard to the port registers, which must be
  balanced among themselves. Why those registers are late was not yet traced.
- The 1.2 ps of setup are left to a scripted ECO that swaps cells on the failing paths to their SLVT twins on the routed
  database. ``repair_timing`` on the routed database stopped with RSZ-0074 after ``global_route -start_incremental``, and
  crashed without it, in this OpenROAD version.

Each miss stands in ``signoff/pending`` until a run shows it fixed.
