eco-7: the ECO stage of eco-5 without clock leaf sizing (not taken)
===================================================================

Run ``signoff-6`` showed that the clock leaf sizing of the ECO stage removed
only 8 of 265 clock-pin slew misses, and that it had made the capture leaf
of the worst setup path faster. This trial ran the stage of commit
``ca17fa4`` with that step taken out, on the routed database of run
``route-7``, in a build folder of its own with 8 threads. No sign-off ran on
it.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-5`` after
     - ``eco-7`` after
   * - Setup WNS, TNS and endpoints
     - -0.171 ns, -0.43 ns, 3
     - -0.019 ns, -0.03 ns, 2
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - +0.353 ns, +0.053 ns
     - -0.287 ns, -0.225 ns (125 endpoints, TNS -8.82 ns)
   * - Pins over the slew limit, of them diode pins
     - 599, 439
     - 767, 614
   * - Pins over the capacitance limit
     - 4
     - 8
   * - Antenna nets, on the global routes and after detailed routing
     - 44, 265
     - 53, 285
   * - Detailed routing
     - 14 iterations, 56 min
     - 17 iterations, 52 min

Every hold miss runs from ``axi_clk`` registers into ``core_clk``
registers, and ``core_clk``'s whole tree arrives about 0.9 ns late. The
cause is the trunk: ``core_clk_trunk_2`` took 1.35 ns where it takes
0.41 ns in ``eco-5``, because the stage's reroute took its input net the
long way round.

.. code-block:: text

   eco-7: Net core_clk_trunk_net_1 detailed route wire length: 2599.70um
          Layer met1 : 232.64um  met2 : 873.72um  met3 : 1318.58um  met4 : 174.76um
   eco-5: Net core_clk_trunk_net_1 detailed route wire length: 718.43um
          Layer met1 : 59.34um  met2 : 137.14um  met3 : 145.91um  met4 : 376.04um

The stage takes every wire off and routes the clock nets again with the
signal nets, so nothing holds the designed trunk to the route that the clock
tree stage planned. The setup figure of this trial is therefore not a clean
measure of the leaf sizing, although the rotator's paths lie inside one
clock and the trunk's delay shifts their launch and capture alike.

The trial is not taken and the flow keeps the stage of ``eco-5``. What it
asks of the next pass: keep the clock nets' routes, or route the trunk and
the clock nets first with their own rules, before the stage routes the
signal nets again.
