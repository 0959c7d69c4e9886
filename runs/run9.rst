Run 9: clean rebuild with registers moved off trunk nets
========================================================

``make signoff`` with eight threads in a clean clone of the repository at
commit 0721c6f. The RTL is that of b2b0574. Against run 8 only the clock tree
stage changed: a register that the tree builder leaves on a trunk net, a net
that also drives tree buffers, now moves to the nearest leaf net.

Cause of run 8's clock slew miss
--------------------------------

Run 8 failed sign-off's ``clocks`` check on one pin: a clock slew of 61.8 ps
at TT (68.9 ps at SS) at ``u_front.u_buffers.ft_read_sel_reg/CLK``, against
60 ps. The register sits beside the feature SRAM ``u_feature0``, with no other
register of the ungated ``clk`` tree near it. The tree builder clustered it by
itself and connected it straight to the level-4 net
``clknet_4_8_0_clk_regs``, whose driver stands 50 um east. The same net also
carries seven leaf buffers and, after the SRAM hookup, two SRAM leaf buffers.
The register was thus one buffer earlier than its neighbours, at the end of a
long trunk wire. A search of the run-8 database for every flip-flop on a net
that also drives tree buffers found this one register and no other.

The clock tree stage now lists such registers after the SRAMs are hooked up,
moves each to the leaf net whose driver is nearest (a register leaf of the
same tree, or an SRAM leaf on the same trunk net), and stops if any is left:

.. code-block:: text

   cts: u_front.u_buffers.ft_read_sel_reg moved from trunk net clknet_4_8_0_clk_regs to leaf net clknet_macro_u_feature0_u_ram5489, 3.7 um from its driver
   cts: 1 registers moved from trunk nets to leaf nets

Sign-off's own timing of ``6_final`` of this run (``signoff run --only
clocks`` on a scratch copy of the configuration, stopped at 30 minutes by its
time-out before the check ended, so only its timing tables are read here)
gives the register a clock slew of 23.8 ps at TT, and 30.1 ps at most over
all 9,043 clock pins at TT (35.6 ps at SS, 28.3 ps at FF), in every mode.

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
     - -82.1 (ideal clocks)
     - not timed
     - none
     - 51%
   * - clock tree, after repair
     - +2.5
     - +6.2
     - 712 inserted by the repair
     - 52%
   * - global route, after repair
     - -15.4
     - +4.8
     - 399 more
     - 53%
   * - detailed route, extracted (``6_final``)
     - -20.2
     - +2.2
     - 1,875 in all (census)
     - 53%

Placement, the tree's figures and global route match run 8 to within a
picosecond, as the stages before the tree are unchanged. Detailed routing
ended with no violation after seven passes in 88 minutes (11,457, 1,422, 788,
16, 3, 3, 0). Global route had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              355952        102864           28.90%             0 /  0 /  0
   M3              684608        214113           31.28%             0 /  0 /  0
   M4              573189         96823           16.89%             0 /  0 /  0
   M5              645696         91278           14.14%             0 /  0 /  0
   M6              555549         18695            3.37%             0 /  0 /  0
   M7              370477         17078            4.61%             0 /  0 /  0
   Total          3185471        540851           16.98%             0 /  0 /  0

ECO stage
---------

The ECO took out 16 hold buffers for setup and added 8. Its first try
stopped in the router's second optimization pass, 40 minutes in, with
DRT-1231 on two pins that no edit touched
(``u_front.u_input.entry_word[161]_reg/SI``,
``u_halo_w.u_rx_fifo.entry[129]_reg/D``). The second try then stopped at once:
the ECO script looked the listed pins up without their escapes, while the
database keeps bus indices escaped, so neither pin was found. That branch of
the script had not run before, since run 8's ECO routed without DRT-1231.

The lookup now takes the router's name as it stands (commit f573a9f), and the
list of pins found stays in the build folder while ``6_final`` keeps its
content. ``make signoff`` was started again from the ECO stage with 14
threads; the key file that ties the list to ``6_final`` was written by hand
for this run, since the tries before the change had not written one. That
try stopped, again in the second optimization pass, with DRT-1231 on two
other untouched pins (``u_halo_w.u_rx_fifo.entry[220]_reg/SI``,
``u_core.u_array.products[1][14]_reg/SE``), and the stage went on to its next
try with the four nets listed. The next try routed clean in 33 minutes
(250, 230, 229, 2, 2, 0 violations); no pin lost its access point.

.. code-block:: text

   figure eco_start_setup_wns_slow_ps -25.9
   figure eco_start_hold_wns_fast_ps 2.1
   eco: 16 hold buffers removed for setup
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco: -8 cells added, 36 nets routed again
   eco: 0 violations after detailed route

The final stage on the ECO result (``7_eco``) gave setup +15.5 ps at SS and
hold +4.1 ps at FF on extracted wires; the hold-buffer census counts 1,867
delay cells in ``7_eco`` (1,875 in ``6_final``). The clock tree at SS: 297.8 ps
insertion at most, 65.1 ps skew, halo registers within 19.4 ps.

Sign-off
--------

``make signoff`` went on to ``signoff run signoff/sce.toml -j 14 --record``
on ``7_eco`` (19 minutes). Every check passed except ``clocks``, whose only
failing item was the pending row itself:

.. code-block:: text

   FAIL  clocks       24 of 25 items passed, 1121 s
           fail pending/*: nothing fails under the pending row sce:clocks: remove the row
   slew/func/TT   30.122 ps (at most 60), u_rst_sync.stage2_reg/CLK; 0 of 9034 pins over
   port_skew/func/FF/clk   0.040298 ns (at most 0.04705), u_front.u_input.edge_data[78]_reg/CLK
   setup/func/SS  0.012558 ns (at least 0), in_data[63] to u_front.u_input.edge_data[63]_reg/D
   hold/func/FF   0.004106 ns (at least 0), u_halo_e.u_rx_fifo.entry[354]_reg/QN to e_rx_word[66]_reg/D
   routing: 0 of 46450 signal nets open, 0 violations, 0 shorts
   ir: drop/VSS 2.3193 %, drop/VDD 2.1746 % (at most 3)
   power: 77.1 mW on the workload, mode func, corner TT
   goals: column_cycles_per_pair 32.249 (at most 34), die_area_um2 30078 (at most 30100)

The row was taken out of ``signoff/pending`` (commit b540f4f), and sign-off
was run again on the same database into its own folder.

``signoff run signoff/sce.toml --release -j 12`` on the same ``7_eco``, with
``signoff/pending`` empty, compared the figures with the record that the run
before had written (``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed, 1132 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clean checkout, which has no locked
copy beside it; ``signoff lock`` in the working checkout gives LOCK PASS.

Project checks
--------------

``make signoff`` ran every project check and its failing case after the
first sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - 9,034 registers on 8 chains, 96 bits shifted through each, SCAN PASS
   * - ``four-state``
     - 3,435 samples, no unknown control output, FOUR-STATE PASS
   * - ``check-targets``
     - insertion 297.8 ps, skew 65.1 ps, halo spread 19.4 ps, utilization
       52.56%, SLVT 5.25%, 1,083 pins on their sides, 292 halo pairs, both
       feeder bands clear, TARGETS PASS
   * - ``flat-timing``
     - setup +12.6 ps at SS, hold +4.1 ps at FF, equal to sign-off
   * - ``check-views``
     - worst model minus flat +8.9 ps (SS input setup), +8.1 ps (TT),
       +6.9 ps (FF); 1,698 port figures per corner within 10 ps
   * - ``pair-timing``
     - both halo links met at SS, TT and FF, least margin 76.5 ps from the
       models (77.2 ps flat, FF hold, west to east), models within 6.5 ps of
       flat

Each ``-bad`` target failed its broken input as expected. ``make signoff``
itself ended in failure, because its sign-off run failed on the pending row
described above; the release run then passed on the same database.
