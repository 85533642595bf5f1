# tkm: sparse vector top-k merge unit

`tkm` scores one learned-sparse query against up to eight sorted posting lists and returns the best `SORT_DEPTH` (24)
documents in score order. Postings are weighted, routed through an 8x8 crossbar into eight SRAM score banks, swept window by
window, pruned against a one-cycle threshold loop and insertion-sorted. It is hardened flat on ASAP7 with eight
`fakeregfile_128x64` two-port SRAMs, in a block of 178.416 x 120.960 um, and one layout serves two speed grades: `tkm` with
`core_clk` at 1.0625 GHz (941 ps) and `tkm_1200` at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C.

![units of the layout of release 1.1](runs/r19_units.png)

The picture shows the layout by unit: ingress (blue), aligner (cyan), multipliers (green), crossbar (olive), banks with
their SRAMs (orange, SRAMs light green), prune (red), candidate queue (pink), sorter (purple), registers (brown), and the
monitor keep-out (grey). The routed layout is in `runs/r19_final.png`.

**Status: Release 1.1 (tag v1.1) is the release, signed off at both grades. Release 1.0 (tag v1.0, commit 8ac13df)
stays buildable from its tag.** Run r19 built the layout from a clean checkout: through the routed hold step at commit
e9c89a5, then the ECO after the hold step, fill and the views at e2e8fac, which adds only that stage. `make signoff` ran
at 2baa8ed, which adds the committed views and documents, and gave SIGNOFF PASS at both grades with `--record` (`tkm` and
`tkm_1200`, 30 checks passed each), and every own check passed. `signoff run --release` then gave SIGNOFF PASS at both
grades (31 checks passed each) on the same build. The tag adds to 2baa8ed only the run record, `runs/signoff.csv`, the emptied pending list,
documents, and one recipe macro for both ECO stages in `flow/flow.mk`, for which `make -n` prints the same commands as
before. All figures below come from r19 unless another run is named.

## Targets and results, `tkm_1200` (833 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0 | +10.6 ps after the ECO, the routed hold step and the ECO after it | r19 |
| setup at TT and FF | reported | +117.7 ps (TT), +164.0 ps (FF) | r19 |
| hold at FF, TT and SS, both modes | slack >= 0 | +6.7 ps (FF), +13.6 ps (TT), +23.5 ps (SS) | r19 |
| `shift` mode at 10 ns | slack >= 0 | setup +284.9 ps, hold +6.7 ps | r19 |
| port registers from the register mean, `core_clk` | <= 41.65 ps | 31.7 ps (SS), 641 registers | r19 |
| threshold loop, one cycle, no exception | slack >= 0 | +284.0 ps at 833 ps, 153 cells from the register to itself in 14.1 x 7.3 um | r19 (own check) |
| sustained throughput, uniform random lists | >= 4.0 postings a cycle (4.8 G postings/s) | 4.86, 32,722 in 6,734 cycles (5.83 G postings/s) | r19 (`test=workload`) |
| peak throughput, conflict-free lanes | 8 postings a cycle | 8 for 384 cycles | r19 (`test=peak`) |
| power on the workload at TT, 833 ps | reported, against 68.4 mW of release 1.0 | 74.9 mW, leakage 1.13 mW | r19 |
| static IR drop per rail, 2 mW per SRAM | <= 2% | 1.44% (10.1 mV) | r19 |

## Targets and results, `tkm` (941 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0 | +118.6 ps | r19 |
| setup at TT and FF | reported | +225.7 ps (TT), +272.0 ps (FF) | r19 |
| hold at FF, TT and SS, both modes | slack >= 0 | +6.7 ps (FF), +13.6 ps (TT), +23.5 ps (SS) | r19 |
| port registers from the register mean, `core_clk` | <= 47.05 ps | 31.7 ps (SS), 641 registers | r19 |
| sustained throughput | >= 4.0 postings a cycle (4.25 G postings/s) | 4.86, 32,722 in 6,734 cycles (5.16 G postings/s) | r19 |
| power on the workload at TT, 941 ps | reported, against 68.4 mW of release 1.0 | 69.3 mW, leakage 1.13 mW | r19 |
| static IR drop per rail | <= 2% | 1.36% (9.5 mV) | r19 |

## Targets and results, both grades

| target | limit | measured | run |
|---|---|---|---|
| placed cells | about 50,000 (planned size 55,810 at `SORT_DEPTH` 24) | 63,944 routed | r02, r19 |
| die area | 21,581.1 to 21,581.3 um2 | 21,581.2 um2 (178.416 x 120.960 um) | r19 |
| utilization at floorplan (core less keep-out) | 54% | 54.27% | r19 (own check) |
| monitor keep-out | free on every layer | blockage covers the reserved box; no row, cell or abstract shape in it | r19 (own checks) |
| layers | M1 to M7, M8 and M9 free | nothing above M7 in the layout or the abstract | r19 |
| SLVT share | <= 32% | 1.7%, 1,098 of 63,944 (1.8% after the placement pass) | r19 (own check) |
| clock insertion and skew at the registers, `core_clk` | reported | 315.8 ps insertion and 89.9 ps skew at SS, 190.7 ps and 58.8 ps at FF | r19 (own check) |
| slew, capacitance, fanout | Liberty and SDC | clean | r19 |
| DRC (the kit's KLayout deck) | no rule beyond a stock block's | clean, on the 47 of 234 windows that the deck ran | r19 |
| LVS, routing, grid | clean | clean (antennas not judged: the kit has no antenna rules) | r19 |
| bench on RTL, synthesized and final netlists | all runs pass | 12 of 12 at each grade, gate level 24 of 24 items | r19 |
| bench from random values and with `test_mode` at 1 | pass | pass | r19 (coverage) |
| result slice alone, aborts the bench does not reach | pass | 5,000 packets, 1,866 aborts with a tail beat | r19 (`make check-slice`) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control | r19 |
| coverage | 90% lines and branches | 100% of lines, 100% of branches | r19 |
| scan shift through every chain | all chains | 8 of 8 | r19 (own check) |
| no unknown control output after reset (four-state) | none | none, in the RTL and the synthesized netlist | r19 (own check) |
| committed views equal the built ones | all | 5 of 5 at each grade | r19 |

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

The committed views are generated (each names its generator in its first line) and are compared with the built ones in
every sign-off run of either grade. `make views-update` copies a new build into `views/`, and `make views-arcs` compares
the models' port arcs with the block's own timing at both grades. What each view was built from and what it leaves out is
in `doc/integration.rst`.

## RTL

The RTL of release 1.0 was frozen at commit 17f9818 (`SORT_DEPTH` 24) and stays buildable from the tag v1.0. Release 1.1
changes one thing: a register slice on the result stream (`rtl/tkm_result_slice.sv`, commit 6dd8f97), because `res_ready`
into the drain enables missed 833 ps with every cell on its paths SLVT (runs g01 and a1). The locked bench passes
unchanged, with the same throughput. The lane stall chain met 833 ps by layout, so the registered stall that had been
written up for it was not made (`runs/a0_a1_layout_at_833.rst`). The frozen outline is a die of 178.416 x 120.960 um and a
core of 174.096 x 116.640 um. The monitor keep-out is reserved at x 31.223 to 75.827 um and y 40.320 to 80.640 um in block
coordinates, and blocked at x 31.212 to 75.870 um and y 40.230 to 80.730 um, the next site and row edges.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tkm` |
| `tb/` | self-checking testbench `tkm_tb`, simulation models of the SRAM and two kit cells, benches of the own checks |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated stimulus and expected results in `cases/`, the result slice's own bench, planted faults in `faults/` |
| `constraints/` | SDC of the `func` and `shift` modes, with the `core_clk` period from `CORE_PERIOD_PS` |
| `flow/` | OpenROAD Tcl stages and OpenDB Python (floorplan, pins, scan, power grid, placement, SLVT pass, clock tree, routing, ECO, routed hold step, views) |
| `scripts/` | own checks: floorplan, abstract, scan shift, four-state reset, targets that signoff does not measure, clock report, port window, view arcs, path classes of a grade |
| `signoff/` | sign-off configurations of both grades (`tkm.toml`, `tkm_1200.toml` on `tkm_common.toml`), locked limits and feed points |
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
`tkm_1200` with a check that `design_1200.json` matches its generator, the result slice's bench, the flow through
placement with the floorplan check, and `signoff run --early` on the placed database.

    make place          # synthesis, scan swap, floorplan, power grid, placement with the SLVT pass
    make final          # clock tree, routing, ECO, routed hold step, ECO after it, fill, GDS
    make views          # hand-off views of both grades in build/views, with the abstract check
    make views-update   # copy the built views into views/
    make signoff        # sign-off of both grades and the own checks
    make cases          # regenerate tests/cases from the model

The flow closes at 833 ps (`CORE_PERIOD_PS` in `flow/flow.mk`). `build/` may be a link to a cache folder. Every stage saves
a database and is redone only when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Closed and open

Closed:

- Both speed grades on one layout. `signoff/tkm.toml` (941 ps) and `signoff/tkm_1200.toml` (833 ps) read the same routed
  block, each with its own design file and `CORE_PERIOD_PS`. Both gave SIGNOFF PASS in r19 with `--record`, and
  `signoff run --release` gave SIGNOFF PASS at both grades (31 checks passed each). Release 1.1 is tagged v1.1.
- The first 833 ps report of the released block by unit and path class (g01), and the plan that followed: layout first,
  then one RTL change for the one class that no layout step closed (`res_ready`, runs g01 and a1).
- SLVT barred from every repair, with a scripted pass at placement and the share counted after every stage; the tree
  round the keep-out with route-aware port balance and the routed window checked at SS, TT and FF; hold margins of 20 ps
  on functional paths; a routed hold step with delay cells that are not SLVT, and the in-place SLVT swaps once more
  after it, since its new route moves setup (a2, a3, h01, r19).
- No control output is unknown after reset. The result slice loads `res_last` only with a beat, so it stays 0 while
  `res_valid` is 0; the four-state reset simulation passes in the RTL and the synthesized netlist (r19), where r18 had
  291 unknown samples.
- The port balance, its routing correction and the routed window check take the scan chain ends too, the 641 registers
  that signoff counts. The window is 31.7 ps at SS against 41.65 ps (r19), where r18 reached 41.0 ps at a `scan_out`
  register outside the balance.
- The review findings G1 to G5 of the grade, each with its runs and tests in `doc/design_review.rst`.
- Views of both grades committed in `views/` and compared by signoff, and the port-arc comparison in
  `doc/integration.rst`.
- Release 1.0 stays buildable from its tag v1.0.

Open:

- Margins at 833 ps are small: setup at SS +10.6 ps, hold at FF +6.7 ps, and the port registers 31.7 ps from the mean
  against 41.65 ps. The latest port register is `u_ingress.lane_last[5]`.
- The flow's two-corner sessions take the input budgets from a different reference register than signoff's one-corner
  sessions (31 ps earlier at SS in a2, 11 ps later at FF in r07). The flow covers it with fixed margins
  (`PORT_SETUP_MARGIN` 30 ps after the tree, `PORT_HOLD_MARGIN` 15 ps), which are measured figures and not a cure.
- The routed hold step routes the whole block again on its guides (about 21 minutes), since incremental detailed routing
  stopped with DRT-1231 on nets it had not touched (h01). The new route moved setup at SS from +12.9 to -3.3 ps in r19,
  which the ECO after it took back to +10.6 ps. Detailed routing leaves one M2 spacing violation between a bank net
  (`g_bank[2].u_bank._645_`) and the keep-out's blockage edge at x 31.2 um, in the route stage of both tries of r19. The
  hold step's new route cleared it in the try that was signed, and left it in the first try, on the flow without the
  scan chain ends in the balance, where the flow stopped. The cause at the blockage edge was not found. The step sizes
  its delay cells before the new wires are extracted.
- The ECO swaps cells to SLVT in place, since `repair_timing` on the routed database fails in this OpenROAD version.
- The result slice's abort with the slice still empty and the sorter's first beat on offer is reached only by its own
  bench (`make check-slice`), which signoff runs as a planted fault but not as a bench, since an extra bench must have the
  design's top.
- Mutants that survive: the sorter array's clock-gate enable during reset and a clock gate's test enable stuck at 0 (of
  30 drawn), and an SRAM write clock-gate enable stuck at 1 (of 20 in control). The same three survived in release 1.0,
  and the reasons are in `runs/f02_bench_random_start.rst`. A fourth survives in control in r19, whose RTL differs
  from r18's only in the result slice's `res_last`: mutant 110, the load enable of the crossbar's bank registers
  (`rtl/tkm_xbar.sv` line 121) stuck at 1 for bank 4. By reading the RTL it changes no port in any cycle: the bank's
  transport registers load every cycle without an enable, and every use of those values waits for the valid flag, which
  the mutant leaves alone. If that reading holds, no test can tell it from the design. No proof was run, and signoff
  counts it as a survivor (`runs/r19_release.rst`).
- The RTL checks stand twice, the frozen copy for synthesis and a copy that waits for reset for simulation (f02).
- Not run: gate-level simulation with delays, and timing of the block inside a top.
- Paths that touch the SRAM rest on its typical-only Liberty model and are estimates. The SRAM has no layout in the kit,
  so its cell in the GDS is empty.
- The Liberty models leave out the OCV derates and a minimum clock-to-output (see `doc/integration.rst`).
