r01: first placement of the full design
=======================================

Commit 390b4f2 (RTL with ``SORT_DEPTH`` 32), ``make place NUM_THREADS=6``. The flow ran synthesis, scan swap, floorplan, power
grid, timing-driven global placement, scan stitching, repair and detailed placement.

.. image:: r01_place.png
   :width: 600

Cells are coloured by unit. The sorter (purple) fills the middle band east of the keep-out, the prune stage (red) sits at the
mouths of the channels, and the bank logic (orange) fills the channels and the bands above and below the keep-out. The west
column holds the ingress, aligner, multipliers and crossbar.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 63,184 (8,023 flops), 9,785 um2 with 2,247 um2 of macros
   * - placed cells (taps and end caps left out)
     - 59,302
   * - core
     - 177.12 x 118.80 um, utilization 53.98% at the floorplan, 52.6% placed (core less keep-out)
   * - setup at SS, placed
     - WNS +0.6 ps, TNS 0
   * - threshold loop
     - slack +351.5 ps, register-to-register cone of 143 cells in x 86.0 to 93.6, y 51.3 to 61.6 um
   * - scan
     - seven ``core_clk`` chains of 1,134 to 1,135 flops, one ``apb_clk`` chain of 81 flops

The closest paths at placement, from ``build/flow/reports/place_long_paths.txt``::

     0.6  u_aligner.head_document[93]$_DFFE_PP_/QN -> u_aligner.next_window[0]$_DFFE_PP_/D
     8.5  u_ingress.accepted[0]$_SDFF_PN0_/QN -> u_aligner.posting_count[31]$_SDFF_PP0_/D
     8.5  res_ready -> u_sorter.result_count[6]$_SDFFE_PP0P_/D
    11.4  u_aligner.elapsed[2]$_SDFFE_PP0P_/QN -> u_aligner.cycle_count[31]$_SDFFE_PP0P_/D
    22.4  u_mul.stage_doc[11]$_DFFE_PP_/QN -> u_ingress.lane_data[220]$_DFFE_PP_/D

Decision
--------

The design has 8,023 flops against the plan's 6,000, mostly bank valid flops, sweep FIFOs and write registers, so 59,302
cells were placed before clock tree and hold repair. ``SORT_DEPTH`` moves the count by about 180 cells an entry, so no accepted
depth reaches 50,000. We set ``SORT_DEPTH`` to 24, the accepted depth nearest the target, and correct the planned size to the
count measured at the next placement. Placed timing is within the 5% budget, so no RTL path was changed for this run. The
lowest-window pick in the aligner and the lane stall chain from the multiplier back to the ingress have the least margin and
are the first candidates if routing loses time.

Not run: clock tree, routing, hold repair, the ``shift`` mode at placement.
