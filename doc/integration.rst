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

``clk`` enters at the middle of the south edge, and ``fclk`` beside it in
the south band. All copies of a row must be clocked from one balanced tree,
because the halo paths count on the sender's and the receiver's clocks
arriving together. The block's own tree balances its halo flops to within
40 ps, and the chip's tree must keep the copies' ``clk`` pins within 35 ps of
each other, the hold margin that the halo budgets leave (see Two abutted
copies). ``fclk`` is unrelated to ``clk``.

The insertion delay of ``clk`` from the pin to the registers is given below
for release 1.4's extracted database (run 12), from the final stage's figures
for the registers. The chip's tree balances the block's ``clk`` pin
against its own registers with the mean figure. The models carry the
shortest and longest figure on their clock pins.

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion (ps)
     - longest (ps)
     - skew (ps)
   * - SS
     - 252.3
     - 277.0
     - 46.5
   * - FF
     - 158.8
     - 175.7
     - 37.2

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, so
both sides of a port see the same reference. The outside of the block owns
the external delay, and the block owns the rest of the period less 28 ps of
uncertainty. Minimum delays are the hold requirements that the outside must
meet.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max (ps)
     - inside (ps)
     - outside, min (ps)
   * - ``in_data``, ``in_valid``, ``in_last`` (inputs)
     - ``clk``
     - 470
     - 443
     - 0
   * - ``in_ready`` (output)
     - ``clk``
     - 423
     - 490
     - 0
   * - ``out_data``, ``out_valid``, ``out_last`` (outputs)
     - ``clk``
     - 470
     - 443
     - 0
   * - ``out_ready`` (input)
     - ``clk``
     - 423
     - 490
     - 0
   * - halo ``rx_data``, ``rx_valid``, ``tx_credit`` (inputs)
     - ``clk``
     - 518
     - 395
     - 0
   * - halo ``tx_data``, ``tx_valid``, ``rx_credit`` (outputs)
     - ``clk``
     - 470
     - 443
     - -35 (held 35 ps past the clock)
   * - AHB-Lite inputs and outputs
     - ``fclk``
     - 1000
     - 1472
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` (chains 0 to 6), ``fclk`` (chain 7)
     - 30% of the period
     - the rest
     - 0

On the halo links the sender's output budget and the receiver's input
budget together fill the period, since the abutted pins have no wire between
them.

``rst_n`` and ``frst_n`` may be asserted at any time and must stay low for at
least four cycles of their clock. A reset of ``clk`` alone loses the blocks
that were loading or computing. The chip then sends those blocks again from
their headers. Neighbors do not send their faces again, so a block sent again
completes with the face-lost flag of that side, and the next blocks pair
correctly because every face carries its block number. Each neighbor's link
acknowledge tells the reset copy the last face that neighbor sent, so no
block sent again waits for a face that is gone. Blocks that completed before
the reset still set their ``IRQ_STATUS`` bits. After a reset of ``fclk``
alone, software writes ``CONFIG`` and sets ``CTRL.configured`` again, and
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
copies of a row receive the same new blocks, with the same numbers and in the
same order, and the numbers increase as the packet rules of the interface
document require.

Power and metal
---------------

The block's supply pins are its M7 straps (0.544 um wide at a 10.8 um
pitch) outside the two feeder bands. The block has no metal on M8 or M9.
The chip ties its M8 straps to these pins wherever they cross, at any pitch
up to 50 um, and carries M9 above them.

The block's static drop (limit 3% per rail) is sign-off's figure with each
rail fed along the whole length of its M7 pins, on the workload's power. The
SRAM macros have no power model and are counted at 3 mW for each 256x64 and
5 mW for each 256x128 macro, so the figure is an estimate. The chip's own
drop from its bumps down to M7 adds to it.

One third of the M7 tracks, in two vertical bands over the west and east
macro columns, carry no metal of the block and are free for the chip's
feeder buses.

Scan and test modes
-------------------

Every register is a scan flop. Seven chains run on ``clk`` (``scan_in[0]`` to
``scan_in[6]``) and one on ``fclk`` (``scan_in[7]``), each from ``scan_in[i]``
to ``scan_out[i]``. The chains take the registers of one clock branch in a
row and never end on a synchronizer's first stage. The scan flops have only
an inverting output, so every register inverts what it passes on, and a
chain of odd length delivers its pattern inverted at ``scan_out``. The
tester takes the chain lengths and order from the final netlist.

``test_mode`` selects the shift and capture modes, in which both clocks come
from the tester at 10 ns and the internal resets come straight from
``rst_n`` and ``frst_n``. ``scan_en`` shifts and holds every clock gate open.
In functional operation both are 0.

Hand-off views
--------------

``make views`` writes the views of the final database into
``build/sce/views``: ``sce.lef``, ``sce_ss.lib``, ``sce_tt.lib`` and
``sce_ff.lib``, ``sce.v``, ``sce.spef``, ``sce.sdc``, ``sce.gds`` and the
pin-order file ``sce_pins.csv`` (pin, direction, edge, offset, layer, width).
The LEF closes M1 to M6 over the whole block and leaves M7 open over the two
feeder bands. The macros have one typical timing view, used at every corner.

The Liberty models agree with the block's own timing within 10 ps at every
port at SS, TT and FF (``make check-views``, see Timing models). ``sce.sdc``
sources the sign-off command's helper for the mean clock arrival by its
installed path.

What the views leave out:

- The models time the functional mode only. Scan shift and capture are timed
  inside the block at the tester's 10 ns.
- Crosstalk and noise are not modelled, in the models or in the block's own
  timing.
- The SRAM macros have a typical timing view only, and no power or layout
  view beyond their LEF abstract, so figures that rest on them are estimates.

Timing models
-------------

Each corner's model (``sce_ss.lib``, ``sce_tt.lib`` and ``sce_ff.lib``) is one
cell ``sce`` whose arcs we take from the block's own timing at that corner:
the final database, its SPEF and the functional SDC, in one OpenROAD session
per corner. The SDC copy leaves out ``set_driving_cell``, because the chip
puts its own driver on every pin. Port delays count from the ideal clock edge
at the clock pin. Each corner takes about three minutes at four threads.

The arcs are built so that the chip's timer, with its own 5% OCV and its own
uncertainty, counts each part once:

- A setup arc is the data delay from the pin plus the register's setup time,
  less the clock insertion from the clock pin to that register. A hold arc is
  the hold time plus the insertion, less the data delay. Both carry the
  block's derates as its own timing applies them (late data and early clock
  for setup, the reverse for hold, 10% on the SRAM arcs), because the chip's
  timer does not derate timing checks.
- Clock-to-output arcs start at the clock pin, so they contain the insertion
  as well. The chip's timer derates them by its own 0.95 and 1.05, so we store
  the block's derated arrivals divided by those factors. Each output has one
  timing group with the latest rise and fall, and one each for the earliest
  rise and the earliest fall. The timer takes the later arc for setup and the
  earlier for hold.
- No arc contains clock uncertainty. The chip applies its 28 ps for setup and
  8 ps for hold once, at the top.
- ``rst_n`` and ``frst_n`` have setup arcs only, and these leave out the
  clock insertion, as their ``set_max_delay -ignore_clock_latency`` does. The
  chip must bound them the same way. ``frst_n`` also reaches a synchronizer
  on ``clk``. That bound is met in the block's own sign-off and is not in the
  model, whose ``frst_n`` arc is related to ``fclk``.
- The tables are indexed by the clock pin's transition (5 to 80 ps) and by
  the data pin's transition (2 to 160 ps) or the output load (1 to 64 fF). An
  input pin's capacitance is that of its whole net inside the block.
- The clock pins carry the shortest and longest insertion delay without
  derate, for the chip's clock tree synthesis. The timer does not use them.

The SRAM macros have one typical Liberty view that serves every corner, so
every arc whose path starts or ends at a macro is an estimate at SS and FF.

``make check-views`` times every port of an empty wrapper around the model
and of the flat block, both with the hand-off SDC (5% OCV, 28 ps and 8 ps of
uncertainty, BUFx4 drivers and the port loads), and compares their slacks
with a limit of 10 ps. On release 1.4's final database (run 12) the worst
differences, model minus flat, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup (ps)
     - Input hold (ps)
     - Output setup (ps)
     - Output hold (ps)
   * - SS
     - +6.0
     - -4.8
     - -4.3
     - +5.4
   * - TT
     - +5.4
     - -5.1
     - -4.6
     - +4.9
   * - FF
     - +4.9
     - -4.9
     - -4.4
     - +4.4

Nearly all of the difference is one offset on every ``clk`` port, from the
``clk`` wire between the pin and the tree's root buffers. On the flat block
the driver sees that wire as a resistive net. On the model it sees the net's
total capacitance as a lumped load, and the arcs add the wire's delay from an
ideal source. With the SDC's BUFx4 the model's clock arrives about 5 ps late,
so the model is optimistic by that much on input setup and output hold, and
pessimistic on input hold and output setup. At SS this leaves 4.0 ps of the
10 ps on input setup, so a chip that drives ``clk`` with a weaker cell than
BUFx4 should check the offset again.

Two abutted copies
------------------

``make pair-timing`` times the halo links between two copies that abut in
one row. It reads the views and the final database as they stand and builds
neither. It writes a top ``sce_pair`` with ``u_west`` and ``u_east``, in
which each east-edge halo pin of ``u_west`` drives or reads the west-edge pin
of ``u_east`` at the same offset and on the same layer, with no wire between
them. Data and valid join ``tx`` to ``rx`` and the credit joins ``rx`` to
``tx``, in both directions. The pairing is taken from the port names and
checked against the pin-order file. Both ``clk`` pins connect to the pair's
one ``clk`` port. Every other port of each copy becomes a port of the pair,
named with a ``west_`` or ``east_`` prefix.

The pair is timed at SS, TT and FF, one corner in each OpenSTA session, in
two ways:

- From the models, with ``sce_ss.lib``, ``sce_tt.lib`` or ``sce_ff.lib`` of
  the views for both copies.
- Flat, with the final netlist and the cell and SRAM libraries of that
  corner as the flow reads them, and the block's parasitics read once for
  each instance with ``read_spef -path``. OpenSTA keeps one parasitic
  network for each top-level net, so a net that leaves one copy and enters
  the other would keep only the half read last. We therefore write the
  joined networks of ``clk`` and of the 292 halo nets from both halves of the
  block's SPEF, meeting at the abutted pins, and read them last. Coupling
  capacitance goes to ground, as OpenSTA does with it by default. The session
  stops if a joined net lacks its driver or a load. The nets that reach the
  pair's own ports stay partly annotated, because OpenSTA does not tie an
  instance's port node to a port of the pair, but no halo path uses them.

Both ways use a 941 ps clock from an ideal driver, as the models assume, a
clock propagated inside each copy, derates of 0.95 early and 1.05 late on
cell and net delays (0.90 and 1.10 on the SRAM arcs of the flat copies, as in
the block's SDC), functional mode, and an uncertainty of 28 ps for setup and
8 ps for hold plus the skew allowed between copies.

The halo budgets leave 75 ps for setup (941 − 28 − 443 − 395) and 35 ps for
hold, since a sender holds its outputs 35 ps past its mean clock and a
receiver needs nothing past its own. The chip's tree must therefore bring the
``clk`` pins of neighboring copies within 35 ps of each other. The pair
timing adds those 35 ps to the uncertainty of both checks, which covers either
copy leading. The SDC's output hold of 35 ps was also meant to cover the
derate on the receiver's insertion delay and the models' tolerance. The pair
timing counts both of them directly, so the links must still meet hold with
the full 35 ps of skew.

The target fails if a link misses setup or hold at SS or FF from either the
models or the flat pair, if the models and the flat pair differ by more than
10 ps on any halo path at any corner, or if a session leaves no figures.
TT is reported without a pass limit. ``build/sce/pair/pair_timing.txt``
keeps the worst slack per link and check and, for every halo net, both
slacks and the flat pair's start and end registers. Bits 143 to 140 of each
data bus are tied to 0 by the sender and read by no register, so those
eight nets have no timed path on either side.

Results
~~~~~~~

These figures come from release 1.4's final database and its views (run 12).
Slacks are in
ps with 35 ps of skew between the copies, and the difference is that of the
path with the largest disagreement, model minus flat.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - link
     - models
     - flat
     - largest difference
   * - SS
     - setup
     - west to east
     - 335.9
     - 335.0
     - +4.5
   * - SS
     - setup
     - east to west
     - 212.6
     - 211.5
     - +4.5
   * - SS
     - hold
     - west to east
     - 153.1
     - 153.4
     - -4.0
   * - SS
     - hold
     - east to west
     - 147.6
     - 148.9
     - -4.1
   * - TT
     - setup
     - west to east
     - 505.9
     - 505.4
     - +3.4
   * - TT
     - setup
     - east to west
     - 417.9
     - 417.3
     - +3.4
   * - TT
     - hold
     - west to east
     - 85.6
     - 85.8
     - -2.4
   * - TT
     - hold
     - east to west
     - 77.7
     - 78.4
     - -2.5
   * - FF
     - setup
     - west to east
     - 598.4
     - 598.0
     - +2.6
   * - FF
     - setup
     - east to west
     - 531.1
     - 530.9
     - +2.7
   * - FF
     - hold
     - west to east
     - 45.7
     - 45.9
     - -1.8
   * - FF
     - hold
     - east to west
     - 36.4
     - 37.0
     - -2.1

Both links meet setup and hold at every corner, from the models and flat,
with at least 36.4 ps to spare (FF hold, east to west), and the models agree
with the flat pair within 4.5 ps on every timed halo path.

``make pair-timing-bad`` shortens every clock-to-output arc on the east edge
of a copy of the FF model by 150 ps and times it against the last run's flat
figures. It passes only if the check then reports a negative hold slack from
the models on the west-to-east link at FF and a disagreement with the flat
pair on that link's hold, neither of which the last run reported, and if a
session given a model that does not exist leaves its figures missing and
fails. On release 1.4's database (run 12) the broken model gave a hold slack
of −96.8 ps and disagreed by up to 144.3 ps. ``make pair-timing`` takes about ten minutes at
four threads, almost all of it in the three flat sessions of about 0.9 GB
each.
