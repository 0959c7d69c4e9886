ECO 1: hold repair on run 4's routed database (stopped in the router)
=====================================================================

``flow/eco.tcl`` on copies of run 4's ``6_final.odb`` and ``6_final.spef``
(``BUILD=build/eco-test``, eight threads), at commits 0bc5d1d and, for the
second try, 2b8dd61. The stage reads the routed database with its extracted
parasitics, removes the fill, locks every placed cell, repairs hold with the
RVT delay cells allowed, places only the new buffers, destroys the wires of
the nets that gained a buffer and routes again.

With the test-mode hold check of the resets in the flow's timing, the stage
saw the same misses as sign-off, and repair closed them on its estimate:

.. code-block:: text

   figure eco_start_hold_wns_slow_ps -10.4
   figure eco_start_hold_wns_fast_ps -16.1
   [INFO RSZ-0032] Inserted 70 hold buffers.
   eco: 70 cells added, 140 nets routed again

Both tries stopped in the third pass of detailed routing, after 55 and 58
minutes, on the data pin of a halo store register:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 277.
   [INFO DRT-0199]   Number of violations = 245.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_front.u_halo_store.g_feature\[0\].feature\[88\]_reg/D does not have access point

The second try kept one site free beside each new buffer, in case a buffer
abutting the register had taken the pin's last access point; the error came
back on the same pin, so the buffer's place is not the cause. The router's
first pass also left about 280 violations where run 4 had 6, so re-routing
140 nets disturbed far more of the block than those nets. The next try
destroys the wires of the failing pin's net as well, and routes the touched
nets with the rest held, before the stage goes into ``make final``. Until
then run 4's hold misses stand in ``signoff/pending``.
