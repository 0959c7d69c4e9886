Run 5: rebuild with a row between stacked macros (stopped in the clock tree)
============================================================================

``make final BUILD=build/pass2 THREADS=7`` at commit 119cef2: run 4's RTL,
with one row height (0.27 um) between stacked macros and a 15 ps hold margin
at global route.

Placement reached -73.5 ps at SS with ideal clocks, against -27.3 ps in run
4. The columns grew by up to 0.81 um and the placer found a different
solution; the run did not get far enough to show whether the tree and repair
recover it as they did in run 4 (-70.9 ps after the tree, -1.1 ps after
repair).

The clock tree stage stopped in the halo leaf trim, at the parasitics
estimate after the first round of nine trim buffers:

.. code-block:: text

   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   [ERROR EST-0104] inconsistent parasitics state
   Error: cts.tcl, 203 EST-0104

Run 4 went through the same loop with five trim buffers. The same sequence of
insert_buffer and estimate_parasitics on one leaf of this placement did not
fail in a separate session, so the cause is not found. The rebuild was
started again as run 6 once the floorplan's growth had changed, and there
the stage went through with two trim buffers.
