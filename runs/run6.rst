Run 6: rebuild on the outline for 53% (stopped in detailed routing)
===================================================================

``make cts route BUILD=build/pass2`` at commit 1efa849: run 4's RTL, one
row height between stacked macros, 12% of cell growth (outline 122.7 x 245.4 um), the test-mode hold check of
``rst_n`` and ``frst_n`` once the tree is built, and a 15 ps hold margin at
global route. The clock tree stage, which stopped in run 5, went through
with two halo trim buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 6
   * - setup WNS SS, placed
     - -27.3 ps
     - -64.0 ps
   * - setup WNS SS after the tree, before and after repair
     - -70.9, -1.1 ps
     - -94.4, +3.3 ps
   * - hold WNS FF after the tree and repair
     - +6.5 ps
     - +6.9 ps
   * - hold buffers, tree stage
     - 353
     - 1,660
   * - setup WNS SS at global route, after repair
     - -3.3 ps
     - -5.8 ps
   * - hold WNS FF at global route, after repair
     - -2.3 ps
     - +6.5 ps
   * - hold buffers, global route stage
     - 47
     - 1,598
   * - utilization after global route
     - 51%
     - 54%
   * - insertion, skew, halo spread at SS after repair
     - 292, 56.7, 21.3 ps
     - 295, 57.2, 16.5 ps
   * - global route overflow
     - none
     - none, 16.4% of all tracks used

The 15 ps margin at global route cost 1,598 hold buffers, and the tree stage
inserted five times as many as in run 4, which the new reset hold check does
not explain; it touches two paths. Together they took utilization to 54%,
over the 53% that the outline was sized for. The margin is now 10 ps, 2 ps more
than run 4 lost between repair and extraction, and the tree stage's hold
repair is to be compared path by path with run 4's.

The run was stopped 90% into the first pass of detailed routing (6,131
violations at that point) to give the machine to the ECO on run 4's
database, so the macro gap was not seen through routing.
