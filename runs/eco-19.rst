eco-19: one antenna round after detailed routing
================================================

This run is the ECO stage of run ``eco-18`` (commit ``ec1589a`` on the branch
``trial/eco-19``) with one antenna round after
detailed routing (``ECO_ANTENNA_ROUNDS = 1`` at a margin of 10%), on the same
input, with 8 threads, in a build folder of its own. Up to the end of the first
detailed routing it repeats ``eco-18`` exactly. The round repairs the
antennas on the routed wires with diodes and runs the detailed router again.

.. code-block:: text

   [INFO ANT-0002] Found 117 net violations.
   [INFO GRT-0015] Inserted 470 diodes.
   [INFO DRT-0199]   Number of violations = 6492.
   [INFO DRT-0199]   Number of violations = 2043.
   ...
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0705] after: setup -0.102 ns (TNS -0.45 ns, 7 endpoints), hold -0.393 ns at ss and -0.172 ns at ff (298 endpoints), 96 pins over the slew limit, 2 over capacitance

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named, the stage's extraction
     - ``eco-18``
     - ``eco-19``
   * - Antenna nets after detailed routing
     - 117
     - 10
   * - Setup WNS and endpoints
     - +0.066 ns, 0
     - -0.102 ns, 7
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95, endpoints
     - +0.210 ns, -0.010 ns, 1
     - -0.393 ns, -0.172 ns, 298
   * - Pins over the slew limit
     - 133
     - 96
   * - Detailed routing of the round
     - none
     - 8 iterations, 19 min for the whole round, 0 violations

The round converged and took the antenna nets from 117 to 10, but broke the
clock tree. The repair routes each net that gets a diode again globally, and
it gave clock nets 18 new diodes (51 before, 69 after). core_clk's first tree
net ``clknet_0_core_clk_trunk_net_2`` got one diode and a global route of
about 4,900 um of guides for 1,400 um before, so ``clkbuf_1_0_0`` now takes
1.04 ns, and the SRAM clock of ``u_burst_ram_0`` arrives late enough that its
address path misses hold by 0.39 ns at ss_100C_1v60.

The layout was not used. Run ``eco-21`` carried a round that takes the
diodes that it gives clock nets off again and gives those nets their guides
back, but stopped before detailed routing.

What failed or went unchecked: the figures are the stage's own extraction's.
