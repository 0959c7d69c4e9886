Inselberg-SCE plan
==================

Inselberg-SCE computes a 3x3x3 submanifold sparse convolution over one
32x16x8-voxel block at a time, 16 input channels to 16 output channels in
INT8 with INT32 sums. It is hardened as one flat ASAP7 macro, ``sce``, that
closes at 941 ps at SS. Sixteen copies sit in two rows of eight, abutted east
to west, and each copy trades the x faces of its block with its two
neighbors over the halo links. The ports, word formats and registers are in
:doc:`interface`.

Data flow
---------

A layer's weights come first on the input stream, then one block at a time.
The loader puts each 256-bit line of the weight store together from two
128-bit input words and writes it into four 256x64 macros read as one word,
so a layer takes 432 input words. For a block it writes the voxels' channels into the
loading feature buffer and one line per row into the loading bitmap buffer.
Voxels at x = 0 and x = 31 are also sent to the neighbors as faces. The halo
store writes the neighbors' face voxels into the same buffers.

The kernel map walks the computing block's rows and forms, for each output
voxel and each of the 27 offsets whose input voxel is stored, a pair of
feature address and psum address. The array multiplies the input voxel's 16
channels by a stationary 8-row tile of weights in two cycles and sums down
each of its ``COLUMNS`` columns. The psum bank adds the result into the
output voxel's entry. Each pass covers ``COLUMNS`` output channels, so a
block takes ``16/COLUMNS`` passes. Finished sums leave on the output stream,
pass by pass, followed by one trailer word per block.

.. list-table:: Memories
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_feature0``, ``u_feature1``
     - fakeram_256x128
     - ping-pong feature buffers, one voxel's 16 channels a line
   * - ``u_bitmap0``, ``u_bitmap1``
     - fakeram_256x64
     - ping-pong bitmap buffers, one row a line
   * - ``u_weight0`` .. ``u_weight3``
     - fakeram_256x64
     - weight store, bits 64c+63:64c of each word in ``u_weight<c>``
   * - ``u_psum``
     - fakeram_256x128
     - psum bank, ``COLUMNS`` INT32 sums an entry

The macros have one port, read and write, with the read data registered
inside the macro. Each sits behind a wrapper (``sce_sram_256x64``,
``sce_sram_256x128``) and is instantiated at the top under the names above.

Bitmap line
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - occupancy of x = 0..31
   * - 40:32
     - stream voxels before this row (its first feature address)
   * - 41
     - west halo voxel present (x = -1)
   * - 49:42
     - west halo voxel's feature address
   * - 50
     - east halo voxel present (x = 32)
   * - 58:51
     - east halo voxel's feature address
   * - 63:59
     - 0

The loader writes all 180 lines of a block, empty rows included, each once
with both halo fields cleared. The halo store sets a row's halo field by
read-modify-write once that line has been written. Each buffer has its own
occupied-row vector of 128 bits, one for each own row ``(z-1)*16 + (y-1)``,
set by the loader and constant while its block computes.

Kernel map
~~~~~~~~~~

For each pass the kernel map runs nine offset groups (dy, dz), the first being
(0, 0) and the rest in the order (dz, dy) = (-1,-1), (-1,0), (-1,1), (0,-1),
(0,1), (1,-1), (1,0), (1,1). A group starts with six tile loads, for dx = -1,
0, 1 and halves 0 and 1. It then visits every own row that has a voxel. For
output row r it reads line r and line ``r + dy + 18*dz`` and forms three masks
of the 32 output positions: ``out[x] & in[x+dx]``, where ``in[-1]`` and
``in[32]`` are the row's west and east halo bits. The masks are taken in the
order dx = 0, -1, +1. Each cycle the lowest set bit of the current mask is
selected and cleared. In the next cycle a masked popcount and the row's count
give the input address (or the halo field's address) and the output address,
and a token register after that add feeds the pair FIFO.
Row pairs are read ahead while masks are being taken.

Group (0, 0) with dx = 0 pairs every output voxel with itself, and it comes
first in every pass. Each psum entry is therefore first touched by its own
centre pair, which writes the product without adding. In pass p+1 that pair
also reads the entry and sends pass p's sum to the output stream. After the
last pass a drain walk gives one drain read per output voxel, in the same
raster order, and the block ends with its trailer.

Token pipeline
~~~~~~~~~~~~~~

The kernel map writes tokens into a pair FIFO of 16 entries. The array takes
them in order, so tile loads, pairs, drain reads and trailers never pass one
another.

.. list-table::
   :header-rows: 1

   * - token
     - cycles
     - action
   * - load
     - 1
     - reads weight word, writes one of six stationary tiles
   * - pair
     - 2
     - reads the feature line, multiplies half 0 then half 1, adds into the
       psum entry (first touch: reads, sends the old entry out if pass > 0,
       writes without adding)
   * - drain
     - 2
     - reads the psum entry and sends it out
   * - trailer
     - 1
     - sends the trailer word and releases the buffers

.. list-table:: Pipeline registers
   :header-rows: 1

   * - stage
     - register
   * - S0
     - token from the pair FIFO; feature, weight read issued
   * - S1
     - macro output
   * - S2
     - feature line; stationary tile written by a load straight from the
       weight macro's output
   * - S3
     - 8 INT8 features of the half, selected 8 x ``COLUMNS`` tile
   * - S4
     - 8 x ``COLUMNS`` 16-bit products
   * - S5
     - two partial sums a column (two adder levels)
   * - S6
     - column sums, east copy; psum read issued by the second cycle
   * - S7
     - sum of both halves and both partial sums; psum read data arrives
   * - S8
     - psum write of entry + sum, captured output word

A load and a pair both act on the stationary tiles at S2, so a pair always
uses the tiles loaded before it in token order. The kernel map takes the next
block as soon as it has issued the previous block's trailer token, so for a
few cycles two blocks are in flight: bitmap reads go to the buffer of the
block taken last and feature reads to the oldest block not yet released. A pair reads the psum at S6
and writes it one cycle later. Pairs and drain reads take two cycles, so the
next read comes after the write. The output FIFO has 8 words. A token that
will send a word is issued only when a word slot is reserved for it, so the
pipeline never stalls after S0.

Array width
~~~~~~~~~~~

The array was planned at four columns, with two to four allowed after trial
synthesis, and the count was to be set so that the block comes nearest
50,000 placed cells. The first synthesis of the whole RTL gave:

.. list-table::
   :header-rows: 1

   * - ``COLUMNS``
     - standard cells
     - flip-flops
     - cell area (um2)
   * - 4
     - 55,676
     - 10,790
     - 7,390
   * - 2
     - 43,241
     - 8,822
     - 5,720

Placement adds buffers and resized cells to either figure, so four columns
can only move further above 50,000 and two columns come nearer. The block
uses two columns. Throughput per pair column is the same at both widths;
two columns take twice the cycles a block.

Throughput
~~~~~~~~~~

A pair takes two array cycles in each of ``16/COLUMNS`` passes. Each pass adds
54 tile loads, and the block adds two cycles a drain read and about 20 cycles
of pipeline fill. A block of P pairs and V output voxels therefore takes about
``2*P*16/COLUMNS + 54*16/COLUMNS + 2*V + 20`` cycles. At two columns, 2,000
pairs and 120 output voxels that is 32,000 + 432 + 240 + 20 = 32,692 cycles,
or 16.3 cycles a pair. The locked goal is ``block_cycles * columns /
block_pairs`` at most 34, which is 32.7 here. Here ``block_cycles`` is the
mean interval between the trailers of consecutive blocks sent back to back,
as the testbench measures it on the workload. Four columns halve the pair
term and give 32.9; three are not allowed.

The kernel map makes two bitmap reads a row pair and so issues one row pair
every two cycles. Each own row has 9 row pairs, so a pass takes at least
about 18 cycles for every occupied own row. With R occupied own rows the
estimate is therefore ``max(2*P, 18*R)*16/COLUMNS + 54*16/COLUMNS + 2*V + 20``
cycles, and the array sets the time only for blocks with more than about 9
pairs for each occupied own row. Sparser blocks are bound by the kernel map,
and for them the estimate is a lower bound. The workload of the locked
goal has about 2,000 pairs in 28 to 34 occupied own rows a block and is
bound by the array.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``sce``
     - top: ports, macros, units
   * - ``sce_input``
     - edge registers, skid buffer and head register of the input stream
   * - ``sce_loader``
     - packet decode, weight writes, block loads, face words
   * - ``sce_buffers``
     - buffer states and descriptors, ports of the feature and bitmap macros
   * - ``sce_halo_store``
     - received faces into the loading buffers
   * - ``sce_halo_link``
     - one link: edge registers, send queue, credits, link init, receive FIFO
       and its head register
   * - ``sce_kernel_map``
     - row walk, masks, select-and-clear, tokens
   * - ``sce_array``
     - token pipeline, stationary tiles, multipliers, column sums
   * - ``sce_psum``
     - psum read-add-write and output capture
   * - ``sce_output``
     - output FIFO and skid buffer
   * - ``sce_ahb``
     - AHB-Lite slave and registers
   * - ``sce_cdc``
     - configuration and status handshake
   * - ``sce_fifo``
     - register FIFO
   * - ``sce_reset_sync``, ``sce_sync``, ``sce_clock_gate``
     - reset synchronizer, two-flop synchronizer, clock gate wrapper
   * - ``sce_sram_256x64``, ``sce_sram_256x128``
     - macro wrappers

Clocking and reset
------------------

``clk`` drives everything but the AHB slave and the fabric side of the
crossing, which run on ``fclk``. The two clocks meet only in ``sce_cdc``,
through two-flop synchronizers on the request and acknowledge; the data
buses are held stable while they are sampled. Each clock has a reset
synchronizer that asserts and releases its internal reset on a clock edge.
Registers reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Every ready, valid and credit output is gated by the
registered reset, so a port closes on the edge at which its logic enters
reset. Clock gates are ICGs behind ``sce_clock_gate``, with the test enable
on ``scan_en`` and the reset ORed into the enable.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 941 ps, ``fclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns
   * - ``capture``
     - 1
     - 0
     - both 10 ns

Port timing
~~~~~~~~~~~

Every ``clk`` port has a register at the block edge with only buffers between
pin and flop, except ``out_ready``, which drives the output skid buffer's
select through one gate. Port budgets count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
     - inside the block at SS
   * - halo inputs
     - 518 ps
     - 941 - 518 - 28 = 395 ps less setup
   * - halo outputs
     - 470 ps, hold -35 ps
     - 443 ps from clock to pin
   * - ``in_*``
     - 470 ps
     - 443 ps less setup
   * - ``in_ready``
     - 423 ps
     - 490 ps
   * - ``out_*``
     - 470 ps
     - 443 ps
   * - ``out_ready``
     - 423 ps
     - 490 ps less setup
   * - ``ahb_*``
     - 1.0 ns of 2.5 ns
     - 1.47 ns

A halo word leaves the sender's output register and reaches the receiver's
input register in one cycle: 443 ps in the sender and under 395 ps in the
receiver add to less than the period.

Floorplan
---------

The outline is 1:2, width to height, at 53% utilization. The macros take
8,427 um2 (six 256x64 at 702 um2 and three 256x128 at 1,404 um2,
rounded). With about 5,300 um2 of standard cells (estimate, trial synthesis
to confirm) the core is about 114 x 228 um.

- South band, about 45 um tall: input stream registers and loader in the
  middle, AHB slave and crossing to one side, scan ports to the other, ``clk``
  at mid-south, halo registers and FIFOs at both ends with their pins on the
  west and east edges.
- West column: ``u_feature0`` and ``u_feature1`` flush with the west edge,
  pins facing east (MY).
- West channel, about 32 um: array, stationary tiles and feature operand
  registers.
- Centre column: ``u_weight0`` to ``u_weight3``, pins facing west (R0).
- East channel, about 31 um: kernel map, pair FIFO, psum adders, output FIFO.
- East column: ``u_bitmap0`` and ``u_bitmap1`` below, ``u_psum`` above, flush
  with the east edge, pins facing west (R0).
- North band: output skid buffer under the ``out_*`` pins.

Halo pins sit in the south band, on M4 and M6, with ``halo_w_tx_*`` bit i at
the height of ``halo_e_rx_*`` bit i and ``halo_w_rx_*`` bit i at the height
of ``halo_e_tx_*`` bit i, so abutted copies join with straight wires. Signals
route on M1 to M7. Two vertical bands over the west and east macro columns,
one third of the M7 tracks together, carry no metal of the block; they are
kept for the chip's feeder buses.

Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps outside the two
bands as the block's supply pins, and M5 straps over each macro's M4 supply
stripes.

Clock tree: ``clk`` enters at mid-south. The tree uses the measured M5 wire
RC, balances the halo registers at both edges, and hangs the SRAM clock pins
on the register tree. Targets: insertion delay at most 350 ps, skew within
80 ps, halo port registers within 40 ps. ``fclk`` has its own tree in the south
band.

Scan: every register is a scan flop, in seven chains on ``clk`` and one on
``fclk``, stitched by placement. No chain ends on a synchronizer's first
stage.

RTL freeze
----------

The RTL is frozen at commit b2b0574, the RTL that run 4 took to GDS and
through a whole sign-off run. From here on an RTL change needs a reason from
a report, a review finding or a failing test, and the run record that gave
it is named in the commit.

The frozen design needs this outline at 53% utilization, 1:2:

.. list-table::
   :header-rows: 1

   * - item
     - area
     - source
   * - standard cells with taps
     - 7,099 um2
     - run 4, final database (6,974 um2 of cells and 4,295 taps)
   * - macros
     - 8,427 um2
     - three 256x128 and six 256x64
   * - core at 53%
     - 29,294 um2
     - (7,099 + 8,427) / 0.53
   * - core, 1:2
     - 120.5 x 243.1 um
     - width sqrt(29,294 / 2)
   * - die, 1.08 um margin
     - 122.634 x 245.268 um (30,078 um2)
     - width W from (W - 2.16)(2W - 2.16) = 29,294, on the 0.054 um grid

The outline is fixed at this figure from the freeze on. The floorplan script
sets it as a constant, the floorplan check holds the die to it, and the
limits cap the die at 30,100 um2. Run 4's own outline, 124.6 x 249.3 um,
came from the scan netlist's area with 20% of growth and ended at 51.3%.
Between the scan netlist and the final database run 4 grew by 12%, from
6,222 to 6,974 um2 of cells, which the 53% above already contains.
