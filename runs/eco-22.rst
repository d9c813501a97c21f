eco-22: repeaters on the diodes' detours on placement parasitics, stopped with GRT-0116
========================================================================================

This run is the ECO stage of run ``eco-21`` with one change (commit
``59c7464`` on the branch ``trial/eco-22``), on the same
input, with 8 threads, in a build folder of its own: the repeaters on the
routes that the antenna repair made are placed on placement parasitics, since
placing them on the global routes' parasitics stopped ``eco-21`` with
EST-0104.

.. code-block:: text

   [INFO FLW-0705] diodes: setup 0.003 ns (TNS 0.00 ns, 0 endpoints), hold 0.340 ns at ss and 0.046 ns at ff (0 endpoints), 79 pins over the slew limit, 2 over capacitance
   [INFO FLW-0749] 837 nets with guides of 900 um or more, 6 more left alone for their setup slack
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The repeaters were placed, but the incremental global routing after them
ended with congestion and stopped the stage. The three rounds of the antenna
repair had placed about 11,500 diodes by then. Where the congestion stood was
not read. The step is not in main's ECO stage.

What failed or went unchecked: no figure after detailed routing exists for
this run, and the congested edges were not read, since the stage stopped
before writing a report of them.
