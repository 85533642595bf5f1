r06: flow fixes for the r04 misses, judged at global route
==========================================================

Flow changes after r05, run from synthesis to global route in a build folder of their own (``make final`` with
``FLOW_BUILD`` and ``FLOW_OUT`` set), on the frozen RTL. Detailed routing of this flow was started but had not finished
when these figures were taken, so nothing here was judged by signoff beyond the early check.

Changes:

- ``scan_en`` and ``test_mode`` are left free in the flow (``SCAN_FREE=1`` in the stage sessions), so that repair buffers
  their nets and hold repair sees the shift paths. signoff and the hand-off views read the SDC without the variable and
  keep the case analysis.
- M6 and M7 pins are 0.096 um wide, three times the minimum width, since the deck flags even multiples. M4 and M5 pins stay
  at 0.064 um. Every pin stays on its planned layer.
- The M7 pitch is computed so that the straps reach 2 um inside both the west and the east edges (10.496 um, 21 pairs in
  place of 20). The last pair sits over banks 3 and 7. Each bank also gets M5 straps at a 1.35 um pitch.
- After the tree, ``flow/clock_balance.tcl`` adds a buffer on the leaf net in front of each port register that is more
  than 16 ps earlier than the latest one, in up to three passes (65 and 2 buffers here).

.. list-table::
   :header-rows: 1

   * - figure
     - r03 and r04
     - r06
   * - setup WNS at SS, global route after repair
     - +0.4 ps
     - +2.1 ps
   * - hold WNS at FF, global route after repair
     - +10.0 ps
     - +9.3 ps
   * - overflow
     - 0
     - 0
   * - cells at global route
     - 59,908
     - 60,666
   * - worst slew on the SE pins at SS
     - 204 ns (signoff, routed)
     - 203 ps (global route estimate)
   * - ``shift`` at global route, setup and hold
     - not measured at this stage
     - +405.8 ps, +6.3 ps
   * - port registers around their mean at SS
     - +57 ps (signoff, routed), +31.5 and -26.0 ps at global route
     - +23.3 and -11.1 ps at global route
   * - worst static drop, OpenROAD's own analysis with sources on every M7 strap
     - VSS 13.2 mV, VDD 11.4 mV
     - VSS 7.6 mV, VDD 8.4 mV

``scripts/check_floorplan.py`` passes 8 of 8 on the placed database, and ``signoff run --early`` on it passes lock,
placement, sdc, constrained and exceptions.

Not yet known: whether the new pin width is clean in the deck and the router's own check, the routed port skew (if it
doubles from global route to sign-off as in r04, it lands near 42 ps against 47 ps), and signoff's own IR-drop figure. The
next whole run answers these. The feed points in ``signoff/tkm_power.toml`` were regenerated for the new grid.
