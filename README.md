# Inselberg-SCE

Inselberg-SCE is the sparse 3D convolution engine of a lidar perception
accelerator, hardened as one abuttable ASAP7 macro, `sce`. It convolves one
32x16x8-voxel block at a time with a 3x3x3 submanifold kernel, 16 INT8 input
channels to 16 INT32 output channels, and trades the x faces of its block with
its east and west neighbors over two halo links. Sixteen copies sit on the
chip in two rows of eight. The compute clock is 1.0625 GHz (941 ps) at SS, the
AHB-Lite fabric clock 400 MHz. The block holds nine SRAM macros and two array
columns on a 122.634 x 245.268 um outline.

<img src="runs/run9_final.png" width="160" alt="final layout of sce, run 9">

**Release 1.1**, tagged `v1.1`, is signed off. Its RTL, flow, constraints
and checks are those of commit f573a9f; the tagged commit adds documents, run
records and the empty `signoff/pending`. `make signoff` ran in a clean
checkout from synthesis to the ECO stage's database (run 9), and `signoff run
signoff/sce.toml --release` on that database gave SIGNOFF PASS with nothing
pending; every project check passed. Release 1.0 (tag `v1.0`, run 8) was not
signed off: it missed the clock slew limit at one register, which run 9
closes.

## Targets and results

The figures come from run 9: `make signoff` in a clean checkout of commit
0721c6f, continued at f573a9f from the ECO stage (runs/run9.rst), that is the
flow from synthesis to the ECO stage's database `7_eco`, then `signoff run
signoff/sce.toml --record` (recorded in `runs/signoff.csv`) and the project's
own checks. The RTL has been frozen since b2b0574.

| target | limit | measured | source |
|---|---|---|---|
| compute clock, setup | 941 ps at SS, slack at least 0 in every mode | +12.6 ps worst of all modes and corners | sign-off `slack` |
| hold, every mode and corner | slack at least 0 | +4.1 ps worst | sign-off `slack` |
| clock slew | at most 60 ps at TT | 30.1 ps at most, 0 of 9,034 clock pins over | sign-off `clocks` |
| throughput, `block_cycles * columns / block_pairs` | at most 34 | 32.25 | sign-off `goals` (bench `test=workload`) |
| outline | die at most 30,100 um2, 1:2 | 122.634 x 245.268 um, 30,078 um2 | sign-off `goals`, floorplan check |
| utilization | 52% to 54% (target 53%) | 52.56% | `make check-targets` |
| placed cells | about 50,000 | 49,953 with taps, fill not counted | final stage log (`7_eco`) |
| clock tree at SS | insertion at most 350 ps, skew within 80 ps, halo registers within 40 ps | 297.8 ps, 65.1 ps, 19.4 ps | `make check-targets` |
| SLVT share | at most 35% of cells | 5.25% | `make check-targets` |
| M7 feeder bands | one third of the tracks free | both bands clear (640 of 640 tracks), 82.57% of M7 tracks free | `make check-targets` |
| pins | halo at matched offsets, streams and AHB by edge | 1,083 ports on their edges, 292 halo pairs facing | `make check-targets` |
| full scan | every flop in a chain | 9,034 flops in 7 chains on `clk` and 1 on `fclk`; shift simulation passes | `make scan-shift` |
| routing | no violation | 0 router markers, 0 opens, 0 DRC violations; LVS passes (fakeram as black boxes) | sign-off `routing`, `drc`, `lvs` |
| static IR drop | within 3% per rail | 2.32% (VSS), 2.17% (VDD); an estimate, fakeram power from the specification | sign-off `ir` |
| power | not bounded | 77.1 mW on the workload at TT, 60.1 mW of it in the macros | sign-off `power` |
| RTL against netlist | every register proved | `rtl` and `equiv` pass; gate-level bench passes | sign-off `rtl`, `equiv`, `gatesim` |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 98.1% and 97.1%; 30 of 30 and 20 of 20 | sign-off `coverage`, `mutants` |
| Liberty models | within 10 ps of the block at every port | worst 8.9 ps (SS input setup), 8.1 ps (TT), 6.9 ps (FF) | `make check-views` |
| two abutted copies | both halo links meet setup and hold at SS and FF, models and flat within 10 ps | both links meet both checks at SS, TT and FF; least margin 76.5 ps (FF hold, west to east, model; 77.2 ps flat); models within 6.5 ps of flat | `make pair-timing` |
| flat timing | equal to sign-off's slack | setup +12.6 ps at SS, hold +4.1 ps at FF, equal to sign-off within 0.1 ps | `make flat-timing` |

Run records are in [runs/](runs/README.rst).

## What is closed and what is open

Nothing is open in `signoff/pending`. Closed in run 9: the clock slew at
`u_front.u_buffers.ft_read_sel_reg/CLK` (61.8 ps at TT in run 8), whose
cause was a register that the tree builder left on a trunk net; the clock
tree stage now moves such registers to the nearest leaf net. Closed in run 8
and again passing in run 9, each with its sign-off check or project script:
setup and hold in every mode and corner (the test-mode reset hold, the FF
scan hops and the setup misses of stream inputs), routing at the stacked
macros, the `rtl` comparison with the RTL, the Liberty models' 10 ps
agreement, the two-copy halo timing, and the fixed 53% outline. Everything
else listed in the table passes.

Known weaknesses and what was not done:

- The Liberty models meet their 10 ps at SS with 1.1 ps to spare on input
  setup (0.7 ps in run 8), because of an offset on `clk` between the model's
  lumped pin load and the block's resistive clock wire
  (doc/integration.rst).
- The ECO stage recovers setup only on paths under 10 ps of slack, so stream
  inputs still carry three delay cells: the worst setup path at sign-off,
  `in_data[63]` at +12.6 ps, passes through three of them.
- The ECO stage reroutes with a detailed route of the whole block (70 minutes
  in run 8, 33 minutes a try on 14 threads in run 9), and its result passes
  through DEF into a new database before the final stage, because filler
  placement stalled in its own database.
- The ECO's router stopped twice in run 9 on pins that no edit touched
  (DRT-1231, two pins each time, each try about 40 minutes in); the stage
  reroutes their nets in the next try, and the third try routed clean. Why
  those pins lose their access points is not found.
- Port skew on `clk` at FF is 40.3 ps against the limit of 47.05 ps.
- The hold slack at FF is +4.1 ps. Hold in a flat timing of the whole chip
  has not been run; the two-copy flat timing covers the halo links only.
- The models and views were read by OpenSTA and Yosys only. Figures that
  rest on the SRAM macros' typical-only timing and assumed power are
  estimates.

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
| `make final` | fill and extraction (`6_final`), the ECO stage on the routed database, and the final database `7_eco` with its GDS and picture |
| `make views` | the hand-off views in `build/sce/views` |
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
| `make pair-timing` | two abutted copies, both halo links, from the models and flat |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files. In run 9 on eight threads the flow took about two hours to
the routed database and 14 minutes to fill and extraction; the ECO stage took
about 40 minutes a try (three tries), and sign-off with the project checks
about 45 minutes on 14 threads.

Tools the project needs: the `signoff` command (the project's sign-off; the
project writes no copy or wrapper of its checks), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, rumur, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Hand-off views

`make views` writes them from the final database into `build/sce/views`:

| file | contents |
|---|---|
| `sce.gds` | the layout, streamed with the platform's layer map |
| `sce.lef` | the abstract: every signal pin on its edge and track, M7 supply pins, M1 to M6 closed, both M7 feeder bands open |
| `sce_ss.lib`, `sce_tt.lib`, `sce_ff.lib` | timing models from the block's own timing at each corner |
| `sce.v` | the final netlist |
| `sce.spef` | the extracted parasitics |
| `sce.sdc` | the functional constraints |
| `sce_pins.csv` | the pin order: pin, direction, edge, offset, layer, width |

[doc/integration.rst](doc/integration.rst) (its figures are from run 8's database) covers abutment, budgets, clocks,
resets, power, scan and what the models contain.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), interface, review table, verification and integration notes |
| `rtl/` | SystemVerilog, one module per file, top `sce` |
| `tb/` | the top-level testbench, the two-copy test, unit benches in `tb/unit/`, the scan and four-state benches, local kit cell models in `tb/models/` |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated cases and the failing inputs of the project's own checks |
| `formal/` | the Murphi model of the halo link |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/`, `make/` | Yosys and OpenROAD scripts, one per stage, the project's own checks and their make targets |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
