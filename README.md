# Inselberg-SCE

Inselberg-SCE is the sparse 3D convolution engine of a lidar perception
accelerator, hardened as one abuttable ASAP7 macro, `sce`. It convolves one
32x16x8-voxel block at a time with a 3x3x3 submanifold kernel, 16 INT8 input
channels to 16 INT32 output channels, and trades the x faces of its block with
its east and west neighbors over two halo links. Sixteen copies sit on the
chip in two rows of eight. The compute clock is 1.0625 GHz (941 ps) at SS, the
AHB-Lite fabric clock 400 MHz. The block holds nine SRAM macros and two array
columns, and is not signed off yet.

<img src="runs/run4_final.png" width="160" alt="routed sce, run 4">

## Targets and results

Sign-off figures come from `signoff run signoff/sce.toml` on the final
database of the run named. Run 4 is the first pass to GDS, on the RTL of
commit b2b0574, the RTL freeze.

| target | limit | measured | run, commit |
|---|---|---|---|
| compute clock, setup at SS | 941 ps, slack at least 0 | +19.8 ps (TT +142.9, FF +194.7) | run 4 sign-off, a8a28cb |
| hold, every mode and corner | at least 0 | -16.9 ps (`rst_n` into its synchronizer in the test modes), -3.0 ps at FF in `func` | run 4 sign-off, a8a28cb |
| fabric clock | 2.5 ns at SS | +950 ps (crossing bound +662 ps) | run 4 sign-off, a8a28cb |
| throughput, `block_cycles * columns / block_pairs` | at most 34 | 32.25 | run 4 sign-off (bench `test=workload`) |
| placed cells | about 50,000 | 46,845 without taps, 51,140 with taps | run 4 sign-off, final database |
| outline | 1:2 at 53% | 124.6 x 249.3 um, 51.3%; the frozen design needs 122.6 x 245.3 um | run 4, doc/plan.rst |
| clock tree at SS | insertion at most 350 ps, skew within 80 ps, halo registers within 40 ps | 269 ps, 47 ps, 19.6 ps | run 4, `make check-targets` |
| SLVT share | at most 35% of cells | 5.3% | run 4, `make check-targets` |
| M7 feeder bands | one third of the tracks free | both bands clear, 84% of M7 tracks free | run 4, `make check-targets` |
| pins | halo at matched offsets, streams and AHB by edge | 1,083 ports on their edges, 292 halo pairs facing | run 4, `make check-targets` |
| full scan | every flop in a chain | 9,044 flops in 7 chains on `clk` and 1 on `fclk`; shift simulation passes | run 4, `make scan-shift` |
| static IR drop | within 3% per rail | 2.25% | run 4 sign-off (estimate: fakeram power from the specification) |
| power | not bounded | 77.3 mW on the workload | run 4 sign-off |
| routing | no violation | 6 M4 spacing markers at stacked macros | run 4 sign-off |
| DRC, LVS | clean | pass (fakeram as black boxes) | run 4 sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 98.1% and 97.1%; 30 of 30 and 20 of 20 | run 4 sign-off |
| Liberty models | within 10 ps of the block at every port | at SS about 26 ps off on input setup (216 ps on `rst_n`), up to 21 ps on input hold and 229 ps on output hold | run 4, `make check-views` |

Run records are in [runs/](runs/README.rst).

## What is closed and what is open

The block is not signed off. The open items stand in `signoff/pending`, each
with its figure.

Closed: the specification and review table (doc/), the bit-exact reference
model and its cases, the RTL at full size, frozen at b2b0574, the
self-checking testbench, the Murphi model of the link reset rules, the
two-copy link test, constraints for the `func`, `shift` and `capture` modes,
and the whole flow to GDS. Of sign-off's checks, 25 pass on
run 4, among them gatesim, equiv, crossings, power, IR drop, DRC and LVS. The
project's own scan shift, four-state, target and flat timing checks pass on
run 4.

Open:

- Hold: run 4 missed by 16.9 ps in the test modes and 3.0 ps at FF. The flow
  now repairs both before detailed routing (run 6 reached global route with
  them repaired). The ECO stage closed them on run 4's routed database by
  its own estimate, but both of its runs stopped in the router (DRT-1231), so
  it is not yet part of `make final`.
- Routing: six M4 spacing markers where a macro's lowest pin faces the macro
  abutted below. The floorplan now keeps a row between stacked macros; no
  routed database has it yet.
- The `rtl` check: 387 registers of the RTL find no partner in the netlist,
  and their fan-out is not proved. Equivalence with the synthesized netlist
  and gate-level simulation pass. The cause is not found.
- The Liberty models miss their 10 ps agreement, because write_timing_model
  drops the derates and writes one clock-to-output value for early and late.
- The two-instance check of the halo links from the models.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run signoff/sce.toml --only
lock,design,bench,coverage,mutants`, then synthesis, floorplan, grid and
placement, the floorplan check and its failing case, and `signoff run
--early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs the twelve runs of `design.json` |
| `make pair` | the two-copy test: two blocks joined by their halo links, each reset alone and both with release offsets |
| `make model` | the Murphi model of the halo link (needs rumur, Debian package `rumur`) |
| `make cases` | writes `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route` | the flow, stage by stage, into `build/sce` |
| `make final` | fill, extraction, the final database `6_final` and its GDS |
| `make eco` | hold repair on the routed database, finished again as `7_eco` (not yet part of `make final`) |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, GDS and the pin-order file in `build/sce/views` |
| `make signoff` | the whole flow, the whole sign-off run, then the project's own checks |

The project's own checks, each with a target that shows it failing on a
broken copy (`-bad`):

| target | what it checks |
|---|---|
| `make scan-shift` | shifts a pattern through every chain of the final netlist in Icarus, and checks that every flop is on one chain |
| `make four-state` | a four-state Icarus run of the final netlist, in which no control output may be unknown after reset |
| `make check-targets` | utilization, clock insertion, skew, halo register spread, SLVT share, pin sides and halo offsets, free M7 feeder bands |
| `make flat-timing` | the design is one level, so this times the flat final netlist with sign-off's parasitics at SS and FF and compares with sign-off's slack |
| `make check-views` | each corner's Liberty model against the block's own timing at every port |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files. The flow takes about two hours on eight threads, most of it
in detailed routing.

Tools the project needs: the `signoff` command (the project's sign-off; the
project writes no copy or wrapper of its checks), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, Python 3, KLayout, rumur, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), interface, review table, verification notes |
| `rtl/` | SystemVerilog, one module per file, top `sce` |
| `tb/` | the top-level testbench, the two-copy test, unit benches in `tb/unit/`, the scan and four-state benches, local kit cell models in `tb/models/` |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated cases and the failing inputs of the project's own checks |
| `formal/` | the Murphi model of the halo link |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/`, `make/` | Yosys and OpenROAD scripts, one per stage, the project's own checks and their make targets |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
