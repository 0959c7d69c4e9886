Run 2: placement after the RTL changes of run 1
===============================================

``make place place-report check-floorplan BUILD=build/run2 THREADS=4`` on the
RTL of commit 997694a at two columns, with the same flow as run 1.

.. image:: run2_place.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (48a7773)
     - run 2 (997694a)
   * - synthesized standard cells
     - 41,186
     - 40,938
   * - flip-flops
     - 8,584
     - 9,044
   * - placed cells without taps (taps)
     - 43,200 (4,283)
     - 42,096 (4,291)
   * - cell area
     - 6,421 um2
     - 6,410 um2
   * - outline
     - 124.3 x 248.5 um
     - 124.6 x 249.2 um
   * - utilization at placement
     - 49.4%
     - 49.1%
   * - WNS / TNS clk, placed
     - -133.1 ps / -9.40 ns
     - -23.2 ps / -0.033 ns
   * - WNS / TNS clk, after global route
     - -169.1 ps / -23.57 ns
     - -24.5 ps / -0.047 ns
   * - WNS fclk
     - +962 ps
     - +980 ps
   * - global route overflow
     - none, 14.7% of tracks
     - none, 14.3% of tracks, M3 the most at 28.2%
   * - SLVT share (synthesized)
     - 7.1%
     - 6.6%
   * - own floorplan check
     - 11 passed
     - 11 passed

Placed SS timing is within 5% of the period (-47 ps), the goal before the
first full pass. Two endpoints remain negative, both output ports:

.. code-block:: text

   Startpoint: u_rst_sync.stage2_reg
   Endpoint: out_valid (output port clocked by clk)
     3   22.7   39.7   35.5  241.1 v place3959/Y (BUFx6f_ASAP7_75t_L)
     2   15.3   38.7   98.2  339.3 v place3958/Y (BUFx5_ASAP7_75t_L)
     1    1.3   38.1   48.8  388.1 ^ _59297_/Y (NOR2x1_ASAP7_75t_R)
                             466.2   data arrival time
                             443.0   data required time
                             -23.2   slack (VIOLATED)

The other is ``halo_w_tx_valid`` on the same kind of path. Both are the reset
gate on a valid output: the synchronized reset reaches the output gate through
the buffer tree that also feeds every register's reset. The halo receive
path, the buffers' face flags and the pair FIFO, which limited run 1, now
meet timing.

Next. Timing repair after the clock tree is expected to close these two ports;
if it does not, the port gates get their own copy of the reset synchronizer's
last stage, kept apart in synthesis. Not checked in this run: hold, the clock
tree, routing and sign-off timing.

Congestion from the quick global route (``3_report.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              566946        114755           20.24%             0 /  0 /  0
   M3              778641        219791           28.23%             0 /  0 /  0
   M4              596036         69701           11.69%             0 /  0 /  0
   M5              666840         66193            9.93%             0 /  0 /  0
   M6              504252         13498            2.68%             0 /  0 /  0
   M7              335163          8100            2.42%             0 /  0 /  0
   Total          3447878        492038           14.27%             0 /  0 /  0
