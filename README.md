# tkm: sparse vector top-k merge unit

`tkm` scores one learned-sparse query against up to eight sorted posting lists and returns the best `SORT_DEPTH` (24)
documents in score order. Postings are weighted, routed through an 8x8 crossbar into eight SRAM score banks, swept window by
window, pruned against a one-cycle threshold loop and insertion-sorted. It is hardened flat on ASAP7 with eight
`fakeregfile_128x64` two-port SRAMs, in a block of 178.416 x 120.960 um, and one layout serves two speed grades: `tkm` with
`core_clk` at 1.0625 GHz (941 ps) and `tkm_1200` at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C.

![units of the layout of releases 1.2 and 1.3](runs/r22_units.png)

The picture shows the layout by unit: ingress (blue), aligner (cyan), multipliers (green), crossbar (olive), banks with
their SRAMs (orange, SRAMs light green), prune (red), candidate queue (pink), sorter (purple), registers (brown), spare
cell groups (white), and the monitor keep-out (grey). The routed layout of 1.3 is in `runs/r24_final.png`, and the
register file's corner with the spares that 1.3 uses in `runs/r24_eco_corner.png`.

**Status: Release 1.3 (tag v1.3) is the release: the 1.2 layout with a metal-only ECO that adds the sticky ERROR bit
(STATUS bit 10), CLEAR_ERROR (CTRL bit 2) and REVISION (STATUS bits 31:28, 1), signed off at both grades (run r24).
Main holds the start of release 1.4, a new layout with the function of 1.3 that takes power and area out of the logic.
It is not signed off yet.** On main the 1.3 function is part of `rtl/` and `tb/`, and the locked bench is the 1.3
bench, so the ECO patches, the netlist patch, the ECO planner and its configurations have left main. Release 1.3 builds
from its tag v1.3, and releases 1.2, 1.1 and 1.0 from v1.2, v1.1 and v1.0, and their sign-off stands in their run
records. A tag before 1.4 no longer passes the lock check, since its `tb/` holds an older bench. The figures of the
tables below are those of the releases and name their runs: 1.3 from r24 (the ECO run at b5a501e, `make signoff
--record` at 6088779, SIGNOFF PASS with `--record` and `--release`), the 1.2 base from r22.

## Targets and results of release 1.3, `tkm_1200_eco1` (833 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0, aim +10 ps | +10.5 ps (1.2: +10.5 ps); the patch's own paths +77.5 ps | r24 |
| setup at TT and FF | reported | +134.2 ps (TT), +169.3 ps (FF) | r24 |
| hold at FF, TT and SS, both modes | slack >= 0, aim +10 ps | +11.4 ps (FF), +23.4 ps (TT), +38.3 ps (SS); the patch's own paths +32.9 ps at FF | r24 |
| `shift` mode at 10 ns | slack >= 0 | setup +195.7 ps (1.2: +255.0 ps, now a path through the patch's decode), hold +11.4 ps | r24 |
| port registers from the register mean, `core_clk` | <= 41.65 ps | 29.9 ps (SS), 22.7 ps (TT), 18.5 ps (FF), 643 registers | r24 |
| threshold loop, one cycle, no exception | slack >= 0 | +260.7 ps, 153 cells in 15.2 x 6.8 um, as 1.2 | r24 (own check) |
| power on the workload at TT | within 1% of 1.2 (75.82 mW) | 75.82 mW: SRAMs 47.33 mW (estimate, typical-only model), logic 28.49 mW, leakage 1.13 mW | r24 |
| static IR drop per rail | within 1% of 1.2, <= 2% | 1.44% (10.1 mV), as 1.2 | r24 |

## Targets and results of release 1.3, `tkm_eco1` (941 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS | slack >= 0 | +118.5 ps (1.2: +118.5 ps) | r24 |
| setup at TT and FF | reported | +242.2 ps (TT), +277.3 ps (FF) | r24 |
| hold at FF, TT and SS, both modes | slack >= 0, aim +10 ps | +11.4 ps (FF), +23.4 ps (TT), +38.3 ps (SS) | r24 |
| `shift` mode at 10 ns | slack >= 0 | setup +303.7 ps, hold +11.4 ps | r24 |
| power on the workload at TT | within 1% of 1.2 (70.09 mW) | 70.09 mW: SRAMs 44.63 mW (estimate), logic 25.46 mW | r24 |
| static IR drop per rail | within 1% of 1.2, <= 2% | 1.36% (9.5 mV), as 1.2 | r24 |

## Targets of the 1.3 ECO, both grades (commands on tag v1.3)

| target | limit | measured | run |
|---|---|---|---|
| metal-only, `[frozen]` on the 1.2 final block | base layers, pins and outline unchanged; cells added, removed, moved, resized 0 | unchanged; 0, 0, 0, 0; 62 nets rerouted | r24 |
| start database equal to the released 1.2 block | digest of every instance's master, place and orientation | PASS, 306,548 instances (`make eco1-start`) | r24 (own check) |
| router violations | none after at most three attempts, no whole-block reroute | none, in one attempt (r23: DRT-1231 in the first, 15 violations after the second) | r23, r24 |
| slew on drivers with new loads | Liberty and SDC | core reset leaf 111.3 ps (14 loads), worst 208.3 ps, limit 320 ps; signoff electrical clean | r24 |
| spare cells used and left, distance to a group with a free spare | reported | 28 used, 1,052 left (and the 180 ties); every logic cell within 10.6 um of a group with a free spare | r24 (own check) |
| netlist patch | spare kinds only, about 20 to 26 cells in three or four groups | 28 cells in five groups (8 NAND2, 8 NOR2, 3 INV, 4 AOI22, 3 OAI22, 1 XOR2, 1 DFFHQNx1) | r24 |
| scan | full scan, all 8 chains | 8 of 8, the ERROR flop on chain 1 (1,103 flops) behind a scan mux of spares | r24 (own check) |
| equivalence with the patched RTL's synthesis | proved | 6 of 6 items at each grade | r24 |
| patched bench on the patched RTL, synthesized and ECO'd netlists | all runs pass | 16 of 16 bench items, gate level 24 of 24 items | r24 |
| coverage and mutants of the patched RTL | 90%; 26 of 30 and 14 of 20 | 100% of lines and branches; 28 of 30 and 18 of 20 (no mutant drawn in the new logic) | r24 |
| abstract against 1.2's | size, pins and pin shapes equal | equal, 436 pins and 476 pin shapes (`make check-eco1-abstract`) | r24 (own check) |
| four-state reset simulation | no unknown control output | none, in the patched RTL and its synthesis (the routed netlist is not run: its tap and clock gate cells have no model in the check) | r24 (own check) |
| committed views equal the built ones | all | 5 of 5 at each grade | r24 |

## Targets and results of the 1.2 base, `tkm_1200` (833 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0, aim +10 ps | +10.5 ps | r22 |
| setup at TT and FF | reported | +134.2 ps (TT), +169.3 ps (FF) | r22 |
| hold at FF, TT and SS, both modes | slack >= 0, aim +10 ps | +11.4 ps (FF), +23.4 ps (TT), +38.3 ps (SS) (1.1: +6.7 ps at FF) | r22 |
| `shift` mode at 10 ns | slack >= 0 | setup +255.0 ps, hold +11.4 ps | r22 |
| port registers from the register mean, `core_clk` | <= 41.65 ps | 29.9 ps (SS), 22.7 ps (TT), 18.5 ps (FF), 643 registers | r22 |
| threshold loop, one cycle, no exception | slack >= 0 | +260.7 ps at 833 ps, 153 cells from the register to itself in 15.2 x 6.8 um | r22 (own check) |
| sustained throughput, uniform random lists | >= 4.0 postings a cycle (4.8 G postings/s) | 4.86, 32,722 in 6,734 cycles (5.83 G postings/s) | r22 (`test=workload`) |
| peak throughput, conflict-free lanes | 8 postings a cycle | 8 for 384 cycles | r22 (`test=peak`) |
| power on the workload at TT | reported, against 74.9 mW of release 1.1 | 75.8 mW: SRAMs 47.3 mW (estimate, typical-only model), logic 28.5 mW, leakage 1.13 mW; the spares about 0.38 mW (estimate) | r22 |
| static IR drop per rail, 2 mW per SRAM | <= 2% | 1.44% (10.1 mV) | r22 |

## Targets and results of the 1.2 base, `tkm` (941 ps)

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0 | +118.5 ps | r22 |
| setup at TT and FF | reported | +242.2 ps (TT), +277.3 ps (FF) | r22 |
| hold at FF, TT and SS, both modes | slack >= 0, aim +10 ps | +11.4 ps (FF), +23.4 ps (TT), +38.3 ps (SS) | r22 |
| port registers from the register mean, `core_clk` | <= 47.05 ps | 29.9 ps (SS), 22.7 ps (TT), 18.5 ps (FF), 643 registers | r22 |
| sustained throughput | >= 4.0 postings a cycle (4.25 G postings/s) | 4.86, 32,722 in 6,734 cycles (5.16 G postings/s) | r22 |
| power on the workload at TT | reported, against 69.3 mW of release 1.1 | 70.1 mW: SRAMs 44.6 mW (estimate), logic 25.5 mW, leakage 1.13 mW | r22 |
| static IR drop per rail | <= 2% | 1.36% (9.5 mV) | r22 |

## Targets and results of the layout, both parts and grades

| target | limit | measured | run |
|---|---|---|---|
| placed cells | about 50,000 (planned size 55,810 at `SORT_DEPTH` 24) | 69,280 routed, 1,260 of them spares | r02, r22 |
| die area | 21,581.1 to 21,581.3 um2 | 21,581.2 um2 (178.416 x 120.960 um) | r22 |
| utilization at floorplan (core less keep-out) | 54% | 54.29%, 55.10% with the spares' area | r22 (own check) |
| spare cells | about 1,000 in groups of 14 on a grid of about 15 um, every logic cell within about 11 um | 90 groups, 1,260 cells (1.8%), 150.9 um2, worst distance 10.6 um; 28 used by 1.3 | r22, r24 (own checks) |
| monitor keep-out | free on every layer | blockage covers the reserved box; no row, cell or abstract shape in it | r22, r24 (own checks) |
| router violations in the route stage | none | none | r21, r22 |
| layers | M1 to M7, M8 and M9 free | nothing above M7 in the layout or either abstract | r22, r24 |
| SLVT share | <= 32% | 1.7%, 1,178 of 69,280; the ECO swaps none | r22 (own check) |
| clock insertion and skew at the registers, `core_clk` | reported | 321.7 ps insertion and 96.6 ps skew at SS, 195.2 ps and 60.8 ps at FF | r22 (own check) |
| slew, capacitance, fanout | Liberty and SDC | clean | r22, r24 |
| DRC (the kit's KLayout deck) | no rule beyond a stock block's | clean, on the 47 of 234 windows that the deck ran | r22, r24 |
| LVS, routing, grid | clean | clean (antennas not judged: the kit has no antenna rules) | r22, r24 |
| bench of 1.2 on RTL, synthesized and final netlists | all runs pass | 12 of 12 at each grade, gate level 24 of 24 items | r22, r24 |
| mutants of 1.2 | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 in control | r22 |
| crossbar mutant 110 | proof or killing test | proved equal at the crossbar and bank 4 (`make check-xbar-mutant`) | r22, r24 (own check) |
| coverage of 1.2 | 90% lines and branches | 100% of lines, 100% of branches | r22 |
| scan shift through every chain of 1.2 | all chains | 8 of 8 | r22, r24 (own check) |
| no unknown control output after reset (four-state) | none | none, in the RTL and the synthesized netlist | r22, r24 (own check) |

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

The committed views are those of the 1.2 layout until the views of 1.4 are built and committed. The views of 1.3
(`views/tkm_eco1.lef`, `views/tkm_eco1_*`, `views/tkm_1200_eco1_*`) are on its tag. The integration notes say which views
go with which part.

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
Release 1.2 changes no RTL. Release 1.3 changed the register file by a patch that make applied to a copy (tag v1.3).
On main that change is part of `rtl/tkm_regs.sv`, and `tb/` holds the 1.3 bench of the lock.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tkm` (function of release 1.3) |
| `tb/` | self-checking testbench `tkm_tb`, simulation models of the SRAM and two kit cells, benches of the own checks |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated stimulus and expected results in `cases/`, the result slice's own bench, planted faults in `faults/` |
| `constraints/` | SDC of the `func` and `shift` modes, with the `core_clk` period from `CORE_PERIOD_PS` |
| `flow/` | OpenROAD Tcl stages and OpenDB Python (floorplan, pins, scan, power grid, spare cells, placement, SLVT pass, clock tree, routing, ECO, routed hold step, views, metal-only ECO rehearsal) |
| `scripts/` | own checks: floorplan, abstract, scan shift (with a mux flop), four-state reset, targets that signoff does not measure, clock report, port window, view arcs, path classes of a grade, spare finder, assignment and coverage, the crossbar mutant proof, the abstract comparison |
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
`tkm_1200` with a check that `design_1200.json` matches its generator, the result slice's bench, the crossbar mutant
proof,
the flow through placement with the floorplan and spare coverage checks, and `signoff run --early` on the placed
database.

    make place          # synthesis, scan swap, floorplan, power grid, placement with the SLVT pass
    make final          # clock tree, routing, ECO, routed hold step, ECO after it, fill, GDS
    make views          # hand-off views of both grades in build/views, with the abstract check
    make views-update   # copy the built views into views/
    make signoff        # sign-off of both grades, and every own check
    make eco-rehearsal  # metal-only ECO rehearsal on a copy of the final block, with its sign-off run
    make cases          # regenerate tests/cases from the model

The flow closes at 833 ps (`CORE_PERIOD_PS` in `flow/flow.mk`). `build/` may be a link to a cache folder. Every stage saves
a database and is redone only when the content of its inputs changes. `NUM_THREADS` (default 8) pins the thread count.

## Closed and open

Closed:

- The 1.3 function is folded into `rtl/` and `tb/`: the RTL patch and both bench patches applied, the locked bench equal
  to r24's patched copy byte for byte, the patches, netlist patch, ECO planner, base digest and ECO configurations
  removed from main. CI runs lock, design, bench, mutants and coverage on the folded RTL.

- Release 1.3, a functional metal-only ECO on the 1.2 base layers: the sticky ERROR bit, set by every access that the
  core answers with an error and cleared by CLEAR_ERROR or the core reset but not by START, and REVISION 1. The netlist
  patch maps 28 cells onto spares in five groups at the register file's corner. Taps are found by register name, spares
  by `scripts/find_spares.py assign`. The route was clean in one attempt, no cell was added, moved, removed or resized,
  and setup and hold are those of 1.2 at both grades (r24). All four configurations gave SIGNOFF PASS with `--record`
  and with `--release`.
- Equivalence of the ECO'd netlist with the patched RTL's synthesis, the patched bench on the patched RTL and both
  netlists, 100% coverage and 28 of 30 and 18 of 20 mutants on the patched RTL (r24).
- Full scan kept: the ERROR flop joins chain 1 through a scan mux of spares, and the scan shift check traces and shifts
  all 8 chains of the ECO'd block. The check was seen to fail on swapped mux pairs, a wrong inverted enable and a chain
  record one flop short.
- The ECO's start is held to a committed digest of the released 1.2 block (`eco/base_r22.digest`), and the check was
  seen to fail on a moved cell, a changed master and a flipped cell. r24's rebuilt base matched it.
- The ECO'd block's own abstract is compared with 1.2's on size, pins and pin shapes (equal), and the check was seen to
  fail on a moved pin shape. Its models and mode constraints of both grades are committed and compared by signoff.
- The base bench's extra runs moved from the common sign-off file into the base configurations, so that the ECO
  configurations run only the patched bench. The rehearsal's configuration is now `tkm_1200_rehearsal.toml`.
- The DRT-1231 retry of the ECO route fired on a real run (r23) and did what it should.
- The layout pictures' scale bar: the unit pictures took a database unit of 0.25 nm for 1 nm, so KLayout's ruler read
  4 um over 16 um. `flow/picture.py` now takes 1 nm, `flow/layout_picture.py` draws its own bar, and the r22 pictures
  were drawn again from r22's own data.
- The power rows give the SRAMs' share apart, marked as an estimate from their typical-only model.
- Release 1.2 and the findings G1 to G5, E1 to E7 and F1 to F9, each with its runs and tests in `doc/design_review.rst`.
- Releases 1.0, 1.1 and 1.2 stay buildable from their tags v1.0, v1.1 and v1.2, and `tkm` and `tkm_1200` keep signing
  the base.

Open:

- The patch has 28 cells in five groups, above the plan's estimate of 20 to 26 cells in three or four, because the
  decode sees only inverted QN bits and each group holds only two NAND2 and two NOR2.
- The ECO route's retry on violations (destroy the nets that the router's report names and route once more) was
  tried only by hand on r23's failed database, where it ended clean. It has not fired in the scripted stage.
- No mutant of signoff's draw fell in the new logic of 1.3, so no test was written against a survivor there. The patched
  bench was seen to fail on two hand-made faults of the new logic.
- Shift-mode setup at SS fell from +255.0 to +195.7 ps at 833 ps, since a path between the clocks now runs through the
  patch's decode. It is met.
- Setup at 833 ps at SS stays near its aim of +10 ps (+10.5 ps in both parts).
- Signoff's mutants still count survivor 110, since a proof is not a test that kills it, and the survivors of 1.0
  stay: the sorter array's clock-gate enable during reset, a clock gate's test enable stuck at 0, and an SRAM write
  clock-gate enable stuck at 1 (`runs/f02_bench_random_start.rst`). The proof of 110 is two-valued, so it says nothing
  about unknown values, and it assumes that the mutation is the edit that the script makes.
- The flow's two-corner sessions take the input budgets from a different reference register than signoff's one-corner
  sessions. The flow covers it with fixed margins (`PORT_SETUP_MARGIN` 30 ps after the tree, `PORT_HOLD_MARGIN` 15 ps),
  which are measured figures and not a cure.
- The routed hold step's DRT-1231 retry was tested only on made-up router text; no real route of that step has stopped
  there yet. The ECO scripts' stops on a moved cell were not seen to fire on a real run.
- The spare groups number 90 and 1,260 cells, more than the plan's 72 and 1,000. After 1.3, 1,052 spares are left.
- The base flow's routed ECO stage swaps cells to SLVT in place, since `repair_timing` on the routed database fails in
  this OpenROAD version. The 1.3 ECO swaps none.
- Pictures of runs before r22 keep the old scale bar, which reads a quarter of the true length.
- The result slice's abort with the slice still empty and the sorter's first beat on offer is reached only by its own
  bench (`make check-slice`).
- The RTL checks stand twice, the frozen copy for synthesis and a copy that waits for reset for simulation (f02).
- Not run: gate-level simulation with delays, and timing of the block inside a top.
- Paths that touch the SRAM rest on its typical-only Liberty model and are estimates, and so is the SRAMs' share of the
  power. The SRAM has no layout in the kit, so its cell in the GDS is empty.
