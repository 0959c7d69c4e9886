Run 4: first full pass to GDS and the first whole sign-off run
===============================================================

``make final THREADS=8`` from a clean build folder, on the RTL of commit
b2b0574 and the flow of commit a8a28cb, then
``signoff run signoff/sce.toml -j 8 --record`` with the constant outputs and
unread inputs listed (commit 3049013). Synthesis to GDS took two hours, 78
minutes of it in detailed routing, with a peak of 20.7 GB.

.. image:: run4_final.png
   :width: 200

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (report)
     - setup WNS SS
     - hold WNS SS / FF
     - other
   * - placement (``3_place``)
     - -27.3 ps, ideal clocks
     - not timed
     - 49.1% utilization, same as run 3
   * - clock tree, before repair (``4_cts_figures.txt``)
     - -70.9 ps
     - -61.7 / -70.1 ps
     - insertion 293 ps, skew 55.5 ps, halo registers 21.8 ps apart
   * - clock tree, after repair
     - -1.1 ps
     - +30.2 / +6.5 ps
     - 11 buffers for setup, 353 hold buffers
   * - global route, after repair (``5_route_figures.txt``)
     - -3.3 ps
     - +29.9 / -2.3 ps
     - no overflow, M3 the fullest at 30.1%
   * - detailed route
     - 
     - 
     - 11,056 violations after the first pass, 6 after the tenth
   * - final, extracted (``6_final_figures.txt``)
     - +19.8 ps
     - +12.8 / -3.0 ps
     - insertion 269 ps, skew 47.1 ps, halo registers 19.6 ps apart, 51.3%

The worst setup path at SS is the array's multiply into ``products``, 1,089
ps of arrival against a capture clock that arrives 47 ps earlier than the
launch, behind the product clock gate:

.. code-block:: text

   259.4 ^ u_core.u_array.operand_weights[25]_reg/CLK (SDFHx1_ASAP7_75t_R)
   ...
  1088.9 ^ u_core.u_array.products[0][63]_reg/D (SDFHx1_ASAP7_75t_R)
   212.5 1153.5   clock network delay (propagated)
                              19.8   slack (MET)

The reset gate on ``out_valid``, the limiting path of runs 2 and 3, is no
longer among the worst paths once the tree is built and repaired.

Sign-off
--------

The run recorded its figures in ``runs/signoff.csv``. It passed 25 checks,
among them bench, coverage, mutants, gatesim, equiv, structure, crossings,
placement, grid, macros, power (77.3 mW), IR drop (2.25%), DRC and LVS, and
failed three:

.. code-block:: text

   FAIL  slack        47 of 54 items passed
     fail hold/func/FF: -0.002979 ns, u_halo_w.u_rx_fifo.entry[12]_reg/QN to
       u_halo_w.u_rx_fifo.entry[156]_reg/SI; 18 of 18919 endpoints miss
     fail hold/shift/SS: -0.016907 ns, rst_n to u_rst_sync.stage1_reg/D
   FAIL  routing      5 of 6 items passed
     fail rules/Metal_Spacing/M4: 6 ... ft1_rdata[0] and inst:u_feature0.u_ram at 17.788 130.200 um
   FAIL  rtl          3 of 6 items passed
     note: 387 registers of the RTL have no partner

- Hold at FF: the scan hops between neighbouring link FIFO entries. Hold
  repair at global route reached +5 ps on its own estimate, and legalization
  and extraction took 8 ps of that away. The global-route repair now keeps
  a 15 ps margin (commit 119cef2).
- Hold in the test modes: there ``rst_n`` and ``frst_n`` are timed like any
  other input, from the mean clock arrival, and reach the synchronizers'
  first stages through one input buffer. The functional SDC takes the hold
  check off those ports, so the flow never repaired them. Once the tree is
  built the flow now gives them the test modes' hold check (commit 994e686).
- Routing: the six markers are the one spacing fault of the floorplan. The
  lowest read-data pin of a macro lies 0.048 um above its edge, and the
  macros of a column were abutted, so that pin faces the obstruction of the
  macro below. The floorplan now keeps one row height between stacked macros,
  and the floorplan check holds that gap (commit 119cef2).
- rtl: 387 registers of the RTL and 384 of the netlist are left without a
  partner, so the proof of their fan-out fails, and ``out_data[64]``, a
  register bit that synthesis found constant, differs. The same netlist
  passes equiv against the synthesized netlist and gatesim on all twelve
  bench runs. The cause is not found yet; it stays in ``signoff/pending``.

Own checks on the final netlist: the scan shift simulation passed (eight
chains of 1,280, 1,281 and 80 flops, 9,044 flops), and the four-state run
passed with no unknown control output after reset.

Hand-off views
--------------

``make -o build/sce/6_final.odb -o build/sce/6_final.gds views check-views``
wrote the LEF, the Liberty models at SS, TT and FF (one corner a session,
from the SDC without its driving cell), the netlist, SPEF, SDC, GDS and the
pin-order file. The LEF has all 1,083 signal pins on their edges and leaves
M7 open over both feeder bands. The models miss their 10 ps agreement with
the block's own timing at all three corners:

.. code-block:: text

   views ss: input hold    worst   +20.9 ps at in_data[139], 441 over 10 ps
   views ss: input setup   worst  +215.9 ps at rst_n, 453 over 10 ps
   views ss: output hold   worst  +228.6 ps at ahb_hrdata[1], 388 over 10 ps
   views ss: output setup  worst    +6.7 ps at ahb_hreadyout, 0 over 10 ps

write_timing_model times the block without the derates, so the setup and hold
arcs carry no OCV, and it writes one clock-to-output value for early and late,
which makes every output with paths of different length optimistic for hold.
The reset ports' arcs also subtract the insertion delay that their maximum
delay ignores. Until the models are mended the halo hold check between two
copies is timed flat from the netlist and SPEF.

What followed
-------------

The rebuild with the new floorplan and margins stopped in the clock tree
stage (run 5), and reached global route as run 6. The ECO stage on this
database stopped in the router twice (ECO 1). Run 4 therefore stays the
signed-off database of this pass, with its misses in ``signoff/pending``.
