Run 7: rebuild on the fixed outline, chains by clock branch
===========================================================

``make final`` with eight threads from an empty ``build/sce``, at commits
16756b7 to 830323a: the RTL of b2b0574, register arrays mapped word by word
and state machines kept as written in synthesis, the fixed outline of
122.634 x 245.268 um, a row height between stacked macros, the test-mode
hold check of the resets, scan chains that take the registers of one clock
branch in a row, and a 10 ps hold margin at global route.

Two starts stopped early. The first placement stopped on a script that was
edited while it ran (``invalid command name "LD)/reports/3_place_area.rpt"``),
and the stage was run again. The first clock tree stage stopped in the halo
trim, as run 5 had:

.. code-block:: text

   cts: u_weight3.u_ram clocked from clknet_4_14_0_clk_regs, beside leaf clkbuf_leaf_3_clk_regs
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 203 EST-0104

The trim buffers were made by ``insert_buffer``, after which the next
``estimate_parasitics`` stopped. They are now made in the database, and the
stage went through with 13 halo leaves trimmed.

Hold buffers
------------

``scripts/hold_buffers.tcl`` sorts the hold buffers of a database by the
endpoint of each chain of them, walking through plain buffers, and compares
the clock branches of a scan hop's two registers. In runs 4 and 6 most of the
tree stage's hold buffers sat on scan hops between registers on different
clock-gate branches:

.. list-table::
   :header-rows: 1

   * - endpoint class
     - run 4, tree
     - run 6, tree
     - run 7, tree
   * - scan hop (other branch)
     - 1,281 (1,236)
     - 1,535 (1,485)
     - 59 (0)
   * - halo port register
     - 568
     - 519
     - 394
   * - macro input
     - 485
     - 489
     - 517
   * - functional D
     - 276
     - 295
     - 267
   * - through logic, fanout or mixed
     - 364
     - 475
     - 322
   * - all hold buffers
     - 2,974
     - 3,313
     - 1,560

The scan chain stitching (``flow/scan.tcl``) now groups the registers of a
domain by the clock gate that drives them, with the halo port registers as a
group of their own, and runs each group's serpentine in turn (41 branches on
``clk``). The hold violations before repair fell from 2,796 endpoints (run 6)
to 1,157, and the tree stage inserted 1,560 buffers where run 6 inserted
3,313.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup WNS SS, placed
     - -64.0 ps
     - -47.7 ps (``in_ready`` from the reset synchronizer)
   * - setup WNS SS after the tree and repair
     - +3.3 ps
     - +0.5 ps
   * - hold WNS FF after the tree and repair
     - +6.9 ps
     - +8.7 ps
   * - hold buffers, tree stage and global route
     - 3,313 and 1,598
     - 1,560 and 121
   * - setup WNS SS at global route, after repair
     - -5.8 ps
     - -3.2 ps
   * - utilization after global route
     - 54%
     - 53%
   * - detailed route
     - stopped in the first pass
     - 0 violations after 10 passes, 87 minutes
   * - final, extracted: setup SS, hold FF
     - not reached
     - -10.5 ps, +0.6 ps
   * - final utilization, cells
     - not reached
     - 52.5%, 49,704 with taps

The six M4 spacing markers of run 4 did not return: the router ended with no
violation. Utilization stayed inside 52% to 54%.

The one setup miss at SS is an input of the stream, through three delay
cells that hold repair had placed against the skew seen before routing:

.. code-block:: text

   0.0  216.3 ^ input external delay          (hold, FF: 134.9)
 470.0  725.2 v input external delay          (setup, SS)
 126.6  855.4 v hold7343/Y (HB4xp67_ASAP7_75t_R)
 139.7  995.2 v hold5451/Y (HB4xp67_ASAP7_75t_R)
  36.8 1031.9 v input4870/Y (BUFx2_ASAP7_75t_L)
 116.0 1147.9 v hold5452/Y (HB4xp67_ASAP7_75t_R)
       -10.5   slack (VIOLATED)

At FF the same path kept 75.1 ps of hold slack. The register's clock arrives
72 ps after the mean arrival that the port budgets count from, so the path
needs some delay for hold, but not three cells. The ECO stage now takes out a
hold buffer on each setup miss where both corners keep 10 ps of hold without
it (``hold5451`` here, leaving 26 ps at FF). This run's own ECO ran before
that change and repaired hold only (4 buffers, margin 4 ps).
