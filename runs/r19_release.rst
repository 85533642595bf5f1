r19: release 1.1
================

Two clean clones ran ``make final views NUM_THREADS=8`` side by side, each in its own folder with ``build/`` linked to an
empty cache folder, from synthesis:

- commit 6488000, the result slice's ``res_last`` fix on the flow of r18;
- commit e9c89a5, which adds the scan chain ends of ``core_clk`` to the port registers of the tree balance, its routing
  correction and the routed window check (641 registers, as signoff counts them).

Both reached the routed hold step with the same results up to global route (setup -5.3 ps at SS, hold +10.0 ps at FF,
no overflow on any layer). The first stopped in the hold step: its new route left one router violation, an M2 spacing
between ``g_bank[2].u_bank._645_`` and the keep-out's blockage edge at x 31.199 to 31.212 um. The second finished the
hold step with no router violation, but the new route took setup at SS from +12.9 to -3.3 ps::

    HOLD: 4 endpoints below 6.0 ps at ff before, 0 after, 4 cells inserted (BUFx2 4), 0 removed again,
    hold WNS 3.4 -> 6.7 ps at ff, setup WNS 12.9 -> -3.3 ps at ss, 0 router violations, run time 1240 s

The worst path after the hold step ran in the sorter, from ``u_sorter.candidate_score[21]`` to
``u_sorter.entry_doc[347]``, with 183 ps on one wire from a 30-load buffer. Commit e2e8fac adds a stage after the hold
step (``hold_eco``) that runs the ECO's in-place SLVT swaps once more on the hold block with its new extraction, with
hold at FF kept at the hold step's 6 ps margin. The second clone moved to e2e8fac and ran the same command. The ECO
stage ran again, since its script changed, and wrote the same database, so the hold step was not redone::

    ECO: round 1, 23 endpoints below 10 ps, 46 swaps kept, 0 undone for hold, setup WNS 10.6 ps TNS 0.0 ps at ss,
    hold WNS 6.7 ps TNS 0.0 ps at ff, SLVT 1.72%

Fill, GDS and the views followed. The views were copied into ``views/`` (commit 49d6b9c), the checkout moved to
2baa8ed, which adds only those views and documents, and ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran there.
It rebuilt the views, nothing of the layout, judged both grades with ``--record`` and ran the own checks. Then
``signoff run --release`` ran for each grade on the same build, each with its own ``--out``.

Verdicts::

    make signoff:
    SIGNOFF PASS tkm: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS tkm_1200: 30 passed; not applicable: frozen, antenna, levels, record

    signoff run --release:
    SIGNOFF PASS tkm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tkm_1200: 31 passed; not applicable: frozen, antenna, levels

Stages on the signed block
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (833 ps)
     - hold WNS at FF
     - cells, SLVT
   * - placement with the SLVT pass
     - +21.3 ps
     - not measured
     - 56,906, 1.8%
   * - global route
     - -5.3 ps
     - +10.0 ps
     - 63,940, 1.6%
   * - detailed route
     - -11.0 ps
     - +3.4 ps
     - 63,940, 1.6%
   * - ECO, 2 rounds, 34 swaps
     - +12.9 ps
     - +3.4 ps
     - 63,940, 1.6%
   * - routed hold step, 4 cells
     - -3.3 ps
     - +6.7 ps
     - 63,944, 1.6%
   * - ECO after the hold step, 46 swaps
     - +10.6 ps
     - +6.7 ps
     - 63,944, 1.7%

The routed window of the 641 port registers before the ECO: -9.1 to +30.9 ps at SS, -7.8 to +23.2 ps at TT and -6.8 to
+18.3 ps at FF from the register mean, the latest ``u_ingress.lane_last[5]``. The first clone, with 629 registers in
the balance, had -9.9 to +31.4 ps at SS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``tkm`` (941 ps)
     - ``tkm_1200`` (833 ps)
   * - setup at SS, TT, FF
     - +118.6, +225.7, +272.0 ps
     - +10.6, +117.7, +164.0 ps
   * - hold at FF, TT, SS (both modes)
     - +6.7, +13.6, +23.5 ps
     - +6.7, +13.6, +23.5 ps
   * - shift mode setup at SS
     - +392.9 ps
     - +284.9 ps
   * - port registers from the register mean (641)
     - 31.7 ps at SS (limit 47.05)
     - 31.7 ps at SS (limit 41.65)
   * - power at TT on the workload, leakage
     - 69.3 mW, 1.13 mW
     - 74.9 mW, 1.13 mW
   * - static IR drop
     - 1.36% (9.5 mV)
     - 1.44% (10.1 mV)
   * - sustained throughput
     - 4.86 postings a cycle
     - 4.86 postings a cycle

Both grades: 63,944 placed cells, 8,364.6 um2 of cell area, clock skew 84.0 ps and latency 296.1 ps at SS (signoff's
figures), 0 router and DRC violations, no overflow at global route, mutants 28 of 30 and 18 of 20, coverage 100% of
lines and branches, the five views of each grade equal to the committed ones, both planted faults caught.

Own checks
----------

All passed on the signed build, run by ``make signoff``:

- Scan shift through every chain: 8 of 8 chains, 7,798 scan flops (seven ``core_clk`` chains of 1,102 or 1,103 flops,
  one ``apb_clk`` chain of 81).
- Four-state reset simulation: passed in the RTL and in the synthesized netlist; both resets held for 6 ``apb_clk``
  cycles, 40 ``core_clk`` cycles observed after release, no unknown control output.
- Targets that signoff does not measure: utilization at the floorplan 54.27%, SLVT 1.7%, threshold loop +284.0 ps at
  833 ps (153 cells from the register to itself in 14.1 x 7.3 um), register insertion and skew 315.8 and 89.9 ps at SS,
  190.7 and 58.8 ps at FF.
- Result slice bench (``make check-slice``): passed, 5,000 packets, 1,866 aborts with a tail beat (841 from the skid
  register), 155 aborts with a beat at the slice input only.

``make views-arcs`` ran on the same build after it, and its table is in ``doc/integration.rst``.

Mutants
-------

Signoff drew 30 mutants in all modules and 20 in control logic, as in r18, and 4 survived::

    survivor 2 (all): rtl/tkm_sorter.sv:72: ... reset_n inverted in '~reset_n', in the logic of u_sorter.array_enable
    survivor 9 (all): rtl/tkm_clock_gate.sv:9: ... test_enable stuck at 0 at pin SE of u_sorter.u_array_gate.u_icg
    survivor 105 (control): rtl/tkm_sram_2p.sv:27: g_bank[7].u_bank.u_sram.write_enable stuck at 1 in
        'write_enable | ~reset_n', in the logic of g_bank[7].u_bank.u_sram.u_write_gate.enable
    survivor 110 (control): rtl/tkm_xbar.sv:121: u_xbar.bank_request[4] stuck at 1 as the condition of
        'if (bank_request[b]) begin', in the logic of u_xbar.bank_product

Survivors 2, 9 and 105 are those of release 1.0 (``f02_bench_random_start.rst``). Survivor 110 is new; in r18 control
was 19 of 20. The RTL of r19 differs from r18's only in the result slice's ``res_last``. With the mutant, bank 4's
registers in the crossbar (half, word, slot, product, stamp and wait) load every cycle instead of only with a request.
``bank_valid`` still follows ``bank_request``. By reading ``rtl/tkm_xbar.sv`` and ``rtl/tkm_bank.sv``: the half tags in
flight read ``bank_half`` only under ``bank_valid``; the bank's transport registers load these values every cycle
without an enable; and the bank uses them only under the valid flags that travel beside them (the SRAM access, the
forward compare, which is ANDed with ``read_valid``, and the write). So the mutant changes no port in any cycle, and no
test can tell it from the design if that reading holds. No proof was run; it counts as a survivor.

Not run: gate-level simulation with delays, and timing of the block inside a top.
