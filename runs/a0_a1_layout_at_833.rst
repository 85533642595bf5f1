a0 and a1: first layouts at 833 ps
==================================

Both runs started from commits of the 833 ps flow in work trees, at eight threads, and were stopped at global route (a0)
and after the tree (a1), once each had decided something. Neither was routed.

a0: the tree and the hold margin
--------------------------------

a0 ran synthesis and placement with the 1.0 placement flow at 833 ps (repair still free to pick SLVT), then the new tree
of 7ad8a37: write clock gates at the leaf, the tree built round the keep-out, the routing correction and a 20 ps hold
margin on every path.

- The write clock gates came out 70 to 95 ps after the read gates of their SRAMs at SS (``rclk`` 284 to 314 ps, ``wclk``
  357 to 409 ps). After the tree and its repair, a timing session with the sign-off constraints (``scripts/grade_report.tcl``,
  placement estimates) had 56 endpoints below zero, all on ports: ``post_valid`` into the ingress registers (-12.7 ps),
  ``res_ready`` into the drain (-11.9 ps) and the reset into ``post_ready`` (-2.2 ps). The lane stall chain and the bank
  path had no failing endpoint.
- Hold repair at 20 ps for every path inserted 9,353 buffers and took the block from 58,730 to 68,081 cells. 4,777 of
  them drove an SI pin directly::

      [INFO RSZ-0046] Found 5943 endpoints with hold violations.
      setup WNS -27.1 ps, TNS -1554.1 ps at ss
      hold WNS -0.6 ps, TNS -0.6 ps at ff
      cells 68081, buffers 14248, SLVT 520 (0.8%)

  The scan shift paths run from a flop straight into its neighbour's SI pin and no ECO swap can shorten them, so from
  then on they are repaired with 10 ps and only the functional paths with 20 ps.
- At global route the flow's own report (``scan_en`` and ``test_mode`` free) shows the ``scan_en`` paths into the
  ``apb_clk`` registers meeting the fixed 941 ps bound by 11 to 12 ps. A bound tied to the period would have left them
  about 96 ps short at 833 ps.
- With the sign-off constraints, the global-route estimate met 833 ps with +7.8 ps at SS.

a1: SLVT barred from repair, the SLVT pass
------------------------------------------

a1 ran commit 7ad8a37 with SLVT barred from every repair and the placement SLVT pass::

    VT: before the pass, setup WNS -86.7 ps TNS -14226.8 ps at ss, SLVT 0 of 56939 cells, 0.00%
    VT: round 1, 1381 endpoints below 20 ps, 1458 swaps, setup WNS -45.0 ps TNS -438.3 ps at ss, SLVT 2.56%
    VT: round 2, 55 endpoints below 20 ps, 23 swaps, setup WNS -35.2 ps TNS -273.2 ps at ss, SLVT 2.60%
    VT: after 4 rounds, 1482 cells to SLVT, 54 endpoints below 20 ps, setup WNS -35.2 ps TNS -271.5 ps at ss

Every endpoint left below the margin was in the ``res_ready`` class, whose 113 data-path cells were all SLVT. After the
tree and its repair the sign-off constraints gave::

    class                                 ends    worst      total  launch capture   data travel  cells
    res_ready into the drain enables        48    -12.5     -284.9     0.0   276.9 1064.2  121.9    161
    port:post_valid > u_ingress              6     -6.6      -13.4     0.0   293.4 1078.2   35.2     50

The class was then short with no layout step left: every data cell SLVT, the port delay fixed at 470 ps, and its capturing
registers within the port-register window. This decided the result stream slice (commit 6dd8f97). The lane stall chain,
for which a registered stall with a skid entry per lane had been written up as the other candidate, met timing at
placement and after the tree in both runs, so that change was not made. A prototype of it in a scratch copy passed the
locked bench at the same 4.86 postings a cycle, but a mutant that leaves the skid entries out of the sweep guard survived
every locked run: by the time a sweep can start, the posting has moved from the skid entry into the product stage, which
the guard already counts. The R2 guard would have needed a bench of its own.

The port balance of a1 moved two and then four branch buffers one level up the tree, and the latest port register went
from +18.9 to +29.6 ps after the target: the net one level up lay across the keep-out. A move is now kept only when its
latest port register comes earlier.
