r26: second abort, saturation bound and the whole threshold loop, release 1.5
=============================================================================

Release 1.5 is the 1.4 design with two RTL faults mended, laid out anew with the flow of 1.4. The run started from a
clean clone at 877b3ac with an empty build folder, 8 threads for every flow stage, and was finished from the block after
the routed hold step in a copy of its build (the same databases, the hold step and its ECO added) at 4372025.

Faults and mends
----------------

A second ABORT while lanes discard ended the query. In ``tkm_ingress`` a lane's next discard state on ``query_abort``
was ``active & ~last_taken``, and a lane that already discards has ``active`` at 0, so the second abort cleared its
discard, DISCARDING fell and the aligner's ``abort_end`` ended the query with the rest of each list still on offer. The
next START took those postings as its own. A discarding lane now keeps its discard, ``(active | discard) & ~last_taken``.
The aligner, sorter and result slice were read for the same assumption of one abort: a second ``query_abort`` flushes
what the first already emptied, leaves the counters alone, and meets a slice whose last beat is already marked, so
they are unchanged.

SATURATED stayed 0 for a score of exactly 2^24 - 1, since ``tkm_bank`` set ``saturated`` from the carry of the 25-bit
sum (``sum[24]``), which is 1 only above 2^24 - 1. It now compares the sum with 2^24 - 1, at or above.

``tests/tkm_query_tb.sv`` drives the whole unit through both cases (``make check-query``, in ``make ci`` and
``make checks``, and an extra bench of the sign-off runs). The planted faults that restore the old lines fail it::

    BENCH FAIL post_ready[0] fell while the lane discards, 66 of 200 postings sent (test second_abort, 677.820 ns)
    BENCH FAIL query ends with STATUS 10000002, expected 10000202 (test saturate_exact, 797.611 ns)

The locked bench passes with the same throughput, 32,722 postings in 6,734 cycles.

The threshold loop
------------------

The placement report and ``scripts/targets.py`` timed the loop from the threshold register to its own D pins, so the
+265.7 ps of r25 was the local ring. The select output also loads prune's four threshold copies at the mouths of the
bank-pair channels, and a candidate inserted in cycle n prunes through them in cycle n+1. The report now times every
path from the threshold, candidate and entry ``SORT_DEPTH-2`` registers to the D pins of the register and of the four
copies, and boxes every cell on them. At placement on r26 (SS, 833 ps, estimated wires)::

    threshold loop slack 73.5 ps
    threshold loop cone 548 cells in box 75.5 35.6 156.4 74.0 um
    threshold register to itself 153 cells in box 107.8 53.5 116.2 62.9 um
    u_sorter.threshold            155.7 ps  u_sorter.candidate_score[15]$_SDFF_PP0_/QN
    u_prune.threshold_copy0        73.5 ps  u_sorter.candidate_score[16]$_SDFF_PP0_/QN
    u_prune.threshold_copy1        73.6 ps  u_sorter.candidate_score[16]$_SDFF_PP0_/QN
    u_prune.threshold_copy2        77.5 ps  u_sorter.candidate_score[16]$_SDFF_PP0_/QN
    u_prune.threshold_copy3        79.4 ps  u_sorter.candidate_score[16]$_SDFF_PP0_/QN

The copies are the far end of the loop, 80 ps closer to the limit than the ring. On the final block, extracted,
``make check-targets`` reads::

    threshold_loop_slack_ss_ps 86.3 0 PASS
    threshold_loop_cone_cells 569 report INFO
    threshold_loop_cone_size_um 80.9x38.4 report INFO
    threshold_loop_ring_cells 153 report INFO
    threshold_loop_ring_size_um 8.5x9.4 report INFO

The loop meets 833 ps in one cycle with 86.3 ps to spare. Its box spans the sorter and the four channel mouths, while
the ring from the register back to itself stays within 8.5 x 9.4 um.

The layout
----------

The flow's own summaries at SS (setup, 833 ps) and FF (hold), functional mode:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - cells
   * - placement
     - +20.8 ps
     - not timed
     - 58,105
   * - tree, before repair
     - -129.1 ps
     - -51.3 ps
     - 60,073
   * - tree
     - -6.1 ps
     - +13.2 ps
     - 62,765
   * - global route
     - -22.7 ps
     - +15.0 ps
     - 62,955
   * - detailed route, extracted
     - -37.6 ps
     - +8.1 ps
     - 62,955
   * - routed ECO, 292 cells to SLVT in place
     - +11.2 ps
     - +8.1 ps
     - 62,955
   * - routed hold step and its ECO
     - +11.2 ps
     - +11.1 ps
     - 62,962

Detailed routing ended with 0 violations in 1,361 s. The routed ECO left the port window at SS at 25.3 ps::

    ECO: round 1, 146 endpoints below 10 ps, 292 swaps kept, 0 undone for hold, setup WNS 11.2 ps TNS 0.0 ps at ss,
    hold WNS 8.1 ps TNS 0.0 ps at ff, SLVT 1.91%
    port window at ss: 642 port registers -8.4 to +25.3 ps from the register mean of 358.4 ps, worst
    u_ingress.skid_data[3]$_DFFE_PP_/CLK, limit 41.65 ps, aim 25 ps

The routed hold step then put a ``BUFx2`` on each of the 7 endpoints below 11 ps at FF and routed their nets clean in
its first attempt, where on r25 it had left 18 router violations in three::

    HOLD: 7 endpoints below 11.0 ps at ff before, 0 after, 7 cells inserted (BUFx2 7), 0 removed again, hold WNS 8.1 ->
    11.1 ps at ff, setup WNS 11.2 -> 11.2 ps at ss, 0 router violations after 1 route attempts, run time 675 s

So 1.5 is finished from that block (``FINAL_FROM`` hold_eco, the default again). The flow took 82 minutes of stage
time from synthesis to the final GDS, the hold step 11 of them.

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran at 052b722, with the views of r26 committed,
in the clone of the run::

    SIGNOFF PASS tkm: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS tkm_1200: 30 passed; not applicable: frozen, antenna, levels, record

The own checks that follow passed (scan shift through 8 chains and 7,799 flops, four-state reset on the RTL and the
synthesized netlist, targets, the slice bench, ``make check-query``, the crossbar mutant proof) up to
``make check-abstract-1.3``, which stopped because the clone had no tag ``v1.3``. With the tags fetched it passed::

    PASS abstract: MACRO tkm SIZE 178.416 BY 120.96, 436 pins and 476 pin shapes match build/flow/views/tkm_1.3.lef

With the recorded figures committed (e3af6a9), ``signoff run --release`` of both on the same build::

    SIGNOFF PASS tkm: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS tkm_1200: 31 passed; not applicable: frozen, antenna, levels

Before and after
----------------

Figures of signoff unless marked. Both runs at 833 ps unless a row names 941 ps.

.. list-table::
   :header-rows: 1

   * - target
     - r25 (1.4)
     - r26 (1.5)
   * - setup at SS, 833 / 941 ps
     - +10.5 / +118.5 ps
     - +11.2 / +119.2 ps
   * - hold at FF, TT, SS, both modes (at least 0, aim +10 ps)
     - +2.2, +12.6, +33.0 ps
     - +12.1, +18.0, +25.1 ps
   * - shift-mode setup at SS
     - +309.7 ps
     - +310.4 ps
   * - port registers from the mean at SS (at most 41.65 ps)
     - 40.4 ps
     - 25.3 ps
   * - register skew and insertion at SS
     - 70.8, 367.7 ps
     - 49.8, 358.4 ps
   * - threshold loop (own check)
     - +265.7 ps, to the register alone
     - +86.3 ps, to the register and its four copies
   * - logic power at TT, 833 / 941 ps (at most 25.64 / 22.91 mW)
     - 20.73 / 18.57 mW
     - 20.88 / 18.71 mW
   * - IR drop, 833 / 941 ps (at most 2%)
     - 1.42 / 1.34%
     - 1.42 / 1.34%
   * - synthesized cells
     - 58,867
     - 58,950
   * - cells added after placement (``make report-cells``, at most 7,408)
     - 4,873
     - 4,857
   * - final cells, cell area
     - 62,999, 8,451.9 um2
     - 62,962, 8,355.5 um2
   * - hold cells
     - 2,888
     - 2,831
   * - SLVT share (at most 32%)
     - 2.1%
     - 1.9%
   * - routed hold step
     - 18 router violations in 3 attempts, not used
     - 7 cells, 0 violations in 1 attempt, used
   * - throughput
     - 4.86, peak 8
     - 4.86 (32,722 postings in 6,734 cycles), peak 8
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The two mends cost 83 synthesized cells. Logic power rose by 0.15 mW at 833 ps, within the target.

Not run
-------

- The metal-only rehearsal (``make eco-rehearsal``) and ``make views-arcs`` were not run on r26 before the release.
  Both ran later on the same build (see below).
- Gate-level simulation with delays and timing of the block inside a top were not run. Figures that involve the SRAMs
  rest on its typical-only model and are estimates.

Runs on the r26 build after the release
---------------------------------------

``make views-arcs`` and ``make eco-rehearsal NUM_THREADS=4`` ran side by side on the release build at 14c902a. The arc
table went into ``doc/integration.rst``. Both grades give the same figures to 0.1 ps, and the models equal the block
without driving cells or derates on the setup and hold arcs, as on r22::

    | ss | post_data[0] | setup | -93.1 | -85.3 | -63.7 | -93.1 | -29.4 |
    | ss | post_data[0] | hold | 188.3 | 239.6 | 214.4 | 188.3 | -26.1 |
    | ss | post_ready[0] | clock-to-output max | 614.2 | 667.8 | 638.7 | 608.3 | -24.5 |
    | ff | post_ready[0] | clock-to-output min | 367.1 | 289.2 | 279.4 | 294.1 | +87.7 |

Against r22 the setup arcs are 10 to 39 ps more negative and the hold and clock-to-output arcs 5 to 65 ps longer, as the
register insertion is deeper.

The rehearsal rewired one spare buffer on a copy of the final block and routed it at the first attempt::

    ECO: chosen spare spare_8_3_buf0 at 126.549 53.055 um, buffer place4955 (BUFx3_ASAP7_75t_L), 0.27 um apart
    ECO: loads moved 11 of 22: u_sorter._24133_/B u_sorter._24146_/B ...
    ECO: route attempts 1, router violations 0, antenna nets 0
    ECO: cells moved 0, cells added 0
    ECO: setup WNS 11.2 -> 11.2 ps, TNS 0.0 -> 0.0 ps at ss
    ECO: hold WNS 11.1 -> 11.1 ps, TNS 0.0 -> 0.0 ps at ff
    ECO: worst setup through the buffer 66.5 -> 89.9 ps, through the spare 86.3 ps at ss

The detailed router needed four iterations (6, 1, 1 and 0 violations) inside that one attempt, so the script's retry did
not fire. The rehearsal's sign-off run (``signoff/tkm_1200_rehearsal.toml``, groups logic, timing, layout and decks)
passed all 22 checks, antenna not applicable, with setup +11.2 ps and hold +12.1 ps, and ended SIGNOFF PARTIAL as the
other groups were left out. The ECO block is not released.

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6`` then ran at ebe0a2a on the same build, after the directed bench gained the
APB reset cases and the locked bench its random-state probe. It rebuilt the views from the unchanged final block and
gave SIGNOFF PASS for ``tkm`` and ``tkm_1200`` (31 checks each, the record check among them), with 7 of 7 planted faults
caught and mutants at 28 of 30 and 19 of 20 as before. Every own check passed, ``make check-abstract-1.3`` included.


Rebuild from a clean checkout (run r27)
---------------------------------------

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=6`` ran on a fresh clone of cf9c88f without tags, with an empty build
folder, on a new machine: the whole flow from synthesis to the views, both sign-off runs and the own checks. The
layout is ``r27_final.png``. It equals r26 through global routing in every figure that the flow prints, and differs
from the detailed route on:

.. list-table::
   :header-rows: 1

   * - stage
     - r26
     - r27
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
     - 7 buffers, hold +8.1 -> +11.1 ps
     - 13 buffers, hold +8.2 -> +11.1 ps
   * - final cells
     - 62,962
     - 62,968
   * - signoff setup at 833 / 941 ps, hold at FF
     - +11.2 / +119.2 / +12.1 ps
     - +10.5 / +118.5 / +11.1 ps
   * - wire length, power at 941 ps
     - 352,058 um, 63.33 mW
     - 352,098 um, 63.33 mW
   * - threshold loop at 833 ps
     - +86.3 ps
     - +84.4 ps

Both sign-off runs failed only ``rebuilt``, which compares the committed views of r26 with the ones just built::

    FAIL  rebuilt      0 of 5 items passed, 0 s
            fail views/tkm.lef: differs from build/views/tkm.lef
            fail views/tkm_ss.lib: 414 entries differ from build/views/tkm_ss.lib: tkm/core_clk/capacitance (12.4629 against 12.0097), ...
            fail views/tkm_ff.lib: 293 entries differ from build/views/tkm_ff.lib: ...
            fail views/tkm_func.sdc: differs from build/views/tkm_func.sdc
            fail views/tkm_shift.sdc: differs from build/views/tkm_shift.sdc
    SIGNOFF FAIL tkm (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
    SIGNOFF FAIL tkm_1200 (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The faults (7 of 7) and the record passed in both, and every own check passed, ``make check-abstract-1.3`` with its
reference from ``tests/cases`` among them. The abstract's pins and pin shapes equal r26's; its obstructions, the
models' pin capacitances and arcs, and the reference registers of the mode constraints differ.

To find the cause, single stages ran a second time on the same machine from r27's own inputs, each with the flow's
thread count (8), and their databases were compared by checksum:

.. list-table::
   :header-rows: 1

   * - stage
     - second run
   * - global placement (``flow/place_global.tcl``)
     - equal
   * - tree build (``flow/cts.tcl``)
     - equal
   * - global route and repair (``flow/grt.tcl``)
     - differs: 21,909 cells mirrored against 21,910, every other line of the log equal
   * - the same, with ``optimize_mirroring`` left out, run twice
     - equal to each other; setup -40.5 ps at global route against -22.7 ps with it
   * - detailed route and extraction (``flow/route.tcl``)
     - equal (SPEF equal but for its date line)
   * - routed ECO (``flow/eco.tcl``)
     - equal
   * - routed hold step (``flow/hold.tcl``)
     - equal

``optimize_mirroring`` runs in ``flow/place_opt.tcl`` (twice), ``flow/cts_repair.tcl`` and ``flow/grt.tcl``. In
OpenROAD's public source of that step (``src/dpl/src/OptMirror.cpp``, read there, not in the installed build), the net
boxes are gathered from a hash map keyed by the net's address and then sorted by wire length with an unstable sort,
and the cells are weighed in that order. Nets of equal wire length thus come in an order that follows memory
addresses, which this machine randomizes from run to run (``randomize_va_space`` 2). The place and tree-repair stages,
which call the step too, were not run twice. Two flows on two machines were not compared stage by stage, since r26's
databases are not kept.
