Integration notes
=================

The block is delivered as a flat hard macro with its GDS, an abstract LEF, the final netlist, SPEF and Liberty timing models at
SS and FF, and the SDC of each mode. ``make views`` builds them from a clean checkout into ``build/views/``.

Placement at the top
--------------------

- The outline is a rectangle 1.5 times as wide as high. Its size is fixed at RTL freeze and is given in the README.
- A keep-out a quarter of the width by a third of the height, centred 30% of the width in from the west edge at mid-height,
  is left free on every layer for the top's process and voltage monitor. The block has no cell, wire or via there.
- Posting lanes enter on the west edge and should face the decompress block, which abuts. Results leave on the east edge,
  APB is on the north edge, scan on the south edge, ``core_clk`` and ``core_rst_n`` on the south edge just east of the keep-out.
- Signal pins are on M4 and M6 (west and east) and on M5 and M7 (north and south). The block routes nothing above M7.

Power
-----

- The block's supply pins are its M7 straps, ``VDD`` and ``VSS``. The top's M8 straps cross them and feed them through
  V7 vias at the crossings. The block's static IR drop was judged with sources at those crossings, with top M8 straps every
  21.6 um for each net, VDD and VSS alternating (``signoff/tkm_power.toml``). The top must keep its M8 strap pitch at or
  below that.
- The M7 straps run north to south, 0.544 um wide at a 10.496 um pitch for each net, and stop at the keep-out. The pitch
  is the largest multiple of 0.064 um up to 10.8 um that puts the last pair 2 um inside the east edge.
- The IR-drop limit of 2% per rail is the block's own share. The top's grid drop comes on top and must be budgeted there.

Clocks and resets
-----------------

- ``core_clk`` (941 ps) and ``apb_clk`` (10 ns) are asynchronous. The top must not time paths between them. Every crossing
  inside the block is synchronized.
- ``core_rst_n`` and ``apb_rst_n`` may be asserted asynchronously and are synchronized inside. They act on the next edge of
  their own clock. Each reset may be used alone, with the outcomes given in ``interface.rst``.
- The clock insertion delay and the port timing of the Liberty models are taken from the routed block. The top balances its
  own registers at the lanes and the result stream against the insertion delay in the models.
- Inside the block, the registers on port paths lie within 25.5 ps of the mean clock arrival (run r09), against a
  limit of 47.05 ps.
- Hold inside the block meets at FF with little margin (+4.0 ps on one scan-chain stage in bank 4, run r09). A top that
  times the block flat, with its own extraction and its own choice of reference register, can read a few picoseconds
  less and must repair such paths itself or read the block through its Liberty models.

Port timing
-----------

The block meets these budgets from the mean clock arrival at its registers. The top must not take more than the rest of the
cycle outside.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - input delay
     - output delay
   * - ``post_*``
     - 420 ps
     - 420 ps
   * - ``res_*``
     - 470 ps
     - 470 ps
   * - ``apb_p*``
     - 4.0 ns
     - 4.0 ns

Test
----

- Eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 is clocked by ``apb_clk``, the others by ``core_clk``.
  Each stage inverts, since the scan flop has only an inverted output. The seven ``core_clk`` chains hold 1,088 flops each and
  the ``apb_clk`` chain 81 (run r04).
- Shift mode: ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns. ``test_mode`` opens every clock gate.
- Both resets must be inactive while shifting.
