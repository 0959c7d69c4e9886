Inselberg-SCE verification
==========================

The reference model in ``model/`` is bit-exact at the ports: it takes a
scenario (configuration, weight and block packets, the faces that the two
neighbors send) and gives every output stream word and every face word that
the block sends. It writes the test cases in ``tests/cases/``, which the
testbench reads. The testbench ``tb/sce_tb.sv`` drives the block from these
files, plays both neighbors and the AHB master, and checks every word. It is
written from :doc:`interface`, not from the RTL.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` written by ``model/cases.py``.
All files are read with ``$readmemh``, one word a line.

.. list-table::
   :header-rows: 1

   * - file
     - line format
     - contents
   * - ``meta.hex``
     - 8 hex digits a line
     - see below
   * - ``in.hex``
     - 65 hex digits: ``{3'b0, in_last, in_data}``
     - input stream words in order
   * - ``out.hex``
     - 33 hex digits: ``{3'b0, out_last, out_data}``
     - expected output stream words in order
   * - ``w_rx.hex``, ``e_rx.hex``
     - 36 hex digits: 144-bit link word
     - words that the west (east) neighbor sends, faces only
   * - ``w_tx.hex``, ``e_tx.hex``
     - 36 hex digits: 144-bit link word
     - words that the block must send west (east), faces only

.. list-table:: meta.hex
   :header-rows: 1

   * - line
     - value
   * - 0
     - number of words in ``in.hex``
   * - 1
     - number of words in ``out.hex``
   * - 2
     - number of words in ``w_rx.hex``
   * - 3
     - number of words in ``e_rx.hex``
   * - 4
     - number of words in ``w_tx.hex``
   * - 5
     - number of words in ``e_tx.hex``
   * - 6
     - ``CONFIG`` value (bit 0 west present, bit 1 east present)
   * - 7
     - ``COLUMNS``
   * - 8
     - number of blocks (trailers in ``out.hex``)
   * - 9
     - pairs over all blocks, each pair counted once for the block (not once a pass)
   * - 10
     - index in ``in.hex`` of the first block header after the last weight
       packet that the workload measures from (0 if unused)

A file with no word holds one line of zeros, so that ``$readmemh`` always
finds it. Link init and acknowledge words are not in the case files; the
testbench's neighbors follow the link reset rules themselves.

The neighbors send a face for a block only after the input stream has sent
that block's header in the case, so the model's face matching follows from
the file order. A case that tests face numbering holds the faces exactly as a
misbehaving or reset neighbor would send them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it shows
   * - ``test=workload``
     - ``workload``
     - several blocks of about 2,000 pairs back to back, no stalls; prints
       ``FIGURE block_cycles``, ``FIGURE block_pairs`` and ``FIGURE columns``
   * - ``test=stalls``
     - ``mixed``
     - random gaps and stalls on every port, both links skewed; the
       neighbors also send words of the reserved link types
   * - ``test=reset_clk``
     - ``mixed``
     - ``rst_n`` alone in mid-block; the source keeps sending the cut
       packet; a word offered in the first cycle after the reset; blocks sent
       again and checked. A block sent again at or before the number in a
       neighbor's link acknowledge must carry that side's face-lost flag, and
       its data values are not compared
   * - ``test=reset_fclk``
     - ``mixed``
     - ``frst_n`` alone in mid-traffic with an AHB access in the first cycle
       after it; computing is undisturbed; the ERROR response
   * - ``test=edges``
     - ``edges``
     - absent neighbors, empty block, empty faces, halo-only rows (R2)
   * - ``test=layers``
     - ``layers``
     - two layers back to back with the source never idle (R4), then the
       ``+in_flight`` and ``+saturation`` phases of the block cycle count
   * - ``test=budget``
     - ``budget``
     - 256 voxels in all pass; 256 stream voxels and one halo voxel, and 257
       stream voxels, are flagged (R8); format errors; a stray word, a
       reserved packet and a weight packet cut by a header; a block of 96
       stream and 160 halo voxels
   * - ``test=ahb``
     - ``mixed``
     - every register, W1C, interrupt, unmapped addresses
   * - ``test=faces``
     - ``faces``
     - east face ahead of and interleaved with the west face (R1); old and
       new face numbers (lost flags); reserved link types; then the
       ``+irq_reset`` phase: a block with the format flag completes and
       ``rst_n`` falls 0 to 38 cycles after its trailer moves, in three
       rounds at shifted start times. After each reset and 17 ``fclk``
       cycles ``IRQ_STATUS`` must read 0x5 and ``ahb_irq`` must have risen
   * - ``test=config``
     - ``mixed``
     - block 0 in the first cycle after configuration (R3); ``frst_n`` then
       ``rst_n`` with the configured flag cleared; in test mode both reset
       pins close their ports without synchronizer edges

The neighbors compare every credited word that the block sends with its
expected place in the faces, including words that a receiver would drop
before a face start. Every link acknowledge of the block must carry the last
face start that it sent on that link, and the neighbors' acknowledges carry
theirs. After the block's reset, a neighbor finishes a face cut by it, once
all four credits have returned, and sends no face twice.

The two-copy test (``make pair``) joins two blocks by their halo links. Its
``resets`` run resets each side alone and both with release offsets in
mid-face. Its ``row`` run has both neighbors present on both copies, the
outer ones played by the testbench, and resets copy B alone while copy A is
ahead: A has sent B the face of block 3, and waits with a weight header, or
in a second case with blocks 3 and 4 loaded, for B's faces. B's blocks 1 and
2 are held at its output before the reset and sent again after it. Every
block of both copies must end within 60,000 cycles, B's blocks up to A's
acknowledged number with the west face-lost flag, and every other block with
the flags of its faces.

The last run in ``design.json`` is ``test=reset_clk`` on the ``faces`` case,
in which a neighbor must finish a face that the block's reset cut.

Block cycle count
-----------------

The testbench checks ``LAST_CYCLES`` against its own count at the ports. A block header of kind 1 that moves pushes its
edge into a queue, and a trailer that moves takes the oldest edge. A block
whose header moves at edge ``a`` and whose trailer moves at edge ``b`` must
read ``b - a + 1``, saturated at 0xFFFFF. A compute reset empties the queue
and sets the expected value to 0.

Every run reads ``LAST_CYCLES`` after each trailer and each reset. A read is
judged once the expected value has stood for the status lag, which is 16
``fclk`` cycles plus 4 ``clk`` cycles from the port to the compute side's
register. Until then the next trailer is held at the port, so every block is
read except in the burst of the ``+in_flight`` phase, and a run fails if its
last trailer or a compute reset was not read. The held trailers also give the
case of finding E2, in which ``BLOCK_COUNT`` already counts a trailer that
waits at the port.

Same status update. Each read of ``LAST_CYCLES`` sits between two reads of
``BLOCK_COUNT``, back to back on the bus. We also take such samples without a
break from the edge at which a trailer moves until its status lag has passed.
A sample whose two ``BLOCK_COUNT`` reads differ is skipped and counted. When
they agree, every status update that the three reads saw had that count, and
the sample is judged by these rules:

- ``BLOCK_COUNT`` lies between the trailers moved and the block headers taken
  since the compute reset. Within the status lag of the last trailer, it may
  be one less.
- After the status lag, ``LAST_CYCLES`` gives the last block whose trailer
  moved. That is the block whose trailer brought ``BLOCK_COUNT`` to its value,
  or an older one while trailers wait in the output, because ``BLOCK_COUNT``
  counts a trailer when it enters the output FIFO.
- Within the status lag, a ``BLOCK_COUNT`` that does not count the last
  trailer yet must come with the block before it. One that counts it may come
  with either block.

Each run prints ``INFO same status update`` with the numbers of judged and
skipped samples, and fails if no sample could be judged. The rules catch a
``BLOCK_COUNT`` that trails ``LAST_CYCLES`` by one status update. A
``LAST_CYCLES`` that trails ``BLOCK_COUNT`` by one update looks like the
output stall of finding E2 and stays inside the status lag, so in normal
traffic it passes, and only the reads around the resets can see it.

.. list-table::
   :header-rows: 1

   * - phase
     - run
     - what it shows
   * - reads after each trailer
     - every run
     - the count of every block, with ``LAST_CYCLES`` and ``BLOCK_COUNT``
       from one status update, under output stalls in ``test=stalls``
   * - ``+in_flight``
     - ``test=layers``
     - 40 empty blocks of the testbench's own are sent back to back while
       the output is held, until the input has refused a word for 300
       cycles. The input stops at 17 blocks in flight, and more than 17 fail
       the run (finding E9). The trailers then leave one at a time with a
       read after each, except for one burst of 8.
   * - ``+saturation``
     - ``test=layers``
     - block 0 is held at the output for more than 2^20 cycles and reads
       0xFFFFF. Blocks 1 to 3 start behind it and leave at counts 0xFFFFE,
       0xFFFFF and 0x100000, which read 0xFFFFE, 0xFFFFF and 0xFFFFF.
       Blocks 4 to 6 start while block 0 waits, the last after its count has
       passed 0xFFFFF. About 1.1 million cycles are simulated with no state
       forced, so the cycle counter wraps.
   * - first cycle after ``rst_n``
     - ``test=reset_clk`` (``mixed`` and ``faces``)
     - trailers are held from the cut until the reset has acted. Reads run
       back to back with ``LAST_CYCLES`` between two ``BLOCK_COUNT`` reads,
       one of them with its address phase in the first ``fclk`` cycle after
       the reset ends. With equal counts, ``LAST_CYCLES`` reads 0 beside a
       count of 0 and the last trailer's value otherwise. Both read 0 within
       40 ``fclk`` cycles.
   * - first cycle after ``frst_n``
     - ``test=reset_fclk``
     - a second fabric reset in mid-traffic, with one trailer moving while
       ``frst_n`` is low. ``LAST_CYCLES`` reads run into the reset, so the
       first one served after it has its address phase in the second ERROR
       cycle. ``LAST_CYCLES`` and ``STATUS`` reads then alternate. While the
       handshake count is 0, ``LAST_CYCLES`` reads 0, and after a handshake
       the new value.
   * - register
     - ``test=ahb``
     - reset value 0, and writes of ones and of 0 ignored, before the first
       block and after the last

Post-layout checks
------------------

Sign-off runs the bench on the synthesized and the final netlist (gatesim),
proves the final netlist equal to the synthesized one and compares it with
the RTL. The checks below cover what sign-off leaves to the project. Each has
a make target and a ``-bad`` target that breaks a copy of the input and passes
only if the check then fails with the listed failures.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - what it checks
   * - ``scan-shift``
     - final netlist
     - traces the eight chains through buffers and inverters, checks that
       every flop is on exactly one chain, that no chain ends on a
       synchronizer's first stage and that every clock gate's test enable
       comes from ``scan_en``, then shifts 96 bits through every chain in
       Icarus at the 10 ns test period
   * - ``four-state``
     - final netlist
     - Icarus with every flop unknown at start: after both resets no
       control output is X or Z, and data outputs are known while their valid
       is high
   * - ``check-targets``
     - final database and parasitics
     - utilization 52% to 54%, ``clk`` insertion at most 350 ps, skew within
       80 ps and halo registers within 40 ps at SS, SLVT at most 35% of
       cells, pin sides and halo offsets, every M7 track in both feeder bands
       free and at least a third of all M7 tracks free
   * - ``flat-timing``
     - final netlist, sign-off's parasitics
     - setup and hold slack at SS and FF within 5 ps of sign-off's
   * - ``check-views``
     - Liberty views
     - each corner's model against the block's own timing, port by port,
       within 10 ps
   * - ``pair-timing``
     - Liberty views, final netlist and parasitics
     - two abutted copies, both halo links, setup and hold at SS and FF (TT
       reported), from the models and flat, which must agree within 10 ps on
       every halo path

The scan and four-state runs have no cell delays, so shift timing is left to
sign-off's ``shift`` mode. With idle inputs the four-state run never raises
``out_valid``, so it checks the output data only in principle, and it makes no
AHB access.
