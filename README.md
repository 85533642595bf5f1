# tkm: sparse vector top-k merge unit

`tkm` scores one learned-sparse query against up to eight sorted posting lists and returns the best `SORT_DEPTH` (24)
documents in score order. Postings are weighted, routed through an 8x8 crossbar into eight SRAM score banks, swept window by
window, pruned against a one-cycle threshold loop and insertion-sorted. It is hardened flat on ASAP7 with eight
`fakeregfile_128x64` two-port SRAMs, in a block of 178.416 x 120.960 um, and one layout serves two speed grades: `tkm` with
`core_clk` at 1.0625 GHz (941 ps) and `tkm_1200` at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C.

![units of the layout of release 1.1](runs/r18_units.png)

The picture shows the layout by unit: ingress (blue), aligner (cyan), multipliers (green), crossbar (olive), banks with
their SRAMs (orange, SRAMs light green), prune (red), candidate queue (pink), sorter (purple), registers (brown), and the
monitor keep-out (grey). The routed layout is in `runs/r18_final.png`.

**Status: Release 1.0 (tag v1.0, commit 8ac13df) is the release. Main holds release candidate 1.1 at 1,200 MHz, which is not
signed off.** Run r18 ran `make signoff` from a clean checkout (the layout and views built at commit 1914b7d, the
sign-off run at b606370, which adds only the committed views and documents). Both grades gave SIGNOFF PASS, `tkm` and
`tkm_1200` with 30 checks passed each, with `--record`, and `signoff run --release` then gave SIGNOFF PASS at both grades (31 checks passed each) on the same build.
One of the project's own checks fails on that build: the four-state reset simulation finds `res_last` unknown while
`res_valid` is 0 after reset, in the RTL and in the synthesized netlist, because the new result slice loads its output
register on every free cycle and takes `res_last` from a sorter register without reset. The miss stands in
`signoff/pending`, and no 1.1 tag was made. Every other own check passed. All figures below come from r18 unless another
run is named.

## Targets and results, `tkm_1200` (833 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0 | +5.9 ps after the ECO and the routed hold step | r18 |
| setup at TT and FF | reported | +124.6 ps (TT), +167.0 ps (FF) | r18 |
| hold at FF, TT and SS, both modes | slack >= 0 | +3.7 ps (FF), +13.6 ps (TT), +27.1 ps (SS) | r18 |
| `shift` mode at 10 ns | slack >= 0 | setup +226.6 ps, hold +3.7 ps | r18 |
| port registers from the register mean, `core_clk` | <= 41.65 ps | 41.0 ps | r18 |
| threshold loop, one cycle, no exception | slack >= 0 | +285.6 ps at 833 ps, 151 cells from the register to itself in 14.6 x 6.5 um | r18 (own check) |
| sustained throughput, uniform random lists | >= 4.0 postings a cycle (4.8 G postings/s) | 4.86, 32,722 in 6,734 cycles (5.83 G postings/s) | r18 (`test=workload`) |
| peak throughput, conflict-free lanes | 8 postings a cycle | 8 for 384 cycles | r18 (`test=peak`) |
| power on the workload at TT, 833 ps | reported, against 68.4 mW of release 1.0 | 75.0 mW, leakage 1.12 mW | r18 |
| static IR drop per rail, 2 mW per SRAM | <= 2% | 1.44% (10.1 mV) | r18 |

## Targets and results, `tkm` (941 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0 | +113.9 ps | r18 |
| setup at TT and FF | reported | +232.6 ps (TT), +275.0 ps (FF) | r18 |
| hold at FF, TT and SS, both modes | slack >= 0 | +3.7 ps (FF), +13.6 ps (TT), +27.1 ps (SS) | r18 |
| port registers from the register mean, `core_clk` | <= 47.05 ps | 41.0 ps | r18 |
| sustained throughput | >= 4.0 postings a cycle (4.25 G postings/s) | 4.86, 32,722 in 6,734 cycles (5.16 G postings/s) | r18 |
| power on the workload at TT, 941 ps | reported, against 68.4 mW of release 1.0 | 69.3 mW, leakage 1.12 mW | r18 |
| static IR drop per rail | <= 2% | 1.35% (9.5 mV) | r18 |

## Targets and results, both grades

| target | limit | measured | run |
|---|---|---|---|
| placed cells | about 50,000 (planned size 55,810 at `SORT_DEPTH` 24) | 63,887 routed | r02, r18 |
| die area | 21,581.1 to 21,581.3 um2 | 21,581.2 um2 (178.416 x 120.960 um) | r18 |
| utilization at floorplan (core less keep-out) | 54% | 54.27% | r18 (own check) |
| monitor keep-out | free on every layer | blockage covers the reserved box; no row, cell or abstract shape in it | r18 (own checks) |
| layers | M1 to M7, M8 and M9 free | nothing above M7 in the layout or the abstract | r18 |
| SLVT share | <= 32% | 1.6%, 1,048 of 63,887 (1.8% after the placement pass) | r18 (own check) |
| clock insertion and skew at the registers, `core_clk` | reported | 317.0 ps insertion and 104.9 ps skew at SS, 192.4 ps and 68.2 ps at FF | r18 (own check) |
| slew, capacitance, fanout | Liberty and SDC | clean | r18 |
| DRC (the kit's KLayout deck) | no rule beyond a stock block's | clean, on the 47 of 234 windows that the deck ran | r18 |
| LVS, routing, grid | clean | clean (antennas not judged: the kit has no antenna rules) | r18 |
| bench on RTL, synthesized and final netlists | all runs pass | 12 of 12 at each grade, gate level 24 of 24 items | r18 |
| bench from random values and with `test_mode` at 1 | pass | pass | r18 (coverage) |
| result slice alone, aborts the bench does not reach | pass | 5,000 packets, 1,866 aborts with a tail beat | r18 (`make check-slice`) |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control | r18 |
| coverage | 90% lines and branches | 100% of lines, 100% of branches | r18 |
| scan shift through every chain | all chains | 8 of 8 | r18 (own check) |
| no unknown control output after reset (four-state) | none | **missed**: `res_last` unknown while `res_valid` is 0, 291 samples, RTL and synthesized netlist | r18 (own check), `signoff/pending` |
| committed views equal the built ones | all | 5 of 5 at each grade | r18 |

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
    make final          # clock tree, routing, ECO, routed hold step, fill, GDS
    make views          # hand-off views of both grades in build/views, with the abstract check
    make views-update   # copy the built views into views/
    make signoff        # sign-off of both grades and the own checks
    make cases          # regenerate tests/cases from the model

The flow closes at 833 ps (`CORE_PERIOD_PS` in `flow/flow.mk`). `build/` may be a link to a cache folder. Every stage saves
a database and is redone only when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Closed and open

Closed:

- Both speed grades on one layout. `signoff/tkm.toml` (941 ps) and `signoff/tkm_1200.toml` (833 ps) read the same routed
  block, each with its own design file and `CORE_PERIOD_PS`. Both gave SIGNOFF PASS in r18 with `--record`, and
  `signoff run --release` gave SIGNOFF PASS at both grades (31 checks passed each).
- The first 833 ps report of the released block by unit and path class (g01), and the plan that followed: layout first,
  then one RTL change for the one class that no layout step closed (`res_ready`, runs g01 and a1).
- SLVT barred from every repair, with a scripted pass at placement and the share counted after every stage; the tree
  round the keep-out with route-aware port balance and the routed window checked at SS, TT and FF; hold margins of 20 ps
  on functional paths; a routed hold step with delay cells that are not SLVT (a2, a3, h01).
- The review findings G1 to G5 of the grade, each with its runs and tests in `doc/design_review.rst`.
- Views of both grades committed in `views/` and compared by signoff, and the port-arc comparison in
  `doc/integration.rst`.
- Release 1.0 stays buildable from its tag v1.0.

Open:

- The four-state reset simulation fails on r18 (`signoff/pending`). After reset `res_last` is unknown while `res_valid`
  is 0, in the RTL and in the synthesized netlist. The result slice loads its output register whenever it is free, and
  `res_last` then takes the sorter's `beat_last`, which has no reset. The fix is to load `res_last` only with a beat
  (`take & last_in`), which changes the netlist and needs the layout built again, so release 1.1 is not tagged. The
  slice was tested on the locked bench, its own bench, coverage and mutants before it was taken, but not on this check.
- Margins at 833 ps are thin: setup at SS +5.9 ps, hold at FF +3.7 ps, and the port registers 41.0 ps from the mean
  against 41.65 ps. The latest port register is the last flop of a scan chain, whose `scan_out` has a budget in `func`
  mode. The flow's balance and window check take only the 629 registers behind the lane and result ports, while signoff
  counts 643, so the scan chain ends are not balanced.
- The flow's two-corner sessions take the input budgets from a different reference register than signoff's one-corner
  sessions (31 ps earlier at SS in a2, 11 ps later at FF in r07). The flow covers it with fixed margins
  (`PORT_SETUP_MARGIN` 30 ps after the tree, `PORT_HOLD_MARGIN` 15 ps), which are measured figures and not a cure.
- The routed hold step routes the whole block again on its guides (about 30 minutes), since incremental detailed routing
  stopped with DRT-1231 on nets it had not touched (h01). It sizes its delay cells before the new wires are extracted, and
  20 endpoints stayed below its 6 ps margin in r18.
- The ECO swaps cells to SLVT in place, since `repair_timing` on the routed database fails in this OpenROAD version.
- The result slice's abort with the slice still empty and the sorter's first beat on offer is reached only by its own
  bench (`make check-slice`), which signoff runs as a planted fault but not as a bench, since an extra bench must have the
  design's top.
- Mutants that survive: the sorter array's clock-gate enable during reset and a clock gate's test enable stuck at 0 (of
  30 drawn), and an SRAM write clock-gate enable stuck at 1 (of 20 in control). The same three survived in release 1.0,
  and the reasons are in `runs/f02_bench_random_start.rst`.
- The RTL checks stand twice, the frozen copy for synthesis and a copy that waits for reset for simulation (f02).
- Not run: gate-level simulation with delays, and timing of the block inside a top.
- Paths that touch the SRAM rest on its typical-only Liberty model and are estimates. The SRAM has no layout in the kit,
  so its cell in the GDS is empty.
- The Liberty models leave out the OCV derates and a minimum clock-to-output (see `doc/integration.rst`).
