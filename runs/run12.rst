Run 12: the clock tree trimmed, utilization back in its band
============================================================

Release 1.3 (run 11) ended at 54.06% utilization, over the band of 52% to
54% that ``make check-targets`` holds at release 1.1's outline. This run
lays out the same RTL again with one change to the flow, in the clock tree
stage, and signs the result off.

Where the area was
------------------

``scripts/area_census.tcl`` on run 11's databases (um2 of standard cells,
macros and fill left out):

.. list-table::
   :header-rows: 1

   * - kind
     - ``4_cts`` cells
     - ``4_cts`` um2
     - ``7_eco`` cells
     - ``7_eco`` um2
   * - clock tree buffers
     - 1,062
     - 300.4
     - 1,062
     - 300.4
   * - the tree builder's dummy loads
     - 627
     - 77.5
     - 627
     - 77.5
   * - hold buffers
     - 1,528
     - 155.9
     - 1,991
     - 203.2
   * - port buffers
     - 850
     - 62.0
     - 850
     - 62.0
   * - taps
     - 4,241
     - 123.7
     - 4,241
     - 123.7
   * - registers and clock gates
     - 9,650
     - 3,511.5
     - 9,650
     - 3,511.5
   * - other buffers and inverters
     - 7,302
     - 409.7
     - 7,407
     - 425.4
   * - logic
     - 26,742
     - 2,694.1
     - 26,742
     - 2,694.2
   * - total
     -
     - 7,334.8
     -
     - 7,397.9

The miss was 17.6 um2 (0.06 points). The clock tree held 378 um2, a fifth
of it in dummy loads: inverters and clock inverters that the tree builder
hangs on leaf nets to even out their loads, and that drive nothing. Its
other buffers were 365 BUFx16f and 683 BUFx12f, many of them on leaf nets
of 6 to 16 registers behind the clock gates. Logic, registers, taps and
port buffers follow from the RTL, the kit's tap rule and the pin list; hold
buffers follow from the skew and the SRAMs' hold times.

Trials at the tree stage
------------------------

Each trial ran ``flow/cts.tcl`` with only the ``clock_tree_synthesis``
options changed, on run 11's ``3_place.odb``, in a build folder of its
own. Figures are the tree stage's after its setup and hold repair.

.. list-table::
   :header-rows: 1

   * - trial
     - tree options
     - area (um2)
     - clock tree, dummy loads (um2)
     - hold buffers
     - skew SS (ps)
     - insertion SS (ps)
     - setup SS / hold FF (ps)
   * - A (run 11's)
     - BUFx16f roots, BUFx12f
     - 15,762
     - 373.5
     - 1,528
     - 71.3
     - 308.7
     - +0.7 / +3.5
   * - B
     - BUFx12f roots, BUFx12f
     - 15,737
     - 352.2
     - 1,504
     - 53.3
     - 295.6
     - -0.7 / +0.6
   * - E
     - BUFx12f roots, BUFx10
     - 15,732
     - 345.8
     - 1,524
     - 59.7
     - 308.5
     - +1.5 / +7.2
   * - G
     - BUFx16f roots, BUFx12f, no dummy loads
     - 15,701
     - 295.9
     - 1,725
     - 55.1
     - 288.5
     - +6.9 / +5.9
   * - H
     - BUFx12f roots, BUFx10, no dummy loads
     - 15,637
     - 270.4
     - 1,325
     - 50.5
     - 296.3
     - +0.2 / +8.2

Trial A repeated run 11's tree stage figure for figure. Three more trials
(BUFx6f, BUFx8 and BUFx12f together; BUFx8 as the clustering buffer; BUFx8
alone) stopped in ``flow/cts.tcl`` itself, whose step that moves registers
off trunk nets found a trunk net with registers and no leaf net of the names
it expects; they were not pursued.

Trial H took 125 um2 off the tree stage, with skew 20.8 ps lower, insertion
12 ps lower and the repair's setup slack within a picosecond of A's. Leaving
out the dummy loads lowered skew with either set of buffers (A to G, E to
H); why they raised it on this design was not traced. Run 11
added 63 um2 between the tree stage and ``7_eco``, so H was expected to end
near 15,700 um2, 53.6%. H's options went into ``flow/cts.tcl`` (fdc04ad).

The run
-------

``make signoff THREADS=8`` in a fresh clone at 0e30eb8 with an empty
``build/``, so every stage, the views and sign-off ran from the committed
files at one commit (2 h 23 min). The RTL is release 1.3's; the flow differs
from run 11's only in the tree options above.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - notes
   * - synthesis
     - not timed
     - not timed
     - 43,710 cells, 14,164 um2
   * - placement
     - -60.7 (ideal clocks)
     - not timed
     - 15,225 um2 with macros and taps, 52%
   * - clock tree, after repair
     - +0.2
     - +8.2
     - 1,325 hold buffers; insertion 296.3 ps, skew 50.5 ps at SS; 15,637 um2
   * - global route, after repair
     - -4.8
     - +4.9
     - no overflow, 408,053 um; 15,667 um2
   * - detailed route and final stage (``6_final``)
     - +17.4
     - +4.4
     - 0 violations in 34 min; 53.52%
   * - hold ECO (``7_eco``)
     - +17.3
     - +3.4
     - nothing to repair; third try routed clean; 0 cells added; 53.52%

Placement repeated run 11's figures and the tree stage trial H's. The final database holds 1,488
hold buffers against run 11's 1,991 (``scripts/area_census.tcl``):

.. code-block:: text

   kind                 cells       um2
   clock_buffers         1228     274.9
   dummy_loads              0       0.0
   hold_buffers          1488     151.9
   port_buffers           850      62.0
   taps                  4241     123.7
   registers_gates       9650    3511.5
   buffers_inverters     7373     422.2
   logic                26742    2694.1
   total                         7240.2

The hold ECO stage found no setup or hold miss to repair. It still routes
again the nets of the pins listed in ``flow/eco_pins.txt``, which release
1.1's and release 1.3's layouts had found; on this layout that reroute
stopped twice with DRT-1231 on pins beside them:

.. code-block:: text

   eco: try 1 stopped on u_front.u_input.entry_word\[374\]_reg/SE
   eco: try 2 stopped on u_front.u_input.entry_word\[530\]_reg/SI

The third try routed the eight nets with 0 violations. The tries took 6, 24
and 32 minutes, more than half an hour lost on a stage with nothing to
repair. Both pins now join the list, so a rebuild of this ``6_final`` starts
with the third try. With the reroute, hold at FF went from +4.4 to +3.4 ps
and setup at SS from +17.4 to +17.3 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=77.786 period_ns=0.941 setup_slack_ns=0.017263 hold_slack_ns=0.003368 ... column_cycles_per_pair=32.249
   signoff: the sign-off run and every own check passed

``lock`` passed in the clone. The worst setup path at SS is in the array
(``u_core.u_array.operand_weights[65]_reg`` to ``products[8][14]_reg``,
+17.3 ps) and the worst hold at FF is in the halo store
(``u_front.u_halo_store.rx_word[118]_reg`` to ``feature[118]_reg``,
+3.4 ps). Clock slew at TT is 20.4 ps at most; ``clk`` port skew is 20.3 ps
at SS against 47.05.

``make check-targets``:

.. code-block:: text

   PASS clock_insertion_ps 277.0 <=350  (9491 registers, 9 macros at SS)
   PASS clock_skew_ps 46.5 <=80  (9491 registers, 9 macros at SS)
   PASS halo_spread_ps 17.7 <=40  (569 halo registers)
   PASS utilization_pct 53.52 52..54  (cells with taps and macros, 15667 of 29275 um2)
   PASS slvt_pct 4.94 <=35  (2339 of 47331 cells, 5.72% of their area)
   PASS pin_sides 1083/1083 1083/1083  (halo west and east, out_* north, the rest south, clk mid-south)
   PASS halo_offsets 292/292 292/292  (west pins facing their east partners)
   PASS m7_free_pct 83.82 >=33.33  (1606 of 1916 M7 tracks free of signal and supply metal)
   PASS m7_band_tracks 640/640 640/640  (free tracks in 2 feeder bands)
   TARGETS PASS

The other own checks: ``scan-shift``, ``four-state``, ``flat-timing``
(sign-off's slack within 0.1 ps at SS and FF), ``check-views`` (models within
6.0 ps at SS, 5.4 ps at TT, 4.9 ps at FF) and ``pair-timing`` (least margin
36.4 ps, FF hold east to west; models within 4.5 ps) passed, and each of
their bad cases failed as listed.

The least pair margin fell from 56.0 ps (run 11) to 36.4 ps. It is a hold
margin at the receiving copy with the 35 ps of skew between the copies
already counted; which part of the change in the tree moved it was not
traced.

Outline, macros and pins
------------------------

Release 1.1's floorplan was built again at 1112c96 (``make floorplan``) and
compared with this run's final database: the die (122.634 x 245.268 um), the
nine macros' places and orientations, and ``sce_pins.csv`` written by
``scripts/pin_order.py`` (1,083 pins: 368 south, 292 east, 131 north, 292
west) are the same, the pin file byte for byte.

Release check
-------------

``signoff run signoff/sce.toml -j 8 --release`` on this run's database, at
da94851 (the pending list empty), in an output folder of its own:

.. code-block:: text

   SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed there: the figures matched those that the run had written
to ``runs/signoff.csv``.
