# tkm: sparse vector top-k merge unit

`tkm` scores one learned-sparse query against up to eight sorted posting lists and returns the best `SORT_DEPTH` (24)
documents in score order. Postings are weighted, routed through an 8x8 crossbar into eight SRAM score banks, swept window by
window, pruned against a one-cycle threshold loop and insertion-sorted. It is hardened flat on ASAP7 with eight
`fakeregfile_128x64` two-port SRAMs, in a block of 178.416 x 120.960 um, and one layout serves two speed grades: `tkm` with
`core_clk` at 1.0625 GHz (941 ps) and `tkm_1200` at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C.

![layout of release 1.5, run r28](runs/r28_final.png)

The routed layout of release 1.5 (run r28). The unit picture is `runs/r28_units.png`, and the `core_clk` tree, drawn
from each tree driver to its loads by level with the clock gates in cyan, is `runs/r28_clock_tree.png`.

**Status: Release 1.5 is signed off at both grades by `make signoff NUM_THREADS=8 SIGNOFF_JOBS=6` on a fresh clone of
00fbac8 without tags and with an empty build folder (run r29): SIGNOFF PASS for `tkm` and `tkm_1200` (31 checks each,
`rebuilt` and the record among them), with every own check passed. Its layout is that of run r28, which the flow now
reproduces, since its mirroring step follows the database's order.** Release 1.4 (tag v1.4 at 36abc20, run r25) stays
buildable from that commit, as do 1.3, 1.2, 1.1 and 1.0 from 48167b8, d4764b5, 7ad5842 and 8ac13df (tags v1.3, v1.2,
v1.1 and v1.0), and their sign-off stands in their run records. A tag before 1.4 no longer passes the lock check, since
its `tb/` holds an older bench. A rebuild of the first layout of 1.5 (run r26, tag v1.5 at 14c902a) did not reproduce
it (run r27), since the flow then mirrored cells in an order that followed memory addresses. The figures below come from
r28 at 287164b and its sign-off at 00fbac8 unless a row names another run or commit, and r29 gave the same figures. The
before-and-after table against r26 is in `runs/r28_r29_rebuild.rst`.

## Targets and results of release 1.5, `tkm_1200` (833 ps)

| target | limit | measured | run |
|---|---|---|---|
| logic power on the workload at TT | at most 25.64 mW (1.3 less 10%) | 20.88 mW (1.3: 28.49 mW); the SRAMs 47.32 mW besides (estimate, typical-only model), 68.20 mW in all | r28 |
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0, aim +10 ps | +10.5 ps | r28 |
| setup at TT and FF | reported | +111.4 ps (TT), +154.8 ps (FF) | r28 |
| hold at FF, TT and SS, both modes | slack >= 0, aim +10 ps | +11.1 ps (FF), +17.5 ps (TT), +24.1 ps (SS) | r28 |
| `shift` mode at 10 ns | slack >= 0 | setup +310.5 ps, hold +11.1 ps | r28 |
| port registers from the register mean, `core_clk` | <= 41.65 ps | 25.8 ps (SS), 19.7 ps (TT), 16.9 ps (FF), 642 registers | r28 |
| threshold loop, one cycle, no exception, from the threshold, candidate and entry `SORT_DEPTH-2` registers to the threshold register and its four copies | slack >= 0, slack and box reported | +84.4 ps, 569 cells in a box of 80.9 x 38.4 um | r28 (own check) |
| sustained and peak throughput | >= 4.0 and 8 postings a cycle | 4.86 (32,722 in 6,734 cycles), 8 | r28 |
| static IR drop per rail, 2 mW per SRAM | <= 2% | 1.42% (9.9 mV) | r28 |

## Targets and results of release 1.5, `tkm` (941 ps)

| target | limit | measured | run |
|---|---|---|---|
| logic power on the workload at TT | at most 22.91 mW (1.3 less 10%) | 18.71 mW (1.3: 25.46 mW); the SRAMs 44.62 mW besides (estimate), 63.33 mW in all | r28 |
| `core_clk` setup at SS | slack >= 0 | +118.5 ps | r28 |
| setup at TT and FF | reported | +219.4 ps (TT), +262.8 ps (FF) | r28 |
| hold at FF, TT and SS, both modes | slack >= 0, aim +10 ps | +11.1 ps (FF), +17.5 ps (TT), +24.1 ps (SS) | r28 |
| `shift` mode at 10 ns | slack >= 0 | setup +418.5 ps, hold +11.1 ps | r28 |
| port registers from the register mean | <= 47.05 ps | 25.8 ps (SS) | r28 |
| static IR drop per rail | <= 2% | 1.34% (9.4 mV) | r28 |

## Targets of the recovery and of the layout, both grades

| target | limit | measured | run |
|---|---|---|---|
| cells added after the placement stage | at most 7,408 (r22's 11,113 less a third) | 4,863 (58,105 placed, 62,968 final) | r28 (`make report-cells`) |
| final cells and cell area | beside r22's 69,280 and 8,814.8 um2 | 62,968 and 8,356.0 um2, 1,260 of the cells spares | r28 |
| hold cells | reported | 2,837 (r22: 9,137) | r28 |
| register skew and insertion at SS, signoff | beside r22's 90.5 and 301.7 ps | 50.4 and 358.2 ps (the bank clock gates add insertion) | r28 |
| die area | 21,581.1 to 21,581.3 um2 | 21,581.2 um2 (178.416 x 120.960 um) | r28 |
| abstract against 1.3's | size, pins and pin shapes equal | equal, 436 pins and 476 pin shapes | r28 (`make check-abstract-1.3`) |
| spare cells | 90 groups of 14, every logic cell within about 11 um | 90 groups, 1,260 cells, all free, fixed and do-not-touch | r28 (own check) |
| monitor keep-out, layers | free on every layer, M1 to M7 | free, nothing above M7 | r28 |
| SLVT share | <= 32% | 1.9% | r28 (own check) |
| slew, capacitance, fanout, DRC, LVS, routing, grid | clean | clean, 0 DRC (antennas not judged: the kit has no antenna rules) | r28 |
| equivalence, bench on RTL and netlists, coverage, mutants | signoff's bars | pass; 100% lines and branches; 28 of 30 and 19 of 20 mutants | r28 |
| abort and saturation cases, planted faults | each case passes, each fault is caught | pass (`make check-query`); 7 of 7 faults caught, among them the two old lines | r28 |
| APB access time, also after APB resets of every kind, both periods | six cycles; after a reset the bounds of `doc/interface.rst` | six; after a reset at most 8 / 7 / 6 cycles for an access starting 1 / 2 / 3 cycles after the pin rises, 144 cases a period (`make check-query`, test `apb_pulse`); both planted faults caught | RTL at 3af0857 (own check) |
| scan shift through every chain | all chains | 8 of 8, 7,799 flops | r28 (own check) |
| no unknown control output after reset (four-state) | none | none, in the RTL and the synthesized netlist | r28 (own check) |

There is one level, hardened flat, so flat timing is the level's own timing.

## Hand-off views

`make views` builds every view from a clean checkout into `build/views/`. Both grades share the layout, the abstract, the
netlist and the parasitics, and each has its own timing models and mode constraints:

| view | file | committed |
|---|---|---|
| layout | `tkm.gds` | no |
| abstract | `tkm.lef` | `views/tkm.lef` |
| netlist | `tkm.v` | no |
| parasitics | `tkm.spef` | no |
| timing models, SS and FF | `tkm_ss.lib`, `tkm_ff.lib` (941 ps), `tkm_1200_ss.lib`, `tkm_1200_ff.lib` (833 ps) | `views/` |
| mode constraints | `tkm_func.sdc`, `tkm_shift.sdc` (941 ps), `tkm_1200_func.sdc`, `tkm_1200_shift.sdc` (833 ps) | `views/` |

The committed views are those of 1.5 as run r28 laid it out, which a clean rebuild reproduces. The views of r26, 1.5's
first layout, are at 14c902a (tag v1.5). The views of 1.4 are on tag v1.4, and those of 1.3 (`views/tkm_eco1.lef`,
`views/tkm_eco1_*`, `views/tkm_1200_eco1_*`) and 1.2 on theirs. The 1.5 abstract equals 1.3's on size, pins and pin
shapes (`make check-abstract-1.3`, against the copy of 1.3's abstract in `tests/cases/tkm_1.3.lef`). Its port arcs
stand beside r22's, which 1.3 kept, in `doc/integration.rst` (`make views-arcs` on r28).

The committed views are generated (each names its generator in its first line) and are compared with the built ones in
every sign-off run of either grade. `make views-update` copies a new build into `views/`, and `make views-arcs` compares
the models' port arcs with the block's own timing at both grades. What each view was built from and what it leaves out is
in `doc/integration.rst`.

## RTL

The RTL of release 1.0 was frozen at commit 17f9818 (`SORT_DEPTH` 24) and stays buildable from the tag v1.0 (8ac13df). Release 1.1
changes one thing: a register slice on the result stream (`rtl/tkm_result_slice.sv`, commit 6dd8f97), because `res_ready`
into the drain enables missed 833 ps with every cell on its paths SLVT (runs g01 and a1). The locked bench passes
unchanged, with the same throughput. The lane stall chain met 833 ps by layout, so the registered stall that had been
written up for it was not made (`runs/a0_a1_layout_at_833.rst`). The frozen outline is a die of 178.416 x 120.960 um and a
core of 174.096 x 116.640 um. The monitor keep-out is reserved at x 31.223 to 75.827 um and y 40.320 to 80.640 um in block
coordinates. Release 1.2 blocks x 31.158 to 75.924 um and y 40.230 to 80.730 um, a site further out at west and east
than 1.1, so that a via on the nearest M3 track outside lands clear of the blockage (`doc/spec.rst`, Keep-out edge).
Release 1.2 changes no RTL. Release 1.3 changed the register file by a patch that make applied to a copy (tag v1.3).
On main that change is part of `rtl/tkm_regs.sv`, and `tb/` holds the 1.3 bench of the lock. Release 1.4 adds clock
gates for power: one for each sweep FIFO entry and each group of 16 valid flops in every bank, and one for prune's group
registers, 97 `tkm_clock_gate` in all, each with the reset in its enable, `test_mode` on its test pin and RTL assertions
on both (`doc/spec.rst`, Clock gates of 1.4). The locked bench passes unchanged with the same throughput. Release 1.5
mends two rules of `doc/interface.rst`: a discarding lane keeps discarding through a further ABORT
(`rtl/tkm_ingress.sv`), and the banks set SATURATED for a sum at or above 2^24 - 1 (`rtl/tkm_bank.sv`). The directed
bench `tests/tkm_query_tb.sv` covers both.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tkm` (function of release 1.3, clock gates of 1.4) |
| `tb/` | self-checking testbench `tkm_tb`, simulation models of the SRAM and two kit cells, benches of the own checks |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated stimulus and expected results in `cases/` (with the abstract of a planted fault and 1.3's abstract, the reference of `make check-abstract-1.3`), the result slice's own bench, the directed bench of the abort, saturation and APB reset cases, the probe of the locked bench's random states, planted faults in `faults/` |
| `constraints/` | SDC of the `func` and `shift` modes, with the `core_clk` period from `CORE_PERIOD_PS` |
| `flow/` | OpenROAD Tcl stages and OpenDB Python (floorplan, pins, scan, power grid, spare cells, placement, SLVT pass, clock tree with the gate balance and the leaf-ordered scan chains, routing, ECO, routed hold step, views, metal-only ECO rehearsal) |
| `scripts/` | own checks: floorplan, abstract, scan shift (with a mux flop), four-state reset, targets that signoff does not measure, clock report, port window, view arcs, path classes of a grade, spare finder, assignment and coverage, the crossbar mutant proof, the abstract comparison, power by group, cells by cause, hold loss by stage, the clock tree picture |
| `signoff/` | sign-off configurations of both grades (`tkm.toml`, `tkm_1200.toml`) on `tkm_common.toml`, of the ECO rehearsal (`tkm_1200_rehearsal.toml`), locked limits and feed points |
| `views/` | committed hand-off views (generated by `make views`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The installed EDA tools of this machine: OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The project's sign-off is the installed `signoff` command, which the
project needs; only its verdict SIGNOFF PASS counts as signed off.

## Commands

Test command (CI runs exactly this):

    make ci

It runs `signoff run signoff/tkm.toml --only lock,design,bench,mutants,coverage`, the lock and design checks of
`tkm_1200` with a check that `design_1200.json` matches its generator, the result slice's bench, the directed bench of
the abort, saturation and APB reset cases (`make check-query`), the probe of the locked bench's random states
(`make check-bench-random`), the crossbar mutant proof,
the flow through placement with the floorplan and spare coverage checks, and `signoff run --early` on the placed
database.

    make place          # synthesis, scan swap, floorplan, power grid, placement with the SLVT pass
    make final          # clock tree, routing, ECO, routed hold step, fill, GDS (FINAL_FROM=eco leaves the hold step out)
    make views          # hand-off views of both grades in build/views, with the abstract check
    make views-update   # copy the built views into views/
    make signoff        # sign-off of both grades, and every own check
    make eco-rehearsal  # metal-only ECO rehearsal on a copy of the final block, with its sign-off run
    make cases          # regenerate tests/cases from the model
    make report-power report-cells report-hold-loss   # measurements of a built block and its sign-off run
    make clock-picture  # picture of the core_clk tree of the final block
    make check-abstract-1.3   # the abstract against 1.3's, kept in tests/cases/tkm_1.3.lef

The flow closes at 833 ps (`CORE_PERIOD_PS` in `flow/flow.mk`). `build/` may be a link to a cache folder. Every stage saves
a database and is redone only when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Closed and open

Closed:

- Release 1.5 at both grades by `make signoff NUM_THREADS=8 SIGNOFF_JOBS=6` on a fresh clone of 00fbac8 with an empty
  build folder (run r29, `runs/r28_r29_rebuild.rst`): the flow rebuilt r28's layout, the built views equalled the
  committed ones (`rebuilt` passed at both grades), 7 of 7 planted faults were caught, the record passed and every own
  check passed.
- The flow's mirroring step (`flow/mirror.tcl`, after each legalisation of placement, tree repair and global route)
  weighs nets in database order with a stable sort, so its result follows the database alone. Two builds of 287164b
  side by side from empty build folders (run r28, `runs/r28_r29_rebuild.rst`) gave every stage database, netlist and
  committed view equal, the GDS equal as a layout and the SPEFs equal but for their date line.
- `make check-abstract-1.3` takes 1.3's abstract from `tests/cases/tkm_1.3.lef` (1.3's `views/tkm_eco1.lef` of
  commit 48167b8), so it needs nothing but the checkout and no tag. On a clone without tags it passed in runs r27 and r29
  (436 pins and 476 pin shapes equal).
- A second ABORT while lanes discard leaves them discarding until each accepts its `post_last`, and a score of exactly
  2^24 - 1 sets SATURATED. `make check-query` covers both and fails on each planted fault that restores the old line.
- The threshold loop is timed and boxed from the threshold, candidate and entry `SORT_DEPTH-2` registers to the
  threshold register and prune's four copies, in the placement report and in `make check-targets`: +84.4 ps at 833 ps
  on r28, extracted, against +155.7 ps to the register alone at placement.
- Hold at FF is +11.1 ps in both modes and meets the aim of +10 ps. The routed hold step routed its 13 cells clean at
  the first attempt on r28, so the release is finished from the block after it.
- After an APB reset pulse between two `apb_clk` edges that cut an access whose request had risen, the next access
  takes up to eight cycles when it starts in the first cycle after the pin rises and up to seven in the second, as
  `doc/interface.rst` states. `make check-query` (test `apb_pulse`) times 144 reset cases at each period against
  those bounds, and every other access of its bench against six cycles.
- The locked bench draws its gaps through a function with an `inout` argument, a pattern in which short probes of
  Verilator 5.046 had returned wrong values. `make check-bench-random` binds a probe into it that follows both random
  states: in the workload run the lane state moves 32,722 generator steps, as many as the postings sent, and the result
  state 7,796, with no change that is not a generator step. A copy of the bench whose state is passed in only fails it.
- The metal-only rehearsal (`make eco-rehearsal NUM_THREADS=4` on r28's final block at 287164b): spare
  `spare_8_3_buf0` takes 11 of the 22 loads of a `BUFx3`, 4 nets rerouted with 0 router violations at the first
  attempt, no cell moved or added, and the flow's worst slacks held (setup +10.5 -> +10.6 ps at SS, hold +11.1 ps at
  FF). Its sign-off run passed all 22 checks of the groups logic, timing, layout and decks, with setup +10.6 ps and
  hold +11.1 ps (SIGNOFF PARTIAL, since the other groups are left out).
- The port arcs of 1.5 (`make views-arcs` on r28's build at 287164b, both grades equal) stand beside r22's in
  `doc/integration.rst`. The setup arcs are 10.5 to 39.2 ps more negative and the hold and clock-to-output arcs 4.5 to
  65.9 ps longer than r22's, as the register insertion is deeper.
- The interface's end of a query, first cycle of a reset, access times around each reset, counters after an abort and
  the integration notes' hold figures state what the design does.
- Release 1.4 (tag v1.4, run r25): the power and area recovery, clock gates and the hold repair of
  `runs/t02_t05_r25_release_14.rst`, and findings H1 to H8 in `doc/design_review.rst`.

Open:

- The flow was rebuilt three times on this machine (r28a, r28b and r29, each with addresses randomized in every
  process), and at 8 threads only. No other machine or thread count has built it.
- The bank clock gates raise the register insertion at SS by about 57 ps (signoff 358.2 ps on r28 against 301.7 ps on r22). The
  top's tree must allow for the latency of the views.
- The metal-only rehearsal's violation retry has not fired on a real run. On r28 it routed at the first attempt.
- Power recovery by downsizing was tried on a trial and gave no measurable change, so it is not in the flow. The clock
  gates are placed by the placer, some of them away from their flops.
- `duplicates` finds `flow/scan_reorder.py` repeating the net walks of `flow/scan_stitch.py`, the RTL checks standing
  twice (synthesis and simulation copies), and `tests/tkm_query_tb.sv` repeating the port list and instance of the
  locked benches, which cannot share a file with them. `tests/tkm_random_probe.sv` repeats the locked bench's seven-line
  generator, which it must compute on its own.
- Signoff's mutants still count three survivors on the clock gates of 1.0. By reading of the RTL none of them changes a
  port while `test_mode` is low, which every bench run holds: the sorter's array gate closed in reset (mutant 2) leaves
  entries that the next START clears before any is read; the same gate's test pin stuck at 0 (10) shows only with
  `test_mode` high; an SRAM write gate that is always open (109) clocks the write port in cycles whose write enable is
  low. Signoff's proof did not replace them on this design (draws of r26 and r28), and its mutant runs leave the RTL assertions out.
- The flow's two-corner sessions take the input budgets from a different reference register than signoff's one-corner
  sessions, covered by fixed margins (`PORT_SETUP_MARGIN` 30 ps, `PORT_HOLD_MARGIN` 15 ps).
- The locked bench accepts an APB access of five or six `apb_clk` cycles counted from the enable cycle, one cycle
  looser than the six from the setup cycle that the interface gives. The directed bench checks six exactly.
- The APB reset cases run at `SORT_DEPTH` 24 only, with the RTL; the APB front end has no depth parameter.
- Not run: gate-level simulation with delays, timing of the block inside a top. Paths that touch the SRAM, and the
  SRAMs' share of the power, rest on its typical-only model and are estimates. The SRAM has no layout in the kit, so
  its cell in the GDS is empty.
- Pictures of runs before r22 keep the old scale bar, which reads a quarter of the true length.
