Run 8: clean rebuild with every closure fix, ECO and sign-off
=============================================================

``make final`` and then ``make signoff`` with eight threads in a clean clone
of the repository, started at commit 36156b2 and brought forward to 1a37b55
before the stages that changed meanwhile ran. The commits in between changed
only the ECO stage, the step between the ECO and the final stage,
documents, ``signoff/pending`` and the ``--record`` of ``make signoff``. Every
stage ran on the scripts that 1a37b55 holds, and make found every earlier
stage up to date there. The RTL is that of
b2b0574. Against run 7 the synthesis keeps flip-flops apart until mapping,
and the ECO stage reads the parasitics before the SDC, recovers setup from
surplus hold buffers and swaps thresholds.

The make process of this run was stopped once by mistake while detailed
routing went on. The router finished and wrote ``5_route.odb``, and ``make
final`` was started again from there.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - hold buffers
     - utilization
   * - placement
     - -82.1 (``out_valid`` from the reset synchronizer, ideal clocks)
     - not timed
     - none
     - 51%
   * - clock tree, after repair
     - +2.5
     - +6.6
     - 1,604
     - 52%
   * - global route, after repair
     - -16.2
     - +4.1
     - 399 more
     - 53%
   * - detailed route, extracted (``6_final``)
     - -19.1
     - -0.4
     - 2,003 in all
     - 52.6%
   * - ECO start, with the reference register on extracted wires
     - -21.8 (TNS -59.6)
     - -0.4
     -
     -
   * - ECO end (``7_eco``, extracted)
     - +13.4
     - +3.3
     - 1,998 (13 taken out, 8 added)
     - 52.6%

Detailed routing ended with no violation after seven passes in 79 minutes
(12,006, 1,408, 725, 24, 2, 2, 0 violations). Global route had no overflow.

As in run 7, the setup misses after routing were stream inputs whose
registers are clocked late, through delay cells that hold repair had placed
before routing:

.. code-block:: text

   eco: hold5702 leaves the path to u_front.u_input.edge_data[41]_reg/D, 35.4 ps of hold left
   eco: hold5656 leaves the path to u_front.u_input.edge_data[43]_reg/D, 33.3 ps of hold left
   ...
   eco: 13 hold buffers removed for setup
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco: -5 cells added, 29 nets routed again

The ECO routed the 29 changed nets in a detailed route of the whole block
that took 70 minutes and ended with no violation (265, 234, 233, 1, 1, 0).
No pin lost its access point.

The final stage then stalled in filler placement on the ECO's database: it
had run for over 20 minutes, single-threaded in the database's name lookup,
when it was stopped. The ECO's database keeps the slots of the 454,000 fill
cells that the ECO took out. Read from a DEF of the same design, filler
placement took 3 s, so the ECO result now passes through DEF into a new
database (``flow/eco_def.tcl``). The first sign-off run on that database
failed its grid check, because the DEF carries no global connection rules
and 908,612 supply pins of the new fill cells stayed unconnected. The rules
are now set again after the DEF is read, and the final stage and sign-off
were run again.

Sign-off
--------

``signoff run signoff/sce.toml -j 8 --record`` on ``7_eco`` (28 minutes).
26 checks passed, one failed:

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       21 of 24 items passed
           fail slew/func/TT: 61.796 ps (at most 60), u_front.u_buffers.ft_read_sel_reg/CLK; 1 of 9034 pins over
   figures: ... setup_slack_ns=0.011542 hold_slack_ns=0.004079 ... power_mw=77.105 ... column_cycles_per_pair=32.249

The lock check was not applicable in the clean checkout, which has no
locked copy beside it to compare. The register with the slow clock edge hangs
directly on ``clknet_4_8_0_clk_regs``, a level-4 net of the ``clk`` tree, in
runs 7 and 8; in run 4 it sat on a leaf. The cause is not found and the row
stands in ``signoff/pending``.

The worst setup paths at sign-off, at SS in ``func``, are still stream
inputs through delay cells, the worst at +11.5 ps, just above the ECO's
10 ps threshold. The worst hold paths are link FIFO reads at FF:

.. code-block:: text

   Startpoint: in_data[40] (input port clocked by clk)
   Endpoint: u_front.u_input.edge_data[40]_reg
                              0.4700    0.7500 v input external delay
        1    1.3397    0.0444    0.1148    0.8676 v hold7524/Y (HB4xp67_ASAP7_75t_R)
        1    1.8426    0.0530    0.1296    0.9972 v hold5678/Y (HB4xp67_ASAP7_75t_R)
        1    0.7601    0.0118    0.0335    1.0306 v input4984/Y (BUFx2_ASAP7_75t_L)
        1    1.2987    0.0437    0.1130    1.1436 v hold5679/Y (HB4xp67_ASAP7_75t_R)
                                           0.0115   slack (MET)

   hold, FF:  u_halo_e.u_rx_fifo.entry[365]_reg -> e_rx_word[77]_reg   +4.1 ps
              u_core.u_kernel_map.u_jobs.entry[2][98]_reg -> entry[1][98]_reg   +4.2 ps

Global route (congestion, no overflow):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              355951        103334           29.03%             0 /  0 /  0
   M3              684608        212825           31.09%             0 /  0 /  0
   M4              573189         96337           16.81%             0 /  0 /  0
   M5              645696         93099           14.42%             0 /  0 /  0
   M6              555549         18882            3.40%             0 /  0 /  0
   M7              370477         16652            4.49%             0 /  0 /  0
   Total          3185470        541129           16.99%             0 /  0 /  0

Project checks
--------------

``make signoff`` then ran every project check and its failing case, all of
which passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - 9,034 registers on 8 chains, 96 bits shifted through each, SCAN PASS
   * - ``four-state``
     - 3,435 samples, no unknown control output, FOUR-STATE PASS
   * - ``check-targets``
     - insertion 298.7 ps, skew 65.2 ps, halo spread 20.5 ps, utilization
       52.61%, SLVT 5.24%, 1,083 pins on their sides, 292 halo pairs, both
       feeder bands clear, TARGETS PASS
   * - ``flat-timing``
     - setup +11.5 ps at SS, hold +4.1 ps at FF, equal to sign-off
   * - ``check-views``
     - worst model minus flat +9.3 ps (SS input setup), 1,698 port figures
       per corner within 10 ps
   * - ``pair-timing``
     - both halo links met at SS, TT and FF, least margin 72.8 ps, models
       within 7.7 ps of flat

Each ``-bad`` target failed its broken input as expected.
