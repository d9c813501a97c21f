eco-18: repeaters by route length with a slack guard, and repair on the global routes
=====================================================================================

This run is the ECO stage of commit ``c3763ea`` on the input of run
``eco-11``, with 8 threads, in a build folder of its own. It takes the two
changes of the trial ``eco-17`` and the two fixes that its record asked for:

- Every signal net whose guides run 900 um or more gets repeaters along its
  global route, besides the nets over the slew limit there, unless the setup
  slack at its driver is below 0.5 ns. In run ``eco-17`` three such repeaters
  on a net of the read path of ``u_burst_ram_5`` took 1.5 ns and broke that
  path.
- Slew and capacitance repair, a second pass of length repeaters for the
  nets that the repair's buffers made, setup repair and hold repair (margin
  0.02 ns, scan enable free) all run on the global routes, each followed by
  incremental global routing.

.. code-block:: text

   [INFO FLW-0705] global: setup -0.093 ns (TNS -0.34 ns, 6 endpoints), hold 0.150 ns at ss and -0.031 ns at ff (3 endpoints), 30 pins over the slew limit, 5 over capacitance
   [INFO FLW-0749] 760 nets with guides of 900 um or more, 5 more left alone for their setup slack
   [INFO FLW-0744] 319 repeaters on 287 nets along their global routes
   [INFO FLW-0744] 65 repeaters on 65 nets along their global routes
   [INFO FLW-0705] repeated: setup 0.003 ns (TNS 0.00 ns, 0 endpoints), hold 0.323 ns at ss and 0.035 ns at ff (0 endpoints), 0 pins over the slew limit, 0 over capacitance
   [INFO FLW-0720] 18 nets break an antenna rule on the global routes
   [INFO FLW-0705] after: setup 0.066 ns (TNS 0.00 ns, 0 endpoints), hold 0.210 ns at ss and -0.010 ns at ff (1 endpoints), 133 pins over the slew limit, 2 over capacitance

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named, the stage's extraction
     - ``eco-15``
     - ``eco-17``
     - ``eco-18``
   * - Setup WNS and endpoints
     - -0.068 ns, 1
     - -0.074 ns, 1
     - +0.066 ns, 0
   * - Hold WNS at ff_n40C_1v95, endpoints
     - +0.084 ns, 0
     - -0.007 ns, 1
     - -0.010 ns, 1
   * - Pins over the slew limit
     - 154
     - 54
     - 133
   * - Pins over the capacitance limit
     - 3
     - 1
     - 2
   * - Antenna nets after detailed routing
     - 124
     - 118
     - 117
   * - Detailed routing
     - 79 min, 0 violations
     - 71 min, 0 violations
     - 66 min, 0 violations

Setup now meets with 0.066 ns to spare, the rotator endpoint and the SRAM
read paths included. Hold misses on one endpoint, the input ``soft_ready``'s
path to ``soft_out``'s ``soft_llr[15]``, by 0.010 ns at ff_n40C_1v95. The
estimate on the global routes read that path at +0.072 ns (a probe on this
run's database with its final guides), so the hold repair there, at a margin
of 0.02 ns, left it alone.

The slew misses rose against ``eco-17``. A probe on this run's database read
the worst eight slew pins on the global routes' parasitics of the final
guides at 0.95 ns to 1.68 ns, while the estimate after the repeaters and the
repair found none. The difference is the antenna repair on the global
routes: its three rounds inserted about 11,500 diodes, and it routes each net
that gets diodes again. Those routes run the long way around the middle macro
row. The worst pin is ``engine_read_data[35]``'s D at 2.40 ns, on a net with 3
diodes and about 4,300 um of guides. Its driver has 5.2 ns of setup slack, so
the slack guard is not the cause.

What failed or went unchecked: the figures are the stage's own extraction's;
run ``signoff-13`` signs off this layout. The probe's figures are from a
session of its own that read the database and the stage's parasitics.
