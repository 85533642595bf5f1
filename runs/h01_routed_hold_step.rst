h01: the routed hold step on the released block
===============================================

The routed hold step (``flow/hold.tcl``, stage ``hold`` between the ECO and the fill) was tried on a copy of the released
block of r17 (``eco.odb`` and its routed extraction, ``CORE_PERIOD_PS=941``). That block has +4.7 ps of hold at FF, so the
margin was raised to 10 ps to give the step work: 86 endpoints.

The first version legalized the new cells among locked neighbours, destroyed the wires of the touched nets and ran the
detailed router incrementally. At a margin of 15 ps (1,699 cells) the router stopped three times with DRT-1231 (a pin
without an access point) on nets that the step had not touched, ``u_xbar.priority_mask[61]`` pin SE first. An existing
wire ends on such a pin away from the access point that the router computes afresh, and destroying the named nets' wires
and routing again did not converge (282 and 557 violations when the tries stopped). Three of the four failing flops had no
new cell beside or above them, so padding the new cells would not have helped.

The step now destroys every routed wire after the incremental global route and routes the whole block again on its
guides, which costs a full detailed route whatever the number of cells. With nothing below the margin it copies the
ECO block and its extraction through untouched. At a margin of 10 ps::

    HOLD: 86 endpoints below 10.0 ps at ff before, 15 after, 86 cells inserted (BUFx2 85, HB1xp67 1), 0 removed again,
    hold WNS 4.7 -> 8.8 ps at ff, setup WNS 15.0 -> 10.2 ps at ss, 0 router violations, run time 1361 s

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold WNS at FF
     - +4.7 ps
     - +8.8 ps
   * - setup WNS at SS
     - +15.0 ps
     - +10.2 ps
   * - cells
     - 60,217
     - 60,303
   * - router violations, antenna violations
     -
     - 0, 0

The figures after the step come from the step's own extraction. A second ``make`` ran nothing. A run with the margin at
-100 ps passed the database and the extraction through byte for byte.

Not settled: 15 endpoints stayed below the 10 ps margin, since the cells are sized before the new wires are extracted and
in one pass. Setup lost 4.8 ps, part of it to the delay cells and part to routing the whole block again, clock nets
included; the split was not measured, and neither was the clock skew after the reroute. Signoff was not run on this
block.
