Run 1: first placement at two columns
=====================================

``make place place-report check-floorplan BUILD=build/run1 THREADS=4`` on the
RTL of commit 48a7773 at two columns: synthesis, the designed floorplan with
all nine macros, the power grid, taps, timing-driven global placement, scan
swap and stitching by placement, detailed placement, then a quick global
route for congestion.

.. image:: run1_place.png
   :width: 200

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps: 4,283)
     - 47,483 with taps, 43,200 without
   * - cell area
     - 6,421 um2
   * - core
     - 30,064 um2; outline 124.3 x 248.5 um (1:2)
   * - utilization (cells, taps, macros over core)
     - 49.4%
   * - WNS / TNS clk, placed
     - -133.1 ps / -9.40 ns
   * - WNS / TNS clk, after global route
     - -169.1 ps / -23.57 ns
   * - WNS fclk
     - +962 ps
   * - global route overflow
     - none; 14.7% of tracks used, M3 the most at 28.8%
   * - own floorplan check
     - 11 passed, 0 failed

Worst path, from ``place_worst_paths.rpt``::

  Startpoint: u_halo_e.u_rx_fifo.read_ptr[0]_reg
  Endpoint: u_halo_e.u_rx_fifo.count[2]_reg
     25   17.9   77.7   51.7  174.3 ^ place6391/Y (BUFx3_ASAP7_75t_L)
     ...
                            1003.4   data arrival time
                             870.4   data required time
                            -133.1   slack (VIOLATED)

Violating endpoints in the first 200 of ``place_endpoints.rpt``:

.. list-table::
   :header-rows: 1

   * - register group
     - endpoints
     - worst (ps)
   * - ``u_core.u_pairs.entry`` (pair FIFO)
     - 134
     - -81.7
   * - ``u_core.u_kernel_map.u_jobs.entry``
     - 28
     - -34.1
   * - halo receive FIFO count and credit return, both links
     - 11
     - -133.1
   * - ``u_front.u_buffers.flags_q``, ``wait_*_q``
     - 8
     - -109.9
   * - ``u_front.hs_ft_wdata``, ``u_feature1`` pins
     - 11
     - about -40

Cause. Two paths are logic depth in one cycle. The halo store matches the
face start's block number straight from the receive FIFO's output mux, whose
read pointer fans out to 140 bits, and the pop that follows updates the FIFO
count and the credit return in the same cycle. The kernel map adds the
popcount to the row count in the cycle that also writes the pair FIFO, which
the plan gives a cycle of its own.

Fix for the next run. A registered head stage between each receive FIFO and
the halo store, with the face-start comparison precomputed; the halo feature
write registered before the macro; the pair address add and the pair FIFO
write in separate cycles. Not checked in this run: hold, the clock tree,
routing and sign-off timing.
