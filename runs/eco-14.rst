eco-14: diodes only, and delayed clocks for every endpoint below the margin
============================================================================

This run is the ECO stage of commit ``6f0b7fb``, on the input of run
``eco-11``, with 8 threads, in a build folder of its own. It changes two
things in the stage of run ``eco-13``:

- The antenna repair on the stage's global routes places diodes only. With
  the route repeaters in place, the trial ``eco-12`` had left 140 antenna
  nets without the slew cost of ``eco-9``.
- The capture clock delay takes every setup endpoint below the setup margin
  of 0.15 ns at the stage's input, not only the failing ones, since in
  ``eco-13`` the reroute took other rotator endpoints below zero.

.. code-block:: text

   [INFO FLW-0741] 200 repeaters on 113 nets
   [INFO FLW-0725] 7 clock gate copies delayed
   [INFO FLW-0742] 1041 hold buffers and delay cells kept
   [INFO GRT-0015] Inserted 8390 diodes.
   [INFO FLW-0720] 38 nets break an antenna rule on the global routes

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-13`` after
     - ``eco-14`` after
   * - Setup WNS, TNS and endpoints
     - -0.085 ns, -0.16 ns, 3
     - -0.024 ns, -0.02 ns, 1
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - +0.382 ns, +0.093 ns
     - +0.397 ns, +0.077 ns
   * - Pins over the slew limit, of them diode pins
     - 320, 205
     - 470, 363
   * - Pins over the capacitance limit
     - 13
     - 9
   * - Diodes and jumpers from the antenna repair
     - 6,684 and 2,751
     - 13,108 and none
   * - Antenna nets on the global routes and after detailed routing
     - 20, 308
     - 38, 136
   * - Detailed routing
     - 56 min, 0 violations
     - 59 min, 0 violations

The antenna nets after detailed routing fall by more than half. The slew
misses other than diode pins fall from 115 to 107; the count rises only
because the long nets that still miss carry more diodes. One setup endpoint
is left, engine 0's ``product_qc_low[14]`` at -0.024 ns, whose clock gate
copy the step delayed by one ``clkbuf_2`` in both runs.

The stage is taken into the flow, and its database was copied into the
flow's build folder under the stage's content key.

What failed or went unchecked: the figures are the stage's own extraction's,
with sign-off's in run ``signoff-10``. The trial ``eco-12``, which first
showed the diode-only repair with repeaters, ran at 7 threads.
