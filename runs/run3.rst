Run 3: placement of the RTL after all changes for run 1's paths
===============================================================

``make place place-report check-floorplan BUILD=build/run3 THREADS=4`` on the
RTL of commit b2b0574, which adds the last kernel map and halo store changes
to run 2's RTL.

.. image:: run3_place.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (997694a)
     - run 3 (b2b0574)
   * - synthesized standard cells
     - 40,938
     - 41,020
   * - placed cells without taps (taps)
     - 42,096 (4,291)
     - 42,131 (4,295)
   * - utilization at placement, outline
     - 49.1%, 124.6 x 249.2 um
     - 49.1%, 124.6 x 249.3 um
   * - WNS / TNS clk, placed
     - -23.2 ps / -0.033 ns
     - -27.3 ps / -0.027 ns
   * - WNS / TNS clk, after global route
     - -24.5 ps / -0.047 ns
     - -33.1 ps / -0.341 ns
   * - WNS fclk
     - +980 ps
     - +957 ps
   * - global route overflow
     - none
     - none, M3 the most at 28.2%
   * - SLVT share (synthesized)
     - 6.6%
     - 6.5%

The one negative endpoint at placement is again ``out_valid``, from the
reset synchronizer through the reset buffer tree to the port's gate:

.. code-block:: text

   Startpoint: u_rst_sync.stage2_reg
   Endpoint: out_valid (output port clocked by clk)
     6   25.2   57.1   34.5  223.6 ^ place3578/Y (BUFx6f_ASAP7_75t_L)
     2   17.8   42.0   82.3  306.0 ^ place3577/Y (BUFx6f_ASAP7_75t_L)
     1   10.2   49.7   42.6  469.5 v output5425/Y (BUFx2_ASAP7_75t_L)
                             470.3   data arrival time
                             443.0   data required time

The run-to-run spread of the flow is about as large as the difference
between runs 2 and 3 (placements of one RTL gave -22 to -80 ps on the core's
paths during the RTL work), so run 3 confirms run 2 rather than improving on
it. Placed SS timing is within 5% of the period. The reset-gated ports are
the next change: a copy of the reset synchronizer's last stage that feeds only
the port gates.
