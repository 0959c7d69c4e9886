--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -106,7 +106,8 @@
      - absent neighbors, empty block, empty faces, halo-only rows (R2)
    * - ``test=layers``
      - ``layers``
-     - two layers back to back with the source never idle (R4)
+     - two layers back to back with the source never idle (R4), then the
+       ``+in_flight`` and ``+saturation`` phases of the block cycle count
    * - ``test=budget``
      - ``budget``
      - 256 voxels in all pass; 256 stream voxels and one halo voxel, and 257
@@ -134,6 +135,96 @@
 The last run in ``design.json`` is ``test=reset_clk`` on the ``faces`` case,
 in which a neighbor must finish a face that the block's reset cut.
 
+Block cycle count
+-----------------
+
+ECO 1 adds ``LAST_CYCLES`` (:doc:`eco1`), which the testbench checks against
+its own count at the ports. A block header of kind 1 that moves pushes its
+edge into a queue, and a trailer that moves takes the oldest edge. A block
+whose header moves at edge ``a`` and whose trailer moves at edge ``b`` must
+read ``b - a + 1``, saturated at 0xFFFFF. A compute reset empties the queue
+and sets the expected value to 0.
+
+Every run reads ``LAST_CYCLES`` after each trailer and each reset. A read is
+judged once the expected value has stood for the status lag, which is 16
+``fclk`` cycles plus 4 ``clk`` cycles from the port to the compute side's
+register. Until then the next trailer is held at the port, so every block is
+read except in the burst of the ``+in_flight`` phase, and a run fails if its
+last trailer or a compute reset was not read. The held trailers also give the
+case of finding E2, in which ``BLOCK_COUNT`` already counts a trailer that
+waits at the port.
+
+Same status update. Each read of ``LAST_CYCLES`` sits between two reads of
+``BLOCK_COUNT``, back to back on the bus. We also take such samples without a
+break from the edge at which a trailer moves until its status lag has passed.
+A sample whose two ``BLOCK_COUNT`` reads differ is skipped and counted. When
+they agree, every status update that the three reads saw had that count, and
+the sample is judged by these rules:
+
+- ``BLOCK_COUNT`` lies between the trailers moved and the block headers taken
+  since the compute reset. Within the status lag of the last trailer, it may
+  be one less.
+- After the status lag, ``LAST_CYCLES`` gives the last block whose trailer
+  moved. That is the block whose trailer brought ``BLOCK_COUNT`` to its value,
+  or an older one while trailers wait in the output, because ``BLOCK_COUNT``
+  counts a trailer when it enters the output FIFO.
+- Within the status lag, a ``BLOCK_COUNT`` that does not count the last
+  trailer yet must come with the block before it. One that counts it may come
+  with either block.
+
+Each run prints ``INFO same status update`` with the numbers of judged and
+skipped samples, and fails if no sample could be judged. The rules catch a
+``BLOCK_COUNT`` that trails ``LAST_CYCLES`` by one status update. A
+``LAST_CYCLES`` that trails ``BLOCK_COUNT`` by one update looks like the
+output stall of finding E2 and stays inside the status lag, so in normal
+traffic it passes, and only the reads around the resets can see it.
+
+.. list-table::
+   :header-rows: 1
+
+   * - phase
+     - run
+     - what it shows
+   * - reads after each trailer
+     - every run
+     - the count of every block, with ``LAST_CYCLES`` and ``BLOCK_COUNT``
+       from one status update, under output stalls in ``test=stalls``
+   * - ``+in_flight``
+     - ``test=layers``
+     - 40 empty blocks of the testbench's own are sent back to back while
+       the output is held, until the input has refused a word for 300
+       cycles. The input stops at 17 blocks in flight, and more than 17 fail
+       the run (finding E9). The trailers then leave one at a time with a
+       read after each, except for one burst of 8.
+   * - ``+saturation``
+     - ``test=layers``
+     - block 0 is held at the output for more than 2^20 cycles and reads
+       0xFFFFF. Blocks 1 to 3 start behind it and leave at counts 0xFFFFE,
+       0xFFFFF and 0x100000, which read 0xFFFFE, 0xFFFFF and 0xFFFFF.
+       Blocks 4 to 6 start while block 0 waits, the last after its count has
+       passed 0xFFFFF. About 1.1 million cycles are simulated with no state
+       forced, so the cycle counter wraps.
+   * - first cycle after ``rst_n``
+     - ``test=reset_clk`` (``mixed`` and ``faces``)
+     - trailers are held from the cut until the reset has acted. Reads run
+       back to back with ``LAST_CYCLES`` between two ``BLOCK_COUNT`` reads,
+       one of them with its address phase in the first ``fclk`` cycle after
+       the reset ends. With equal counts, ``LAST_CYCLES`` reads 0 beside a
+       count of 0 and the last trailer's value otherwise. Both read 0 within
+       40 ``fclk`` cycles.
+   * - first cycle after ``frst_n``
+     - ``test=reset_fclk``
+     - a second fabric reset in mid-traffic, with one trailer moving while
+       ``frst_n`` is low. ``LAST_CYCLES`` reads run into the reset, so the
+       first one served after it has its address phase in the second ERROR
+       cycle. ``LAST_CYCLES`` and ``STATUS`` reads then alternate. While the
+       handshake count is 0, ``LAST_CYCLES`` reads 0, and after a handshake
+       the new value.
+   * - register
+     - ``test=ahb``
+     - reset value 0, and writes of ones and of 0 ignored, before the first
+       block and after the last
+
 Post-layout checks
 ------------------
 
