# Inselberg-SCE

Inselberg-SCE is the sparse 3D convolution engine of a lidar perception
accelerator, hardened as one abuttable ASAP7 macro, `sce`. It convolves one
32x16x8-voxel block at a time with a 3x3x3 submanifold kernel, 16 INT8 input
channels to 16 INT32 output channels, and trades the x faces of its block with
its east and west neighbors over two halo links. Sixteen copies sit on the
chip in two rows of eight. The compute clock is 1.0625 GHz (941 ps) at SS, the
AHB-Lite fabric clock 400 MHz. The block holds nine SRAM macros and two array
columns, and is not signed off yet.

<img src="runs/run3_place.png" width="160" alt="placed sce, run 3">

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock at SS, setup, placed | 941 ps, within 5% (-47 ps) before the first full pass | -27.3 ps placed, -33.1 ps after global route (run 2: -23.2 and -24.5) | run 3, b2b0574 |
| fabric clock | 2.5 ns | +957 ps placed | run 3, b2b0574 |
| throughput, `block_cycles * columns / block_pairs` | at most 34 | 32.25 | bench `test=workload`, b2b0574 |
| placed cells | about 50,000 | 42,131 (46,426 with taps) | run 3, b2b0574 |
| SLVT share | at most 35% | 6.5% (synthesized) | run 3, b2b0574 |
| outline | 1:2 at 53% | 1:2, 124.6 x 249.3 um, 49.1% at placement | run 3, b2b0574 |
| M7 feeder bands | one third of the tracks free | 33.4% free | run 2, 997694a |
| pins | halo at matched offsets, streams and AHB by edge | all ports on their edges, 292 halo pairs facing | run 2, 997694a |
| full scan | every flop in a chain | 9,044 flops in 7 chains on `clk`, 1 on `fclk` | run 2, 997694a |
| clock gating | register banks behind ICGs | 39 clock gates | run 2, 997694a |
| mutants, coverage | 85% and 70% caught; 90% lines and branches | 30 of 30 and 20 of 20; 98.1% lines, 97.1% branches | `signoff run --only lock,design,bench,coverage,mutants`, 2a5dd74 |
| clock tree at SS | insertion at most 350 ps, skew within 80 ps, halo registers within 40 ps | 296 ps, 61 ps, 29 ps on run 1's placement | route 1, 48a7773 |
| hold at FF, routing, IR drop, DRC, LVS, Liberty models | see the specification | not run | |

Run records are in [runs/](runs/README.rst).

## What is closed and what is open

Closed: the specification and review table (doc/), the bit-exact reference
model and its cases, the RTL at full size, the self-checking testbench (all
twelve runs pass; sign-off's lock, design, bench, coverage and mutant checks
pass), the
Murphi model of the link reset rules, the two-copy link test, constraints for
the `func`, `shift` and `capture` modes, and the flow through placement with
its floorplan check.

Open: the output ports behind the reset gate (-27 ps on `out_valid` at
placement), the clock tree on the current RTL, routing, fill and GDS, hand-off views, the project's own
post-layout scripts, and the whole sign-off run. Every open sign-off item will stand in `signoff/pending` with its
figure once the whole run has been made.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run signoff/sce.toml --only
lock,design,bench,mutants`, then synthesis, floorplan, grid and placement,
the floorplan check and its failing case, and `signoff run --early` on the
placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs the twelve runs of `design.json` |
| `make pair` | the two-copy test: two blocks joined by their halo links, each reset alone and both with release offsets |
| `make model` | the Murphi model of the halo link (needs rumur, Debian package `rumur`) |
| `make cases` | writes `tests/cases/` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make place-report` | the flow, stage by stage, into `build/sce` |
| `make signoff` | the whole sign-off run on the final database |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.

Tools the project needs: the `signoff` command (the project's sign-off; the
project writes no copy or wrapper of its checks), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, Python 3, KLayout, rumur, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), interface, review table, verification notes |
| `rtl/` | SystemVerilog, one module per file, top `sce` |
| `tb/` | the top-level testbench, the two-copy test, unit benches in `tb/unit/`, local kit cell models in `tb/models/` |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated cases and the floorplan check's failing case |
| `formal/` | the Murphi model of the halo link |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/` | Yosys and OpenROAD scripts, one per stage, and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
