# tkm: sparse vector top-k merge unit

`tkm` scores one learned-sparse query against up to eight sorted posting lists and returns the best `SORT_DEPTH` (24)
documents in score order. Postings are weighted, routed through an 8x8 crossbar into eight SRAM score banks, swept window by
window, pruned against a one-cycle threshold loop and insertion-sorted. It is hardened flat on ASAP7 at 1.0625 GHz (941 ps at
SS, 0.63 V, 100 C) with eight `fakeregfile_128x64` two-port SRAMs.

![routed layout](runs/r03_final.png)

Status: **not signed off.** The design is placed at full size with SS timing met at placement. Clock tree, routing and the
whole sign-off run are in progress; see "Open" below. Figures are from commit `FIGURES_COMMIT`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core_clk at SS, placed | WNS >= -47 ps (5% of 941) | 0.0 ps, TNS 0 | r02 |
| threshold loop, one cycle, no exception | slack >= 0 | +364.5 ps, cells in 8.0 x 8.9 um | r02 |
| sustained throughput, uniform random lists | >= 4.0 postings a cycle | 4.86 (32,722 in 6,734 cycles) | bench `test=workload` |
| peak throughput, conflict-free lanes | 8 postings a cycle | 8 for 384 cycles | bench `test=peak` |
| placed cells | about 50,000 | 55,810 at SORT_DEPTH 24 (no accepted depth reaches 50,000) | r02 |
| utilization at floorplan (core less keep-out) | 54% | 54.03%, core 171.9 x 116.6 um | r02 |
| SLVT share | <= 32% | 0.0% | r02 |
| bench on RTL | all runs pass | 12 of 12 | signoff `bench` |
| mutants | 26 of 30, 14 of 20 in control | | signoff `mutants` |
| coverage | 90% lines and branches | | signoff `coverage` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tkm` |
| `tb/` | self-checking testbench `tkm_tb`, simulation models of the SRAM and two kit cells, own check benches |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated stimulus and expected results (each file names its generator) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD Tcl stages and OpenDB Python (floorplan, pins, scan, power grid, placement, clock tree, routing, ECO, views) |
| `scripts/` | own checks: floorplan, scan shift, four-state reset, targets that signoff does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The installed EDA tools of this machine: OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`. The project's sign-off is the installed `signoff` command; only its
verdict SIGNOFF PASS counts as signed off.

## Commands

Test command (CI runs exactly this):

    make ci

It runs `signoff run signoff/tkm.toml --only lock,design,bench,mutants`, the flow through placement with the floorplan check,
and `signoff run --early` on the placed database.

    make place          # synthesis, scan swap, floorplan, power grid, placement
    make final          # clock tree, routing, fill, GDS
    make views          # hand-off views in build/views
    make signoff        # whole sign-off run and the own checks
    make cases          # regenerate tests/cases from the model

`build/` may be a link to a cache folder. Every stage saves a database and is redone only when the content of its inputs
changes. `NUM_THREADS` (default 8) pins the thread count.

## Closed and open

Closed:

- Specification, interface and review table (`doc/`).
- Full RTL, model and bench; all twelve bench runs pass, throughput measured.

Open:

- Clock tree, routing, GDS and the first whole sign-off run.
- RTL freeze and the fixed outline.
