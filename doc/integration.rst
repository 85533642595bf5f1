Integration notes
=================

The block is delivered as a flat hard macro in two speed grades on one layout: ``tkm`` with ``core_clk`` at 941 ps and
``tkm_1200`` at 833 ps. We hand over its GDS, an abstract LEF, the final netlist and SPEF, which both grades share, and
for each grade Liberty timing models at SS and FF and the SDC of each mode. ``make views`` builds all of them from a clean
checkout into ``build/views/``. The abstract, the models and the SDCs are also committed in ``views/``, and every sign-off
run of either grade compares the built copies with them.

Release 1.3 (tag ``v1.3``) is the 1.2 base layers with a metal-only ECO that added the ERROR bit, CLEAR_ERROR and
REVISION (``interface.rst``), with its own abstract, models and mode constraints (``views/tkm_eco1*`` at its commit 48167b8; the
abstract is also kept as ``tests/cases/tkm_1.3.lef``).
Release 1.4 (tag ``v1.4``, run r25) is a new layout with the function of 1.3. Release 1.5 is a new layout of
the 1.4 design that meets the abort and saturation rules of ``interface.rst``, with the same outline, pins and pin shapes
(``make check-abstract-1.3``). ``views/`` holds the views of 1.5 from run r28, which a clean rebuild reproduces. The
figures below are r28's where a line names it and r22's otherwise. On 1.5 signoff reads a register insertion of
358.2 ps and a skew of 50.4 ps at SS (r22: 301.7 and 90.5 ps), since the bank clock gates deepen the tree.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - built from
     - leaves out
   * - ``tkm.gds``
     - the routed database after the ECO, the routed hold step and its ECO (``FINAL_FROM`` hold_eco), with fill,
       streamed with the kit's cell GDS
     - the SRAM layout: ``fakeregfile_128x64`` has no GDS in the kit, so its cell is empty
   * - ``tkm.lef`` (committed)
     - the routed database, by ``write_abstract_lef`` with its default merging of shapes
     - the floorplan's keep-out obstructions (taken out so that the monitor area stays open); shapes are merged, so the
       OBS is coarser than the layout
   * - ``tkm.v``
     - the routed database
     - the filler cells
   * - ``tkm.spef``
     - OpenRCX on the routed database, the kit's single extraction rule set
     - corner-specific RC (ASAP7 has one set)
   * - ``tkm_ss.lib``, ``tkm_ff.lib``, ``tkm_1200_ss.lib``, ``tkm_1200_ff.lib`` (committed)
     - ``write_timing_model`` on the routed database with its SPEF, ``func`` mode, one corner and one grade a session,
       from the functional SDC without ``set_driving_cell``
     - see below
   * - ``tkm_func.sdc``, ``tkm_shift.sdc``, ``tkm_1200_func.sdc``, ``tkm_1200_shift.sdc`` (committed)
     - the project's SDC of each mode, written out by OpenSTA on the routed block with its SPEF, so that the port budgets
       refer to this layout's mean clock arrival
     - nothing

The Liberty models leave out the following, and the top must allow for it:

- The 5% OCV derates (10% on the SRAM). Without them the block's own input setup and hold equal the models' to 0.1 ps
  (table below). With them the block is 10 to 30 ps worse, so the top must apply its own derates to the models.
- A minimum clock-to-output. Each output has one arc from the longest path, so hold at the top from the block's outputs
  is optimistic by the spread of that output's paths (about 150 ps at SS on ``post_ready[0]``, table below).
- Shift mode. ``scan_en`` and ``test_mode`` have no arcs, the resets have setup arcs only, and the bounds on the clock
  crossings are not in the models.
- Power, slew and capacitance limits. ``VDD`` and ``VSS`` appear as plain input pins.

Placement at the top
--------------------

- The outline is 178.416 x 120.960 um (the LEF's ``SIZE``), in block coordinates from its lower left corner.
- The top's process and voltage monitor sits in a keep-out of a quarter of the block's width by a third of its height,
  centred 30% of the width in from the west edge at mid-height: x 31.223 to 75.827 um, y 40.320 to 80.640 um. The block
  has no row, cell, wire or via there, on any layer. Its own placement and routing blockage is that box widened to row
  edges and to the site edges that keep a via on the nearest M3 track clear of it (x 31.158 to 75.924 um, y 40.230 to
  80.730 um). The abstract has no shape in the box, and
  ``make views`` fails if one appears.
- The block uses M1 to M7. M8 and M9 are free for the top's grid, and the abstract has no shape above M7.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``post_*``, facing the decompress block
     - 280
     - M4 and M6, alternating
   * - east
     - ``res_*``
     - 51
     - M4 and M6, alternating
   * - north
     - ``apb_*``, with ``apb_clk`` and ``apb_rst_n``
     - 83
     - M5 and M7, alternating
   * - south
     - ``scan_*``, ``test_mode``, and ``core_clk`` and ``core_rst_n`` just east of the keep-out
     - 20
     - M5 and M7, alternating

Power
-----

- The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, 0.544 um wide and running north to south, 17 for each
  net at a 10.496 um pitch. The four straps of each net that cross the keep-out's columns stop short of it and start
  again above it. The pitch is the largest multiple of 0.064 um up to 10.8 um that puts the last pair 2 um inside the
  east edge.
- The top's M8 straps cross them and feed them through V7 vias at the crossings. The block's static IR drop
  (1.42%, 9.9 mV, with ``core_clk`` at 833 ps, r28) was judged with sources at those crossings, for top M8 straps every 21.6 um for each net, ``VDD``
  and ``VSS`` alternating (``signoff/tkm_power.toml``). The top must keep its M8 strap pitch at or below that.
- The limit of 2% a rail is the block's own share. The drop in the top's grid comes on top and must be budgeted there.

Clocks and resets
-----------------

- ``core_clk`` (941 ps for ``tkm``, 833 ps for ``tkm_1200``) and ``apb_clk`` (10 ns) are asynchronous. The top must not time paths between them. Every crossing
  inside the block is synchronized.
- ``core_rst_n`` and ``apb_rst_n`` may be asserted asynchronously and are synchronized inside. They act on the next edge of
  their own clock. Each reset may be used alone, with the outcomes given in ``interface.rst``.
- The ``core_clk`` insertion delay at the registers is 382.1 ps at SS and 227.2 ps at FF, with 52.4 ps and 38.4 ps of
  spread (r28, ``scripts/clock_report.tcl``). The macros' clock pins see 396.8 ps at SS and 231.7 ps at FF on average,
  the write clocks of the SRAMs later than their read clocks on purpose (``spec.rst``). The top balances its own registers at the lanes and the result stream
  against the insertion delay in the models.
- The 642 registers on port paths, the scan chain ends among them, lie within 25.8 ps (SS), 19.7 ps (TT) and 16.9 ps
  (FF) of the mean clock arrival (r28, signoff), against the specification's limit of 41.65 ps at 833 ps and 47.05 ps at
  941 ps. The latest is ``u_ingress.skid_data[3]``.
- Hold inside the block meets with at least +11.1 ps at every corner in both modes (table below, signoff on r28), so
  the aim of +10 ps holds. Flat timing of a block at its top has read hold 4 to 6 ps worse than the block alone on this
  kit, so a top that times the block flat should expect at least +5.1 ps at FF, +11.5 ps at TT and +18.1 ps at SS.
  These paths start and end inside the block, so the top's hold margin at the block's ports does not reach them. Hold
  does not depend on the period, so both grades have the same figures.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - corner
     - hold, ``func``
     - hold, ``shift``
     - worst endpoint in both modes (r28)
   * - FF
     - +11.1 ps
     - +11.1 ps
     - ``g_bank[0].u_bank.sweep_address[0]``, SI pin, from ``g_bank[0].u_bank.g_valid_group[0].group_valid[9]``
   * - TT
     - +17.5 ps
     - +17.5 ps
     - ``g_bank[6].u_bank.write_scores[2]``, SI pin, from ``g_bank[7].u_bank.fifo_scores[140]``
   * - SS
     - +24.1 ps
     - +24.1 ps
     - ``g_bank[6].u_bank.write_scores[2]``, SI pin, from ``g_bank[7].u_bank.fifo_scores[140]``

- The result stream has one more cycle of latency to its first beat than in release 1.0, from the slice on its outputs.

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

The models against the block's own timing of the same ports (``make views-arcs`` on run r28, whose views are the committed
ones), with the models of r22 beside them. The 1.3 models give every entry as r22's to 0.1 ps, since 1.3's patch lies on
no path of these ports (run r24). Times are in ps from the clock edge at ``core_clk``, outputs at the SDC's 4 fF load.
The block's columns are OpenSTA on the routed database with the view's SPEF, one corner a session: with the view SDC as
it is, without its driving cells, and without driving cells and derates. The arcs count from the clock edge, so the
models of both grades are equal, and so are the block's columns with either grade's SDC, to 0.1 ps. Against r22 the
setup arcs are 10.5 to 39.2 ps more negative and the hold and clock-to-output arcs 4.5 to 65.9 ps longer, as the register
insertion is deeper: the top gains on input setup and gives up as much on input hold and on the outputs.

.. list-table::
   :header-rows: 1
   :widths: 8 16 20 11 11 11 11 12

   * - corner
     - port
     - arc
     - model, both grades
     - model of r22
     - block
     - block, no drivers
     - block, no drivers or derates
   * - SS
     - ``post_data[0]``
     - setup
     - -93.8
     - -54.6
     - -85.3
     - -64.4
     - -93.8
   * - SS
     - ``post_data[0]``
     - hold
     - 189.2
     - 123.3
     - 239.8
     - 215.3
     - 189.2
   * - SS
     - ``res_ready``
     - setup
     - -87.0
     - -58.7
     - -81.0
     - -60.6
     - -87.0
   * - SS
     - ``res_ready``
     - hold
     - 191.3
     - 150.8
     - 241.7
     - 217.1
     - 191.3
   * - SS
     - ``res_data[0]``
     - clock-to-output max
     - 471.6
     - 413.9
     - 517.8
     - 489.3
     - 466.0
   * - SS
     - ``res_data[0]``
     - clock-to-output min
     - 471.3
     - 413.5
     - 453.0
     - 428.1
     - 450.6
   * - SS
     - ``post_ready[0]``
     - clock-to-output max
     - 614.6
     - 582.9
     - 667.3
     - 638.8
     - 608.4
   * - SS
     - ``post_ready[0]``
     - clock-to-output min
     - 614.1
     - 577.8
     - 501.9
     - 477.0
     - 502.1
   * - FF
     - ``post_data[0]``
     - setup
     - -86.4
     - -63.5
     - -77.1
     - -69.5
     - -86.4
   * - FF
     - ``post_data[0]``
     - hold
     - 125.0
     - 97.6
     - 149.9
     - 140.7
     - 125.0
   * - FF
     - ``res_ready``
     - setup
     - -55.9
     - -45.4
     - -47.4
     - -40.0
     - -55.9
   * - FF
     - ``res_ready``
     - hold
     - 125.8
     - 100.2
     - 148.9
     - 139.8
     - 125.8
   * - FF
     - ``res_data[0]``
     - clock-to-output max
     - 273.6
     - 245.1
     - 295.2
     - 284.3
     - 270.7
   * - FF
     - ``res_data[0]``
     - clock-to-output min
     - 273.2
     - 244.9
     - 259.5
     - 249.8
     - 263.0
   * - FF
     - ``post_ready[0]``
     - clock-to-output max
     - 374.9
     - 369.8
     - 401.6
     - 390.6
     - 372.1
   * - FF
     - ``post_ready[0]``
     - clock-to-output min
     - 366.3
     - 361.8
     - 290.4
     - 280.8
     - 295.6

Spare cells and ECOs
--------------------

The base layers hold 90 groups of spare cells for metal-only ECOs, 1,260 cells in all (run r21). Each group stands on two
rows about 4 um long and holds two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one
``XOR2x1``, one ``BUFx4``, two ``DFFHQNx1`` and a ``TIELOx1`` and ``TIEHIx1`` pair, all LVT.

- The groups lie on a grid of 12 columns by 8 rows, 14.51 um by 14.58 um, outside the keep-out and 4 um clear of the SRAMs.
  The points at the SRAMs moved into the channels beside them. Every placed logic cell lies within 10.6 um of a group
  centre (run r21, ``make check-spares``).
- Names give the grid place and the kind, ``spare_<column>_<row>_<kind><n>`` (for example ``spare_7_2_buf0``), and the
  tie nets are ``spare_<column>_<row>_lo`` and ``_hi``. The NAND2 and AOI22 inputs are tied high, every other input low.
- Outputs are open. The flops' clock pins are sinks of the ``core_clk`` tree, their D is tied low, and they are on no scan
  chain. A spare flop that an ECO uses joins a chain through a scan mux of spares.
- Every spare and tie net is fixed and do-not-touch. An ECO clears that on what it uses.

``scripts/find_spares.py`` lists the free spares of one kind nearest a point or an instance, with their places and
distances, for example ``openroad -python -exit scripts/find_spares.py list build/tkm/final.odb --kind buf --near 110 60
--within 15``, or ``--instance NAME`` in place of ``--near``. A spare counts as free while its outputs drive no load, its inputs are still on its
group's tie nets and, for a flop, its clock comes from ``core_clk``. Its ``coverage`` command measures the distance from
every logic cell to the nearest group.

``flow/eco_metal.tcl`` (``make eco-rehearsal``) is the metal-only ECO used on this base. It rewires spares on a copy of
the final block, routes only the nets that it touched with an incremental global and detailed route, extracts the block
and times it, and stops rather than move a cell or route the whole block. ``signoff/tkm_1200_rehearsal.toml`` signs the
result with a frozen section that keeps the base layers, pins and outline of the start block.

Release 1.3 used 28 spares in five groups at the register file's corner, with the flop ``spare_1_7_dff1`` holding ERROR
(tag ``v1.3``). From 1.4 on, ERROR is a register of the RTL and every spare is free again.

Test
----

- Eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 is clocked by ``apb_clk``, the others by ``core_clk``.
  Each stage inverts, since the scan flop has only an inverted output. The seven ``core_clk`` chains hold 1,102 or 1,103 flops each
  and the ``apb_clk`` chain 81, 7,798 in all (run r22). The spare flops are on no chain.
- Shift mode: ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns. ``test_mode`` opens every clock gate.
- Both resets must be inactive while shifting.

Not run
-------

- Gate-level simulation with delays (SDF) was not run. The bench ran on the synthesized and the final netlists without
  delays.
- Paths that touch the SRAM rest on its typical-only Liberty model, derated by 10%, and are estimates.
- The block was not timed flat inside a top, and the models were not checked at a top.
