Functional ECO 1 runs
=====================

ECO 1 adds the ``LAST_CYCLES`` register (:doc:`../doc/eco1`) to release 1.1's
database, ``build/sce/7_eco.odb`` of run 9. Before its first route we looked
for the cause of the router stops that cost every build of release 1.1 two
lost tries of the timing ECO, since the functional ECO routes the same way.

Router stops in the ECO stage (DRT-1231)
----------------------------------------

Run 9's timing ECO stopped twice in its detailed route, each time in the
second optimization iteration, on two pins whose nets no edit had touched::

    [ERROR DRT-1231] Pin u_halo_w.u_rx_fifo.entry\[220\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin u_core.u_array.products\[1\]\[14\]_reg/SE does not have access point

Each lost pin is a register pin (SDFHx1 SI, D or SE) with an M2 shape. The
M2 wire of its own net ends on that shape with zero extension, exactly on a
gcell line, and every access point of the pin lies on the other side of that
line, 3 to 75 nm away.

.. list-table::
   :header-rows: 1

   * - pin
     - wire end (nm)
     - access points, x (nm)
     - gcell line
   * - ``u_front.u_input.entry_word[161]_reg/SI``
     - (57000, 33057)
     - 56925 to 56997
     - x 100
   * - ``u_halo_w.u_rx_fifo.entry[129]_reg/D``
     - (13110, 40617)
     - 13113 to 13185
     - x 23
   * - ``u_halo_w.u_rx_fifo.entry[220]_reg/SI``
     - (9120, 27963)
     - 9045 to 9117
     - x 16
   * - ``u_core.u_array.products[1][14]_reg/SE``
     - (37050, 132255)
     - 37053 to 38025
     - x 65

The gcells are 570 nm, and 100, 23, 16 and 65 are all 2 mod 7: the worker
edges of the router's second iteration (workers of 7 gcells at offset -5).
The route stage's own second iteration cut these wires where a worker edge
crossed them. Of the 186,808 places in ``6_final.odb`` where a wire meets a
pin of its own net, 179,370 via bottoms and 7,427 wire ends lie on an access
point and 11 wire ends do not, all on such lines.

From the first iteration on, an incremental route gives a worker that holds
a violation every net with wires in its box, and the worker finds each net's
pins from the wire ends and vias on them. It keeps only the access points
inside its box. The worker beyond the cut sees the wire end, since box edges
count as inside, but no access point, and stops. The ECO's second iteration
uses the same worker edges as the route stage's, which is why every build
stopped on the same pins. Only 4 of the 11 cut ends stopped a build: their
far-side workers held 1 to 3 of the 230 violations left after the first
iteration, and the other seven held none.

Those 230 violations are not layout errors. They are M2 and M1 spacing on
clock nets with the tree's non-default rule (84 of the 116 nets named), right
at pins, where the router narrows such a net to the default rule without
recording it in the database. Any route that reads the wires back sees them,
and the third iteration reroutes those clock nets. The ECO's own edits play
no part: the lost pins lie 29 to 127 um from any removed or added buffer, no
existing cell moved, and the fill that ``remove_fillers`` takes out was
placed after routing.

The DEF pass between the timing ECO and the final stage keeps the seven
other cut ends and drops every global-route guide: ``7_eco.odb`` has guides
on 0 of 46,452 nets. There, an incremental global route makes no guide for a
net whose wires were destroyed, so such a net reaches the detailed router
with neither. A plain ``global_route`` after the wires are destroyed routes
exactly those nets and stores their guides.

Fixes:

- The functional ECO's route stage (``flow/eco1_route.tcl``) first finds
  every wire end that lies on a gcell line and on a pin of its own net, and
  destroys those nets' wires with the others that it reroutes, then runs a
  plain ``global_route`` for their guides. In a trial on ``6_final.odb`` the
  check found the 11 ends above, and the timing ECO's route ended with 0
  violations in one try (252, 230, 229, 2, 2, 0 violations by iteration, 71
  minutes on 6 threads, 20.9 GB). On ``7_eco.odb`` it finds the seven left.
- The frozen timing ECO is not changed, since release 1.1's database must be
  rebuilt exactly. Its make recipe now starts from the four pins above
  (``flow/eco_pins.txt``), so its first try is release 1.1's third try, and
  the two lost tries are no longer spent.

Run A: insertion and a route without guides (stopped)
-----------------------------------------------------

The first complete pass ran the ECO stages in a scratch checkout on six
threads, from the pipelined RTL (``eco/1_rtl.patch`` as committed). The
insertion added the module's 1,718 cells and the 20 OR gates, and a repair
round 92 more; 11,871 fill cells were taken out under them, and no start cell
moved. Timing of the new paths with estimated wires:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS, new paths (ps)
     - hold WNS FF, new paths (ps)
   * - after insertion
     - -343.1
     - -64.2
   * - after repair (32 and 25 buffers, 45 resized, 35 delay cells)
     - +1.3
     - +10.2

The cut-end check found the seven nets that ``7_eco.odb`` still carries, and
1,975 nets went to the router, 144 of them start nets that lost their wires.
The detailed route then did not converge::

    [INFO DRT-0199]   Number of violations = 2082.
    [INFO DRT-0199]   Number of violations = 1015.
    [INFO DRT-0199]   Number of violations = 990.
        Completing 60% with 985 violations.

653 of the 990 were M2 shorts, and the third iteration, which rips up
whole nets, removed none of them. The log holds no line of the global
router: ``global_route -end_incremental`` had routed nothing, so the nets
reached the detailed router with none of the guides that a database read
from DEF lacks (2,858 guides in all, against about 430,000 in a routed
database). We stopped the run in the third iteration after 70 minutes.
The route stage now runs a plain ``global_route`` after the wires are
destroyed, which routes only the nets without wires and stores their
guides, and reports any net left without one.

Run B: guides from a global route of the changed nets alone (stopped)
---------------------------------------------------------------------

Run B started the route stage again from run A's inserted database, in the
repository's build folder on 14 threads, with a plain ``global_route`` after
the wires were destroyed. The repair gave the same cells and figures as in
run A, and every net to route now had guides::

    eco route: 1975 nets to route, 144 of them lost their wires
    eco route: 1975 of 1975 nets to route have guides
    [INFO DRT-0157] Number of guides:     40028
    [INFO DRT-0199]   Number of violations = 17977.

The first iteration left 17,977 violations, 2,492 of them M2 shorts and
6,000 M2 to M6 end-of-line keep-outs. A global route of the 1,975 nets alone
sees the other 44,000 nets as absent, since they have wires and no guides, so
it leads the new nets through gcells that the existing wires already fill.
We stopped the run in its second iteration after 27 minutes. A global route
of the whole inserted database with every signal wire taken off, in a
scratch session, routed all 47,973 nets in 56 s with no overflow at 20% of
the resources::

    Total          3183087        643718           20.22%             0 /  0 /  0

That route's guides for the nets to route see the whole design's demand.
The route stage is to take them from such a session, and keep the wires of
every other net. This was not run in the session that wrote this record, so
the ECO database ``8_eco1`` does not exist yet, and ``sce-eco1`` has no
sign-off run on a finished database.

Runs C and D: guides from a whole-design global route (stopped)
---------------------------------------------------------------

The route stage was split into three stages with their own databases:
repair (``8_2_repair``, whose nets to route have lost their wires), guides
(``8_2_guides``) and detailed route (``8_2_route``). The guide stage takes off
every signal wire in a copy of the repaired database, routes the whole design
globally with the frozen route stage's layer reserves, and copies the guides
of the 1,975 nets to route into the database with wires::

    Total          3183087        644002           20.23%             0 /  0 /  0
    eco guides: 41440 guides for 1975 of 1975 nets to route

In run C only those nets had guides. Run D gave every net that keeps its
wires the guides of ``6_1_eco``, the database that ``7_eco`` was written from,
which its wires follow (426,753 guides on 46,090 nets), so that the router
may move them too. Both ran on 14 threads and neither converged:

.. list-table::
   :header-rows: 1

   * - run
     - guides
     - markers after the first iteration
     - then
   * - B
     - global route of the nets to route alone
     - 17,977
     - stopped early in the second iteration
   * - C
     - whole-design global route, nets to route only
     - 13,478
     - stopped early in the second iteration
   * - D
     - as C, and ``6_1_eco``'s guides on every other net
     - 12,169
     - 10,122 halfway through the second iteration, stopped

In every run the first 20% of the router's workers, which lie away from the
new logic, found no violation, and the markers were shorts, end-of-line and
cut spacing on M2 to M4 (run D: 1,606, 1,285 and 1,353 shorts). Better guides
removed only a third of them, so the guides were not the cause.

Cause: new cells packed into the fill around their logic
----------------------------------------------------------

The insertion placed each new cell in the free slot nearest its target.
Most of the module's 1,739 cells connect only to each other, so their
targets met at one place and they took every free site around it. In tiles
of 5.4 um by 5.4 um, 756 new cells went into one 20 um square, and the
tiles around the new logic ended at 85 to 95% of their area in cells, 20 to
42 points of it new::

    tile 18,3 0.952 0.329
    tile 16,5 0.937 0.2335
    tile 16,6 0.9305 0.3465

Elsewhere the block's tiles lie mostly between 50 and 60%. A global route
at 570 nm gcells and 20% of its resources shows no overflow there, but the
pins of the new cells sit under M2 and M3 wires that the start database
already routes, and the router cannot reach them without moving those
wires in turn.

Fix: ``flow/eco1_place.tcl`` places a new or repair cell in a tile of 20
rows by 100 sites only while that tile's cells cover at most 68% of its
sites. The new logic then spreads over 70 tiles; the densest tile with new
cells reaches 78%, against 82% in the densest tiles of release 1.1.

Run E: tile limit, routed, finished and signed off (SIGNOFF FAIL)
-------------------------------------------------------------------

Run E took the ECO from insertion to GDS with the tile limit and run D's
guides, on 14 threads, in a scratch build of the ECO scripts of bfdd0e9.
The insertion placed the 1,739 new cells 19.25 um from their targets on
average. Repair on estimated wires took setup at SS from -532 ps to
+0.1 ps and left hold at FF at +12.0 ps, with 176 buffers and delay cells
(1,915 cells added in all); 1,052 fill cells went out and no start cell
changed. The guide stage gave 40,572 guides to the 2,057 nets to route and
426,734 to the 46,092 nets that keep their wires. The detailed route
converged in 54 minutes (25 GB at its peak)::

    markers by iteration: 8297 1834 1447 257 23 8 6 6 0

The final stage (fill, extraction, ``8_eco1``) took 4 minutes. Its timing,
with extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - run E
   * - setup at SS
     - -98.3 ps, 39 endpoints; the worst from ``u_timer``'s in-flight pointer
       to its start-stamp mux, and clock gate enables fed from the reset
       synchronizer; one start path, ``e_rx_word[136]`` to the enable of
       ``u_halo_e.u_head_gate``, at -13.9 ps under the new clock loads
   * - hold at FF
     - +4.8 ps
   * - ``clk`` insertion and skew at SS
     - 350.2 ps (limit 350) and 116.6 ps (limit 80)
   * - utilization, SLVT share
     - 53.67%, 5.39%

The new logic reads about 100 ps slower routed than on the repair's
estimates, and each new clock gate, hung on a register leaf net, adds one
gate delay to its flops' clock.

``signoff run signoff/sce_eco1.toml -j 10 --record`` on run E gave SIGNOFF
FAIL with 24 checks passed, among them ``frozen`` (5 of 5), ``drc``,
``lvs``, ``gatesim`` (24 of 24), ``equiv``, ``rtl``, ``bench``,
``coverage``, ``mutants``, ``crossings``, ``power`` (77.5 mW) and ``ir``.
Its rows in runs/signoff.csv are run E's. It failed:

- ``routing``: only because its pending row still stood ("nothing fails,
  remove the row"); the row is gone.
- ``slack``: setup -98.3 ps at SS.
- ``clocks``: clock slew 66.4 ps at TT on ``clknet_leaf_116``, at
  ``u_timer.cycle_count[1]_reg/CLK`` and five more pins.
- ``electrical``: 43 pins over the SS slew limit of 0.32 ns, scan inputs of
  the new flops among them (``u_timer.last_cycles[2]_reg/SI``), and
  ``port_buffers`` on ``ahb_hrdata[0]`` to ``[19]``, whose new read OR
  drives the port after its output buffer.
- ``goals``: 2,747 nets rerouted, against the plan's 400. The router moves
  the wires of neighbours of the new pins as well as the changed nets
  themselves (signoff/pending).

Own checks on run E: ``make scan-shift`` and ``make four-state`` passed,
each with its failing case; ``make check-targets`` failed on insertion
(350.2 ps) and skew (116.6 ps). ``flat-timing``, ``check-views`` and
``pair-timing`` were not run. The scan splices of the new flops reach
104.9 um and 148.8 um on chains 6 and 5, since each new flop joins the
chain at the nearest start flop's output, which is a functional net.

The build folder of runs A to E was lost with the machine that held it;
none of these databases exists now.

Timing ECO on the routed database, tried on run E
---------------------------------------------------

``flow/eco1_fix.tcl`` (stage ``8_4_fix``) reads the finished database with
its extracted parasitics at each corner and:

- moves the 19 new clock gates to a buffer of their own
  (``eco1_gate_clock``, the master of the branch buffer above them),
  driven from the tree level that feeds the leaf buffers' drivers and
  placed at the gates' centroid, so that a gate's output arrives with the
  leaf buffers' outputs;
- gives a leaf net that gained more than eight new flops a leaf buffer of
  its own for them;
- puts the new read OR ahead of the port's output buffer on
  ``ahb_hrdata[0..19]``;
- repairs slew, capacitance and setup (10 ps margin) on the new cells and
  the nets they drive, then swaps the threshold of start cells on start
  paths that the new clock loads made miss, then repairs hold with a 2 ps
  margin;
- places new and wider cells in the fill by the tile limit, and lists the
  nets that changed for the guide and route stages (``8_4_guides``,
  ``8_4_route``), which route them as before from ``8_2_route``'s guides.

Tried on run E's ``8_eco1`` in a scratch folder, the stage ended with setup
at SS +10.0 ps (no failing endpoint), hold at FF +5.1 ps, 43 cells made
wider, 35 placed, one start cell (``_66256_``) swapped in threshold and 393
nets to route. These figures read the changed nets without wires, so they
are optimistic; the stage has not yet run in the committed chain through
routing and the final stage (run F, next).

Run F0: release 1.1 rebuilt on a new machine
--------------------------------------------

The build folder was lost with its machine, so ``make final THREADS=8`` at
4340ee6 rebuilt release 1.1 from the committed files on a new machine of
the same kind: synthesis to ``6_final`` in 57 minutes, the ECO stage in one
try, ``7_eco`` after 1 h 22 min in all. Its final stage gave release 1.1's
figures: 49,953 cells with taps, 52.56%, setup +15.5 ps and hold +4.1 ps,
insertion 297.8 ps and skew 65.1 ps at SS. ``signoff run signoff/sce.toml
-j 4 --out build/signoff/sce-rebuild`` on it (without ``--record``) gave::

    figures: ... synth_cells=40967 ... power_mw=77.103 period_ns=0.941 setup_slack_ns=0.012558 hold_slack_ns=0.004106 timed_endpoints=57872 ...
    SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same setup and hold slack as runs/signoff.csv's release 1.1 rows, to
the last digit given. The project's own checks were not run on it.

Run F: the ECO with the timing ECO stage (4340ee6, 10 threads)
-----------------------------------------------------------------

``make eco1 THREADS=10`` on run F0's ``7_eco`` repeated run E's insertion,
repair and guides figure for figure (setup -532.0 to +0.1 ps and hold
-70.3 to +12.0 ps on the new paths, 2,057 nets to route with 40,572 guides,
46,092 kept nets with 426,734) in 10 minutes, and its first detailed route
went through the same markers as run E's.
Its first route converged in 32 minutes to 0 markers, and the first final
stage (``8_3_final``) gave run E's figures: setup -98.3 ps at SS, hold
+4.8 ps at FF, insertion 350.2 ps and skew 116.6 ps.

The timing ECO stage (``8_4_fix``) then gave::

    eco fix: 19 clock gates on eco1_gate_clock, driven from clknet_2_0_0_clk_regs beside clkbuf_4_3_0_clk_regs
    eco fix: 10 new registers move from clknet_leaf_116_clk_regs to eco1_leaf_clock0, driven from clknet_4_3_0_clk_regs
    eco fix: 9 new registers move from clknet_leaf_117_clk_regs to eco1_leaf_clock1, driven from clknet_4_1_0_clk_regs
    eco fix: 43 cells made wider, 35 cells placed, 182 fill cells taken out
    eco fix: 1 start cells swapped threshold: _66256_
    eco fix: 393 nets to route, 387 of them lost their wires
    figure fix_start_setup_wns_slow_ps -98.3      (TNS -1539.5 ps)
    figure fix_end_setup_wns_slow_ps 10.0         (TNS 0)
    figure fix_end_hold_wns_fast_ps 5.1

The end figures read the 393 changed nets without wires. The second route
(``8_4_route``) was still in its first iteration when the machine was lost
with run F's build folder; no sign-off run has read run F's database.

Run G0: release 1.1 rebuilt again
---------------------------------

On the next machine ``make final THREADS=8`` at a9e4dc8 rebuilt release
1.1 in 1 h 6 min (synthesis to ``6_final`` in 38 minutes, the ECO stage in
one try). The final stage gave run F0's figures (setup +15.5 ps and hold
+4.1 ps, insertion 297.8 ps, skew 65.1 ps). ``signoff run signoff/sce.toml
-j 4 --out build/signoff/sce-rebuild`` took 25 minutes and gave::

    SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +12.558 ps at SS and hold +4.106 ps at FF, release 1.1's
figures.

Held-route trial: what ``nets_rerouted`` counts
-----------------------------------------------

The detailed router moves neighbouring wires to reach new pins, and wire
type FIXED or dont_touch does not stop it. A trial script, not part of the
flow, routed the nets to route with every other wire held: run G's
``8_2_repair`` went out as DEF; a scratch session read it, decoded each
routed net's wire (paths, vias, patches and non-default widths) into special
wires of the same shapes and made those 46,092 nets special; a global route
of the 2,057 nets to route saw those shapes as blockages (no overflow), and
the detailed router, 6 threads, 8 iterations, routed them around them::

    markers by iteration: 10933 4452 3702 1745 997 787 665 610 478

A small Python script then spliced the 2,057 routed nets' DEF entries into
the stage's DEF, and the result was read into a database. On it, sign-off's
``frozen`` check (``--only frozen,goals`` with the same ``[frozen]`` table,
``--out`` of its own) gave::

    figures: cells_added=1915 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2055

So ``nets_rerouted`` counts the ECO's new nets too: 2,055 of the 2,057
routed nets differ from the start database (about 1,900 of them are new),
and the held route moved no other net. Run E's 2,747 were those nets and
about 690 neighbours that its router moved. The plan's goal of 400 counted
only the start nets that gain a load or a driver, so no route can meet it
(signoff/pending). The same trial on a routed copy of release 1.1 with 115
nets stripped gave ``nets_rerouted`` 79 (the other 36 came back on the
same tracks) after 0 markers in 4 iterations.

The held route converged too slowly to replace the flow's route: the 478
markers after 8 iterations lie between new nets and beside held wires at
new pins, and a second round that released the 94 held nets the markers
named stopped in the router (DRT-0218: guides not connected to the
released nets' pins after a second global route in the same session). The
scripts were not committed; the flow keeps the route of runs E and F.

Run G: the ECO again, with retries on the second route (8 threads)
------------------------------------------------------------------

``make eco1 THREADS=8`` on run G0's ``7_eco`` (scripts of a9e4dc8, the
second route's tries of 4694c36) repeated run F figure for figure up to
the fix stage: 2,057 nets to route (142 start nets lost their wires), the
first route 0 markers in 39 minutes (beside the held-route trial), and
``8_3_final`` with setup -98.3 ps at SS, hold +4.8 ps at FF, insertion
350.2 ps and skew 116.6 ps. The fix stage gave run F's lines (19 gates on
``eco1_gate_clock``, two leaf buffers, 43 cells wider, one threshold swap,
393 nets to route; setup +10.0 ps and hold +5.1 ps on estimates).

The second route (``8_4_route``) then stopped twice:

- Try 1 stopped at 20% of its first iteration on
  ``u_timer.g_entry[0].stamp[8]_reg/SI`` (DRT-1231, a pin without an access
  point). This was run F's apparent stall as well. The new tries loop
  (4694c36) routed that pin's net, ``u_timer._0540_``, again on try 2,
  which passed the point.
- Try 2 went through three iterations (markers 4,516, 652, 433) and stopped
  in the fourth with DRT-0206 (checkConnectivity error): the router found
  its own wiring of six new nets (``u_timer._0692_``, ``_0696_``,
  ``_0723_``, ``_0852_``, ``_0868_``, ``_0874_``) broken, around
  (81 to 91, 4) um at the south edge where the new logic sits. The tries
  loop acts only on DRT-1231, so the stage ended there, 31 minutes after it
  started.

So no database with the timing ECO exists yet, and no sign-off has read
one. The cause of the broken nets inside the router is not known.

Full-reroute trial on run G's fix stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As a trial outside the flow (scratch folder, scripts not committed), every
signal wire of run G's ``8_4_guides.odb`` was taken off (47,761 nets) and
``flow/eco1_route.tcl`` routed the whole design from the guides on 12
threads: 0 markers after ten iterations in 40 minutes::

    markers by iteration: 15259 2701 1960 229 41 13 7 ... 0

The DEF pass, ``flow/final.tcl`` and the GDS stream then ran on it as in
the flow. The final stage's figures with extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - full-reroute trial
   * - setup at SS
     - -35.5 ps (TNS -132.2 ps), all on new logic: ``u_timer.head_stamp[1]_reg``
       to ``u_timer.young_next_ptr[2..4]_reg`` and ``old_count[3..4]_reg``
   * - hold at FF
     - -14.2 ps, ``u_front.hs_bm_wdata[32]_reg`` to the new flop
       ``u_timer.g_entry[5].stamp[0]_reg``
   * - ``clk`` insertion and skew at SS
     - 341.4 ps and 107.9 ps (the fix stage's gate buffer took insertion
       under 350 ps; skew stays over 80 ps)
   * - max slew
     - 39 pins over the limit, 16 of them on ``e_rx_word`` loads, 11 on
       ``u_timer.status_cycles`` and the scan input of
       ``u_timer.last_cycles[2]_reg`` (424.8 ps against 320 ps, the long
       scan splice)

.. image:: eco1_full_reroute_trial.png
   :width: 200
   :alt: the full-reroute trial's layout, new cells marked

The picture (``flow/eco1_picture.tcl`` on the trial's database) marks the
cells that release 1.1's database lacks: the new logic sits in the
south-east corner between the SRAM columns and the east edge.

A whole sign-off run on the trial's database, with a copy of
``signoff/sce_eco1.toml`` whose file paths point at it (name
``sce-eco1-trial``, ``-j 12``, its own ``--out``, no ``--record``), gave
SIGNOFF FAIL with 26 passed: ``frozen`` (5 of 5), ``drc``, ``lvs``,
``routing``, ``clocks`` (the clock slew miss of run E is gone), ``equiv``,
``rtl``, ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``crossings``,
``power`` (77.6 mW) and ``ir`` among them. It failed:

- ``slack``: setup -35.5 ps at SS (8 endpoints, from
  ``u_timer.head_stamp[1]_reg``), hold -14.2 ps at FF and -4.8 ps at TT
  on one scan path, ``u_front.hs_bm_wdata[32]_reg/QN`` to
  ``u_timer.g_entry[5].stamp[0]_reg/SI``;
- ``electrical``: 39 slew pins at SS, worst the scan input of
  ``u_timer.last_cycles[2]_reg`` (0.425 ns against 0.32 ns); the port
  buffer items pass;
- ``goals``: 25,349 nets rerouted, since the trial routed every net again;
- ``record``: the trial's name has no row in runs/signoff.csv, by design.

So the fix stage's +10.0 ps on estimated wires became -35.5 ps once the
changed nets were routed, and rerouting every net moved start paths too
(new hold and slew misses on start nets). The flow keeps its incremental
second route; this trial only shows what the fix stage leaves to close.

Checks on the inserted database
-------------------------------

These checks read run A's inserted database, placed without the tile limit.
The inserted database ``8_1_insert.odb`` holds every new cell and connection
but not the repair cells (buffers and delay cells, 92 in run A) or the
routing. These checks read it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off ``equiv`` (with the patched synthesis)
     - PASS, 6 of 6, scan_en at 0
   * - sign-off ``rtl`` (with the patched RTL)
     - PASS; 255 of 30,654 compare points rest on random runs, as in release 1.1
   * - sign-off ``structure``, ``crossings``
     - PASS, 7 of 7 and 8 of 8, with ``u_timer.acknowledge_cycles`` as qualified data
   * - sign-off ``frozen``
     - PASS, 5 of 5: cells added 1,739, removed 0, resized 0, moved 0
   * - ``make scan-shift`` on its netlist
     - PASS: 9,521 flops on 8 chains (1,349, 1,349, 1,349, 1,349, 1,345, 1,339 and 1,340 on ``clk``, 101 on ``fclk``; 1,279 or 1,280 and 80 before); the bad case fails
   * - ``make four-state`` on its netlist
     - PASS, 0 unknown control outputs in 3,435 samples

``make eco1-names eco1-insert THREADS=6`` in the repository's build folder,
from the committed rules, rebuilt the patched synthesis, the module's netlist
and ``8_1_insert.odb`` byte for byte equal to run A's, and the name check's
failing case failed as it should.

A first ``frozen`` run listed fill under ``except``, and failed because the
placement comparison leaves fill out by itself ("frozen.except names that
match no change: FILLER_*"). The entry was taken out.

On the patched sources, sign-off's ``design``, ``bench`` (16 of 16),
``coverage`` (98.2% of lines, 97.3% of branches) and ``mutants`` (30 of 30,
20 of 20) pass.

Release 1.1's database with signoff 1.6d (run E0)
-------------------------------------------------

``signoff run signoff/sce.toml --release`` on run 9's ``7_eco.odb`` gave
SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and faults not
applicable), with setup +12.6 ps and hold +4.1 ps, as in run 9. Every project
check passed on that database: scan shift (9,034 flops, 8 chains), four-state,
check-targets (52.56%), flat timing, check-views (worst 8.9 ps at SS, 8.1 ps
at TT, 6.9 ps at FF), pair timing (least margin 76.5 ps from the models, 77.2
ps flat), each with its failing case.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run E0)
     - ECO 1, run E (finished, before the timing ECO)
   * - hold at FF, every mode
     - +4.1 ps
     - +4.8 ps
   * - models at SS, input setup
     - 8.9 ps of 10 (1.1 ps to spare)
     - not measured: no views written from run E
   * - setup at SS
     - +12.6 ps
     - -98.3 ps
   * - ``clk`` insertion and skew at SS
     - 297.8 ps, 65.1 ps
     - 350.2 ps, 116.6 ps
   * - pin order
     - ``sce_pins.csv``
     - not compared: no views written from run E
