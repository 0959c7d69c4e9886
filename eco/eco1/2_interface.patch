--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -432,7 +432,7 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x5CE0_0044
+     - 0x5CE0_0024
      - ``COLUMNS`` in bits 7:4, link FIFO depth in bits 3:0
    * - 0x004
      - ``CONFIG``
@@ -469,16 +469,47 @@
      - RO
      - 0
      - 15:0 block number, 19:16 flags of the last completed block
+   * - 0x020
+     - ``LAST_CYCLES``
+     - RO
+     - 0
+     - 19:0 ``clk`` cycles of the last block whose trailer has moved on the
+       output stream
 
 ``ahb_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
 Bit 0 of ``IRQ_STATUS`` is set when at least one block has completed since
 the last handshake, and bits 1 to 3 when a completed block carried the
 overflow, format or either face-lost flag. A reset of the compute side
 changes ``BLOCK_COUNT`` but sets nothing. A write of 1 clears a bit, and if a
-set and a clear meet in one cycle, the set wins. ``STATUS``, ``BLOCK_COUNT``
-and ``LAST_TRAILER`` follow the compute side within 16 ``fclk`` cycles (13
-measured). After ``frst_n`` they read 0 until the first handshake completes,
-and the handshake count starts again from 0.
+set and a clear meet in one cycle, the set wins. ``STATUS``, ``BLOCK_COUNT``,
+``LAST_TRAILER`` and ``LAST_CYCLES`` follow the compute side within 16 ``fclk``
+cycles (13 measured). After ``frst_n`` they read 0 until the first handshake
+completes, and the handshake count starts again from 0.
+
+Block cycle count. A block whose header word moves on the input stream at edge
+``a`` and whose trailer word moves on the output stream at edge ``b`` gives
+``LAST_CYCLES`` = b - a + 1. The count saturates at 0xFFFFF, and bits 31:20
+read 0. Only a header of kind 1 starts a count. Every block header that moves
+gives exactly one trailer, for an empty, cut or invalid block too, and blocks
+leave in the order of their headers, so each trailer ends the oldest count.
+At most 17 blocks are between header and trailer: 5 in the input buffer and
+its head register, 2 in the buffer pairs and 10 in the output FIFO, the
+pipeline before it and the two output registers. The start of each block is
+kept as a stamp of a free-running cycle counter in a FIFO of 17 entries.
+
+``LAST_CYCLES`` reaches the fabric side through the status handshake and
+changes in the same status update as ``BLOCK_COUNT`` and ``LAST_TRAILER``.
+Those two count a block when its trailer enters the output FIFO, and
+``LAST_CYCLES`` when the trailer has moved on the output stream. While the
+output stream stalls, ``LAST_CYCLES`` can therefore give an older block than
+the one that ``LAST_TRAILER`` names. Writes to 0x020 are ignored.
+
+After ``rst_n`` alone the count is 0 and the starts of the blocks in flight
+are dropped, since those blocks are lost. Like ``BLOCK_COUNT``, the register
+keeps the value it last captured until the next handshake brings the 0. After
+``frst_n`` alone it reads 0 until the first handshake completes, as
+``BLOCK_COUNT`` does, and then gives the count of the compute side, which goes
+on counting through the fabric reset.
 
 Configuration crossing
 ----------------------
@@ -510,14 +541,17 @@
      - what it keeps
    * - ``rst_n`` alone
      - input, loader, buffers' state, halo links, kernel map, array,
-       psum state, output stream, compute side of the crossing
+       psum state, output stream, compute side of the crossing, the
+       block starts and the count of the last block
      - weight store and buffer contents (their words are written again
-       before they are read), the fabric side and its registers
+       before they are read), the fabric side and its registers, which
+       hold ``BLOCK_COUNT`` and ``LAST_CYCLES`` until the next handshake
    * - ``frst_n`` alone
      - AHB slave, ``CONFIG``, ``CTRL``, ``IRQ_*``, fabric side of the
-       crossing
+       crossing, so ``BLOCK_COUNT`` and ``LAST_CYCLES`` read 0 until the
+       first handshake
      - the compute side and its copy of the configuration, which goes on
-       computing
+       computing, and the block starts and the count of the last block
 
 Ports in reset. From the edge at which the internal reset is first seen
 until the reset ends, ``in_ready``, ``out_valid``, both ``tx_valid``, both
