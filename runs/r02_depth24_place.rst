r02: placement with SORT_DEPTH 24
=================================

Commit 7cfca9d, ``make place NUM_THREADS=6``. The only change from r01 is ``SORT_DEPTH`` 24 in place of 32.

.. image:: r02_place.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - r01 (depth 32)
     - r02 (depth 24)
   * - synthesized cells
     - 63,184
     - 59,315
   * - synthesized area with macros
     - 9,785 um2
     - 9,329 um2
   * - placed cells (taps and end caps left out)
     - 59,302
     - 55,810
   * - core
     - 177.12 x 118.80 um
     - 171.94 x 116.64 um
   * - utilization at floorplan, core less keep-out
     - 53.98%
     - 54.03%
   * - setup at SS, placed
     - WNS +0.6 ps, TNS 0
     - WNS 0.0 ps, TNS 0
   * - threshold loop slack
     - +351.5 ps
     - +364.5 ps
   * - threshold loop cells, register to itself
     - 143 in 7.6 x 10.3 um
     - 144 in 8.0 x 8.9 um
   * - SLVT share
     - 0.0%
     - 0.0%

Eight sorter entries took about 3,900 synthesized cells, about 480 an entry, which is more than the plan's 180 because each
entry has a 24-bit compare, a 48-bit shift mux and its flops.

Decision
--------

``SORT_DEPTH`` stays at 24, the accepted depth nearest 50,000 placed cells. No accepted depth reaches 50,000: at 24 the placed
count is 55,810 before the clock tree and hold repair, so we correct the planned size to about 56,000 placed cells (about
59,000 after hold repair, estimated). The outline follows from the scan-mapped netlist at 54% and is fixed at RTL freeze.

Placed timing meets the 5% budget with no SLVT cell, so the 32% SLVT allowance is left for the clock tree and routing.
The closest paths are the posting counter (``u_ingress.accepted`` to ``u_aligner.posting_count``, 0.0 ps) and the
lowest-window pick in the aligner (3.8 ps).

Not run: clock tree, routing, hold repair, the ``shift`` mode at placement.
