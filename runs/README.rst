Runs
====

Each row is one run of the flow that decided something. Timing is at SS with
scan flops, 5% OCV and 28 ps of setup uncertainty, ideal clocks before the
clock tree. Hold is at the fast corner unless the row says otherwise. Hold
buffers are the delay cells that hold repair inserted, counted in the database
by ``scripts/hold_buffers.tcl`` where the database was kept, otherwise as the
repair reported them. Utilization counts cells with taps and macros over the
core. The records below give the reports' own lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS clk (ps)
     - TNS clk (ns)
     - hold
     - hold buffers
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - :doc:`synth_trial`
     - 48a7773
     - synthesis, ``COLUMNS`` 4 and 2
     - -55.7 (4)
     - -1.29 (4)
     - not run
     - not run
     - not run
     - not run
     - 7,390 (4), 5,720 (2)
     - not placed
   * - :doc:`run1`
     - 48a7773
     - global placement, quick global route
     - -133.1 (placed), -169.1 (global route)
     - -9.40, -23.57
     - not run
     - not run
     - none
     - not run
     - 6,421
     - 49.4% placed
   * - :doc:`run2`
     - 997694a
     - global placement, quick global route
     - -23.2 (placed), -24.5 (global route)
     - -0.033, -0.047
     - not run
     - not run
     - none
     - not run
     - 6,410
     - 49.1% placed
   * - :doc:`route1`
     - 48a7773
     - clock tree and repair; detailed route not finished
     - -2.1 after the tree and repair (SS)
     - -0.010
     - +24.1 SS, +5.2 FF
     - not counted
     - none
     - not reached
     - 15,462 with macros
     - 51% after the tree
   * - :doc:`run3`
     - b2b0574
     - global placement, quick global route
     - -27.3 (placed), -33.1 (global route)
     - -0.027, -0.341
     - not run
     - not run
     - none
     - not run
     - 6,420
     - 49.1% placed
   * - :doc:`run4`
     - b2b0574
     - GDS and a whole sign-off run
     - +19.8 (extracted; sign-off +19.8)
     - 0
     - -3.0 FF in func, -16.9 in the test modes (sign-off)
     - 3,068 in the final database (tree stage 2,974, global route 47 reported)
     - none
     - 6 (M4 spacing at stacked macros)
     - 15,400 with macros; 6,974 standard cells (sign-off)
     - 51.3%
   * - :doc:`run5`
     - b2b0574
     - stopped in the clock tree stage (EST-0104)
     - -73.5 (placed)
     - 
     - not reached
     - not reached
     - not reached
     - not reached
     - 
     - not counted
   * - :doc:`run6`
     - b2b0574
     - global route; detailed route stopped in its first pass
     - -64.0 (placed), +3.3 (tree), -5.8 (global route)
     - -0.024 (global route)
     - +6.5 FF (global route)
     - 3,313 tree stage, 1,598 global route (reported)
     - none
     - not reached
     - 15,703 with macros
     - 54% after global route
   * - :doc:`eco1`
     - b2b0574
     - ECO on run 4's routed database; stopped in detailed route (DRT-1231)
     - +19.8 (unchanged)
     - 0
     - -10.4 SS, -16.1 FF before repair
     - 70 added
     - none
     - 245 after the second pass
     - run 4's and 70 buffers
     - not counted
   * - :doc:`run7`
     - b2b0574
     - GDS; ECO of hold only
     - -47.7 (placed), +0.5 (tree), -3.2 (global route), -10.5 (extracted)
     - -0.011 (extracted)
     - +0.6 FF (extracted)
     - 1,560 tree stage, 121 global route, 4 ECO
     - none
     - 0
     - 15,371 with macros
     - 52.5% final
   * - :doc:`run8`
     - b2b0574
     - GDS, ECO and a whole sign-off run (``make signoff`` in a clean checkout)
     - -82.1 (placed), +2.5 (tree), -16.2 (global route), -19.1 (extracted), +13.4 (after the ECO; sign-off +11.5)
     - 0 (sign-off)
     - +4.1 (sign-off, every mode)
     - 1,604 tree stage, 399 global route, 13 taken out and 8 added by the ECO
     - none
     - 0
     - 15,402 with macros; 6,975 standard cells
     - 52.6% final
   * - :doc:`run9`
     - b2b0574
     - GDS, ECO and a whole sign-off run (``make signoff`` in a clean checkout, ECO stage on 14 threads), SIGNOFF PASS with nothing pending
     - -82.1 (placed), +2.5 (tree), -15.4 (global route), -20.2 (extracted), +15.5 (after the ECO; sign-off +12.6)
     - 0 (sign-off)
     - +4.1 (sign-off, every mode)
     - 712 and 399 reported by the tree and global-route repairs (603 and 399 in run 8); census 1,875 in ``6_final``, 1,867 in ``7_eco`` (16 taken out and 8 added by the ECO)
     - none
     - 0
     - 15,388 with macros and taps
     - 52.56% final
   * - :doc:`functional_eco1` E0
     - b2b0574
     - sign-off of run 9's ``7_eco`` again with ``signoff`` 1.6d, and every project check; SIGNOFF PASS
     - +12.6 (sign-off)
     - 0 (sign-off)
     - +4.1 (sign-off, every mode)
     - as run 9
     - none
     - 0
     - 15,388 with macros and taps
     - 52.56%
   * - :doc:`functional_eco1` A
     - ECO 1 patches of 2b81149
     - ECO 1 inserted, repaired and placed; detailed route stopped in its third iteration (no guides)
     - -343.1 new paths after insertion, +1.3 after repair (estimated wires)
     - not measured
     - -64.2 and +10.2 on new paths (estimated, FF)
     - 35 delay cells on new paths
     - not run
     - 985 router markers when stopped
     - 1,831 cells added
     - not measured
   * - :doc:`functional_eco1` B
     - ECO 1 patches of 2b81149
     - as run A, with guides from a global route of the changed nets alone; detailed route stopped in its second iteration
     - +1.3 new paths after repair (estimated wires)
     - not measured
     - +10.2 on new paths (estimated, FF)
     - 35 delay cells on new paths
     - none in a whole-design global route of the inserted database
     - 17,977 router markers after the first iteration
     - 1,831 cells added
     - not measured
   * - :doc:`functional_eco1` C
     - ECO 1 patches of 2b81149
     - as run B, with the changed nets' guides from a global route of the whole design; detailed route stopped in its second iteration
     - +1.3 new paths after repair (estimated wires)
     - not measured
     - +10.2 on new paths (estimated, FF)
     - 35 delay cells on new paths
     - none (whole design, 20.23% of resources)
     - 13,478 router markers after the first iteration
     - 1,831 cells added
     - new logic's tiles at 85% to 95%
   * - :doc:`functional_eco1` D
     - ECO 1 patches of 2b81149
     - as run C, with ``6_1_eco``'s guides on every net that keeps its wires; stopped halfway through the second iteration
     - +1.3 new paths after repair (estimated wires)
     - not measured
     - +10.2 on new paths (estimated, FF)
     - 35 delay cells on new paths
     - none
     - 12,169 after the first iteration, 10,122 when stopped
     - 1,831 cells added
     - as run C
   * - :doc:`functional_eco1` E
     - ECO 1 patches of bfdd0e9
     - as run D with the tile limit: routed clean, final stage, GDS and a whole ``sce-eco1`` sign-off run (SIGNOFF FAIL, 24 passed)
     - -98.3 (extracted)
     - not recorded
     - +4.8 (FF, extracted)
     - 176 repair cells with the buffers
     - none
     - 0 markers after 8 iterations (54 min, 14 threads); ``drc`` and ``lvs`` pass
     - 1,915 cells added
     - 53.67%
   * - :doc:`functional_eco1` F0
     - release 1.1 (frozen RTL, flow of 4340ee6)
     - ``make final THREADS=8`` on a new machine, 1 h 22 min; ``sce`` sign-off SIGNOFF PASS, 29 passed
     - +12.6 (sign-off)
     - 0
     - +4.1 (sign-off)
     - as release 1.1
     - none
     - 0 markers
     - 6,837.5 cell area (sign-off)
     - 52.56%
   * - :doc:`functional_eco1` F
     - ECO 1 patches of 4340ee6
     - run E's stages again (figure for figure), then the timing ECO stage (setup -98.3 to +10.0 ps on partly estimated wires); second route running at the record
     - +10.0 (fix stage, partly estimated)
     - 0 (fix stage)
     - +5.1 (FF, fix stage)
     - 1 delay cell in the fix stage
     - none
     - first route 0 markers in 32 min (10 threads)
     - 1,915 cells added before the fix stage
     - not measured
   * - :doc:`functional_eco1` G0
     - release 1.1 (frozen RTL, flow of a9e4dc8)
     - ``make final THREADS=8`` on a new machine, 1 h 6 min; ``sce`` sign-off SIGNOFF PASS, 29 passed, 25 min at ``-j 4``
     - +12.6 (sign-off)
     - 0
     - +4.1 (sign-off)
     - as release 1.1
     - none
     - 0 markers
     - as release 1.1
     - 52.56%
   * - :doc:`functional_eco1` held-route trial
     - run G's ``8_2_repair``, scripts not committed
     - nets to route routed with every other net held as special wires; ``frozen`` on the spliced result: ``nets_rerouted`` 2,055
     - not measured
     - not measured
     - not measured
     - as run G
     - none
     - 478 markers after 8 iterations (6 threads); not converged
     - 1,915 cells added
     - as run G
   * - :doc:`functional_eco1` G
     - ECO 1 patches of a9e4dc8, second-route tries of 4694c36
     - runs E and F's stages again (figure for figure) to the fix stage; second route stopped on DRT-1231 (try 1), then with DRT-0206 on six new nets in its fourth iteration (try 2)
     - +10.0 (fix stage, partly estimated)
     - 0 (fix stage)
     - +5.1 (FF, fix stage)
     - 1 delay cell in the fix stage
     - none
     - first route 0 markers in 39 min (8 threads); second route 4,516, 652, 433, then stopped
     - 1,915 cells added before the fix stage
     - not measured
   * - :doc:`functional_eco1` G, full-reroute trial
     - as run G; scripts not committed
     - every signal wire of ``8_4_guides`` taken off and routed again from the guides, DEF pass, final stage, GDS
     - -35.5 (final stage, extracted)
     - -0.132
     - -14.2 (FF, final stage)
     - as run G
     - none
     - 0 markers after 10 iterations (40 min, 12 threads)
     - as run G
     - not measured
   * - :doc:`run10` run 10
     - 5ac4ad1 (``LAST_CYCLES`` in the sources)
     - final stage; stopped by hand in the hold ECO stage
     - -85.7 (placed), -4.0 (tree), -4.0 (global route), +13.0 (final stage)
     - 0 (final stage)
     - -7.1 (FF, final stage, before the hold ECO)
     - not counted
     - none
     - 0
     - 15,716 with macros and taps
     - 53.68% final stage
   * - :doc:`run10` run 11
     - 8269177 (release 1.3)
     - GDS, hold ECO (third try) and a whole sign-off run (``make signoff THREADS=8`` in a clean clone)
     - -60.7 (placed), +0.7 (tree), -6.8 (global route), +17.8 (final stage), +18.0 (after the ECO); sign-off +11.5
     - 0
     - +3.7 (FF, after the ECO); sign-off +3.7 (every mode)
     - 1,528 at the tree stage, 1,991 in the final database (``scripts/area_census.tcl``); 84 cells added by the ECO
     - none
     - 0
     - 15,825 with macros and taps
     - 54.06% final (over 54%)
   * - :doc:`run12`
     - 0e30eb8 (release 1.4; release 1.3's RTL, smaller clock tree)
     - GDS, hold ECO (third try) and a whole sign-off run (``make signoff THREADS=8`` in a fresh clone with an empty ``build/``)
     - -60.7 (placed), +0.2 (tree), -4.8 (global route), +17.4 (final stage), +17.3 (after the ECO); sign-off +17.3
     - 0
     - +3.4 (FF, after the ECO); sign-off +3.4 (every mode)
     - 1,325 by the tree repair, 1,488 in the final database; 0 cells added by the ECO
     - none
     - 0
     - 15,667 with macros and taps
     - 53.52% final
   * - :doc:`reset_faults`
     - 5ac4ad1 and 8269177
     - testbench only: the two new tests before and after the mends
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
