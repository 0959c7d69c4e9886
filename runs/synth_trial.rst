Trial synthesis
===============

The whole RTL was synthesized flat at SS with ``flow/synth.tcl`` at four and
at two array columns, to set ``COLUMNS`` from the cell count. Cells are
standard cells without macros; area is the standard cells' share of Yosys's
chip area, which also counts the nine macros at 8,260 um2 by their Liberty.

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - standard cells
     - flip-flops
     - cell area (um2)
     - SLVT share
   * - 4
     - 55,676
     - 10,790
     - 7,390
     - 7.5%
   * - 2
     - 43,241
     - 8,822
     - 5,720
     - 8.2%

Placement only adds buffers and upsized cells, so four columns would place
well above 50,000 cells and two columns come nearest. The block uses two
columns. The largest register groups at four columns were the stationary tiles
(1,536 flops), the output FIFO (1,147), the two halo receive FIFOs (1,120),
the input skid buffer (652) and the products (512).

At four columns the synthesized netlist timed at -55.7 ps with ideal clocks.
The worst paths were the kernel map's popcount and address add into the pair
FIFO, the halo receive FIFO's head through the face matching into the
buffer flags, and the buffers' face-wait flags. The psum add had +286 ps once
``flow/lcu_map.v`` built its carry network from kit cells; before that ABC
had made it a ripple chain at -171 ps.
