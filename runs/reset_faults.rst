Reset faults: tests before and after the mends
==============================================

Two faults after a reset of ``clk`` alone (review findings F1 and F2) were
mended in the RTL at 58c49fa (status handshake) and 8269177 (link
acknowledge). Each has a test in the project's testbench, which was run on
the RTL of 5ac4ad1, before the mends, and on 8269177. The testbench files
were those of 71f1124 in both cases.

Row hang after a reset of one copy (F1)
---------------------------------------

``make pair``, run ``row``: copies A (west) and B (east), both neighbors
present on both. A completes blocks 1 and 2 while B's output is held, then
sends B the face of block 3 and waits for B's face 3, with a weight header
next, or in the second case with blocks 3 and 4 loaded. B is reset alone for
5 cycles and gets blocks 1 to 6 again.

Before the mend, every link acknowledge fails the new check that it carries
its sender's last face start (``A to B link acknowledge 0800...0, expected bits
16:0 1 0202``). With that check taken out of a scratch copy of the bench, the
row stops in both cases:

.. code-block:: text

   ERROR at 59232.657 ns: row with weights: deadlock, A finished 2 of 6 blocks, B 0 of 6
   ERROR at 59409.565 ns: row without weights: deadlock, A finished 2 of 6 blocks, B 0 of 6
   BENCH FAIL

After the mend both cases end with the expected flags:

.. code-block:: text

   INFO row with weights: A acknowledged B's link init with face start 0202, the east neighbor with 0201
   INFO row with weights: every block of both copies ended 4877 cycles after B's reset
   INFO row without weights: A acknowledged B's link init with face start 0209, the east neighbor with 0207
   INFO row without weights: every block of both copies ended 4206 cycles after B's reset
   BENCH PASS

A scratch bench in which A held both buffer pairs with faces of 32 data words
did not hang before the mend, because A's next face start still reached B
after the reset. The committed second case, with empty east faces, does.

The Murphi model of the link (``make model``) passes with the face numbers
and the bound: 490,146 states, no error. Its variants 8 (the acknowledge
carries the face start before the last) and 9 (it carries the next one) are
rejected with ``face start lost before the acknowledge newer than its bound``
and ``invariant "bound older than the next face start to come" failed``. A
variant that keeps the bound across the receiver's own reset is not
rejected, because the model's numbers run on across a reset, so a stale
bound is always older than every face still to come. It is not in the list.

IRQ_STATUS after a reset of ``clk`` alone (F2)
----------------------------------------------

``make bench``, run ``test=faces`` with the ``+irq_reset`` phase. Before the
mend at ``COLUMNS`` = 2:

.. code-block:: text

   ERROR at 95619.120 ns: IRQ_STATUS is not 5 or ahb_irq did not rise ... at k = 0 in round 0 (00000000, ahb_irq rise 0) 12 in round 0 ... 2 in round 1 ... 6, 8, 10, 16 in round 1 ... 0, 2, 4, 6, 8, 10 in round 2
   BENCH FAIL

A build at ``COLUMNS`` = 4 from a copy of the RTL, with a one-block case of
its own, failed in the same way at other offsets. A single round passed
there on the old RTL, since the failing offsets move with the handshake's
phase, so the phase runs three rounds at shifted start times. After the mend
all 60 resets read 0x5 and every run of ``make bench`` passes.

Sign-off's ``bench``, ``coverage`` and ``mutants`` on 71f1124 (``signoff run
signoff/sce.toml --only lock,design,bench,coverage,mutants``): all pass, lines
98.5% and branches 97.8%, mutants 30 of 30 and 20 of 20, ``block_cycles``
33,176 for 2,057.5 pairs, as before. The lines that stay uncovered were
uncovered before the mends.
