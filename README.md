# tkm: sparse vector top-k merge unit

`tkm` scores one learned-sparse query against up to eight sorted posting lists and returns the best `SORT_DEPTH` (24)
documents in score order. Postings are weighted, routed through an 8x8 crossbar into eight SRAM score banks, swept window by
window, pruned against a one-cycle threshold loop and insertion-sorted. It is hardened flat on ASAP7 with eight
`fakeregfile_128x64` two-port SRAMs, in a block of 178.416 x 120.960 um, and one layout serves two speed grades: `tkm` with
`core_clk` at 1.0625 GHz (941 ps) and `tkm_1200` at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C.

![units of the layout of release 1.2](runs/r22_units.png)

The picture shows the layout by unit: ingress (blue), aligner (cyan), multipliers (green), crossbar (olive), banks with
their SRAMs (orange, SRAMs light green), prune (red), candidate queue (pink), sorter (purple), registers (brown), spare
cell groups (white), and the monitor keep-out (grey). The routed layout is in `runs/r22_final.png`.

**Status: Release 1.2 (tag v1.2) is the release, signed off at both grades, with spare cells in its base layers for
metal-only ECOs. Releases 1.1 (tag v1.1) and 1.0 (tag v1.0, commit 8ac13df) stay buildable from their tags.** Run r22
built the layout from a clean checkout. Its stages up to the clock tree are those of r21 (commits 7670c7a and
5f793b0), whose inputs it shares by their content stamps, and global route onward ran at f597c13. `make signoff` ran at
dfd8761, which adds the committed views, and gave SIGNOFF PASS at both grades with `--record` (`tkm` and `tkm_1200`, 30
checks passed each), and every own check passed. `signoff run --release` then gave SIGNOFF PASS at both grades (31
checks passed each) on the same build. The tag adds to dfd8761 only the run records, `runs/signoff.csv`, the README and
documents. All figures below come from r22 unless another run is named.

## Targets and results, `tkm_1200` (833 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0, aim +10 ps | +10.5 ps after the ECO, the routed hold step and the ECO after it | r22 |
| setup at TT and FF | reported | +134.2 ps (TT), +169.3 ps (FF) | r22 |
| hold at FF, TT and SS, both modes | slack >= 0, aim +10 ps | +11.4 ps (FF), +23.4 ps (TT), +38.3 ps (SS) (1.1: +6.7 ps at FF) | r22 |
| `shift` mode at 10 ns | slack >= 0 | setup +255.0 ps, hold +11.4 ps | r22 |
| port registers from the register mean, `core_clk` | <= 41.65 ps | 29.9 ps (SS), 22.7 ps (TT), 18.5 ps (FF), 643 registers | r22 |
| threshold loop, one cycle, no exception | slack >= 0 | +260.7 ps at 833 ps, 153 cells from the register to itself in 15.2 x 6.8 um | r22 (own check) |
| sustained throughput, uniform random lists | >= 4.0 postings a cycle (4.8 G postings/s) | 4.86, 32,722 in 6,734 cycles (5.83 G postings/s) | r22 (`test=workload`) |
| peak throughput, conflict-free lanes | 8 postings a cycle | 8 for 384 cycles | r22 (`test=peak`) |
| power on the workload at TT, 833 ps | reported, against 74.9 mW of release 1.1 | 75.8 mW, leakage 1.13 mW; the spares about 0.38 mW, 0.27 mW of it the flops' clock pins (estimate) | r22 |
| static IR drop per rail, 2 mW per SRAM | <= 2% | 1.44% (10.1 mV) | r22 |

## Targets and results, `tkm` (941 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0 | +118.5 ps | r22 |
| setup at TT and FF | reported | +242.2 ps (TT), +277.3 ps (FF) | r22 |
| hold at FF, TT and SS, both modes | slack >= 0, aim +10 ps | +11.4 ps (FF), +23.4 ps (TT), +38.3 ps (SS) (1.1: +6.7 ps at FF) | r22 |
| port registers from the register mean, `core_clk` | <= 47.05 ps | 29.9 ps (SS), 22.7 ps (TT), 18.5 ps (FF), 643 registers | r22 |
| sustained throughput | >= 4.0 postings a cycle (4.25 G postings/s) | 4.86, 32,722 in 6,734 cycles (5.16 G postings/s) | r22 |
| power on the workload at TT, 941 ps | reported, against 69.3 mW of release 1.1 | 70.1 mW, leakage 1.13 mW | r22 |
| static IR drop per rail | <= 2% | 1.36% (9.5 mV) | r22 |

## Targets and results, both grades

| target | limit | measured | run |
|---|---|---|---|
| placed cells | about 50,000 (planned size 55,810 at `SORT_DEPTH` 24) | 69,280 routed, 1,260 of them spares | r02, r22 |
| die area | 21,581.1 to 21,581.3 um2 | 21,581.2 um2 (178.416 x 120.960 um) | r22 |
| utilization at floorplan (core less keep-out) | 54% | 54.29%, 55.10% with the spares' area | r22 (own check) |
| spare cells | about 1,000 in groups of 14 on a grid of about 15 um, every logic cell within about 11 um | 90 groups, 1,260 cells (1.8%), 150.9 um2, worst distance 10.6 um | r22 (own checks) |
| monitor keep-out | free on every layer | blockage covers the reserved box; no row, cell or abstract shape in it | r22 (own checks) |
| router violations in the route stage | none | none | r21, r22 |
| layers | M1 to M7, M8 and M9 free | nothing above M7 in the layout or the abstract | r22 |
| SLVT share | <= 32% | 1.7%, 1,178 of 69,280 (1.7% after the placement pass) | r22 (own check) |
| clock insertion and skew at the registers, `core_clk` | reported | 321.7 ps insertion and 96.6 ps skew at SS, 195.2 ps and 60.8 ps at FF | r22 (own check) |
| slew, capacitance, fanout | Liberty and SDC | clean | r22 |
| DRC (the kit's KLayout deck) | no rule beyond a stock block's | clean, on the 47 of 234 windows that the deck ran | r22 |
| LVS, routing, grid | clean | clean (antennas not judged: the kit has no antenna rules) | r22 |
| bench on RTL, synthesized and final netlists | all runs pass | 12 of 12 at each grade, gate level 24 of 24 items | r22 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control | r22 |
| crossbar mutant 110 | proof or killing test | proved equal at the crossbar and bank 4 (`make check-xbar-mutant`) | r22 (own check) |
| coverage | 90% lines and branches | 100% of lines, 100% of branches | r22 |
| scan shift through every chain | all chains | 8 of 8 | r22 (own check) |
| no unknown control output after reset (four-state) | none | none, in the RTL and the synthesized netlist | r22 (own check) |
| committed views equal the built ones | all | 5 of 5 at each grade | r22 |
| metal-only ECO rehearsal on a copy of the block | signoff logic, timing, layout and decks, frozen base | spare `spare_10_3_buf0` took 7 of the 15 loads of a `BUFx2`; 4 nets rerouted in one attempt, no router violation, no cell added, moved or resized; 22 checks passed and frozen base layers, pins and outline unchanged (SIGNOFF PARTIAL, as `--only` gives) | r22 (`make eco-rehearsal`) |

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
coordinates. Release 1.2 blocks x 31.158 to 75.924 um and y 40.230 to 80.730 um, a site further out at west and east
than 1.1, so that a via on the nearest M3 track outside lands clear of the blockage (`doc/spec.rst`, Keep-out edge).
Release 1.2 changes no RTL.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tkm` |
| `tb/` | self-checking testbench `tkm_tb`, simulation models of the SRAM and two kit cells, benches of the own checks |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated stimulus and expected results in `cases/`, the result slice's own bench, planted faults in `faults/` |
| `constraints/` | SDC of the `func` and `shift` modes, with the `core_clk` period from `CORE_PERIOD_PS` |
| `flow/` | OpenROAD Tcl stages and OpenDB Python (floorplan, pins, scan, power grid, spare cells, placement, SLVT pass, clock tree, routing, ECO, routed hold step, views, metal-only ECO) |
| `scripts/` | own checks: floorplan, abstract, scan shift, four-state reset, targets that signoff does not measure, clock report, port window, view arcs, path classes of a grade, spare finder and coverage, the crossbar mutant proof |
| `signoff/` | sign-off configurations of both grades (`tkm.toml`, `tkm_1200.toml` on `tkm_common.toml`) and of the metal-only ECO (`tkm_1200_eco.toml`), locked limits and feed points |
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
`tkm_1200` with a check that `design_1200.json` matches its generator, the result slice's bench, the crossbar mutant proof,
the flow through placement with the floorplan and spare coverage checks, and `signoff run --early` on the placed
database.

    make place          # synthesis, scan swap, floorplan, power grid, placement with the SLVT pass
    make final          # clock tree, routing, ECO, routed hold step, ECO after it, fill, GDS
    make views          # hand-off views of both grades in build/views, with the abstract check
    make views-update   # copy the built views into views/
    make signoff        # sign-off of both grades and the own checks
    make eco-rehearsal  # metal-only ECO on a copy of the final block, with its sign-off run
    make cases          # regenerate tests/cases from the model

The flow closes at 833 ps (`CORE_PERIOD_PS` in `flow/flow.mk`). `build/` may be a link to a cache folder. Every stage saves
a database and is redone only when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Closed and open

Closed:

- Both speed grades on one layout. `signoff/tkm.toml` (941 ps) and `signoff/tkm_1200.toml` (833 ps) read the same routed
  block, each with its own design file and `CORE_PERIOD_PS`. Both gave SIGNOFF PASS in r22 with `--record`, and
  `signoff run --release` gave SIGNOFF PASS at both grades (31 checks passed each). Release 1.2 is tagged v1.2.
- Spare cells for metal-only ECOs: 90 groups of 14 (two `INVx1`, two `NAND2x1`, two `NOR2x1`, `AOI22x1`, `OAI22x1`,
  `XOR2x1`, `BUFx4`, two `DFFHQNx1`, a tie-low and a tie-high) on a 12 by 8 grid, placed before global placement, fixed
  and do-not-touch, the flops clocked as sinks of the tree and on no chain. Every logic cell lies within 10.6 um of a
  group. `scripts/find_spares.py` lists the free spares of a kind near a point or an instance (r20 to r22).
- Hold margin for a top's flat timing: 25 ps on functional and 18 ps on shift paths after the tree and at global route,
  and a routed hold step at 11 ps that routes only the nets it touched and stops rather than route the whole block
  (r22: hold +11.4 ps at FF, +23.4 ps at TT and +38.3 ps at SS in both modes, where 1.1 had +6.7 ps at FF, with setup at 833 ps at +10.5 ps).
- The M2 spacing fault at the keep-out edge: the nearest M3 track outside the 1.1 blockage edge took a via whose M2
  landing came 13 nm from the blockage. The west and east edges moved out one site, the floorplan check follows the same
  rule (and fails on the 1.1 floorplan), and the route stage, which now stops on any router violation, ended clean in
  r21 and r22.
- A metal-only ECO script (`flow/eco_metal.tcl`) and its sign-off configuration, rehearsed on a copy of the routed block
  and not released: `make eco-rehearsal` on r22 moved 7 of 15 loads of a buffer to the spare `spare_10_3_buf0`, rerouted 4 nets in one attempt with no router violation and no cell added or moved, and passed the 22 checks of `signoff run --only logic,timing,layout,decks` with the frozen check at 0 changes to base layers, pins and outline.
- Mutant 110 of r19 (the crossbar's bank 4 register enable stuck at 1) is proved to change nothing at the crossbar and
  bank 4 boundary, by `make check-xbar-mutant`, which also finds the stuck-at-0 mutant different.
- No control output is unknown after reset, in the RTL and the synthesized netlist. The port balance covers the 643
  registers on port paths, scan chain ends among them.
- The review findings G1 to G5 of the grade and E1 to E7 of release 1.2, each with its runs and tests in
  `doc/design_review.rst`.
- Views of both grades committed in `views/` and compared by signoff, and the port-arc comparison in
  `doc/integration.rst`.
- Releases 1.0 and 1.1 stay buildable from their tags v1.0 and v1.1.

Open:

- Setup at 833 ps at SS stays near its aim of +10 ps (+10.5 ps), because the ECO swaps only up to a 10 ps margin.
- Signoff's mutants still count survivor 110, since a proof is not a test that kills it, and the survivors of 1.0
  stay: the sorter array's clock-gate enable during reset, a clock gate's test enable stuck at 0, and an SRAM write
  clock-gate enable stuck at 1 (`runs/f02_bench_random_start.rst`). The proof of 110 is two-valued, so it says nothing
  about unknown values, and it assumes that the mutation is the edit that the script makes.
- The flow's two-corner sessions take the input budgets from a different reference register than signoff's one-corner
  sessions. The flow covers it with fixed margins (`PORT_SETUP_MARGIN` 30 ps after the tree, `PORT_HOLD_MARGIN` 15 ps),
  which are measured figures and not a cure.
- The routed hold step's DRT-1231 retry was tested only on made-up router text; no real route has stopped there yet.
  The ECO script's stops on a moved cell and on a router violation were not seen to fire on a real run.
- The spare groups number 90 and 1,260 cells, more than the plan's 72 and 1,000, since the channels between the SRAMs
  need their own groups to keep every cell within 11 um. A spare flop used by an ECO is not on a scan chain.
- The ECO swaps cells to SLVT in place, since `repair_timing` on the routed database fails in this OpenROAD version.
- The result slice's abort with the slice still empty and the sorter's first beat on offer is reached only by its own
  bench (`make check-slice`).
- The RTL checks stand twice, the frozen copy for synthesis and a copy that waits for reset for simulation (f02).
- Not run: gate-level simulation with delays, and timing of the block inside a top.
- Paths that touch the SRAM rest on its typical-only Liberty model and are estimates. The SRAM has no layout in the kit,
  so its cell in the GDS is empty.
