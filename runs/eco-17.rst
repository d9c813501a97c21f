eco-17: repeaters by route length and setup repair on the global routes
=========================================================================

This run is the ECO stage of commit ``2bb3cd1`` on the branch
``trial/eco-17``, on the input of run ``eco-11``, with 8 threads, in a build
folder of its own. Its stage is that of run ``eco-15`` with two changes, and
with the clock leaf split of run ``eco-16`` present but turned off:

- The repeaters on the stage's global routes go on every signal net whose
  guides run as long as the repeater spacing (900 um), besides the nets over
  the slew limit, since in run ``eco-15`` an SRAM address net within the limit
  on its global route took 3,300 um after detailed routing.
- Setup repair runs on the global routes after the slew repair there, with
  the hold cells kept, since the estimate on the global routes had missed
  setup by 0.093 ns on 6 endpoints.

.. code-block:: text

   [INFO FLW-0749] 768 nets for repeaters on their global routes, 753 of them for their length
   [INFO FLW-0744] 320 repeaters on 288 nets along their global routes
   [INFO FLW-0705] repeated: setup 0.003 ns (TNS 0.00 ns, 0 endpoints), hold 0.150 ns at ss and -0.031 ns at ff (3 endpoints), 3 pins over the slew limit, 0 over capacitance
   [INFO FLW-0720] 20 nets break an antenna rule on the global routes
   [INFO FLW-0705] after: setup -0.074 ns (TNS -0.07 ns, 1 endpoints), hold 0.223 ns at ss and -0.007 ns at ff (1 endpoints), 54 pins over the slew limit, 1 over capacitance

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named, the stage's extraction
     - ``eco-15``
     - ``eco-17``
   * - Setup WNS and endpoints
     - -0.068 ns, 1 (the rotator of engine 0)
     - -0.074 ns, 1 (the read path of ``u_burst_ram_5``)
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - +0.369 ns, +0.084 ns
     - +0.223 ns, -0.007 ns on 1 endpoint
   * - Pins over the slew limit, of them diode pins
     - 154, 125
     - 54, 30
   * - Pins over the capacitance limit
     - 3
     - 1
   * - Antenna nets on the global routes and after detailed routing
     - 33, 124
     - 20, 118
   * - Detailed routing
     - 79 min, 0 violations
     - 71 min, 0 violations

Slew misses fall to a third again and the rotator endpoint meets setup
(+0.17 ns). Two paths fail instead. The read path from ``u_burst_ram_5``'s
``dout1[30]`` to ``g_burst[5].staged_word[30]`` has half a cycle and already
ran through fourteen buffers to a staging register far from its SRAM. The new
step put three repeaters on one of its nets, which took 1.5 ns there, and the
path lost 0.13 ns against run ``eco-15`` and misses by 0.074 ns. The input ``soft_ready`` misses hold at
``soft_llr[15]`` by 0.007 ns at ff_n40C_1v95, after setup repair on the global
routes sped its path up, since no hold repair follows that repair.

The run was not taken into the flow. Main keeps the stage of run ``eco-15``,
and the layout of that run is the one signed off in run ``signoff-12``. The
causes point to two changes for a later run: hold repair on the global routes
after the setup repair there, and no route-length repeaters on nets of the
SRAM read paths, whose staging registers belong beside their SRAMs (a
placement change under every stage).

What failed or went unchecked: the figures are the stage's own extraction's,
and no sign-off ran on this layout.
