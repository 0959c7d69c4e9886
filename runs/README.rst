Runs
====

Each row is one run of the flow that decided something. Timing is at SS with
scan flops, 5% OCV and 28 ps of setup uncertainty, ideal clocks before the
clock tree. Hold is at the fast corner unless the row says otherwise. Placed cells count standard cells without taps or fill. The
records below give the reports' own lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS clk (ps)
     - TNS clk (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - placed cells
   * - :doc:`synth_trial`
     - 48a7773
     - synthesis, ``COLUMNS`` 4 and 2
     - -55.7 (4)
     - -1.29 (4)
     - not run
     - not run
     - not run
     - 7,390 (4), 5,720 (2)
     - 55,676 (4), 43,241 (2) synthesized
   * - :doc:`run1`
     - 48a7773
     - global placement, quick global route
     - -133.1 (placed), -169.1 (global route)
     - -9.40, -23.57
     - not run
     - none
     - not run
     - 6,421
     - 43,200
   * - :doc:`run2`
     - 997694a
     - global placement, quick global route
     - -23.2 (placed), -24.5 (global route)
     - -0.033, -0.047
     - not run
     - none
     - not run
     - 6,410
     - 42,096
   * - :doc:`route1`
     - 48a7773
     - clock tree and repair; detailed route not finished
     - -2.1 after the tree and repair (SS)
     - -0.010
     - +24.1 SS, +5.2 FF
     - none
     - not reached
     - 15,462 with macros
     - not counted
   * - :doc:`run3`
     - b2b0574
     - global placement, quick global route
     - -27.3 (placed), -33.1 (global route)
     - -0.027, -0.341
     - not run
     - none
     - not run
     - 6,420
     - 42,131
   * - :doc:`run4`
     - b2b0574
     - GDS and a whole sign-off run
     - +19.8 (extracted; sign-off +19.8)
     - 0
     - -3.0 FF in func, -16.9 in the test modes (sign-off)
     - none
     - 6 (M4 spacing at stacked macros)
     - 15,400 with macros; 6,974 standard cells (sign-off)
     - 46,845 without taps (sign-off)
   * - :doc:`run5`
     - b2b0574
     - stopped in the clock tree stage (EST-0104)
     - -73.5 (placed)
     - 
     - not reached
     - not reached
     - not reached
     - 
     - 
   * - :doc:`run6`
     - b2b0574
     - global route; detailed route stopped in its first pass
     - -64.0 (placed), +3.3 (tree), -5.8 (global route)
     - -0.024 (global route)
     - +6.5 FF (global route)
     - none
     - not reached
     - 15,703 with macros
     - not counted
   * - :doc:`eco1`
     - b2b0574
     - ECO on run 4's routed database; stopped in detailed route (DRT-1231)
     - +19.8 (unchanged)
     - 0
     - -10.4 SS, -16.1 FF before repair; 70 hold buffers
     - none
     - 245 after the second pass
     - not counted
     - run 4's and 70 buffers
