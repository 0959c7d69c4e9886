Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan added cases S1 to S6. Each row gives the failing case, its severity,
the fix now in :doc:`plan` or :doc:`interface`, and the test or run that
covers it. Bench runs are named as in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The east face's row 30 arrives before the west face's rows 20 and 40.
       A running halo count per side or in raster order gives W20 the
       address of E30, so dx = -1 pairs at x = 0 read wrong features.
     - high
     - Each row records, for each side, a valid bit and the feature address
       of its one halo voxel in spare bitmap bits, so addresses are exact
       however the links interleave.
     - ``test=faces`` (east face ahead of and interleaved with the west face),
       random link skew in ``test=stalls``; model case ``faces``
   * - R2
     - Own voxel at (0, 6, 4) in row 78 and a west halo voxel at (-1, 7, 4) in
       row 79 with no own voxel. A skip vector of loaded rows, or lines left
       stale, loses the pair (dx -1, dy +1).
     - high
     - The skip applies to output rows only. The loader writes all 180 lines.
       Each buffer has its own occupied-row vector, constant while its block
       computes.
     - ``test=edges`` with that case and its mirror at x = 31; model case
       ``edges``
   * - R3
     - An end copy writes "west absent" and streams block 0 at once. A
       configuration captured at block start uses the reset value; a reset of
       one domain loses or replaces the copy.
     - high
     - Presence is latched with the block header and travels with the buffer.
       After a ``clk`` reset ``in_ready`` stays low until a configuration has
       crossed again. An ``fclk`` reset leaves the compute side's copy.
     - ``test=config``, ``test=reset_clk``, ``test=reset_fclk``
   * - R4
     - Layer L+1's weights follow layer L's last block and overwrite tiles
       that queued blocks still need.
     - high
     - A weight header waits until every earlier block has released its
       buffers, after its last tile load.
     - ``test=layers`` with the source never idle; model case ``layers``
   * - R5
     - A block with no voxel at x = 0 has no word to end its face; a block
       with no output voxel emits no ``out_last``.
     - high
     - Every face has a face start and a face end word. Every block ends with
       one trailer word carrying ``out_last``, its number, count and flags.
     - ``test=edges`` (empty block, empty faces, halo-only block); the bench
       counts one ``out_last`` per block in every run
   * - R6
     - With four credits out, B alone resets. A's receiver never grants B
       again and B grants four more, so A counts eight.
     - high
     - Link init and acknowledge words; credits counted only after them;
       link reset rules in :doc:`interface`. Model-checked before the RTL.
     - ``make model`` (Murphi); two-copy test ``make pair`` with each side
       reset alone and both with release offsets 0, 1, 16, 24 and 40;
       ``test=reset_clk``
   * - R7
     - ``rst_n`` falls just after an edge with a handshake; the registered
       ``in_ready`` stays high into the edge on which the loader resets, so a
       word is taken and lost.
     - high
     - Resets assert and release on a clock edge; ready, valid and credit
       outputs are gated by the registered reset; the reset is ORed into
       every clock gate's enable.
     - port-reset checker in ``test=reset_clk`` and ``test=reset_fclk``;
       four-state run (planned with the first full pass)
   * - R8
     - 256 stream voxels fill the feature buffer and one west face voxel
       overflows it.
     - high
     - The budget of 256 counts stream and halo voxels. The 257th sets the
       overflow flag; the block is invalid and gives its trailer alone.
     - ``test=budget``: 256 in all pass, 256 + 1 halo and 257 stream flagged
   * - R9
     - The draft limits named the fabric clock ``hclk``.
     - high
     - Renamed ``fclk`` in the locked limits and everywhere else.
     - ``signoff run --early`` in CI holds ``fclk`` to 2.5 ns
   * - R10
     - At two columns a store of one macro per column would need 432 lines
       of 256; three columns give a fractional pass count.
     - medium
     - Weights stored as one store packed by tile; ``16/COLUMNS`` passes;
       goal ``block_cycles * columns / block_pairs`` at most 34; only 2 and
       4 columns allowed.
     - model self-checks at 2 and 4 columns; ``FIGURE columns`` in
       ``test=workload``
   * - R11
     - A dense block needs 2,304 reads plus 2,000 selections a pass against
       the array's 4,000 cycles.
     - medium
     - The next row pair is read while the current masks are taken; the pair
       FIFO lets the kernel map run ahead.
     - ``test=workload`` figure against the goal
   * - R12
     - Halo hold minima of 0 leave two abutted copies 8 ps at FF.
     - medium
     - Halo output minimum -35 ps in the locked limits.
     - sign-off output hold on halo outputs; two-copy timing from the models
       (first full pass)
   * - R13
     - The block's 3% IR limit leaves nothing for the chip's M8 and M9.
     - medium
     - None. The block's 3% is measured from its M7 pins with feed points at
       the assumed M8 crossings; the chip's drop is the chip's budget.
     - sign-off ``ir`` (first full pass)
   * - R14
     - ``cells = 100000`` lets synthesis hold 150,000 cells.
     - medium
     - None. The ceiling is twice the estimate; the trial count sets
       ``COLUMNS``.
     - sign-off ``size``; trial synthesis count in ``runs/``
   * - R15
     - The psum add needs about 470 ps in LVT and 660 ps in RVT against
       623 ps after the derated SRAM output.
     - low
     - LVT and SLVT cells allowed for the psum add, select-and-clear and
       column sums, within the 35% SLVT share.
     - placed SS timing in ``runs/``
   * - S1
     - After one copy is reset, a neighbor's later face pairs with the
       wrong block, and the tail of a cut face completes a face.
     - high
     - Every face starts with a face start word carrying the block number.
       After a link init the receiver drops words up to the next face start;
       older faces are dropped and a newer one closes the awaited face as
       lost.
     - ``test=faces`` (old and new face numbers), two-copy test, ``make
       model``
   * - S2
     - After ``rst_n`` alone the source still holds word 101 of a 200-word
       block, which the loader could take as a header.
     - high
     - Bit 255 of every input word marks a header; after a reset the loader
       drops words until a header. Weight words carry 16 weights in bits
       127:0, so that a weight's sign bit never lands in bit 255, and a layer
       takes 432 words.
     - ``test=reset_clk`` (the source keeps sending the cut packet)
   * - S3
     - ``frst_n`` alone, then ``rst_n`` alone, sends the reset values of the
       configuration to the compute side.
     - high
     - ``CTRL.configured``, cleared by ``frst_n`` and set by software, gates
       the configuration's transfer.
     - ``test=config``
   * - S4
     - An AHB write whose address phase is taken while ``frst_n`` holds the
       slave is lost but answered OKAY.
     - high
     - After ``frst_n`` ends the slave gives one ERROR response before
       serving transfers.
     - ``test=reset_fclk``
   * - S5
     - Loader and halo writes to one bitmap line erase each other, or a
       read-modify-write races a loader write.
     - medium
     - The loader writes each line once with halo bits cleared; a halo voxel
       waits for its line; the read-modify-write holds the buffer's port.
     - ``test=faces``, ``test=stalls``
   * - S6
     - Three columns are allowed but give 6 passes and 36 cycles a pair
       column, over the goal of 34.
     - medium
     - Only 2 or 4 columns; passes are ``16/COLUMNS``.
     - model self-check rejects 3 columns

Block cycle count
-----------------

``LAST_CYCLES`` was first planned as a functional ECO on release 1.1's
database (``eco/eco1/eco1.rst``). That plan was reviewed in the same way
before its RTL was written, by a reviewer who saw only the requirements, the
plan and the specification it changes. The RTL was then written from the
corrected plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With 2,000-pair blocks and a source that is never idle, a block waits
       behind the two blocks ahead of it, so ``LAST_CYCLES`` reads about
       97,800 cycles against the block's own 32,692.
     - high
     - No change to the count: header accepted to trailer accepted is what
       the chip's scheduler asks for. :doc:`interface` states
       that the count includes queueing in front of the block and output
       stalls.
     - ``test=workload`` compares every block with the testbench's own count
   * - E2
     - ``BLOCK_COUNT`` and ``LAST_TRAILER`` move when a trailer enters the
       output FIFO, ``LAST_CYCLES`` one cycle after it moves at the port, so
       one status update can give block N's trailer with block N-1's count,
       up to 10 blocks apart during an output stall.
     - high
     - No change to the events. All three are loaded in the same ``answer``
       cycle and change in the same status update; the specification states
       that ``LAST_CYCLES`` can name an older block while the output stalls.
     - every run reads ``LAST_CYCLES`` after each trailer once the status has
       had time to cross, against the bench's own count (``test=stalls``
       under output stalls). Every such read, and reads without a break
       while a trailer's status crosses, sit between two ``BLOCK_COUNT``
       reads; when those agree, ``LAST_CYCLES`` must give the block that the
       count allows (15 to 177 judged samples a run). A ``LAST_CYCLES`` one
       update behind ``BLOCK_COUNT`` passes in normal traffic, since it looks
       like the output stall above, and only the reads around the resets
       catch it.
   * - E3
     - The plan's flop list adds up to 476, and its 800 gates leave out the
       counter, pointer wrap and old-entry logic; a model of the FIFO alone
       synthesises to 1,651 cells, over the goal of 1,500.
     - medium
     - Estimate and goal taken from a synthesis of the new module with the
       frozen settings: 1,682 cells, goal 2,000 cells added.
     - ``frozen`` on ECO 1's inserted database: 1,739 cells added, 92 more
       by repair (runs/functional_eco1.rst)
   * - E4
     - A head pointer driving 312 multiplexer inputs, the read multiplexer
       and the subtractor take about 1.1 ns at SS, and the saturation loop
       about 1.0 ns.
     - high
     - One multiplexer and one comparator on the oldest young entry. The
       multiplexer feeds only a head stamp register, which the comparator
       and the subtractor read; 284 ps of slack at synthesis. The first form
       without that register was placed at -447 ps and dropped.
     - sign-off ``slack`` on release 1.4 (run 12), whose worst setup paths
       are in the array, not in the new logic
   * - E5
     - The skid buffer's push is a combinational net that may not survive
       synthesis, and cells copied under their synthesised names collide
       with frozen cells of the same numbers.
     - medium
     - The start is rebuilt from the edge flops. The new module is
       synthesised alone and its cells take the instance's name; the OR
       gates are named cells.
     - ``equiv`` and ``rtl`` passed on ECO 1's inserted database with ``make
       eco1-names`` (at 41dc9bf). Release 1.4 is synthesised whole, and
       ``equiv`` and ``rtl`` cover it (run 12)
   * - E6
     - Fill taken out under new cells counts as removed start cells, and
       ``repair_timing`` may swap pins, clone gates or remove buffers of
       start cells.
     - medium
     - ``[frozen]`` leaves fill out of the placement comparison. Repair runs
       with pin swaps, cloning and buffer removal off.
     - ``frozen`` passed on ECO 1's inserted database (0 removed, 0 moved).
       Release 1.4 is a new layout, to which this does not apply
   * - E7
     - About 345 um2 of new cells take utilization from 53.0% to 54.2%.
     - medium
     - The design's utilization is 52.56% by the project's measure; the
       new cells are expected to give about 53.6%, inside 54%.
     - ``make check-targets`` on release 1.4 (run 12): 53.52%, inside the
       band, with the clock tree of ``flow/cts.tcl``; release 1.3 (run 11)
       was at 54.06%
   * - E8
     - The cycle counter has no reset, so a four-state simulation reads X in
       ``LAST_CYCLES``.
     - medium
     - No change. Only differences of counter values are read, so any start
       value gives the same counts, which gate simulation from random
       starts shows; ``ahb_hrdata`` is data, not a control output.
     - sign-off ``gatesim`` (random starts) and ``make four-state`` on
       release 1.4 (run 12)
   * - E9
     - The FIFO can hold 17 starts, not 18: a header in the edge register
       is not started yet.
     - low
     - Depth 17; an RTL assertion fails on a start into a full FIFO.
     - ``test=layers`` with ``+in_flight`` fills the FIFO with 17 empty
       blocks
   * - E10
     - ``ID`` reads 0x5CE0_0024 with two columns, but the register table
       gives 0x5CE0_0044.
     - low
     - The table is corrected. No revision field is added: software tells
       release 1.2 by a nonzero ``LAST_CYCLES`` after its first block.
     - the testbench's ``ID`` check against the case's ``COLUMNS``

Resets of ``clk`` alone
-----------------------

Two faults after a reset of ``clk`` alone were found on release 1.1's RTL,
each with a case at the ports.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Two copies in a row, W one block ahead of E with a weight header
       next, or two blocks ahead. E is reset alone and gets blocks 1 and 2
       again, which wait for W's faces 1 and 2, sent before the reset. Only
       a newer face start from W closes them, and W can send one only after
       E's face 3, which E sends only after block 1 or 2 ends. The row
       stops.
     - high
     - The link acknowledge carries the number of the last face start that
       the side sent on the link. The receiving side closes as lost every
       face it waits for at or before that number, until it waits for a
       newer block. The Murphi model of the link gains the numbers and the
       bound.
     - two-copy test ``make pair`` run ``row``, both cases; ``make model``
       with variants 8 and 9; the neighbor model's acknowledge check in
       every bench run
   * - F2
     - A block with the format flag completes and ``rst_n`` falls 0 to 38
       cycles after its trailer moves. At several offsets ``IRQ_STATUS``
       reads 0 and ``ahb_irq`` never rises, because the reset clears the
       unreported completion or cuts the handshake that carries it.
     - high
     - The compute half of the status handshake and the unreported
       completions are reset by a ``clk`` copy of ``frst_n`` and not by
       ``rst_n``, so they also start known at power-up.
     - ``test=faces`` phase ``+irq_reset``
