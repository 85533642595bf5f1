# tkm: sparse vector top-k merge unit

`tkm` scores one learned-sparse query against up to eight sorted posting lists and returns the best `SORT_DEPTH` (24)
documents in score order. Postings are weighted, routed through an 8x8 crossbar into eight SRAM score banks, swept window by
window, pruned against a one-cycle threshold loop and insertion-sorted. It is hardened flat on ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with eight `fakeregfile_128x64` two-port SRAMs.

![routed layout](runs/r03_final.png)

**Status: not signed off.** The full-size design is routed to GDS, closed in setup and hold by a scripted ECO, and has had
two whole sign-off runs (r04, r05). In r05, 23 checks pass and four stay open (`electrical`, `clocks`, `drc`, `ir`), each
listed in `signoff/pending` with its figure and cause. The RTL is frozen. Figures below come from the RTL of commit
17f9818 (unchanged since) with the layout of runs r03 and r05, made by the flow files of commit f07033a. Later flow
changes (r06) are judged at global route only.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| `core_clk` setup at SS, routed, 5% OCV, 28 ps uncertainty | slack >= 0 | +11.4 ps after the ECO (-1.2 ps before it) | r05 |
| hold at FF and SS, both modes | slack >= 0 | +0.2 ps (FF) | r05 |
| `shift` mode at 10 ns | slack >= 0 | setup +381 ps, hold +0.2 ps | r04 |
| threshold loop, one cycle, no exception | slack >= 0 | +360.5 ps, 145 cells in 7.0 x 10.6 um | r04 |
| sustained throughput, uniform random lists | >= 4.0 postings a cycle | 4.86 (32,722 in 6,734 cycles) | r04 (`test=workload`) |
| peak throughput, conflict-free lanes | 8 postings a cycle | 8 for 384 cycles | bench `test=peak` |
| placed cells | about 50,000 | 55,810 placed, 59,908 routed, at `SORT_DEPTH` 24 | r02, r03 |
| utilization at floorplan (core less keep-out) | 54% | 53.97% | r04 |
| SLVT share | <= 32% | 0.4% | r05 |
| static IR drop per rail | <= 2% | VDD within, VSS 2.23% | r04 |
| slew, capacitance, fanout | Liberty and SDC | `scan_en` unbuffered, 7,698 pins over | r04 |
| port-register skew, `core_clk` | <= 47.05 ps | 57 ps | r04 |
| DRC (flow's KLayout deck) | no rule beyond a stock block's | 86 markers in M6.W.3 and M7.W.3 | r04 |
| LVS, routing, antennas, grid | clean | clean | r04 |
| bench on RTL, synthesized and final netlists | all runs pass | 12 of 12, gate level 24 of 24 items | r04 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | r04 |
| coverage | 90% lines and branches | 100%, 100% | r04 |
| scan shift through every chain | all chains | 8 of 8 | r04 |
| no unknown control output after reset (four-state) | none | none, RTL and synthesized netlist | r04 |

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
- Flow from RTL to GDS and hand-off views. Placed timing met, routed with no overflow and no router violation.
- First whole sign-off run with every miss listed (r04). RTL freeze.
- Setup at SS, by an in-place threshold-voltage ECO on the routed block (r05). Sign-off figures recorded in
  `runs/signoff.csv`.

Open (each in `signoff/pending`). The flow has fixes for the first four since r06, judged at global route. They wait for
a routed run and a whole sign-off run:

- `scan_en` is unbuffered, because the flow timed it under case analysis.
- Port-register skew of `core_clk` is 57 ps against 47 ps.
- The M6 and M7 pin shapes break the deck's width rule.
- VSS drops 2.23% at bank 3.
- The flow holds the frozen outline as fixed numbers (`CORE_WIDTH`, `CORE_HEIGHT` in flow/flow.mk).
- The locked `cells` limit (100,000) is twice the requirements' estimate of about 50,000. The size check is judged against
  the locked figure.
- `make signoff` has not yet run as one command from a clean checkout. The r04 and r05 figures come from the signoff
  command and the own checks run separately on the r03 build and its ECO.
- Setup margin at SS is 11.4 ps and hold at FF 0.2 ps. The lane stall chain (multiplier stage, crossbar grant, aligner
  release, ingress pop) is the longest path, and a skid stage in the multiplier would break it if later changes eat the
  margin.
