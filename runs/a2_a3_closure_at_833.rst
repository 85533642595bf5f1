a2 and a3: closure at 833 ps
============================

a2 ran commit 6dd8f97 (the result stream slice, the SLVT pass, the tree of 7ad8a37 with late-branch moves kept only when
they help) from synthesis to routing at eight threads in a work tree, and the ECO, the routed hold step and the fill of
e4774b0 after it. signoff then ran on it for both grades without the views.

a2
--

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (flow)
     - hold at FF (flow)
     - cells, SLVT
   * - placement, after the SLVT pass
     - +23.2 ps (58 ps uncertainty), from -20.6 ps with 1,004 swaps
     - not timed
     - 56,893, 1.76%
   * - tree, after repair
     - +2.8 ps
     - +8.3 ps
     - 63,556, 1.6%
   * - global route, after repair
     - -14.5 ps (the sorter array's clock gate enable)
     - +7.0 ps
     - 63,817, 1.6%
   * - detailed route
     - -9.2 ps
     - -0.7 ps
     - 63,817, 1.6%
   * - ECO, 8 cells to SLVT
     - +10.1 ps
     - -0.7 ps
     - 63,817, 1.6%
   * - routed hold step, 10 delay cells
     - +8.2 ps
     - +5.9 ps
     - 63,827, 1.6%

The routed port window was -12.1 to +29.0 ps from the register mean at SS, -10.3 to +22.8 ps at TT and -8.5 to +19.1 ps
at FF, against 41.65 ps. The step's line::

    HOLD: 10 endpoints below 6.0 ps at ff before, 1 after, 10 cells inserted (BUFx2 10), 0 removed again,
    hold WNS -0.7 -> 5.9 ps at ff, setup WNS 10.1 -> 8.2 ps at ss, 0 router violations, run time 1300 s

signoff on the final block passed 27 checks at each grade and failed only ``rebuilt`` and the abstract fault, which need
the views, and ``record``, which needs ``--record``::

    SIGNOFF FAIL tkm_1200 (not signed off): 27 passed; failed: rebuilt, faults, record; not applicable: lock, frozen, antenna, levels
    SIGNOFF FAIL tkm (not signed off): 27 passed; failed: rebuilt, faults, record; not applicable: lock, frozen, antenna, levels

At 833 ps: setup +7.5 ps at SS, +95.0 ps at TT, +139.0 ps at FF; hold +5.9 ps at FF, +13.8 ps at TT, +25.7 ps at SS;
port registers 40.1 ps from the mean at SS against 41.65 ps; power 74.9 mW at TT with 1.1 mW of leakage; IR drop 1.44%.
At 941 ps setup was +115.5 ps and power 69.3 mW.

The latest port register at SS was ``g_bank[1].u_bank.fifo_scores[124]``, the last flop of a scan chain, whose output
``scan_out[3]`` has a budget in ``func`` mode. signoff counts 643 port registers, the flow's balance and window check
only the 629 behind the lane and result ports, so the scan chain ends are not balanced.

Input budgets in the flow
-------------------------

Before the routed hold step, a session with the sign-off constraints at SS alone read -10.2 ps on 57 lane-input
endpoints of the ECO block, where the flow's two-corner sessions read +20.6 ps on the same path. The input delay counts
from the reference register that ``at_mean_arrival`` picks, and the two-corner session picked one whose late arrival at
SS was 302.3 ps, against 333.1 ps for the register that a session of SS alone picks. The flow therefore repairs the
``core_clk`` inputs against budgets 30 ps longer once the tree is built (``PORT_SETUP_MARGIN``, commit 992b87e), as it
already did for hold. After the full reroute of the hold step, signoff's own extraction read +7.5 ps on a2; the split
between the reroute and the extraction was not measured.

a3
--

a3 ran commit 992b87e, which adds that input margin, from synthesis to the fill at eight threads in a work tree. Its
databases equal those of the clean checkout r18 stage for stage (synthesis, tree and global route compared byte for byte),
and its views are the committed ones of release 1.1.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (flow)
     - hold at FF (flow)
     - cells, SLVT
   * - placement, after the SLVT pass
     - +23.2 ps (58 ps uncertainty)
     - not timed
     - 56,893, 1.8%
   * - tree, after repair
     - +2.8 ps
     - +8.3 ps
     - 63,575, 1.6%
   * - global route, after repair
     - -13.8 ps
     - +6.8 ps
     - 63,876, 1.6%
   * - detailed route
     - -20.4 ps (the inputs, with the 30 ps margin)
     - -1.6 ps
     - 63,876, 1.6%
   * - ECO, 44 cells to SLVT
     - +10.7 ps
     - -1.6 ps
     - 63,876, 1.6%
   * - routed hold step, 11 delay cells
     - +5.9 ps
     - +3.7 ps
     - 63,887, 1.6%

::

    HOLD: 11 endpoints below 6.0 ps at ff before, 20 after, 11 cells inserted (BUFx2 11), 0 removed again,
    hold WNS -1.6 -> 3.7 ps at ff, setup WNS 10.7 -> 5.9 ps at ss, 0 router violations, run time 1826 s

The routed port window was -12.3 to +28.7 ps at SS, -10.4 to +22.5 ps at TT and -8.6 to +18.7 ps at FF for the 629
registers of the lane and result ports. ``signoff run --only slack,clocks,ir,power`` on a3 for ``tkm_1200`` passed: setup
+5.9 ps at SS, +124.6 ps at TT, +167.0 ps at FF; hold +3.7 ps at FF; port registers 41.0 ps from the mean at SS (the scan
chain end ``g_bank[1].u_bank.fifo_scores[124]``) against 41.65 ps.
