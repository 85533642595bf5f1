r03: first clock tree, routing and GDS
======================================

Commit 17f9818 RTL (the next-window pick and skid enable shortened), ``make final NUM_THREADS=8``: synthesis to placement as
in r02, then the clock tree with the SRAM clock pins on the register tree, timing repair with SS and FF loaded, global
route, detailed route, fill and GDS. No ECO round was applied to this database.

.. image:: r03_final.png
   :width: 640

Figures from the flow's own reports (``build/flow/reports/*_summary.txt``), SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - buffers
     - SLVT
   * - clock tree, before repair
     - -73.9
     - -758.3
     - -42.2
     - 57,737
     - 3,909
     - 0.2%
   * - clock tree, after repair (1,949 hold buffers)
     - +4.3
     - 0
     - +9.4
     - 59,685
     - 5,857
     - 0.2%
   * - global route, before repair
     - -43.7
     - -5,946.5
     - -7.8
     - 59,685
     - 5,857
     - 0.2%
   * - global route, after repair (223 hold buffers)
     - +0.4
     - 0
     - +10.0
     - 59,908
     - 6,080
     - 0.2%
   * - detailed route, extracted
     - -1.2
     - -5.2
     - +0.2
     - 59,908
     - 6,080
     - 0.2%

- Global route: no overflow on any layer. M2 is the fullest at 46.7% of its resource, M7 carries 1.1%.
- Detailed route: 6 iterations, from 19,817 violations after the first pass to 0, in 52 minutes on 8 threads. Antenna check:
  0 net and 0 pin violations.
- Threshold loop after routing: +385.7 ps.
- Clock tree (own report on the tree database): ``core_clk`` insertion 308 ps and skew 67 ps at the registers at SS, 302 ps
  and 13 ps at the macro clock pins. ``apb_clk`` insertion 83 ps, skew 2.5 ps.

Before the next-window and skid changes (r02's RTL), the same flow read -51.2 ps at the clock tree and -21 ps at global
route after repair, with ``u_aligner.next_window`` and ``u_ingress.skid_data`` as the worst endpoints. With the changes the
repaired tree and global route met setup.

The last 1.2 ps of setup at SS are left to the scripted ECO round on the routed database. The whole sign-off run on this
database is in ``r04_signoff.rst``.
