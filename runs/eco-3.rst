eco-3: the ECO stage on the route-6 layout
==========================================

The ECO stage (commit ``14aa004``, 14 threads) extracted the routed database
of run ``route-6`` with the kit's worst-case rules at ss_100C_1v60 and
best-case rules at ff_n40C_1v95, repaired slew, capacitance, setup and hold
on those parasitics, took every wire off and routed the whole design again.
It is the first run of the stage that routes to the end: run ``eco-2`` on
the ``route-5`` layout had needed eleven times as much repair and overflowed
global routing above ``u_burst_ram_2``.

New in this run is an antenna round on the stage's own global routes, as the
global routing stage has one. It found 1,370 violations on the new routes and
left 441 by the router's count.

.. code-block:: text

   [INFO FLW-0705] before: setup -0.253 ns (TNS -2.12 ns, 24 endpoints), hold 0.276 ns at ss and 0.050 ns at ff (0 endpoints), 738 pins over the slew limit, 42 over capacitance
   [INFO RSZ-0034] Found 244 slew violations.
   [INFO RSZ-0036] Found 32 capacitance violations.
   [INFO RSZ-0039] Resized 166 instances.
   [INFO RSZ-0094] Found 30 endpoints with setup violations.
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [INFO FLW-0706] 114790 cells held in place, 193 new, resized or moved, 0 removed
   [INFO FLW-0707] 510 nets changed
   Total          2612046        780177           29.87%             0 /  0 /  0
   [INFO FLW-0709] ECO stage took 64 min

Global routing of the repaired netlist had no overflow and took 6 minutes.
Detailed routing reached no violations after 19 iterations (68,078 at the
first).

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-2`` before repair (``route-5``)
     - ``eco-3`` before repair (``route-6``)
     - ``eco-3`` after
   * - Setup WNS
     - -1.484 ns
     - -0.253 ns
     - -0.183 ns
   * - Setup TNS and endpoints
     - -89.80 ns, 186
     - -2.12 ns, 24
     - -2.97 ns, 27
   * - Hold WNS at ff_n40C_1v95
     - +0.051 ns
     - +0.050 ns
     - +0.024 ns
   * - Pins over the slew limit
     - 3,511
     - 738
     - 530
   * - Pins over the capacitance limit
     - 102
     - 42
     - 25
   * - Router violations
     - 0
     - 0
     - 0
   * - Antenna nets
     - 448
     - 369
     - 326

What is left
------------

The worst setup paths after the stage run from the core reset synchronizer
(``u_reset_ctrl/u_core_sync/data_out``) to the enables of engine 0's clock
gate copies, -0.18 ns. Of the 530 pins over the slew limit, 303 are antenna
diodes and 205 lie in the buffer pool, worst 3.06 ns at a repeater beside
``u_burst_ram_0``. The stage repairs on extracted parasitics but estimates
every net that it changes from placement, so the nets that it buffered or
resized come back over the limit on the second extraction. A second pass of
the stage was not run, for time.
