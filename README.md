# Inselberg-SCE

Inselberg-SCE is the sparse 3D convolution engine of a lidar perception
accelerator, hardened as one abuttable ASAP7 macro, `sce`. It convolves one
32x16x8-voxel block at a time with a 3x3x3 submanifold kernel, 16 INT8 input
channels to 16 INT32 output channels, and trades the x faces of its block with
its east and west neighbors over two halo links. Sixteen copies sit on the
chip in two rows of eight. The compute clock is 1.0625 GHz (941 ps) at SS, the
AHB-Lite fabric clock 400 MHz. The block holds nine SRAM macros and two array
columns on a 122.634 x 245.268 um outline.

<img src="runs/run9_final.png" width="160" alt="final layout of sce, run 9 (release 1.1)">

## Releases

Git tags do not travel with the repository, so this table is the record of
the releases.

| release | commit | database | figures from | verdict |
|---|---|---|---|---|
| 1.0 | edd60a0 (flow of 1a37b55) | `build/sce/7_eco.odb` | run 8, `make signoff` in a clean checkout | not signed off: clock slew at one register |
| 1.1 | 1112c96 (flow of f573a9f) | `build/sce/7_eco.odb` | run 9, `make signoff` in a clean checkout at 0721c6f, continued at f573a9f from the ECO stage | SIGNOFF PASS with `--release`; again SIGNOFF PASS with `signoff` 1.6d on the same database (run E0) and on two rebuilds on new machines (runs F0, G0) |
| 1.2 | not released | `build/sce_eco1/8_eco1.odb`, ECO 1 on release 1.1's database | runs E, F and G (runs/functional_eco1.rst) | not signed off: run E's `sce-eco1` sign-off gave SIGNOFF FAIL (setup -98.3 ps, clock slew, slew, port buffers, nets rerouted); the timing ECO stage that answers the first four has not given a routed database (run G: its route stops in the router with DRT-0206) |

**Release 1.1 is signed off; release 1.2 is not.** ECO 1's sources,
plan, review, patches, flow and sign-off configuration are in place. Run E
took the ECO through insertion, repair, a clean detailed route, fill,
extraction and GDS, and a whole `sce-eco1` sign-off run: 24 checks pass,
`frozen`, `drc`, `lvs`, `gatesim`, `equiv` and `rtl` among them, and it
fails on setup (-98.3 ps at SS on the new logic), clock slew and insertion
on the leaf nets of the new clock gates, slew on new scan inputs, the
port buffers of the new read OR, and the nets-rerouted goal. A timing ECO
stage on the finished database (`8_4_fix`) answers all but the last; in the
committed chain (runs F and G) it reaches +10.0 ps at SS on partly
estimated wires, but its route has not finished: in run G it passed a
DRT-1231 stop on its second try and then stopped with a router error
(DRT-0206) on six new nets. The nets-rerouted goal of 400 cannot be met by
any route, since sign-off counts the ECO's new nets too (about 1,900). No
clean `make signoff` of both databases has been run.

## ECO 1: the `LAST_CYCLES` register

Release 1.2 adds a read-only register `LAST_CYCLES` at 0x020: the `clk`
cycles of the last completed block, from the acceptance of its header on the
input stream to the acceptance of its trailer on the output stream,
saturating at 0xFFFFF (doc/eco1.rst, doc/interface.rst as patched). The
chip's floorplan holds release 1.1's views, so the change is a functional
ECO on release 1.1's signed-off database. The frozen RTL, constraints and
scripts are not edited, and `make` still rebuilds release 1.1's database.
The RTL, specification, model and testbench changes are patches in `eco/`,
which `make` applies to a copy in `build/sce_eco1/src`. The ECO's stages
(`make/eco1.mk`, `flow/eco1_*.tcl`) synthesise the patched RTL, insert the
new module's cells into `build/sce/7_eco.odb` with every start cell locked,
stitch the new flops into the scan chains, repair the new paths, route the
changed nets, fill, extract and stream the GDS. `signoff/sce_eco1.toml`
(`sce-eco1`) signs it off with the same locked limits, a `[frozen]` table and
the ECO's own goals.

## Targets and results

Release 1.1's column is run 9's, which run E0 repeated on the same database
with `signoff` 1.6d (SIGNOFF PASS, 29 passed) and every project check. The
ECO's column gives run E's finished database and its sign-off run
(SIGNOFF FAIL), before the timing ECO stage, and the patched sources.

| target | limit | release 1.1, `sce` (run 9, E0) | ECO 1, `sce-eco1` (run E, before the timing ECO) | source |
|---|---|---|---|---|
| compute clock, setup | 941 ps at SS, slack at least 0 in every mode | +12.6 ps | -98.3 ps (fails); +10.0 ps after the timing ECO stage on partly estimated wires, not routed | sign-off `slack` |
| hold, every mode and corner | slack at least 0 | +4.1 ps | +4.8 ps | sign-off `slack` |
| clock slew | at most 60 ps at TT | 30.1 ps at most | 66.4 ps at TT on the leaf net of new flops (fails) | sign-off `clocks` |
| throughput, `block_cycles * columns / block_pairs` | at most 34 | 32.25 | 32.25 (bench on the patched RTL) | sign-off `goals` (bench `test=workload`) |
| outline | die at most 30,100 um2, 1:2 | 122.634 x 245.268 um, 30,078 um2 | unchanged (`frozen` passes) | sign-off `goals`, `frozen` |
| utilization | 52% to 54% (target 53%) | 52.56% | 53.67% | `make check-targets` |
| placed cells | about 50,000 | 45,712 (sign-off's `placed_cells`), with 4,241 taps beside them | 1,915 added: 1,739 at insertion, 176 by repair | sign-off `placement` |
| clock tree at SS | insertion at most 350 ps, skew within 80 ps, halo registers within 40 ps | 297.8 ps, 65.1 ps, 19.4 ps | 350.2 ps and 116.6 ps (both fail); halo spread not recorded | `make check-targets` |
| SLVT share | at most 35% of cells | 5.25% | 5.39% | `make check-targets` |
| M7 feeder bands | one third of the tracks free | 640 of 640 tracks, 82.57% of M7 free | passes in `make check-targets`; figure not recorded | `make check-targets` |
| pins | halo at matched offsets, streams and AHB by edge | 1,083 ports on their edges, 292 halo pairs facing | unchanged (`frozen` pins and pin order pass) | `make check-targets` |
| full scan | every flop in a chain | 9,034 flops, 8 chains; shift passes | 9,521 flops, 8 chains; shift passes on the routed netlist | `make scan-shift` |
| routing | no violation | 0 markers, 0 opens, DRC and LVS pass | 0 markers after 8 iterations; `drc` and `lvs` pass | sign-off `routing`, `drc`, `lvs` |
| static IR drop | within 3% per rail | 2.32% (VSS), 2.17% (VDD), an estimate | `ir` passes; figure not recorded | sign-off `ir` |
| power | not bounded | 77.1 mW at TT on the workload | 77.5 mW at TT on the workload | sign-off `power` |
| RTL against netlist | every register proved | `rtl`, `equiv`, `gatesim` pass | `rtl`, `equiv` and `gatesim` (24 of 24) pass | sign-off `rtl`, `equiv`, `gatesim` |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 98.1%, 97.1%; 30 of 30, 20 of 20 | 98.2%, 97.3%; 30 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| Liberty models | within 10 ps of the block at every port | 8.9 ps (SS input setup), 8.1 ps (TT), 6.9 ps (FF) | not written | `make check-views` |
| two abutted copies | both links meet setup and hold, models within 10 ps of flat | least margin 76.5 ps (FF hold), models within 6.5 ps | not run | `make pair-timing` |
| flat timing | equal to sign-off's slack | equal within 0.1 ps | not run | `make flat-timing` |
| frozen start | ports, pins, pin order, outline and start cells' places kept | not applicable | passes, 5 of 5: 0 removed, 0 moved | sign-off `frozen` |
| ECO goals | at most 2,000 cells added, none removed or moved, at most 30 resized, at most 400 nets rerouted | not applicable | 1,915 added, none removed or moved; 2,747 nets rerouted against 400 (fails, signoff/pending: the figure counts the new nets, and a trial route that moved no other net gave 2,055) | sign-off `goals` |
| pin order | equal to release 1.1's | not applicable | not compared: no ECO views written | `diff` of the two `sce_pins.csv` |

Run records are in [runs/](runs/README.rst).

## What is closed and what is open

Closed here:

- Release 1.1's database passes sign-off again with `signoff` 1.6d (run E0),
  and every project check passes on it.
- The cause of the ECO router stops (DRT-1231) that cost every build of
  release 1.1 two lost tries: wires that the route stage cut on its second
  iteration's worker edges, short of eleven register pins' access points
  (runs/functional_eco1.rst). The frozen ECO stage now starts from the four
  pins that stop it, so its first try gives release 1.1's database; ECO 1's
  route finds and reroutes every such net before it routes.
- ECO 1's plan and its review (doc/design_review.rst, E1 to E10), the RTL,
  specification, model and testbench patches, and the ECO flow. The
  testbench checks `LAST_CYCLES` against its own count for every block of
  every run, saturation, a full in-flight FIFO, and each reset alone with a
  read in the first cycle after it; bench, coverage and mutants pass.

- Release 1.1's flow rebuilt on a new machine from the committed files
  (run F0, `make final THREADS=8`, 1 h 22 min with one ECO try) gave
  release 1.1's figures: 49,953 cells with taps, 52.56%, setup +15.5 ps and
  hold +4.1 ps at the final stage, insertion 297.8 ps, skew 65.1 ps.
- The ECO's detailed route converges (run E, 0 markers), since new cells
  keep each tile within 68% of its sites.
- Release 1.1 rebuilt again on a new machine (run G0, `make final
  THREADS=8`, 1 h 6 min) and signed off again (SIGNOFF PASS, 29 passed,
  setup +12.558 ps, hold +4.106 ps).
- What `nets_rerouted` counts: a trial route that held every other wire
  gave 2,055 for the 2,057 nets it routed, so the figure counts the new
  nets, and the plan's goal of 400 (start nets only) cannot be met. The
  pending row and doc/eco1.rst say so; the goal stays as set.
- The second route retries DRT-1231 stops as the first does (4694c36);
  in run G it passed the stop that held run F.

Open: ECO 1's timing, clock and electrical misses of run E (setup
-98.3 ps, clock slew 66.4 ps, insertion 350.2 ps and skew 116.6 ps, 43
slew pins, port buffers on `ahb_hrdata[0..19]`), which the timing ECO
stage `8_4_fix` is written to close. In runs F and G it took setup at SS
from -98.3 ps to +10.0 ps and hold at FF to +5.1 ps on partly estimated
wires; its route stopped in run G with DRT-0206 (checkConnectivity error
on six new nets, cause not found), so no database with the timing ECO has
been finished or signed off. A trial outside the flow that routed every
net of the fix stage's database again (0 markers in 40 minutes) read
-35.5 ps of setup at SS and -14.2 ps of hold at FF on the new logic with
extracted wires, skew 107.9 ps and 39 slew pins: the fix stage's +10.0 ps
on estimated wires does not hold once its nets are routed. A sign-off run
on that trial database (not recorded) failed only slack, electrical (slew),
goals and record; clocks, port buffers, drc, lvs, frozen, equiv, rtl and
gatesim passed (runs/functional_eco1.rst, full-reroute trial). The nets-rerouted goal
(2,747 against 400) stands in signoff/pending.

Known weaknesses and what was not done:

- No clean `make signoff` of both databases has run. The frozen part was
  rebuilt in run F0; the ECO part reached a finished database once (run E),
  with the scripts before the timing ECO stage.
- On the ECO's database the models' agreement, pin order, flat timing and
  pair timing are not measured. Release 1.1's hold at FF is +4.1 ps and its
  models have 1.1 ps to spare at SS input setup; run E's hold at FF is
  +4.8 ps.
- The new flops join the scan chains at the nearest start flop's output;
  two splices are 104.9 um and 148.8 um long (chains 6 and 5, run E).
- The timing ECO stage's figures read the nets it changes without wires.
- The timing ECO's route (`8_4_route`) retries only DRT-1231 stops; the
  DRT-0206 stop of run G ends the stage.
- `LAST_CYCLES` one status update behind `BLOCK_COUNT` passes in normal
  traffic, since it looks like an output stall (review finding E2); only
  the reads around the resets catch it. Seven values of an eight-trailer
  burst in the in-flight test are not read.
- Mutants that only a zero-delay clock gate inversion makes, or an early
  saturation that gives the same value, are not caught at the ports.
- Three delay cells still sit on stream inputs at +12.6 ps, and port skew on
  `clk` at FF is 40.3 ps against 47.05 ps (release 1.1).
- Hold in a flat timing of the whole chip has not been run.
- `duplicates` lists repeats that the ECO adds: its synthesis script
  repeats the frozen one's settings (flow/synth.tcl is frozen and names its
  top and sources itself), the insertion and route stages share a block of
  timing reports, and the ECO route's retry loop repeats the frozen one. The timing ECO stage adds three: its opening
  lines repeat the repair stage's, its rules for guides and route repeat
  the first route's with other stage names (one make function could serve
  both), and its list of the start database's cells repeats the picture
  script's.
- doc/integration.rst gives release 1.1's figures (run 9, checked again in
  run E0). Release 1.2's will come from the ECO's release run.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run signoff/sce.toml --only
lock,design,bench,coverage,mutants`, the ECO's patched copy with its model
self-checks and `signoff run signoff/sce_eco1.toml --only design,bench`,
then synthesis, floorplan, grid and placement, the floorplan check and its
failing case, and `signoff run --early` on the placed database. Other
targets:

| target | what it does |
|---|---|
| `make bench` | builds the testbench in Verilator and runs the twelve runs of `design.json` |
| `make pair` | the two-copy test: two blocks joined by their halo links, each reset alone and both with release offsets |
| `make model` | the Murphi model of the halo link (needs rumur, Debian package `rumur`) |
| `make cases` | writes `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route` | the flow, stage by stage, into `build/sce` |
| `make final` | fill and extraction (`6_final`), the ECO stage on the routed database, and release 1.1's final database `7_eco` with its GDS and picture |
| `make eco1-source` | the patched copy of the sources in `build/sce_eco1/src` and its design description |
| `make eco1` | ECO 1 on `7_eco`: synthesis, insertion, repair and routing, final stage, GDS and picture, in `build/sce_eco1` |
| `make views` | the hand-off views of release 1.1 in `build/sce/views`; with `BUILD=build/sce_eco1 FINAL_NAME=8_eco1`, those of release 1.2 |
| `make -j2 signoff THREADS=8` | both databases, both sign-off runs, and the project's own checks on both |

The project's own checks, each with a target that shows it failing on a
broken copy (`-bad`), run on release 1.1's database, and on the ECO's with
`BUILD=build/sce_eco1 FINAL_NAME=8_eco1 SIGNOFF_OUT=build/signoff/sce-eco1`:

| target | what it checks |
|---|---|
| `make scan-shift` | shifts a pattern through every chain of the final netlist in Icarus, and checks that every flop is on one chain |
| `make four-state` | a four-state Icarus run of the final netlist, in which no control output may be unknown after reset |
| `make check-targets` | utilization, clock insertion, skew, halo register spread, SLVT share, pin sides and halo offsets, free M7 feeder bands |
| `make flat-timing` | the design is one level, so this times the flat final netlist with sign-off's parasitics at SS and FF and compares with sign-off's slack |
| `make check-views` | each corner's Liberty model against the block's own timing at every port |
| `make pair-timing` | two abutted copies, both halo links, from the models and flat |
| `make eco1-names` | the new module's registers and clock gates carry, under the instance's path, the names of the full synthesis |

`build/` holds every result and is not committed; `make` rebuilds it from the
committed files.

A clean `make -j2 signoff THREADS=8` is planned to fit in one session with
margin. Measured on this machine kind: release 1.1's flow to `7_eco` took
1 h 22 min at eight threads with one ECO try (run F0), its sign-off run
about 40 minutes at `-j 4`; the ECO's insertion, repair and guides took
10 minutes and its first detailed route 32 minutes at ten threads (run F).
With `-j2`, the ECO's build (about 1 h with both routes) runs beside the
frozen database's sign-off, and the ECO's sign-off beside the frozen
database's own checks: about 3 h 30 min in all, at eight threads
throughout, the count with which release 1.1's database was rebuilt
exactly (runs 9 and F0).

Tools the project needs: the `signoff` command (the project's sign-off; the
project writes no copy or wrapper of its checks), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, KLayout, rumur, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Hand-off views

`make views` writes them from a final database into `BUILD/views`, for
release 1.2 from `build/sce_eco1/8_eco1.odb`:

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
| `doc/` | the plan (specification, floorplan and clocking), interface, review table, verification and integration notes, and the plan of ECO 1 |
| `rtl/` | SystemVerilog, one module per file, top `sce` (release 1.1; ECO 1's change is in `eco/`) |
| `eco/` | ECO 1's patches: RTL, interface specification, model, testbench |
| `tb/` | the top-level testbench, the two-copy test, unit benches in `tb/unit/`, the scan and four-state benches, local kit cell models in `tb/models/` |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | generated cases and the failing inputs of the project's own checks |
| `formal/` | the Murphi model of the halo link |
| `constraints/` | SDC by mode |
| `flow/`, `scripts/`, `make/` | Yosys and OpenROAD scripts, one per stage, the project's own checks and their make targets |
| `signoff/` | sign-off configurations (`sce`, `sce-eco1`) and the locked limits |
| `runs/` | run table and records |
