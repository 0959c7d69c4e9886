# Inselberg-SCE

Inselberg-SCE is the sparse 3D convolution engine of a lidar perception
accelerator, hardened as one abuttable ASAP7 macro, `sce`. It convolves one
32x16x8-voxel block at a time with a 3x3x3 submanifold kernel, 16 INT8 input
channels to 16 INT32 output channels, and trades the x faces of its block with
its east and west neighbors over two halo links. Sixteen copies sit on the
chip in two rows of eight. The compute clock is 1.0625 GHz (941 ps) at SS, the
AHB-Lite fabric clock 400 MHz. The block holds nine SRAM macros and two array
columns on a 122.634 x 245.268 um outline.

<img src="runs/run12_final.png" width="160" alt="final layout of sce, run 12 (release 1.4)">

## Releases

Git tags do not travel with the repository, so this table is the record of
the releases.

| release | commit | database | figures from | verdict |
|---|---|---|---|---|
| 1.0 | edd60a0 (flow of 1a37b55) | `build/sce/7_eco.odb` | run 8, `make signoff` in a clean checkout | not signed off: clock slew at one register |
| 1.1 | 1112c96 (flow of f573a9f) | `build/sce/7_eco.odb` | run 9, `make signoff` in a clean checkout at 0721c6f, continued at f573a9f from the ECO stage | SIGNOFF PASS with `--release`; again SIGNOFF PASS with `signoff` 1.6d on the same database (run E0) and on two rebuilds on new machines (runs F0, G0) |
| 1.2 | not released | `build/sce_eco1/8_eco1.odb`, ECO 1 on release 1.1's database | runs E, F and G (runs/functional_eco1.rst) | not signed off; replaced by release 1.3, which lays out the same function from the RTL |
| 1.3 | a27bfca (layout of 8269177) | `build/sce/7_eco.odb` | run 11, `make final` and `make signoff THREADS=8` in a clean clone | not signed off: utilization 54.06% against the project's band of 52% to 54% (`make check-targets`); `signoff` gives SIGNOFF PASS, 27 passed, with the locked limits, and every other own check passes; replaced by release 1.4 |
| 1.4 | 0e30eb8 (ECO pin list of da94851) | `build/sce/7_eco.odb` | run 12, `make signoff THREADS=8` in a fresh clone with an empty `build/` at 0e30eb8 | SIGNOFF PASS, 28 passed, with the locked limits; again SIGNOFF PASS with `--release` on the same database (29 passed, `record` included); every own check passes, utilization 53.52% |

**Release 1.4 is signed off.** The `signoff` command gives SIGNOFF PASS
at every level with the locked limits, every own check passes, and
`signoff/pending` is empty. Release 1.3 is not signed off: its utilization
is 54.06%, over the project's band of 52% to 54%. Release 1.1 stays signed
off as it was.

## Releases 1.3 and 1.4

Releases 1.3 and 1.4 are new layouts of one RTL, with the same outline,
macros, pins and pin order as release 1.1, so the chip's floorplan holds.
Against release 1.1 the RTL has three changes:

- `LAST_CYCLES` at 0x020, the `clk` cycles of the last completed block,
  from the acceptance of its header on the input stream to the acceptance
  of its trailer on the output stream, saturating at 0xFFFFF
  (doc/interface.rst). It was first built as ECO 1 on release 1.1's
  database (release 1.2). That ECO's own timing repair did not hold once
  routed, so its patches became part of the sources and the block was laid
  out again. ECO 1's patches, stages, configuration and plan stay in
  `eco/eco1/`, outside `make` and CI. They run at commit 41dc9bf
  (`git checkout 41dc9bf && make final eco1`).
- A copy reset alone no longer hangs a row whose neighbor is ahead. The link
  acknowledge carries the number of the last face start that the side sent,
  and the reset side closes as lost every face it waits for up to that
  number (review finding F1, doc/interface.rst, Halo links).
- A reset of `clk` alone no longer takes a completed block out of
  `IRQ_STATUS`. The compute half of the status handshake is reset by
  `frst_n` through a synchronizer on `clk`, not by `rst_n` (finding F2).

Release 1.4 lays out release 1.3's RTL with one change to the flow: the
clock tree has BUFx12f roots, BUFx10 below them and none of the tree
builder's dummy loads (`flow/cts.tcl`). That takes 125 um2 off the tree
stage and about 500 hold buffers off the final database, and brings
utilization from 54.06% to 53.52%.

Run 10 laid out the RTL with `LAST_CYCLES` before the two mends, as a trial
of the flow on the larger design; run 11 is release 1.3's run and run 12
release 1.4's (runs/run10.rst, runs/run12.rst, runs/reset_faults.rst).

## Targets and results

Release 1.1's column is run 9's, which run E0 repeated on the same database
with `signoff` 1.6d (SIGNOFF PASS, 29 passed). Release 1.4's column is run
12's: its final database, its sign-off run and the project's own checks in
the same `make signoff`.

| target | limit | release 1.1, `sce` (run 9, E0) | release 1.4, `sce` (run 12) | source |
|---|---|---|---|---|
| compute clock, setup | 941 ps at SS, slack at least 0 in every mode | +12.6 ps | +17.3 ps (`u_core.u_array.operand_weights[65]_reg` to `products[8][14]_reg`) | sign-off `slack` |
| hold, every mode and corner | slack at least 0 | +4.1 ps | +3.4 ps at FF (`u_front.u_halo_store.rx_word[118]_reg` to `feature[118]_reg`) | sign-off `slack` |
| clock slew | at most 60 ps at TT | 30.1 ps at most | 20.4 ps at most | sign-off `clocks` |
| throughput, `block_cycles * columns / block_pairs` | at most 34 | 32.25 | 32.25 | sign-off `goals` (bench `test=workload`) |
| outline | die at most 30,100 um2, 1:2 | 122.634 x 245.268 um, 30,078 um2 | the same | sign-off `goals` |
| utilization | 52% to 54% (target 53%) | 52.56% | 53.52% | `make check-targets` |
| placed cells | about 50,000 | 45,712 (sign-off's `placed_cells`), with 4,241 taps beside them | 47,331 (sign-off's `placed_cells`), with 4,241 taps beside them | sign-off `placement` |
| clock tree at SS | insertion at most 350 ps, skew within 80 ps, halo registers within 40 ps | 297.8 ps, 65.1 ps, 19.4 ps | 277.0 ps, 46.5 ps, 17.7 ps | `make check-targets` |
| SLVT share | at most 35% of cells | 5.25% | 4.94% | `make check-targets` |
| M7 feeder bands | one third of the tracks free | 640 of 640 tracks, 82.57% of M7 free | 640 of 640 tracks, 83.82% of M7 free | `make check-targets` |
| pins | halo at matched offsets, streams and AHB by edge | 1,083 ports on their edges, 292 halo pairs facing | the same | `make check-targets` |
| pin order and macros | equal to release 1.1's | not applicable | equal: `sce_pins.csv` of run 12's views and of release 1.1's floorplan (1112c96) do not differ, and the nine macros have the same places and orientations | `diff` of the two files and of the macro lists |
| full scan | every flop in a chain | 9,034 flops, 8 chains; shift passes | 9,592 flops, 8 chains; shift passes | `make scan-shift` |
| routing | no violation | 0 markers, 0 opens, DRC and LVS pass | 0 markers, 0 opens, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| static IR drop | within 3% per rail | 2.32% (VSS), 2.17% (VDD), an estimate | 2.32% (VSS), 2.17% (VDD), an estimate | sign-off `ir` |
| power | not bounded | 77.1 mW at TT on the workload | 77.8 mW at TT on the workload | sign-off `power` |
| RTL against netlist | every register proved | `rtl`, `equiv`, `gatesim` pass | `rtl`, `equiv`, `gatesim` (24 of 24) pass | sign-off `rtl`, `equiv`, `gatesim` |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 98.1%, 97.1%; 30 of 30, 20 of 20 | 98.5%, 97.8%; 30 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| Liberty models | within 10 ps of the block at every port | 8.9 ps (SS input setup), 8.1 ps (TT), 6.9 ps (FF) | 6.0 ps (SS input setup), 5.4 ps (TT), 4.9 ps (FF) | `make check-views` |
| two abutted copies | both links meet setup and hold, models within 10 ps of flat | least margin 76.5 ps (FF hold), models within 6.5 ps | least margin 36.4 ps (FF hold, east to west), models within 4.5 ps | `make pair-timing` |
| flat timing | equal to sign-off's slack | equal within 0.1 ps | equal within 0.1 ps | `make flat-timing` |

Run records are in [runs/](runs/README.rst).

## What is closed and what is open

Closed here:

- `LAST_CYCLES` laid out with the rest of the RTL in one flow, on release
  1.1's outline, macros, pins and pin order. Setup +17.3 ps at SS and hold
  +3.4 ps at FF at sign-off (release 1.4), with the new logic off the worst
  paths; ECO 1's misses (setup, clock slew, slew, port buffers, nets
  rerouted) no longer apply, since no ECO is laid out.
- Utilization inside the band: 53.52% on release 1.4 (run 12), against
  54.06% on release 1.3, from the smaller clock tree (finding E7).
- `make signoff` in a fresh clone with an empty `build/` at one commit
  (0e30eb8, run 12): every stage, the views, sign-off with `lock` and the
  own checks ran from the committed files and passed.
- The row hang after a reset of one copy while its neighbor is ahead
  (finding F1), in the RTL, the reference model, the Murphi model and the
  specification, with the two-copy `row` test, which stops on the old RTL
  (runs/reset_faults.rst).
- `IRQ_STATUS` losing a completed block at a reset of `clk` alone (finding
  F2), with the `+irq_reset` phase of the bench, which reads 0 at several
  offsets on the old RTL.
- The specification's corrections: link reset timing in port terms, the
  stray credit after a received init and the credits after an
  acknowledge, the throughput estimate with the kernel map's bound, the
  `ID` value by `COLUMNS`, bits outside fields, `LAST_TRAILER`'s flag order
  and reset, when a header is taken and when `CONFIG` may change, the status
  bound from a port event, the first ERROR cycle and the clock periods
  covered (doc/interface.rst, doc/plan.rst).
- Release 1.1's findings on the release record: the release table, the
  figures of doc/integration.rst from the release run, sign-off's placed
  cells with the taps beside them, and hold and the models' agreement
  before (release 1.1) and after (release 1.4) in the table above.

Open:

- Nothing in `signoff/pending`.

Known weaknesses and what was not done:

- The hold ECO stage routes again the nets of every pin in
  `flow/eco_pins.txt`, even where it has nothing to repair and the pins were
  found on another layout. In run 12 it added no cell, yet the reroute
  stopped twice with DRT-1231 on pins beside the listed ones and took 62
  minutes in three tries; those two pins join the list. The cause of the
  stops was not traced.
- The least margin of the two abutted copies fell from 56.0 ps (release
  1.3) to 36.4 ps (release 1.4, FF hold east to west, with the 35 ps of skew
  between copies counted); the cause was not traced.
- The Murphi model does not reject a bound kept across the receiver's own
  reset, since its numbers run on across a reset; it leaves out the matching
  of faces to waiting blocks.
- The single-copy bench does not compare the data values of a block sent
  again after a reset that lost a face, only its trailer and word count.
- A scratch two-copy case in which the neighbor held both buffer pairs with
  full faces did not hang on the old RTL; the committed case uses empty
  faces.
- `STATUS` bit 0 reads 0 during a reset of `clk` alone; no bench run checks
  that reading.
- The unit bench `tb/unit/sce_front_tb.sv` does not build (it lacks
  `u_input_edge_*` and the bound ports), and no make target runs the unit
  benches.
- Mutants that only a zero-delay clock gate inversion makes, or an early
  saturation that gives the same value, are not caught at the ports.
- Hold in a flat timing of the whole chip has not been run.
- `duplicates` lists, among the new code, the halo store's bound comparison
  beside its face start comparison (same shape, other signals) and a few
  testbench blocks of the same shape.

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
| `make pair` | the two-copy test: two blocks joined by their halo links, each reset alone and both with release offsets (`resets`), and one copy reset alone while its neighbor is ahead (`row`) |
| `make model` | the Murphi model of the halo link (needs rumur, Debian package `rumur`) |
| `make cases` | writes `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route` | the flow, stage by stage, into `build/sce` |
| `make final` | fill and extraction (`6_final`), the hold ECO stage on the routed database, and the final database `7_eco` with its GDS and picture |
| `make views` | the hand-off views in `build/sce/views` |
| `make signoff THREADS=8` | the flow, the sign-off run and the project's own checks |

The project's own checks, each with a target that shows it failing on a
broken copy (`-bad`):

| target | what it checks |
|---|---|
| `make scan-shift` | shifts a pattern through every chain of the final netlist in Icarus, and checks that every flop is on one chain |
| `make four-state` | a four-state Icarus run of the final netlist, in which no control output may be unknown after reset |
| `make check-targets` | utilization, clock insertion, skew, halo register spread, SLVT share, pin sides and halo offsets, free M7 feeder bands |
| `make flat-timing` | the design is one level, so this times the flat final netlist with sign-off's parasitics at SS and FF and compares with sign-off's slack |
| `make check-views` | each corner's Liberty model against the block's own timing at every port |
| `make pair-timing` | two abutted copies, both halo links, from the models and flat |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.

Measured on this machine kind in run 12: `make signoff THREADS=8` took 2 h
23 min in a fresh clone with an empty `build/`: 46 minutes from synthesis to
the final stage (34 of them in detailed routing), 62 in three tries of the
hold ECO stage, 18 in the sign-off run and 15 in the own checks, views
included.

Tools the project needs: the `signoff` command (the project's sign-off; the
project writes no copy or wrapper of its checks), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, rumur, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Hand-off views

`make views` writes them from the final database `build/sce/7_eco.odb` into
`build/sce/views`:

| file | contents |
|---|---|
| `sce.gds` | the layout, streamed with the platform's layer map |
| `sce.lef` | the abstract: every signal pin on its edge and track, M7 supply pins, M1 to M6 closed, both M7 feeder bands open |
| `sce_ss.lib`, `sce_tt.lib`, `sce_ff.lib` | timing models from the block's own timing at each corner, each written in a session of its own |
| `sce.v` | the final netlist |
| `sce.spef` | the extracted parasitics |
| `sce.sdc` | the functional constraints |
| `sce_pins.csv` | the pin order: pin, direction, edge, offset, layer, width |

[doc/integration.rst](doc/integration.rst) covers abutment, budgets, clocks,
resets, power, scan and what the models contain.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), interface, review table, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file, top `sce` |
| `eco/eco1/` | ECO 1 on release 1.1's database: patches, stages, sign-off configuration and plan, outside `make` and CI (they run at 41dc9bf) |
| `tb/` | the top-level testbench, the two-copy test, unit benches in `tb/unit/`, the scan and four-state benches, local kit cell models in `tb/models/` |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated cases and the failing inputs of the project's own checks |
| `formal/` | the Murphi model of the halo link |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/`, `make/` | Yosys and OpenROAD scripts, one per stage, the project's own checks and their make targets |
| `signoff/` | the sign-off configuration `sce`, the locked limits and the pending list |
| `runs/` | run table and records |
