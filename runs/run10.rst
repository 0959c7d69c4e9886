Runs 10 and 11: one layout of the RTL with LAST_CYCLES and the reset mends
=========================================================================

ECO 1 put ``LAST_CYCLES`` into release 1.1's routed database, and its timing
repair on estimated wires did not hold once routed (runs/functional_eco1.rst,
full-reroute trial: -35.5 ps at SS). The ECO's patches were therefore made
part of the sources (5ac4ad1), and the block was laid out again by the
unchanged flow, with the same floorplan, pins and macros as release 1.1.

Run 10 (pilot)
--------------

``make final THREADS=8`` on 5ac4ad1, the folded RTL before the two reset
mends, while the mends were being written. It ran on a shared machine, so
its times are long. It was stopped by hand in the hold ECO stage's first try,
once the final stage's figures showed that the larger design closes and the
mended RTL had landed.

- Synthesis 42,764 cells; global route without overflow; detailed route
  0 violations in 39 min.
- Final stage (``6_final``): setup +13.0 ps at SS, hold -7.1 ps at FF (left
  to the hold ECO stage), ``clk`` insertion 278.6 ps and skew 48.7 ps at SS,
  halo spread 26.3 ps.
- Utilization 53.68% (15,716 of 29,275 um2), against 52.56% for release
  1.1.

Run 11 (release 1.3)
--------------------

``make final THREADS=8`` in a clean clone at 8269177 (the mended RTL), then
``make signoff THREADS=8`` in the same clone at ee83420, which changed only
the testbench and documents, so no stage ran again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - notes
   * - synthesis
     - not timed
     - not timed
     - 43,710 cells, 14,200 um2
   * - placement
     - -60.7 (ideal clocks)
     - not timed
     - 44,510 cells, 52%
   * - clock tree, after repair
     - +0.7
     - +3.5
     - 1,528 hold buffers (``scripts/area_census.tcl``); skew 71.3 ps
   * - global route, after repair
     - -6.8
     - -1.5
     - no overflow, 406,249 um
   * - detailed route and final stage (``6_final``)
     - +17.8
     - -8.0 (TNS -153.1)
     - 0 violations in 35 min; 54.03%
   * - hold ECO (``7_eco``)
     - +18.0
     - +3.7
     - third try routed clean; 84 cells added; 54.06%

The worst setup paths at SS are in the array (``operand_weights[28]`` to
``products[3][15]``, +18.0 ps), as in release 1.1. The new logic is not among
them.

The ECO stage stopped twice with DRT-1231 before its third try routed with
0 violations:

.. code-block:: text

   eco: try 1 stopped on u_halo_e.rx_data_q\[43\]_reg/SE
   eco: try 2 stopped on u_front.u_halo_store.g_feature\[0\].feature\[0\]_reg/SE

Both pins join release 1.1's four in ``flow/eco_pins.txt``, so a rebuild of
this ``6_final`` starts with all six. Each try took 10 to 20 minutes, so the
two stops cost about 30 minutes. Their cause is the one found for release
1.1 (wires cut short of a pin's access points at the route stage's worker
edges); it was not traced again for these two pins.

Utilization is 54.06% on the final database (15,825 of 29,275 um2), over the
band of 52% to 54% that ``make check-targets`` holds. The outline is release
1.1's, which the chip's floorplan keeps, and ``LAST_CYCLES`` adds about 1,700
cells at that outline. Run 10 was at 53.68% before the mends. The mends, with
their 72 flops and comparators, and this run's repairs put 109 um2 more into
the final database than run 10 had in its final stage.

Sign-off
--------

The first ``make signoff``, at ee83420, failed ``crossings`` on the 20 bits of
``u_timer.acknowledge_cycles``, which ECO 1's configuration listed as a
qualified crossing beside the status data and ``signoff/sce.toml`` did not.
It was stopped, the entry was added (ca255da), and the run started again. The second
run gave SIGNOFF PASS, and its own checks stopped in the views: ``frst_n`` now
also reaches the synchronizer on ``clk`` that resets the compute half of the
status handshake, and the model writer refused a port with two clocks:

.. code-block:: text

   Error: views_timing.tcl, 129 views: frst_n reaches registers of clk and fclk, or with two clock relations

The writer now keeps the port's own clock (fclk) for ``frst_n`` and leaves
the crossing's bound to the block's sign-off (a27bfca). The third ``make
signoff THREADS=8``, at a27bfca, is the release record:

.. code-block:: text

   SIGNOFF PASS sce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=77.89 period_ns=0.941 setup_slack_ns=0.011486 hold_slack_ns=0.003677 ... column_cycles_per_pair=32.249

``lock`` is not applicable in a clone outside this workplace's tree; the
same configuration's ``--only lock`` passed in the working checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 9, E0)
     - release 1.3 (run 11)
   * - setup at SS
     - +12.6 ps
     - +11.5 ps, ``halo_e_rx_data[78]`` to ``u_halo_e.rx_data_q[78]_reg/D``
   * - hold at FF
     - +4.1 ps
     - +3.7 ps, ``km_bm_re_reg/QN`` to ``u_bitmap1.u_ram/ce_in``
   * - clock slew at TT
     - 30.1 ps
     - 27.8 ps
   * - power at TT, workload
     - 77.1 mW
     - 77.9 mW
   * - IR drop
     - 2.32% (VSS), 2.17% (VDD)
     - 2.32% (VSS), 2.17% (VDD)
   * - placed cells (sign-off)
     - 45,712
     - 48,329
   * - models' worst difference
     - 8.9 ps (SS input setup)
     - 5.9 ps (SS input setup at ``out_ready``)
   * - pair timing, least margin
     - 76.5 ps (FF hold)
     - 56.0 ps (FF hold, west to east)

Own checks: ``scan-shift`` (9,592 flops on 8 chains), ``four-state``,
``flat-timing`` (equal to sign-off's slack at SS and FF), ``check-views``,
``pair-timing`` and every ``-bad`` case pass. ``check-targets`` fails on one
item:

.. code-block:: text

   PASS clock_insertion_ps 287.2 <=350  (9491 registers, 9 macros at SS)
   PASS clock_skew_ps 66.2 <=80  (9491 registers, 9 macros at SS)
   PASS halo_spread_ps 26.8 <=40  (569 halo registers)
   FAIL utilization_pct 54.06 52..54  (cells with taps and macros, 15825 of 29275 um2)
   PASS slvt_pct 4.95 <=35  (2394 of 48329 cells, 6.26% of their area)

The pin order file of the views equals the one written from release 1.1's
floorplan at 1112c96 (``diff`` reports nothing): 1,083 pins, 368 south, 292
east, 131 north and 292 west.
