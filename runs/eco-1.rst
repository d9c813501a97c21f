eco-1: the ECO stage on the routed database of run signoff-2
=============================================================

The ECO stage (``flow/scripts/eco.tcl``, settings in
``flow/settings_eco.mk``) ran twice on the routed database of run
``signoff-2``, outside the flow's build folder, on 6 threads. Its extraction
read what the sign-off read:

.. code-block:: text

   [INFO FLW-0705] before: setup -1.151 ns (TNS -17.23 ns, 76 endpoints), hold 0.198 ns at ss and
   -0.015 ns at ff (1 endpoints), 3815 pins over the slew limit, 136 over capacitance

Repair took about a minute in all. Slew and capacitance repair found 1,364
and 55 misses against its 10% margins and resized 1,116 cells and added 85
buffers. Setup repair took the worst of 26 endpoints from -0.478 ns to
+0.024 ns, on extracted parasitics for the unchanged nets and placement
estimates for the changed ones. Hold repair added 82 buffers. Legalization
moved only the 1,301 new, resized or moved cells, and 3,667 nets changed.

.. list-table:: The two runs
   :header-rows: 1

   * - Run
     - Routing of the changed nets
     - Result
   * - First
     - Global routing around the other nets' wires with 50 rounds against
       overflow, ten minutes; detailed routing around the other nets' wires
     - The global router left 1,233 overflowing edges at 8% usage, on
       cells where the old wires left no capacity (the stage first stopped
       there with GRT-0116 and now allows congestion). The detailed router
       went from 30,526 violations to 308 after 22 iterations of about 7
       minutes each and was stopped.
   * - Second
     - Global routing of the changed nets with congestion allowed, 54 s;
       every wire then taken off and the design routed in detail from the
       guides
     - 71,095, 40,940, 36,818 and 8,666 violations after iterations 0 to 3;
       stopped to give the flow's own detailed routing the cores

The stage now runs as the second run did, with ten rounds against overflow
and one antenna round. Its antenna round, its extraction after repair and
its table of figures before and after have not yet run on any layout.
