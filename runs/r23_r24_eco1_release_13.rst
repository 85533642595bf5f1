r23 and r24: functional metal-only ECO, release 1.3
===================================================

Release 1.3 adds ERROR, CLEAR_ERROR and REVISION to the 1.2 layout by a metal-only ECO (``doc/spec.rst``, Release 1.3).
The netlist patch ``eco/tkm_error.eco`` maps 28 cells onto spares. ``flow/eco_plan.py`` resolved its 20 taps by register
name and picked the nearest free spare for each cell. ``flow/eco1.tcl`` wired them inside an incremental global route
and routed the touched nets again. Both runs started from the r22 final block at 8 threads.

r23: a router stop and violations
---------------------------------

r23 ran on a copy of the r22 build in a development clone, with the plan as first written. That plan took the core
reset from the reset leaf with the most loads in ``u_regs`` (``net7672``, 57 loads). The judgement at global route
found the patch's worst setup at +87.5 ps at SS (833 ps) and its worst hold at +33.7 ps at FF, so detailed routing went
ahead on 59 touched nets, the tie nets of the five groups among them. The first attempt stopped on a pin that the patch
never touched::

    [ERROR DRT-1231] Pin u_regs.cfg_weight\[44\]$_SDFFE_PN0P_/D does not have access point
    ECO ROUTE: attempt 1 stopped (DRT-1231), 1 nets named by the router
    ECO ROUTE: wires of u_regs._1257_ destroyed

The second attempt ended with 15 violations, and the router's last iterations did not lower the count::

    ECO ROUTE: 2 attempts, 15 router violations
    Error: eco1.tcl, 211 ECO1: detailed_route left 15 violations, see build/eco1/eco1_drc.rpt

The 15 were 4 shorts, 5 end-of-line and cut-spacing errors, 1 metal spacing error and 5 rechecks. Each lay between a
rerouted net and a kept one: the 57-load reset leaf, the scan enable leaf ``net1776``, new patch nets and a tie net at the
spare groups. A scratch session on r23's failed database destroyed the wires of the 12 signal nets that the report named
and routed once more. It ended with 0 violations in 5.6 minutes. Two changes followed:

- A third attempt in ``flow/eco1.tcl`` now does the same when violations are left, within the same three attempts, and
  records its nets.
- The reset tap takes the reset net with the fewest loads among those that reach ``u_regs`` (``net7674``, 12 loads), so
  that less wire is routed again.

r24: the released ECO
---------------------

r24 is a clean clone whose build folder took r22's stages. Placement ran again, since ``flow/picture.py`` (the unit
picture's database unit) is one of its inputs. The placed database came out equal to r22's byte for byte, so the clock
tree, routing and hold stages kept r22's results by their content stamps. The final stage ran again for the new
``flow/layout_picture.py``. The start check held the final block to the r22 digest::

    PASS base digest: 306548 instances in 126 groups match eco/base_r22.digest

The plan placed the 28 cells in the groups ``spare_0_6``, ``spare_0_7``, ``spare_1_6``, ``spare_1_7`` and ``spare_2_7``,
with the ERROR flop on ``spare_1_7_dff1``, joining chain 1 between ``u_aligner.posting_count[7]`` and
``u_regs.hold_rdata[0]``. The route was clean in one attempt, so neither retry ran::

    ECO ROUTE: 1 attempts, 0 router violations
    ECO1: nets touched 59, nets rerouted 59
    ECO1: route attempts 1, router violations 0, antenna nets 0
    ECO1: cells moved 0, cells added 0, cells removed 0, cells resized 0
    ECO1: setup WNS 10.1 -> 10.1 ps, TNS 0.0 -> 0.0 ps at ss
    ECO1: hold WNS 11.4 -> 11.4 ps, TNS 0.0 -> 0.0 ps at ff

After extraction the patch's worst setup was +77.5 ps at SS at 833 ps (``set`` to ``next`` to the scan mux) and its
worst hold +32.9 ps at FF (the ERROR flop's output). The reset leaf took 14 loads at 111.3 ps of slew, and the worst new
load was on ``access_word[1]``'s QN at 208.3 ps with 16 loads, against 320 ps. No slew, capacitance or fanout limit
was broken.

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` then ran the four configurations side by side::

    SIGNOFF PASS tkm: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS tkm_1200: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS tkm_eco1: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS tkm_1200_eco1: 31 passed; not applicable: antenna, levels, record

``signoff run --release`` then gave SIGNOFF PASS for all four on the same build (31 checks passed for ``tkm`` and
``tkm_1200``, 32 for ``tkm_eco1`` and ``tkm_1200_eco1``). The own checks of the base passed (``make checks``), and so did
those of 1.3 (``make eco1-checks``): the scan shift through all 8 chains with the mux flop on chain 1, the abstract
against 1.2's, 28 spares used and 1,052 left with every logic cell within 10.6 um of a group with a free spare, the
four-state reset simulation of the patched RTL and its synthesis, and the targets of the ECO'd block (threshold loop
+260.7 ps). The four-state check first failed inside ``make signoff``, since the locked reset bench expects STATUS 0. A
patched copy of that bench (``eco/tkm_xcheck_tb.patch``) now expects REVISION, and the own checks ran again at the
later commits.

Signoff's frozen check counted 0 cells added, removed, resized and moved, with base layers, pins and outline unchanged,
and 62 nets rerouted, three more than the script's count, since the router also moved wires of kept nets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (signoff)
     - 1.2, r22
     - 1.3, r24
   * - setup at SS, 833 ps / 941 ps
     - +10.5 / +118.5 ps
     - +10.5 / +118.5 ps
   * - setup at TT and FF, 833 ps
     - +134.2 / +169.3 ps
     - +134.2 / +169.3 ps
   * - hold at FF, TT, SS, both modes
     - +11.4 / +23.4 / +38.3 ps
     - +11.4 / +23.4 / +38.3 ps
   * - shift-mode setup at SS, 833 ps / 941 ps
     - +255.0 / +363.0 ps
     - +195.7 / +303.7 ps
   * - power at TT, 833 ps: total, SRAMs (estimate), logic
     - 75.82, 47.33, 28.49 mW
     - 75.82, 47.33, 28.49 mW
   * - power at TT, 941 ps: total, SRAMs (estimate), logic
     - 70.09, 44.63, 25.46 mW
     - 70.09, 44.63, 25.46 mW
   * - leakage
     - 1.131 mW
     - 1.131 mW
   * - IR drop, 833 ps / 941 ps
     - 1.44% / 1.36%
     - 1.44% / 1.36%
   * - wire length
     - 351,432 um
     - 352,122 um
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Shift-mode setup fell by 59.3 ps. Its worst path now runs from ``access_word[0]`` through the patch's decode and the
AOI22 and inverter of bit 10 into ``hold_rdata[10]``, a path between the two clocks that shift mode times with both at
10 ns, and it keeps 195.7 ps at 833 ps. The patch's paths are 67 ps or more above the worst path, so functional setup and hold are
the base's own.

Not run or not seen
-------------------

- The violation retry of ``flow/eco1.tcl`` has not fired on a real run. Its method was tried only in the scratch session
  on r23. The DRT-1231 retry fired in r23.
- The patch has 28 cells in five groups, against the plan's estimate of 20 to 26 in three or four.
- No mutant of the draw fell in the new ERROR, CLEAR_ERROR or REVISION logic, so none was answered by a test there. The
  patched bench was seen to fail on two hand-made faults of the patched RTL (an accepted START clearing ERROR, and
  REVISION at 0).
- The SRAM's share of the power comes from its typical-only model and is an estimate.
