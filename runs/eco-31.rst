eco-31: the ECO stage on the layout of place-7
==============================================

This run is the ECO stage of commit ``4617f35`` on the input of run
``eco-29``, with 8 threads. It is the stage of ``eco-29`` with the removal of
the buffers that drive nothing. It ran to its end in 154 minutes and routed
with no violation. The sign-off has not run on its database.

.. code-block:: text

   Figure                                   Before       Global     Repeated        After
   Setup WNS at ss_100C_1v60 (ns)           -0.291       -0.469       -0.327       -0.198
   Setup TNS at ss_100C_1v60 (ns)            -3.27        -8.30        -0.39        -3.61
   Setup violating endpoints                    28           42            3           20
   Hold WNS at ss_100C_1v60 (ns)             0.350       -0.002        0.204        0.340
   Hold WNS at ff_n40C_1v95 (ns)             0.076       -0.022        0.021        0.047
   Hold violating endpoints                      0            3            0            0
   Pins over the slew limit                    307           27            0            6
   Pins over the capacitance limit               7            1            0            0
   Router violations                             0            -            -            0
   Antenna nets                                285            -            -            6

The two buffers that stopped ``eco-29`` were removed, and detailed routing
took 5,481 s. On the stage's own extraction after routing, setup misses by
0.198 ns at 20 endpoints. The worst five run from ``u_estimator``'s
``engine_start[1]`` to the enables of engine 1's clock gate copies, and
``soft_ready``'s paths are not among the five that the stage's report gives
for ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Figure, the stage's extraction at ss_100C_1v60 unless named
     - ``eco-28`` (earlier layout)
     - ``eco-31``
   * - Setup WNS and endpoints
     - +0.113 ns, 0
     - -0.198 ns, 20
   * - Hold WNS at ff_n40C_1v95
     - +0.018 ns
     - +0.047 ns
   * - Pins over the slew limit and the capacitance limit
     - 52, 1
     - 6, 0
   * - Antenna nets after the stage
     - 4
     - 6

What failed or went unchecked: the figures are the stage's own, not the
sign-off's. The run's setup misses were not read beyond the stage's report,
the sign-off, the SRAM read paths and the hand-off views of this database
have not run, and the README's sign-off figures are not from it.
