g01: the released block at 833 ps
=================================

Before any change for the 1,200 MHz grade, the routed block of release 1.0 (the r17 build of 8ac13df, after its ECO) was
timed at ``core_clk`` 833 ps. ``scripts/grade_report.tcl`` read ``final.odb`` with signoff's SS extraction of that run
and the ``func`` constraints at ``CORE_PERIOD_PS=833``, and ``scripts/grade_report.py`` sorted every failing endpoint
into a path class by the unit of its start point, the units its data passes and the unit of its end point::

    period 833 ps: setup WNS -93.0 ps, TNS -58,885 ps at SS

    class                                 ends    worst      total  launch capture   data travel  cells
    lane stall chain                       496    -93.0   -28712.6   357.7   298.5  808.1   98.6   1583
    u_mul > u_xbar > u_aligner > u_mul     133    -83.6    -4452.9   354.2   294.6  779.2  144.8    485
    res_ready into the drain enables       101    -81.1    -3294.2     0.0   268.5 1082.2  119.5    307
    g_bank > g_bank                        184    -76.1    -4618.9   315.0   260.4  752.1  102.4    487
    u_prune > u_cand_queue                  39    -74.2    -1447.7   341.4   280.0  773.5   79.2    140
    u_aligner > u_sorter                     1    -66.7      -66.7   348.6   100.0  566.1  178.8      8
    u_prune > u_prune                        1    -65.0      -65.0   341.4   263.4  785.6   70.1     14
    port:post_valid > u_ingress            169    -57.9    -4906.8     0.0   295.9 1106.0   33.0    539
    u_sorter > u_sorter                    575    -53.9   -11005.8   307.3   241.5  735.7  115.3   1790
    top > g_bank                             4    -40.2     -138.0   321.1   216.4  657.5  191.4     16
    u_ingress > u_aligner                    8    -30.1     -115.8   357.3   297.3  760.7   68.5     43
    u_mul > u_xbar                           3    -24.5      -46.5   333.2   295.3  784.1  102.0     40
    g_bank > u_prune                         1     -9.1       -9.1   348.5   276.7  736.5   70.7     18
    u_aligner > u_prune                      1     -5.3       -5.3   348.2   273.0  722.8  168.2     12

Launch and capture are the mean clock arrivals of the class's start and end registers at SS in ps, data is the mean
data delay, travel the mean wire distance in um, cells the distinct cells on the class's paths.

- The lane stall chain runs from the product-stage registers (``u_mul.stage_doc``, ``stage_valid``) through the crossbar
  arbiters, the multiplier's ready, the aligner's release and pop into the ingress and head registers. The second class
  is the same chain ending at the product-stage enables. Its launch registers see the clock 59 ps after its capture
  registers (late and early derates on 300 ps of insertion, plus skew), and its data path alone is 808 ps.
- ``res_ready`` arrives 470 ps after the mean clock and enables the result register, the next-beat register, the read
  index and the result counter, about 100 endpoints 120 um of wire away on average.
- The bank class is the read, add and write path: SRAM read data (or the forward flag, fanned out to 48 bits) through
  the 24-bit saturating add into the SRAM write data, with the SRAM's 50 ps setup at ``wclk``. Both SRAM clocks are hung
  two buffers above the bank's registers, so ``wclk`` comes about 40 ps before the register mean.
- Every data path cell on these paths is LVT except 21 of 1,583 on the stall chain.

What SLVT alone gives
---------------------

In a scratch session of the same block, every LVT cell on the failing paths (data path only, no clock tree cell, register,
clock gate or SRAM) was swapped to its SLVT twin, in four rounds until no cell was left, 3,365 cells or 5.6%::

    endpoints below 0.0 ps: 117 in 3 classes
    class                                 ends    worst      total  launch capture   data travel  cells
    g_bank > g_bank                        112    -56.9    -1927.1   314.5   258.5  742.9  104.9    345
    res_ready into the drain enables         4    -36.2      -85.9     0.0   289.7 1093.5  218.7     22
    port:post_valid > u_ingress              1     -6.5       -6.5     0.0   293.2 1076.0   45.4     12

The stall chain, the prune and sorter paths close on SLVT on this layout, with nothing left over. The bank path and the
``res_ready`` class do not, since the SRAM's 240 ps access and 50 ps setup and the fixed 470 ps port delay leave too
little for any cell threshold.

Plan
----

Close by layout first:

- Repair with SLVT barred, and a scripted pass that assigns SLVT on the worst cones at placement up to about 24%.
- Hang each SRAM's write clock gate at the leaf of its bank's registers instead of two buffers above, so that ``wclk``
  comes about 60 ps after ``rclk``. The read-add-write path gains that much, and the SRAM write inputs from registers
  lose it in hold, which the hold repair covers.
- Build the tree around the keep-out and balance the port registers on the offsets that a global route of the tree
  gives, aiming at 25 ps, and check the routed window at SS, TT and FF before the ECO.
- Repair hold with a 20 ps margin after the tree and at global route, and repair what the ECO leaves with delay cells on
  the routed block.

An RTL change follows only from a class that these steps leave failing at placement or global route. The candidates
are a register slice on the result stream for ``res_ready`` and a registered stall with a skid entry per lane for the
stall chain, both written up in the specification first.
