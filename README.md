# tkm: sparse vector top-k merge unit

`tkm` scores one learned-sparse query against up to eight sorted posting lists and returns the best `SORT_DEPTH` (24)
documents in score order. Postings are weighted, routed through an 8x8 crossbar into eight SRAM score banks, swept window by
window, pruned against a one-cycle threshold loop and insertion-sorted. It is hardened flat on ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with eight `fakeregfile_128x64` two-port SRAMs.

![routed layout](runs/r09_final.png)

**Status: SIGNOFF PASS** in run r09. `make signoff` ran from a clean checkout of commit a6fc995 through synthesis, scan,
clock tree, routing, the ECO, GDS, the hand-off views, the whole signoff run and the own checks, and exited 0. All figures
below come from r09, on the RTL frozen at commit 17f9818, unless another run is named. The only row in `signoff/pending` is
the project's note on the locked cell limit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0 | +12.7 ps after the ECO (-5.0 ps before it) | r09 |
| hold at FF, TT and SS, both modes | slack >= 0 | +4.0 ps (FF), +11.7 ps (TT), +23.8 ps (SS) | r09 |
| `shift` mode at 10 ns | slack >= 0 | setup +393.1 ps, hold +4.0 ps | r09 |
| threshold loop, one cycle, no exception | slack >= 0 | +382.5 ps, 146 cells in 7.2 x 9.7 um | r09 (own check) |
| sustained throughput, uniform random lists | >= 4.0 postings a cycle | 4.86 (32,722 in 6,734 cycles) | r09 (`test=workload`) |
| peak throughput, conflict-free lanes | 8 postings a cycle | 8 for 384 cycles | r09 (`test=peak`) |
| placed cells | about 50,000 | 55,810 placed, 60,086 routed, at `SORT_DEPTH` 24 | r02, r09 |
| utilization at floorplan (core less keep-out) | 54% | 53.97% | r09 (own check) |
| SLVT share | <= 32% | 0.4% | r09 (own check) |
| port registers from the register mean, `core_clk` | <= 47.05 ps | 25.5 ps | r09 |
| clock insertion and skew at the registers, `core_clk` | reported | 313.8 ps and 88.7 ps at SS | r09 (own check) |
| static IR drop per rail | <= 2% | 1.35% (9.4 mV) | r09 |
| slew, capacitance, fanout | Liberty and SDC | clean | r09 |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | clean | r09 |
| LVS, routing, antennas, grid | clean | clean | r09 |
| power on the workload (TT) | reported | 68.5 mW | r09 |
| bench on RTL, synthesized and final netlists | all runs pass | 12 of 12, gate level 24 of 24 items | r09 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r09 |
| coverage | 90% lines and branches | 100%, 100% | r09 |
| scan shift through every chain | all chains | 8 of 8 | r09 (own check) |
| no unknown control output after reset (four-state) | none | none, RTL and synthesized netlist | r09 (own check) |

There is one level, hardened flat, so flat timing is the level's own timing.

## RTL freeze

The RTL is frozen at commit 17f9818 (`SORT_DEPTH` 24). The outline that 54% utilization of the scan-mapped netlist gives is
a die of 178.416 x 120.960 um and a core of 174.096 x 116.640 um at a 2.16 um margin, with the monitor keep-out at x 32.616
to 76.140 um and y 41.040 to 79.920 um. Later RTL changes need a reason from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tkm` |
| `tb/` | self-checking testbench `tkm_tb`, simulation models of the SRAM and two kit cells, benches of the own checks |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected results (each file names its generator) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD Tcl stages and OpenDB Python (floorplan, pins, scan, power grid, placement, clock tree, routing, ECO, views) |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, targets that signoff does not measure, clock report |
| `signoff/` | sign-off configuration, locked limits, feed points and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The installed EDA tools of this machine: OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The project's sign-off is the installed `signoff` command, which the
project needs; only its verdict SIGNOFF PASS counts as signed off.

## Commands

Test command (CI runs exactly this):

    make ci

It runs `signoff run signoff/tkm.toml --only lock,design,bench,mutants`, the flow through placement with the floorplan check,
and `signoff run --early` on the placed database.

    make place          # synthesis, scan swap, floorplan, power grid, placement
    make final          # clock tree, routing, ECO, fill, GDS
    make views          # hand-off views in build/views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
    make signoff        # whole sign-off run and the own checks
    make cases          # regenerate tests/cases from the model

`build/` may be a link to a cache folder. Every stage saves a database and is redone only when the content of its inputs
changes. `NUM_THREADS` (default 8) pins the thread count.

## Closed and open

Closed:

- Specification, interface, integration notes and review table, with the cases of both plan reviews (`doc/`).
- Full-size RTL, model and bench. All twelve runs pass, throughput measured at 4.86 postings a cycle, mutants and coverage
  above their bars.
- Flow from RTL to GDS and hand-off views, with the frozen outline held as fixed numbers (`CORE_WIDTH`, `CORE_HEIGHT`).
- `make signoff` from a clean checkout to SIGNOFF PASS (r09), with every own check passing. The misses of the earlier runs
  and their fixes are in `runs/` (r04 to r09). Sign-off figures recorded in `runs/signoff.csv`.
- RTL freeze with its outline.

Open:

- The locked `cells` limit (100,000) is twice the requirements' estimate of about 50,000. The size check is judged against
  the locked figure (`lock_cells_limit` in `signoff/pending`).
- Margins are thin: setup at SS +12.7 ps after the ECO, hold at FF +4.0 ps on a scan-chain stage in bank 4. The lane stall
  chain (multiplier stage, crossbar grant, aligner release, ingress pop) is the longest path, and a skid stage in the
  multiplier would break it if later changes eat the margin. A top that times the block flat may read hold a few
  picoseconds worse than the block alone.
- The ECO swaps cells to SLVT in place, since `repair_timing` on the routed database fails in this OpenROAD version. It has
  no remedy for a miss that swaps cannot close, and it does not repair hold.
- Four mutants survive, none of which changes a port in the bench: the sorter array's clock-gate enable during reset and
  its test enable, an SRAM write clock-gate enable, and one crossbar load enable (`runs/f01_bench_mutants.rst`).
- Not run: bench runs with `test_mode` at 1, and gate-level simulation with delays. RTL assertions fire at time 0 under
  `+verilator+rand+reset+1`, since they are checked while the domain reset flop still holds its random power-up value.
- Paths that touch the SRAM rest on its typical-only Liberty model and are estimates.
