Integration notes
=================

These notes are for the chip team that places sixteen copies of ``sce`` in two
rows of eight. The ports and their rules are in :doc:`interface`; the
floorplan and clocking are in :doc:`plan`.

Abutment
--------

Copies abut east to west with the same orientation. Halo pins sit in the south
band of the west and east edges on M4 and M6, and ``halo_w_tx_*`` bit i is at
the height of ``halo_e_rx_*`` bit i (likewise ``halo_w_rx_*`` and
``halo_e_tx_*``), so each copy's west link meets its west neighbor's east link
with straight wires. The credit wires pair the same way. Nothing but the
abutment wire lies between one copy's output flop and the next copy's input
flop, and each side owns about half a period: 443 ps from clock to pin in the
sender, 395 ps less setup from pin to flop in the receiver.

The copies at the two ends of a row have no neighbor on one side. Tie that
side's ``rx_data``, ``rx_valid`` and ``tx_credit`` to 0, leave its outputs
open, and clear the side's bit in ``CONFIG`` before the first block. The link
of an absent side still sends its link init after every reset.

Clocks and resets
-----------------

``clk`` enters at mid-south. All copies of a row must be clocked from one
balanced tree, because the halo paths count on the sender's and the receiver's
clocks arriving together. The block's own tree balances its halo flops to
within 40 ps; the chip's tree must keep the copies' ``clk`` pins within the
skew that the halo budgets leave. ``fclk`` is unrelated to ``clk``.

``rst_n`` and ``frst_n`` may be asserted at any time and must stay low for at
least four cycles of their clock. A reset of ``clk`` alone loses the blocks
that were loading or computing. The chip then sends those blocks again from
their headers. Neighbors do not send their faces again, so a block sent again
completes with the face-lost flag of that side, and the next blocks pair
correctly because every face carries its block number. After a reset of
``fclk`` alone, software writes ``CONFIG`` and sets ``CTRL.configured`` again;
computing goes on meanwhile.

Start-up
--------

1. Release both resets.
2. Write ``CONFIG`` (neighbor presence), then set ``CTRL.configured``.
3. Wait for ``in_ready``, or poll ``STATUS`` bit 0.
4. Send a weight packet (one header and 432 words), then blocks.

Block former
------------

The chip's block former must keep every block within the voxel budget of 256
stored voxels, counting the block's own voxels, its y and z halo and the x
halo voxels that the neighbors will send. A block over budget is flagged and
gives only its trailer. Each row holds at most one x halo voxel a side. All
copies of a row receive the same block numbers in the same order.

Power and metal
---------------

The block's supply pins are its M7 straps outside the two feeder bands. The
chip's M8 straps are assumed at a pitch of 50 um across the block, and the
block's static drop of 3% per rail is measured from feed points where those
straps cross the M7 pins; the chip's own drop above M8 adds to it. One third
of the M7 tracks, in two vertical bands over the west and east macro columns,
carry no metal of the block and are free for the chip's feeder buses.

Hand-off views
--------------

``make views`` writes the views of the final database into
``build/sce/views``: ``sce.lef``, ``sce_ss.lib``, ``sce_tt.lib`` and
``sce_ff.lib``, ``sce.v``, ``sce.spef``, ``sce.sdc``, ``sce.gds`` and the
pin-order file ``sce_pins.csv`` (pin, direction, edge, offset, layer, width).
The LEF closes M1 to M6 over the whole block and leaves M7 open over the two
feeder bands. The macros have one typical timing view, used at every corner.

The Liberty models are not yet within 10 ps of the block's own timing
(``make check-views``). write_timing_model leaves the derates out of the setup
and hold arcs and writes one clock-to-output value for early and late, so
the models are optimistic, most of all for hold at outputs with paths of
different length (``ahb_hrdata``, ``out_valid``, ``in_ready``, the link
valid and credit outputs). Until they are mended, time the halo links between
two copies flat, from ``sce.v`` and ``sce.spef`` of each copy. ``sce.sdc``
sources the sign-off command's helper for the mean clock arrival by its
installed path.
