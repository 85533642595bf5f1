t2 to t5 and r25: power and area recovery, release 1.4
======================================================

Release 1.4 is a new layout with the function of 1.3 (``doc/spec.rst``, Release 1.4). The trials started from the
folded RTL of a3a540c, the routed run r25 from a clean clone at 593f993, whose build took t4's synthesis and placement
by their content stamps. Every run used 8 threads for the flow stages except t2, t3 and t5 (4).

Trials at the tree and at global route
--------------------------------------

t2 put in the clock gates and the first form of the new hold repair (HB delay cells, old margins of 25 and 18 ps). The
tree builder lifted every free branch to the level of the gated branches of the sweep FIFO and the valid flops, and
left the sorter's and prune's gated branches early, at SS after the tree::

    fifo     1616 flops  mean 382.1 ps      other   3115 flops  mean 396.0 ps
    valid    1032 flops  mean 385.1 ps      sorter  1157 flops  mean 329.0 ps
    prune     404 flops  mean 337.2 ps      register spread 96.2 ps, 6,850 hold cells

t3 (the same flow without the gates) took 5,804 hold cells after the tree against 8,947 in r22, 5,799 of them
HB4xp67, with a register spread of 80.1 ps. At global route it kept 8 endpoints up to -16.1 ps at FF on the lane
inputs, where no delay cell fits within setup, hence the second hold pass with ``BUFx2`` alone.

Tree trials A to F ran the tree stage alone on t2's placement. ``-balance_levels`` (A, C) and ``ICGx4`` bank gates (B)
changed nothing. Taking the 96 bank gates off the tree and hanging them on it as the SRAM gates are hung (D, one level
above the nearest free leaf; E, F, two or three levels with ``ICGx8DC`` on the FIFO) brought the free tree back to
312 to 337 ps but left the gated flops 30 to 66 ps late, a register spread of 108 to 161 ps. The gate balance, a
buffer in front of each gate whose registers come more than 15 ps early, was kept instead.

t4 is the flow of 593f993 with the gates, t5 the same flow without them:

.. list-table::
   :header-rows: 1

   * - after the tree, at SS
     - t4 (gates)
     - t5 (no new gates)
     - r22
   * - register spread
     - 46.8 ps
     - 46.6 ps
     - 80.3 ps
   * - register mean arrival
     - 393.9 ps
     - 330.3 ps
     - 322.8 ps
   * - port registers from the balance target
     - -14.9 to +10.8 ps
     - -9.2 to +11.2 ps
     -
   * - hold cells
     - 2,720
     - not counted
     - 8,947
   * - cells added after placement, at global route
     - 4,873
     - 4,476
     - 11,108

The gates cost 63 ps of insertion and about 400 cells, and leave skew and the port window as they were, so they were
kept for the power that they save. The reorder put 6,684 of 7,791 scan links within one leaf (3,207 before), and the
links within a leaf carry 10 hold cells in all after the tree, those across leaves 640.

r25: the routed block
---------------------

Detailed routing ended with 0 violations. Extracted, setup at SS was -23.5 ps at 833 ps, and the routed ECO swapped
208 cells to SLVT in place::

    ECO: round 1, 104 endpoints below 10 ps, 208 swaps kept, 0 undone for hold, setup WNS 10.5 ps TNS 0.0 ps at ss,
    hold WNS 2.2 ps TNS 0.0 ps at ff, SLVT 2.08%
    port window at ss: 642 port registers -11.0 to +40.4 ps from the register mean of 367.7 ps, worst
    u_ingress.lane_data[174]$_DFFE_PP_/CLK, limit 41.65 ps, aim 25 ps

The routed hold step then put 71 delay cells on the 74 endpoints below 11 ps at FF and routed their nets again. Its
first route stopped on DRT-1231, the retry on the named net left 18 violations (5 shorts, 3 metal spacing, 10 end of
line on M2 and M3) at eight places, two of them in the west lane column with no new cell near. Two further runs of
the step, first with the nets named in the report routed again, then with the 387 signal nets of every cell within a
micron of a violation, left the same 18::

    ECO ROUTE: attempt 2 left 18 violations, 387 nets named by the report
    ECO ROUTE: 3 attempts, 18 router violations
    Error: hold.tcl, 275 detailed_route left 18 violations, see build/flow/reports/hold_drc.rpt

The step stops rather than route the whole block, so 1.4 is finished from the ECO block (``FINAL_FROM`` eco, b28d1e6),
with hold at +2.2 ps at FF. The hold aim of +10 ps at FF is missed. The hold figures of ``make report-hold-loss`` on
r25 (sign-off constraints, FF) put 6 functional endpoints (worst +8.7 ps) and 10 shift endpoints (worst +2.2 ps)
below 11 ps on the routed block, against 0 and 5 on r22.

Sign-off ran at 6b64e76, with the views of r25 committed, in the clone of the routed run (r25's build, finished from
the ECO block)::

    SIGNOFF PASS tkm: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS tkm_1200: 30 passed; not applicable: frozen, antenna, levels, record

With the recorded figures committed (970e171), ``signoff run --release`` of both on the same build::

    SIGNOFF PASS tkm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tkm_1200: 31 passed; not applicable: frozen, antenna, levels

Before and after
----------------

Figures of signoff unless marked. r24 is 1.3 (the 1.2 base layers of r22 with the metal-only ECO).

.. list-table::
   :header-rows: 1

   * - target
     - r22 (1.2)
     - r24 (1.3)
     - r25 (1.4)
   * - logic power at TT, 833 ps (at most 25.64 mW)
     - 28.49 mW
     - 28.49 mW
     - 20.73 mW (-27.3%)
   * - logic power at TT, 941 ps (at most 22.91 mW)
     - 25.46 mW
     - 25.46 mW
     - 18.57 mW (-27.1%)
   * - SRAMs at TT, 833 / 941 ps (estimate)
     - 47.33 / 44.63 mW
     - 47.33 / 44.63 mW
     - 47.32 / 44.62 mW
   * - clock, sequential, combinational power at 833 ps (signoff's groups)
     - 10.73, 10.92, 6.84 mW
     - as r22
     - 7.75, 6.95, 6.03 mW
   * - cells added after the placement stage (at most 7,408)
     - 11,113
     - 11,113 (no cell added by the ECO)
     - 4,873 (-56%)
   * - final cells, cell area
     - 69,280, 8,814.8 um2
     - 69,280, 8,814.8 um2
     - 62,999, 8,451.9 um2
   * - hold cells
     - 9,137
     - 9,137
     - 2,888, most of them HB4xp67
   * - register skew and insertion at SS, signoff
     - 90.5, 301.7 ps
     - as r22
     - 70.8, 367.7 ps
   * - setup at SS, 833 / 941 ps
     - +10.5 / +118.5 ps
     - +10.5 / +118.5 ps
     - +10.5 / +118.5 ps
   * - hold at FF, TT, SS, both modes (at least 0, aim +10 ps)
     - +11.4, +23.4, +38.3 ps
     - +11.4, +23.4, +38.3 ps
     - +2.2, +12.6, +33.0 ps
   * - shift-mode setup at SS, 833 ps
     - +255.0 ps
     - +195.7 ps
     - +309.7 ps
   * - port registers from the mean at SS (at most 41.65 ps)
     - 29.9 ps
     - 29.9 ps
     - 40.4 ps
   * - threshold loop at 833 ps (own check)
     - +260.7 ps
     - +260.7 ps
     - +265.7 ps
   * - IR drop, 833 / 941 ps (at most 2%)
     - 1.44 / 1.36%
     - 1.44 / 1.36%
     - 1.42 / 1.34%
   * - SLVT share (at most 32%)
     - 1.7%
     - 1.7%
     - 2.1%
   * - throughput
     - 4.86, peak 8
     - 4.86, peak 8
     - 4.86 (32,722 postings in 6,734 cycles), peak 8
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - abstract against 1.3 (own check)
     -
     - equal to 1.2
     - equal on size, 436 pins and 476 pin shapes

Cells by cause on r25
---------------------

From ``make report-cells`` on r25 (the routed hold step not in the final block). The synthesized netlist of the gated RTL
has 1,202 cells fewer than r22's.

.. list-table::
   :header-rows: 1

   * - cause
     - stage
     - cells
     - area um2
   * - synthesized netlist
     - synthesis
     - 58,867
     - 7,090.9
   * - scan flops swapped in (area only)
     - floorplan
     - 0
     - +568.5
   * - synthesis buffers removed, by name
     - placement
     - -3,611
     - -280.1
   * - spare groups
     - placement
     - +1,260
     - +150.9
   * - repair in global placement
     - placement
     - +943
     - +192.0
   * - port buffers and repair
     - placement
     - +667
     - +95.3
   * - clock tree and gate balance buffers
     - tree
     - +1,946
     - +336.9
   * - hold cells on functional paths
     - tree
     - +2,122
     - +215.9
   * - hold cells on shift paths
     - tree
     - +598
     - +61.0
   * - design and timing repair, sizes
     - global route
     - +39
     - +5.1
   * - hold cells on functional and shift paths
     - global route
     - +168
     - +15.4
   * - final block
     -
     - 62,999
     - 8,451.9

Not run or not finished
-----------------------

- The metal-only rehearsal on r25 was stopped during its route to free the machine for sign-off, so it gave no result.
- ``make views-arcs`` was not run on r25.
- The hold loss of r25 was measured with the sequential view copies of r24's sign-off run, which are the same files.
