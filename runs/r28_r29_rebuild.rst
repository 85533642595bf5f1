r28 and r29: mirroring in database order, and a rebuild from a clean checkout
=============================================================================

A clean rebuild of 1.5 (run r27, ``r26_release_15.rst``) gave a layout different from r26's from the detailed route on,
so signoff's ``rebuilt`` failed at both grades. The cause was ``optimize_mirroring``, which the flow called after each
legalisation in ``flow/place_opt.tcl`` (twice), ``flow/cts_repair.tcl`` and ``flow/grt.tcl``. It weighs nets of equal
box length in an order that follows memory addresses, and this machine randomizes those from run to run.

Fix
---

``flow/mirror.tcl`` holds the flow's own mirroring step, ``mirror_cells``, which replaces the tool's step at all four
calls. Its candidates and its rule are the tool's: a cell with a pin centre on an edge of a net's box is mirrored about
its vertical axis (R0 and MY, MX and R180), and put back when the summed box length of its nets grows. Supply and
special nets and nets of more than 100 cell pins are not weighed. Nets are taken in database order and sorted by box
length with Tcl's ``lsort``, which is a stable merge sort, so the order follows the database alone. The place, cts and
grt stamps read the file, so the flow ran again from placement.

Run r28: two builds of one commit
---------------------------------

Two clones of 287164b without tags, each with an empty build folder, ran side by side on this machine at 8 threads:
``make final views`` (r28a) and ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` (r28b). r28b was
stopped in its sign-off runs after its flow had ended, since its clone held r26's views and ``rebuilt`` had failed on
them. Every file that each stage writes was compared by checksum:

.. list-table::
   :header-rows: 1

   * - files
     - r28a against r28b
   * - netlists and databases of synthesis, scan swap, floorplan, grid, tie cells, spares, global placement, scan
       stitch, placement, SLVT pass, tree, scan reorder, tree repair, global route, detailed route, routed ECO, hold
       step, shift ECO, final (``build/flow/*.odb``, ``*.v``, ``*.def``), both route guides
     - equal
   * - SPEF of the detailed route, of the hold step and of the views
     - equal but for the ``*DATE`` line
   * - GDS
     - equal as layouts (KLayout ``LayoutDiff``); the bytes differ in the time stamps of the library and cell headers
   * - views: abstract, netlist, four timing models, four mode constraints
     - equal

The flow's step mirrored as many cells as the tool's had in r27 at placement, and one more after the tree:

.. list-table::
   :header-rows: 1

   * - call
     - r27, ``optimize_mirroring``
     - r28a and r28b, ``mirror_cells``
   * - placement, after repair_design
     - 19,065
     - 19,065 of 55,331 candidates
   * - placement, after repair_timing
     - 19,076
     - 19,076 of 55,358
   * - tree repair
     - 21,814
     - 21,815 of 58,994
   * - global route
     - 21,910 (21,909 in a second run)
     - 21,910 of 59,188

The placed database equals r27's. From the tree on the databases differ from r27's in bytes, but the final DEF, the
picture and every view equal r27's, and every figure that the flow prints equals r27's. So r28 is r27's layout. Against
r26, whose views it replaces:

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r28
   * - global route, setup and hold WNS
     - -22.7 / +15.0 ps
     - -22.7 / +15.0 ps
   * - detailed route, extracted
     - -37.6 / +8.1 ps
     - -36.9 / +8.2 ps
   * - routed ECO
     - 292 cells to SLVT, +11.2 ps
     - 300 cells to SLVT, +10.5 ps
   * - routed hold step
     - 7 buffers, hold +11.1 ps
     - 13 buffers, hold +11.1 ps
   * - final cells, cell area, hold cells
     - 62,962, 8,355.5 um2, 2,831
     - 62,968, 8,356.0 um2, 2,837
   * - signoff setup at 833 / 941 ps
     - +11.2 / +119.2 ps
     - +10.5 / +118.5 ps
   * - signoff hold at FF, TT, SS
     - +12.1 / +18.0 / +25.1 ps
     - +11.1 / +17.5 / +24.1 ps
   * - port registers from the mean at SS, register insertion and skew at SS
     - 25.3, 358.4, 49.8 ps
     - 25.8, 358.2, 50.4 ps
   * - threshold loop at 833 ps
     - +86.3 ps
     - +84.4 ps
   * - wire length, logic power at 833 / 941 ps
     - 352,058 um, 20.88 / 18.71 mW
     - 352,098 um, 20.88 / 18.71 mW

Sign-off of r28
---------------

``make views-update`` copied r28a's views into its clone, and ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` ran on r28a's build there. Its tree was that of 00fbac8 but for ``runs/signoff.csv``, which
the run wrote and 00fbac8 holds::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 833 s
    PASS  faults       7 of 7 items passed, 288 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tkm: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS tkm_1200: 30 passed; not applicable: frozen, antenna, levels, record

The own checks of ``make checks`` passed, among them ``threshold_loop_slack_ss_ps 84.4`` and the abstract against
1.3's (436 pins and 476 pin shapes). ``make views-arcs`` and ``make eco-rehearsal NUM_THREADS=4`` ran on r28a's
build too. The rehearsal chose ``spare_8_3_buf0`` for 11 of the 22 loads of a ``BUFx3`` as on r26, routed at the first
attempt, and its sign-off run passed 22 of 22 checks with setup +10.6 ps and hold +11.1 ps.

Run r29: make signoff from a clean checkout
-------------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6`` ran on a fresh clone of 00fbac8 without tags and with an empty build
folder, sharing the machine with a CI run and measurements of r28a in its first hour. It built the whole flow again,
and every database, netlist, DEF, route guide and view equals r28a's by checksum. Both sign-off runs compared the built
views with the committed ones and the figures with ``runs/signoff.csv``::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 973 s
    PASS  faults       7 of 7 items passed, 236 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tkm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tkm_1200: 31 passed; not applicable: frozen, antenna, levels

Every figure of both reports equals r28's but the simulation time. The own checks of ``make checks`` that followed passed, with
``threshold_loop_slack_ss_ps 84.4``, the SLVT share at 1.9% and the abstract against 1.3's, and the run ended with exit
status 0.

Not run
-------

* No second machine built the flow. Both builds of r28 ran on one machine, with addresses randomized in each process.
* Thread counts other than 8 were not tried. The detailed router and global placement run with the flow's pinned count.
* The rehearsal ran once, on r28a's build, so its own repeatability was not compared.
