r18: release 1.1
================

A clean clone of commit 1914b7d ran ``make final views NUM_THREADS=8`` in its own folder, ``build/`` linked to an empty
cache folder, and built the layout and the views from synthesis. The checkout was then moved to b606370, which adds only
the committed views (from run a3) and documents, and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran there. It
rebuilt the views, nothing of the layout, judged both grades with ``--record`` and ran the own checks. Its synthesis,
tree and global-route databases equal a3's byte for byte, and so do its views. Then ``signoff run --release`` ran for each
grade on the same build.

Verdicts::

    make signoff:
    SIGNOFF PASS tkm: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS tkm_1200: 30 passed; not applicable: frozen, antenna, levels, record
    FAIL rtl: control outputs unknown or access failed, log in build/checks/xcheck/rtl/simulation.log

    signoff run --release:
    SIGNOFF PASS tkm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tkm_1200: 31 passed; not applicable: frozen, antenna, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tkm`` (941 ps)
     - ``tkm_1200`` (833 ps)
   * - setup at SS, TT, FF
     - +113.9, +232.6, +275.0 ps
     - +5.9, +124.6, +167.0 ps
   * - hold at FF, TT, SS (both modes)
     - +3.7, +13.6, +27.1 ps
     - +3.7, +13.6, +27.1 ps
   * - port registers from the register mean
     - 41.0 ps (limit 47.05)
     - 41.0 ps (limit 41.65)
   * - power at TT on the workload, leakage
     - 69.3 mW, 1.12 mW
     - 75.0 mW, 1.12 mW
   * - static IR drop
     - 1.35% (9.5 mV)
     - 1.44% (10.1 mV)
   * - sustained throughput
     - 4.86 postings a cycle
     - 4.86 postings a cycle

Both grades: 63,887 placed cells, 8,357.5 um2 of cell area, clock skew 98.2 ps and latency 297.3 ps at SS (signoff's
figures), 0 router and DRC violations, mutants 28 of 30 and 19 of 20, coverage 100% of lines and branches, the five views
of each grade equal to the committed ones, both planted faults caught. The routed hold step inserted 11 delay cells::

    HOLD: 11 endpoints below 6.0 ps at ff before, 20 after, 11 cells inserted (BUFx2 11), 0 removed again,
    hold WNS -1.6 -> 3.7 ps at ff, setup WNS 10.7 -> 5.9 ps at ss, 0 router violations, run time 1381 s

Own checks
----------

- Scan shift through every chain: 8 of 8 chains passed, 7,798 scan flops.
- Targets that signoff does not measure: passed. Utilization at the floorplan 54.27%, SLVT 1.6%, threshold loop +285.6 ps
  at 833 ps (151 cells from the register to itself in 14.6 x 6.5 um), register insertion and skew 317.0 and 104.9 ps at
  SS, 192.4 and 68.2 ps at FF.
- Result slice bench (``make check-slice``): passed, 5,000 packets, 1,866 aborts with a tail beat.
- Four-state reset simulation: failed, RTL and synthesized netlist.

``make signoff`` stops its own checks at the first failure, so the netlist half of the four-state check, the targets and
the slice bench were run by hand on the same build after it, with the same commands.

The four-state simulation reads ``res_last`` unknown on every sample after reset while ``res_valid`` is 0::

    rtl: XCHECK unknown at 60.224 ns (after release, core_clk): post_ready 00000000 res_valid 0 res_last x apb_pready 0 apb_pslverr 0
    rtl: XCHECK FAIL 291 unknown control samples, 0 access errors
    netlist: XCHECK FAIL 291 unknown control samples, 0 access errors

The result slice loads its output register whenever it is free, so ``res_last`` takes ``skid_last`` or the sorter's
``beat_last`` on every such cycle, and ``beat_last`` has no reset. The value is not used while ``res_valid`` is 0, but
the check holds every control output known after reset, as the specification asks. The fix is to load ``res_last``
only with a beat, which changes the netlist and needs the layout built again. ``make signoff`` therefore exited with an
error, the miss stands in ``signoff/pending``, and release 1.1 was not tagged. The slice had passed the locked bench, its
own bench, coverage and mutants before it was taken into the design; the four-state check was not run on it then.

Not run: gate-level simulation with delays, and timing of the block inside a top.

