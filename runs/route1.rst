Route 1: clock tree and repair on the placement of run 1
========================================================

The clock tree, post-tree timing repair and routing stages were first tried
on a copy of run 1's placed database (commit 48a7773), with
``make cts route final BUILD=build/route1 THREADS=4``. That placement missed
setup by 133 ps, so the run judges the stages, not the RTL.

The tree builder used the M5 wire RC for clock nets, with the SRAM clock pins
taken off before the tree and hung on the register tree after it. With the
tree built, the SDC is read again so that port budgets follow the mean clock
arrival, and setup and hold are repaired at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - figure (``4_cts_figures.txt``)
     - SS
     - FF
     - target
   * - ``clk`` insertion delay, largest
     - 296 ps
     - 204 ps
     - at most 350 ps
   * - ``clk`` skew
     - 60.9 ps
     - 56.7 ps
     - within 80 ps
   * - halo port registers, spread
     - 28.5 ps
     - 29.7 ps
     - within 40 ps
   * - ``fclk`` insertion delay, skew
     - 62 ps, 1.9 ps
     - 39 ps, 2.1 ps
     -
   * - setup WNS after the tree, before repair
     - -174.8 ps
     - +175.9 ps
     -
   * - hold WNS after the tree, before repair
     - -63.1 ps
     - -84.9 ps
     -
   * - setup WNS after repair
     - -2.1 ps (TNS -10 ps)
     - +193.1 ps
     - 0
   * - hold WNS after repair
     - +24.1 ps
     - +5.2 ps
     - 0

Repair inserted 145 buffers for setup and 553 hold buffers, and the design
then stood at 51% utilization. Hold repair found 2,444 endpoints below zero
after the tree, mostly scan inputs between neighboring flops::

  [INFO RSZ-0046] Found 2444 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 553 hold buffers.
  Design area 15462 um^2 51% utilization.

Global routing had no overflow. Detailed routing was still in its first
optimization pass when these notes were written (5,853 violations at 60% of
the pass, 18 GB); fill, GDS and sign-off were not reached. The figures are
from a placement of older RTL, so the tree and routing stages run again on
the current RTL.
