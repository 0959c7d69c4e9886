ECO 1: block cycle count
========================

The chip's scheduler balances blocks between the sixteen instances and needs
the compute time of each block. Release 1.1 is frozen, with its floorplan
taken by the chip, so the change is made as a functional ECO on the signed-off
database. Ports, pin shapes, pin order, outline and macros stay. The frozen
RTL, constraints and scripts are not edited, so ``make`` still rebuilds
release 1.1's database. The RTL, model, testbench and document changes are
patches in ``eco/`` that ``make`` applies to a copy.

Function
--------

A read-only register ``LAST_CYCLES`` at 0x020, reset value 0. Bits 19:0 give
the number of ``clk`` cycles of the last completed block, counted from the
cycle in which its block header is accepted on the input stream up to and
including the cycle in which its trailer word is accepted on the output
stream. A block whose header moves at edge ``a`` and whose trailer moves at
edge ``b`` reads ``b - a + 1``. The count saturates at 0xFFFFF. Bits 31:20 read
0.

- A block header is a word with bit 255 set and kind 1 that moves at a rising
  edge with ``in_valid`` and ``in_ready`` high. A weight header or a header of
  reserved kind starts no count.
- Every accepted block header gives exactly one trailer, an empty or invalid
  block included, so starts and ends pair up in order.
- "Completed" here means the trailer has been accepted on the output stream.
  ``BLOCK_COUNT`` and ``LAST_TRAILER`` count a block when its trailer enters
  the output FIFO, so while the output stream stalls, ``LAST_CYCLES`` can
  still give the block before the one that ``LAST_TRAILER`` names.

Blocks in flight
----------------

Blocks pass the front end and the core in order, so starts are kept in a
FIFO and each end takes the oldest start. A block is counted from the edge
after its header moved, when the input skid buffer takes it, to the edge
after its trailer moved. In between it waits in one of these places:

.. list-table::
   :header-rows: 1

   * - place
     - blocks
     - limited by
   * - input skid buffer
     - 4
     - its four entries (an empty block is one word)
   * - input head register
     - 1
     - ``head_valid_q``
   * - feature and bitmap buffer pairs, from header to release
     - 2
     - ``busy``
   * - released, trailer reserved in the pipeline or in the output FIFO
     - 8
     - ``slots_used``
   * - output spare and port registers
     - 2
     - ``spare_valid``, ``port_valid``
   * - total
     - 17
     -

A header in the input edge register has not been taken yet, and the new end
register holds a block only after an edge at which the spare register
empties, so neither adds to the 17. Seventeen empty blocks sent back to back
while ``out_ready`` is low fill the FIFO. An assertion in the RTL fails on a
start into a full FIFO or an end with none held.

Logic
-----

- The start and end events are taken from registers, so no new load lands
  on the stream ports' input paths except one gate on ``out_ready``. The
  start is the skid buffer's push of a word whose header bits are 1001,
  rebuilt from ``edge_valid``, ``ready_seen`` and the header flops. The end
  is a new register that takes ``out_valid & out_ready & out_last``. Both
  are one cycle late, so the count is exact.
- A free-running 20-bit cycle counter gives each start its stamp. Each of the
  17 entries holds its stamp behind its own clock gate, as in the link queue.
- Saturation: an entry turns old in the cycle in which the next counter value
  equals its stamp, when an end would read 0x100000. Stamps rise in start
  order, so old entries are always the oldest. One pointer to the oldest
  entry that is not old and one comparator serve all entries, with counts of
  the held and the old starts.
- The 17-to-1 stamp multiplexer feeds only ``head_stamp``, a register that
  always holds the stamp at that pointer. It is loaded with the next entry's
  stamp when the pointer advances, or with the counter when a start writes
  the entry that becomes the head. The comparator and the subtractor read
  ``head_stamp`` and ``cycle_next``, a second counter register one ahead of
  ``cycle_count``, so no path runs from the multiplexer into them.
- At each end ``last_cycles`` takes 0xFFFFF if the oldest entry is old or
  turns old in that cycle, and otherwise ``cycle_next`` less ``head_stamp``.
  It is reset by ``rst``.
- The compute side's copy ``acknowledge_cycles`` is loaded in the ``answer``
  cycle together with ``acknowledge_data``, and the fabric side's
  ``status_cycles`` under the same condition as ``status_capture``. All three
  status values therefore change in the same status update. The existing
  crossing vectors are not widened.
- The AHB slave's read data gets a 20-bit term ORed into ``ahb_hrdata[19:0]``
  beside the existing read data, which is 0 at 0x020 because that address
  was unmapped. A new register, loaded in the same address phase as
  ``read_index``, selects it. Writes to 0x020 are ignored as before.

The count runs from the header's acceptance, so with a source that keeps the
input full it includes the time that a block waits behind the two blocks
ahead of it, and under output stalls the time that its trailer waits. While
the output stream stalls, ``LAST_CYCLES`` can give an older block than
``LAST_TRAILER``, which counts a block when its trailer enters the output
FIFO.

Resets:

- ``rst_n`` alone clears the pointers, the counts of held starts and
  ``last_cycles``. Blocks in flight are lost, as are their outputs, so no
  stale start remains. The fabric side keeps the last value it captured
  until the next handshake brings 0, as for ``BLOCK_COUNT``.
- ``frst_n`` alone clears the fabric side's capture and the read select, so
  ``LAST_CYCLES`` reads 0 until the first handshake completes. The compute
  side goes on counting.
- The cycle counter and the stamps need no reset, since only differences of
  them are read.

Scan: every new register is a scan flop. New flops are stitched into the
existing chains nearest to them, ``fclk`` flops into the ``fclk`` chain.

Cells and timing
----------------

Synthesised alone with the frozen synthesis settings, the new module has
1,718 cells: 487 flops, 19 clock gates and 1,212 logic cells and buffers,
263 um2. With the 20 OR gates, inverters on the inputs that come from QN
outputs, and hold repair, we expect at most 2,000 new cells and about
300 um2, which takes utilization from 52.6% to about 53.6%, inside the
specification's 54%. At synthesis the worst new path has 284 ps of slack at
SS. A first form, in which the multiplexer fed the comparator and the
subtractor directly, had 172 ps at synthesis and -447 ps once placed with
estimated wires, because its pointer drives 340 multiplexer inputs.

Placement: the FIFO and counter between the input skid buffer and the output
FIFO, the crossing bits beside ``u_cdc``, the AHB term beside ``ahb_hrdata``.
New flops hang on existing leaf nets of their clock, the entries' flops on
their new clock gate, whose clock pin joins a leaf net.

ECO method
----------

1. The patched RTL is synthesised by the frozen synthesis script into
   ``files.synth`` of ``sce-eco1``.
2. The new logic is one module, synthesised alone with the same settings,
   so its cells copy into the routed database under the instance's name.
   Its inputs join the nets of the existing registers that they read, found
   by register name. The 20 OR gates are added as named cells.
3. Every start cell is locked. New cells are legalised into the free sites
   nearest their logic, the fill under them taken out first, in tiles of
   5.4 um square whose cells stay within 68% of their sites. Without that
   limit the new logic filled its tiles to 95% and could not be routed
   (runs/functional_eco1.rst).
4. Timing is repaired on the new cells only, and the changed nets are routed
   again, then fill, extraction and GDS, as in the frozen flow's final stage.
   The start database was read back from DEF and carries no global-route
   guides. The changed nets take theirs from a global route of the whole
   design, and every other net those of ``6_1_eco``, which its wires
   follow.

5. A timing ECO on the finished database (``8_4_fix``). Repair on
   estimated wires read the new logic about 100 ps faster than it was once
   routed and extracted, and each new clock gate on a register leaf net
   delayed its flops by one gate. The stage reads the extracted parasitics,
   moves the 19 new clock gates to a clock buffer of their own, driven
   from the tree level that feeds the leaf buffers' drivers, gives a leaf
   net with more than eight new flops a leaf buffer for them, puts each
   new read OR ahead of its port's output buffer, repairs slew, setup and
   hold on the new cells and the nets they drive (a start cell may only
   change threshold), and places new and wider cells by the tile limit.
   Its changed nets take guides as in step 4, with the first route's
   guides on every other net, and are routed again; the result passes
   through DEF and the final stage as ``8_eco1``. As in the first route, a
   try that stops on a pin without an access point (DRT-1231) starts again
   from the guide stage with that pin's net taken off and routed with the
   changed nets, up to four tries.

Targets
-------

The ``[frozen]`` table keeps ports, pins, pin order, outline and the
placement of every start cell (no start cell moved or removed). Fill is
taken out only under new cells, and the comparison leaves fill out. Timing
repair may not touch a start cell except by resizing. Goals on the frozen
check's figures: at most 2,000 cells added and 30 resized, none removed or
moved, and at most 400 nets rerouted (about 150 start nets gain a load or a
driver). The goals were set before the first run and stay as set. The
estimate of nets rerouted was wrong: sign-off's figure counts the new nets
as well (about 1,900), so no route can meet 400; a route that moved no
other net gave 2,055 (runs/functional_eco1.rst, held-route trial).
