eco-21: repeaters on the diodes' detours, stopped with EST-0104
===============================================================

This run is the ECO stage of run ``eco-18`` with three changes (commit
``f80aa8a`` on the branch ``trial/eco-21``), on the same
input, with 8 threads, in a build folder of its own:

- After the antenna repair on the global routes, each net over the slew limit
  or with guides of 900 um or more gets repeaters along its new route, with
  its diodes going with the loads below each repeater, and one more antenna
  round runs on the global routes.
- One antenna round after detailed routing, which takes the diodes that it
  gives clock nets off again and gives those nets their guides back (run
  ``eco-19`` broke the clock tree there).
- That round first repairs hold on extracted parasitics to a margin of
  0.03 ns, with scan enable free, and routes the new cells globally.

.. code-block:: text

   [INFO FLW-0705] repaired: setup 0.003 ns (TNS 0.00 ns, 0 endpoints), hold 0.323 ns at ss and 0.035 ns at ff (0 endpoints), 0 pins over the slew limit, 0 over capacitance
   [INFO FLW-0720] 18 nets break an antenna rule on the global routes
   [INFO FLW-0705] diodes: setup 0.003 ns (TNS 0.00 ns, 0 endpoints), hold 0.340 ns at ss and 0.046 ns at ff (0 endpoints), 79 pins over the slew limit, 2 over capacitance
   [INFO FLW-0749] 837 nets with guides of 900 um or more, 6 more left alone for their setup slack
   [INFO FLW-0736] diodes: 8 nets over the slew limit, 0 report pins not found
   [ERROR EST-0104] inconsistent parasitics state

The estimate shows the cause that run ``eco-18``'s probe found: the antenna
repair's new routes take the slew misses on the global routes from 0 to 79
pins. The first repeater inserted on the global routes' parasitics after that
repair then stopped the stage with EST-0104, before detailed routing.

The step is not in main's ECO stage, which keeps that of run ``eco-18``.

What failed or went unchecked: no figure after detailed routing exists for
this run.
