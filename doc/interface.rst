Inselberg-SCE interface
=======================

The block ``sce`` has two clocks. ``clk`` (941 ps) runs the input stream, the
halo links, the compute pipeline and the output stream. ``fclk`` (2.5 ns,
asynchronous to ``clk``) runs the AHB-Lite slave. Every number in this
document is exact unless it is called an estimate. ``COLUMNS`` is 2 in the
delivered design, chosen from the trial synthesis, and the RTL also builds at
4; 3 is not allowed because 16 output channels do not divide into 3 columns.
The crossing between the two clocks and the reset widths below hold for
``clk`` at 941 ps and ``fclk`` at 2.5 ns. Other periods are outside this
specification.

Ports
-----

All ports are active high except the two resets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - compute reset, active low
   * - ``fclk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``frst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``in_data``
     - in
     - 256
     - clk
     - input stream word
   * - ``in_valid``
     - in
     - 1
     - clk
     - input word valid
   * - ``in_last``
     - in
     - 1
     - clk
     - last word of a packet
   * - ``in_ready``
     - out
     - 1
     - clk
     - block accepts a word
   * - ``out_data``
     - out
     - 128
     - clk
     - output stream word
   * - ``out_valid``
     - out
     - 1
     - clk
     - output word valid
   * - ``out_last``
     - out
     - 1
     - clk
     - block trailer word
   * - ``out_ready``
     - in
     - 1
     - clk
     - sink accepts a word
   * - ``halo_w_tx_data``, ``halo_e_tx_data``
     - out
     - 144
     - clk
     - link word to the neighbor
   * - ``halo_w_tx_valid``, ``halo_e_tx_valid``
     - out
     - 1
     - clk
     - link word valid
   * - ``halo_w_tx_credit``, ``halo_e_tx_credit``
     - in
     - 1
     - clk
     - one credit returned by the neighbor
   * - ``halo_w_rx_data``, ``halo_e_rx_data``
     - in
     - 144
     - clk
     - link word from the neighbor
   * - ``halo_w_rx_valid``, ``halo_e_rx_valid``
     - in
     - 1
     - clk
     - link word valid
   * - ``halo_w_rx_credit``, ``halo_e_rx_credit``
     - out
     - 1
     - clk
     - one credit returned to the neighbor
   * - ``ahb_hsel`` .. ``ahb_hready``
     - in
     - see AHB-Lite
     - fclk
     - slave inputs, ``ahb_haddr[11:0]``, ``ahb_hwdata[31:0]``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - fclk
     - slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - fclk
     - interrupt, level
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - clk, fclk
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - clk, fclk
     - chain inputs, chain 7 on ``fclk``
   * - ``scan_out``
     - out
     - 8
     - clk, fclk
     - chain outputs, chain 7 on ``fclk``

In functional operation ``test_mode`` and ``scan_en`` are 0. The RTL drives
``scan_out`` to 0; the chains are stitched in the flow.

Stream handshakes
-----------------

A word moves on the input stream at a rising edge of ``clk`` at which
``in_valid`` and ``in_ready`` are both 1. ``in_ready`` comes from a register,
so the source may hold ``in_valid`` high and see the word move at any edge.
The output stream moves a word at a rising edge at which ``out_valid`` and
``out_ready`` are both 1. ``out_valid``, ``out_data`` and ``out_last`` hold
their values until the word moves. ``out_ready`` may change at any edge.

Input stream
------------

The input stream carries packets. A packet starts with a header word and ends
with the word that has ``in_last`` set. Bit 255 of every word marks a header.

.. list-table:: Header word (bit 255 = 1)
   :header-rows: 1

   * - bits
     - field
   * - 255
     - 1, header
   * - 254:252
     - kind: 0 weights, 1 block, others reserved
   * - 15:0
     - block number (block header), layer number in 7:0 (weight header)
   * - others
     - 0

.. list-table:: Voxel word (bit 255 = 0)
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - channels 0 to 15, channel c in bits 8c+7:8c, signed INT8
   * - 132:128
     - x, 0 to 31
   * - 137:133
     - y, 0 to 17
   * - 141:138
     - z, 0 to 9
   * - others
     - 0

A block is 32 x 16 x 8 voxels. The stream carries the block with its y and z
halo, so y and z count over the halo-extended grid (y = 1..16 and z = 1..8 are
the block's own voxels, y = 0, 17 and z = 0, 9 are halo). The row of a voxel
is ``z*18 + y`` (0 to 179). Voxel words come in raster order: row ascending,
then x ascending. A voxel in an own row (y in 1..16 and z in 1..8) is an
output voxel.

.. list-table:: Weight word (bit 255 = 0)
   :header-rows: 1

   * - bits
     - field
   * - 8j+7:8j
     - weight byte j of the half line, j = 0..15, signed INT8
   * - 254:128
     - 0, ignored
   * - 255
     - 0

A weight packet is one header and exactly 432 words, two for each of the 216
lines of the weight store. Word 2k gives bytes 0..15 of line k and word 2k+1
bytes 16..31. Each word carries 16 weights so that bit 255 of every input
word stays free to mark a header (a full 32-byte word would put a weight's
sign bit there).

Weights are numbered ``W[o][i][dz][dy][dx]`` for output channel o, input
channel i and offset (dx, dy, dz) in -1..1. They are packed by tile. A tile
holds ``8 x COLUMNS`` weights for one pass p, one offset and one input half h:
byte ``8c + r`` of the tile is ``W[p*COLUMNS + c][8h + r][dz][dy][dx]`` for
column c and row r. Tile number ``t = p*54 + ((dz+1)*3 + (dy+1))*6 +
(dx+1)*2 + h``. At ``COLUMNS`` = 4 a tile is one line, so line t is tile t.
At ``COLUMNS`` = 2 line w holds tile 2w in bytes 0..15 and tile 2w+1 in bytes
16..31. Both give 216 lines for a 16-in, 16-out layer.

Packet rules:

- Words 2k and 2k+1 of a weight packet (k = 0..215) are written together
  to weight store line k. Words after the 432nd are dropped. A short packet
  leaves the remaining lines as they were, and a line whose second word is
  missing is not written.
- A weight header is held (``in_ready`` low) until the array has released
  every block accepted before it, after that block's last tile load, so no
  block ever reads a weight of the next layer.
- A block header is held until a feature and bitmap buffer pair is free.
  A header with ``in_last`` set is an empty block.
- Each new block's header number is newer than the previous new block's, as
  a signed 16-bit difference, so consecutive numbers modulo 2^16 satisfy
  this rule. A block that the chip sends again after a reset of ``clk``
  alone is not a new block and keeps its number. Face matching and the
  lost-face bound after a reset rely on it.
- A block's header is taken when the loader starts the block, once a buffer
  pair is free. That can be up to five blocks after the header moved on the
  input stream. "Taken" has this meaning throughout this document.
- A voxel word whose y is over 17, whose z is over 9, or which does not
  follow the previous voxel of its block in raster order is dropped and
  sets the block's format flag.
- A header word inside a packet ends that packet at the word before it,
  sets the block's format flag if the packet is a block, and starts a new
  packet. A block cut so sends its face end at the cut.
- A packet of reserved kind is dropped up to its ``in_last`` or the next
  header. A word that is neither a header nor inside a packet is dropped.
- Raster order is checked against the last voxel of the block that passed
  the range and order checks, including a voxel that the budget drops. A
  voxel at the same position is out of order.
- After a reset of the ``clk`` domain the block drops every word until a
  header word arrives. The rest of a packet interrupted by the reset is
  therefore never read as a header.

Voxel budget
------------

A block may store 256 voxels: its stream voxels (own and y/z halo) and the x
halo voxels received on the links. The chip's block former keeps every block
within this budget. If a block still exceeds it, the first voxel, stream or
halo, that would be the 257th sets the block's overflow flag and every later
voxel of the block is dropped. A block with the overflow or the format flag is
invalid: it produces no data word, only its trailer, with an output count of 0.

Output stream
-------------

For each valid block with at least one output voxel the block emits
``16/COLUMNS`` passes. Pass p gives one
data word for each output voxel in raster order, then the next pass follows.
After the last pass comes one trailer word with ``out_last`` = 1. An empty or
invalid block gives the trailer alone.

.. list-table:: Data word (``out_last`` = 0)
   :header-rows: 1

   * - bits
     - field
   * - 32c+31:32c
     - output channel ``p*COLUMNS + c`` of the voxel, two's-complement INT32,
       for c = 0..COLUMNS-1
   * - others
     - 0

.. list-table:: Trailer word (``out_last`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - block number from the block header
   * - 24:16
     - output voxel count (0 for an invalid block)
   * - 32
     - overflow flag
   * - 33
     - format flag
   * - 34
     - west face lost
   * - 35
     - east face lost
   * - others
     - 0

Channel o of output voxel v is the sum, over the 27 offsets (dx, dy, dz) for
which the voxel at v + (dx, dy, dz) is stored, and over the 16 input channels
i, of ``W[o][i][dz][dy][dx] * F[v + (dx, dy, dz)][i]``, with INT8 operands
and the sum wrapped to 32 bits. The magnitude of a sum is at most
27 x 16 x 128 x 128 = 7,077,888, so the wrap never acts. Stored voxels are the block's stream voxels
and its received x halo voxels at x = -1 (west) and x = 32 (east).

Halo links
----------

Each edge has a link to the neighbor copy on that side. ``halo_w_tx_*`` of
one copy is wired to ``halo_e_rx_*`` of its west neighbor, with the credit
wire running back. A word moves at each edge at which ``tx_valid`` is 1; the
receiver has no ready. The receiver holds a FIFO of 4 words and returns one
credit per word that it removes. A sender spends one credit for each data,
face start and face end word, and none for link init or link acknowledge.
A sender never sends a reserved type; a receiver drops such a word and
returns no credit for it.

.. list-table:: Link word
   :header-rows: 1

   * - bits
     - field
   * - 139:137
     - type: 0 data, 1 face start, 2 face end, 3 link init, 4 link
       acknowledge, 5 to 7 reserved
   * - 127:0
     - data: channels of the voxel, as in the voxel word
   * - 132:128
     - data: y of the voxel
   * - 136:133
     - data: z of the voxel
   * - 15:0
     - face start and face end: block number. Link acknowledge: block
       number of the last face start that the side sent on this link since
       its own reset, 0 if none
   * - 16
     - link acknowledge: 1 if the side has sent a face start on this link
       since its own reset
   * - others
     - 0

Faces. For every block whose neighbor on a side is present, the block sends
that side a face: one face start with the block number, one data word for
each stream voxel at the edge (x = 0 to the west, x = 31 to the east, in every
row, halo rows included) in stream order, and one face end after the block's
``in_last``. A block with no edge voxel sends a face start and a face end,
so an empty face still releases the neighbor. A face carries every edge voxel
that passes the range and order checks, including voxels that the budget
drops, so a face never depends on the timing of the two links. A voxel at x = 0 becomes the
west neighbor's x = 32 voxel, and x = 31 becomes the east neighbor's x = -1.

A received face belongs to the oldest loaded block that still waits for a
face from that side. Its face start is compared with that block's number
(modulo 2^16, as a signed 16-bit difference):

- equal: the face is stored for that block, up to its face end;
- older: the face is dropped up to its face end;
- newer: the awaited face is closed as lost (trailer flag) and the newer
  face start waits for its own block.

A face start that arrives inside a stored face closes that face as lost; the
halo voxels already stored stay, and the face start is then compared as
above. The block number of a face end is not compared.

A face start that arrives before its block's header has been taken waits in
the receive FIFO, which then returns no credits. Data and face end words that
are not inside a stored face are dropped, and so is a data word whose y is
over 17 or whose z is over 9. Each row holds at most one halo
voxel a side. Halo voxels are written from feature address 255 downward in
arrival order over both links, and the row records the address, so the two
links may interleave in any way. A halo voxel waits until the loader has
written its row's bitmap line. A block starts computing only when its stream
has ended, each present side's face has ended or been closed as lost, and the
previous block has been issued.

Link reset. Count the first ``clk`` edge that samples ``rst_n`` high as edge
1. A side drives its link init between edges 3 and 4, as the first word it
sends after the reset. It takes received words from the cycle between edges 2
and 3 on, and ignores every word that was on its receive pins earlier, so two
sides released at one edge take each other's init. Until it has received a
link init or a link acknowledge, a side drops every received word, returns no
credit for it and counts no received credit.

A side that receives a link init empties its receive FIFO and sets its
transmit credits to 0, so a credit that arrives in the same cycle is lost. It
closes any face it was storing from that side as lost and sends a link
acknowledge two cycles after the init was on its receive pins. It returns no
credit in the cycle of the acknowledge, and from the next cycle it returns 4
credits, one a cycle, in place of any credits it still owed. A credit that it
decided in the cycle in which the init was on its receive pins still goes out
in the next cycle, between the init and the acknowledge. The neighbor is not
up then, so it does not count that credit. A side that receives a link
acknowledge returns 4 credits, one a cycle, from the third cycle after the
acknowledge was on its receive pins, unless it has received a link init or a
link acknowledge since its own reset. A received credit counts from the cycle
after the init or acknowledge that brought the side up.

A side's transmit credits are 0 from the init that it receives until its
acknowledge, so every face start that it sent before the acknowledge reached
the neighbor while that neighbor was in reset or dropping words, and is lost.
A side that receives a link acknowledge with bit 16 set therefore closes as
lost every face from that side that it waits for, or waits for later, whose
block is at or older than the acknowledge's number (as a signed 16-bit
difference). It stops once the oldest block waiting for that side is newer
than the number. A received link init leaves this in place, and the side's
own reset ends it. So a block that the chip sends again after a reset of
``clk`` alone never waits for a face that the neighbor sent before that
reset.

After its own reset or a received link init, a side drops received words up
to the next face start. Each word dropped so returns one credit, as a word
removed from the FIFO does, because the neighbor spent a credit on it. The
words of a face that was cut by a reset therefore never complete a face.

An internal reset of at least two cycles swallows any acknowledge that
answers an init sent before that reset. A side that took such an
acknowledge would count old credits and then a second grant. With ``rst_n``
low for 4 cycles the internal reset lasts at least three. The rules hold for
either side reset alone and for both with releases any number of cycles
apart, and no credit is lost or created. They are model-checked in
``formal/halo_link.m`` (``make model``), which leaves out cycle timing, the
send queue and the matching of faces to waiting blocks, uses a FIFO of 2
words, and counts block numbers modulo 8.

A side whose neighbor is absent (``CONFIG``) sends no face and does not wait
for one. Its link still sends a link init after reset. The chip ties an absent
neighbor's inputs to 0.

AHB-Lite registers
------------------

The slave decodes ``ahb_haddr[11:2]``; only 32-bit accesses are supported
and ``ahb_hsize`` is ignored. Reads of unmapped addresses return 0 and writes
to them are ignored, both with an OKAY response. Every transfer has zero wait
states.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5CE0_00C4, C = ``COLUMNS`` (0x5CE0_0024 as delivered)
     - ``COLUMNS`` in bits 7:4, link FIFO depth in bits 3:0
   * - 0x004
     - ``CONFIG``
     - RW
     - 0
     - 0 west neighbor present, 1 east neighbor present
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - 0 configured
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 0 compute side holds a configuration, 15:8 handshake count
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 block done, 1 overflow, 2 format, 3 face lost
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables for the ``IRQ_STATUS`` bits
   * - 0x018
     - ``BLOCK_COUNT``
     - RO
     - 0
     - 15:0 blocks completed since the compute reset
   * - 0x01C
     - ``LAST_TRAILER``
     - RO
     - 0
     - 15:0 block number, 19:16 flags of the last completed block in the
       trailer's order (16 overflow, 17 format, 18 west face lost, 19 east
       face lost)
   * - 0x020
     - ``LAST_CYCLES``
     - RO
     - 0
     - 19:0 ``clk`` cycles of the last block whose trailer has moved on the
       output stream

Bits outside the listed fields read 0 and ignore writes.

``ahb_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
Bit 0 of ``IRQ_STATUS`` is set when at least one block has completed since
the last handshake, and bits 1 to 3 when a completed block carried the
overflow, format or either face-lost flag. A reset of the compute side
changes ``BLOCK_COUNT`` but sets nothing, and a block that completed before
it still sets its bits. A write of 1 clears a bit, and if a set and a clear
meet in one cycle, the set wins. A block shows in ``STATUS``,
``BLOCK_COUNT``, ``LAST_TRAILER`` and ``LAST_CYCLES`` at the latest 16
``fclk`` cycles after its trailer moves on the output stream. The handshake
goes on through a reset of ``clk`` alone, and ``STATUS`` bit 0 then reads 0
from the first handshake in that reset until the compute side has taken a
configuration again. After ``frst_n`` they read 0 until the first handshake
completes, and the handshake count starts again from 0.

Block cycle count. A block whose header word moves on the input stream at edge
``a`` and whose trailer word moves on the output stream at edge ``b`` gives
``LAST_CYCLES`` = b - a + 1. The count saturates at 0xFFFFF, and bits 31:20
read 0. Only a header of kind 1 starts a count. Every block header that moves
gives exactly one trailer, for an empty, cut or invalid block too, and blocks
leave in the order of their headers, so each trailer ends the oldest count.
At most 17 blocks are between header and trailer: 5 in the input buffer and
its head register, 2 in the buffer pairs and 10 in the output FIFO, the
pipeline before it and the two output registers. The start of each block is
kept as a stamp of a free-running cycle counter in a FIFO of 17 entries.

``LAST_CYCLES`` reaches the fabric side through the status handshake and
changes in the same status update as ``BLOCK_COUNT`` and ``LAST_TRAILER``.
Those two count a block when its trailer enters the output FIFO, and
``LAST_CYCLES`` when the trailer has moved on the output stream. While the
output stream stalls, ``LAST_CYCLES`` can therefore give an older block than
the one that ``LAST_TRAILER`` names. Writes to 0x020 are ignored.

After ``rst_n`` alone the count is 0 and the starts of the blocks in flight
are dropped, since those blocks are lost. Like ``BLOCK_COUNT``, the register
keeps the value it last captured until the next handshake brings the 0. After
``frst_n`` alone it reads 0 until the first handshake completes, as
``BLOCK_COUNT`` does, and then gives the count of the compute side, which goes
on counting through the fabric reset.

Configuration crossing
----------------------

The fabric side sends ``CONFIG`` and ``CTRL.configured`` to the compute side
with a four-phase request and acknowledge handshake, over and over, and the
acknowledge brings the status back. The compute side takes a configuration
only when its ``configured`` bit is 1. Software writes ``CONFIG`` and then
sets ``CTRL.configured``. After the compute side's reset, ``in_ready`` stays
low until it has taken a configuration. A block latches the neighbor
presence of the configuration when its header is taken, which software
cannot see. ``CONFIG`` may therefore change only while no block is between
its header and its trailer on the streams.

Resets
------

``rst_n`` and ``frst_n`` are asserted asynchronously and released
synchronously by two-flop synchronizers, which also assert the internal
reset on a clock edge. ``rst_n`` must stay low for at least 4 ``clk`` cycles
and ``frst_n`` for 4 ``fclk`` cycles. In test mode the internal resets come
straight from the ports.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n`` alone
     - input, loader, buffers' state, halo links, kernel map, array,
       psum state, output stream, the compute side's block count, last
       trailer and copy of the configuration, the block starts and the
       count of the last block
     - weight store and buffer contents (their words are written again
       before they are read), the handshake and the completions that it
       has not yet reported, the fabric side and its registers, which
       hold ``BLOCK_COUNT``, ``LAST_TRAILER`` and ``LAST_CYCLES`` until
       the next handshake brings 0
   * - ``frst_n`` alone
     - AHB slave, ``CONFIG``, ``CTRL``, ``IRQ_*``, both sides of the
       handshake and the completions that it has not yet reported, so
       ``BLOCK_COUNT``, ``LAST_TRAILER`` and ``LAST_CYCLES`` read 0 until
       the first handshake
     - the compute side and its copy of the configuration, which goes on
       computing, and the block starts and the count of the last block

Ports in reset. From the edge at which the internal reset is first seen
until the reset ends, ``in_ready``, ``out_valid``, both ``tx_valid``, both
``rx_credit`` and ``ahb_hreadyout`` are 0, so no transfer is accepted or
offered while the logic behind the port is in reset. Words in flight when a
reset starts are lost. After ``frst_n`` ends, the slave gives one ERROR
response (``ahb_hreadyout`` 0 then 1, with ``ahb_hresp`` 1 in both cycles)
before it serves transfers. The first ERROR cycle begins at the second
``fclk`` edge that samples ``frst_n`` high. A master whose data phase was waiting on this
slave during the reset, or whose address phase was taken during it, sees the
ERROR, so no write is lost with an OKAY. A master with no data phase on this
slave ignores it. An address phase taken in the second ERROR cycle is served
normally. An address phase taken in the first ERROR cycle can only come when
another slave drove ``ahb_hready``, so nothing waits on this slave; the
transfer is then served normally and the second ERROR cycle is not given.
During the reset ``ahb_hresp`` is 0.

A reset of ``clk`` alone loses the blocks that were loading or computing and
their outputs. The chip sends them again; their neighbors flag the faces
that the reset cut. A reset of ``fclk`` alone leaves computing undisturbed;
software writes ``CONFIG`` and sets ``CTRL.configured`` again before the next
reset of ``clk``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - psum entry read and written by consecutive pairs
     - a pair reads the entry in one cycle and writes it in the next; the
       next pair on the entry reads at least one cycle after that write and
       so sees the new value
   * - loader and halo receiver on one feature buffer
     - the loader writes from address 0 up and the halo from 255 down; the
       budget keeps them apart. They take the port in turn; the order is free
   * - loader and halo receiver on one bitmap line
     - the loader writes each line once, with its halo fields cleared; a halo
       voxel waits until its line is written, and its read-modify-write
       completes before any other write to that buffer
   * - AHB access to a register that the compute side updates
     - the status registers are replaced as a whole from the last completed
       handshake; an ``IRQ_STATUS`` set wins over a clear in the same cycle
   * - drain against the next pass's first writes
     - pass p+1 begins with offset (0, 0, 0) of every output voxel in raster
       order; that pair reads the entry (pass p's final sum, which is sent
       out) and writes its own product without adding. Every other pair of
       the entry follows it
   * - next block against the previous block's drain
     - the last pass is read out by drain reads in the same in-order
       pipeline, so the next block's writes follow them
   * - neighbor face arriving while our loading buffer is full
     - the face start waits in the FIFO and credits stop until its block's
       header is taken
   * - weight header while blocks of the previous layer are queued
     - the header waits until the array has released them
   * - hand-over of a block against its last halo write
     - the block is offered to the kernel map only after its last halo
       read-modify-write has written the bitmap line
   * - link init and a received credit in one cycle
     - the transmit credits become 0
   * - link acknowledge and a received credit in one cycle
     - the credit counts only if the side was already up; a side that follows
       these rules never sends the two together
   * - pop and a received link init in one cycle
     - the popped word is older than the init and is used; the FIFO is then
       emptied and 4 credits are owed
   * - link word arriving with the receive FIFO full
     - a protocol error; the word is dropped without a credit
