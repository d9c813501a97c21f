eco-15: repeaters and repair on the stage's own global routes
==============================================================

This run is the ECO stage on the input of run ``eco-11``, with 8 threads, in
a build folder of its own. After run ``eco-14`` the slew misses at sign-off
were nets that the stage's own global routing took the long way around the
middle macro row, and 363 of the 470 were antenna diodes on such nets (run
``signoff-10``). The stage's first repeater step works on the routed wires of
its input, so it cannot see those routes. This run adds three things to the
stage of ``eco-14``:

- After global routing, each net over the slew limit on the global routes'
  parasitics gets repeaters along the tree of its guides, every 900 um and off
  the macros, and is routed again incrementally.
- Slew and capacitance repair then runs on the global routes' parasitics, as
  the global routing stage does, with the hold cells kept.
- A clock gate copy whose endpoint fails at the stage's input is delayed by
  two ``clkbuf_2`` in place of one. Engine 0's ``product_qc_low[14]`` was at
  -0.069 ns there.

.. code-block:: text

   [INFO FLW-0725] 7 clock gate copies considered, 10 delay buffers inserted
   [INFO FLW-0705] global: setup -0.093 ns (TNS -0.34 ns, 6 endpoints), hold 0.150 ns at ss and -0.031 ns at ff (3 endpoints), 30 pins over the slew limit, 5 over capacitance
   [INFO FLW-0744] 18 repeaters on 12 nets along their global routes
   [INFO RSZ-0034] Found 662 slew violations.
   [INFO RSZ-0039] Resized 599 instances.
   [INFO RSZ-0038] Inserted 96 buffers in 104 nets.
   [INFO FLW-0705] repeated: setup -0.093 ns (TNS -0.27 ns, 6 endpoints), hold 0.150 ns at ss and -0.031 ns at ff (3 endpoints), 0 pins over the slew limit, 0 over capacitance
   [INFO FLW-0720] 33 nets break an antenna rule on the global routes

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-14`` after
     - ``eco-15`` after
   * - Setup WNS, TNS and endpoints
     - -0.024 ns, -0.02 ns, 1
     - -0.068 ns, -0.07 ns, 1
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - +0.397 ns, +0.077 ns
     - +0.369 ns, +0.084 ns
   * - Pins over the slew limit, of them diode pins
     - 470, 363
     - 154, 125
   * - Pins over the capacitance limit
     - 9
     - 3
   * - Antenna nets on the global routes and after detailed routing
     - 38, 136
     - 33, 124
   * - Detailed routing
     - 59 min, 0 violations
     - 79 min, 0 violations, beside another run

Slew misses fall by two thirds and capacitance misses to 3. The worst slew is
now 3.58 ns at ``u_burst_ram_3``'s ``addr0[8]``, on a net that was within the
limit on its global route: its buffer drives 0.665 pF of wire, about 3,300 um
for 500 um between the pins, with 33 diodes near the SRAM pin. The global
routes' parasitics do not show that detour, so the slew test on them misses
such nets.

The rotator endpoint of engine 0 is the only setup miss, at -0.068 ns. Its two
delay buffers took 0.36 ns, and its capture clock still arrives 0.51 ns before
the launch clock of ``state[3]``; the path itself came out slower after the
reroute than the estimate on the global routes, and no setup repair ran after
global routing.

A sibling run with the slew and capacitance repair on the global routes turned
off was stopped during detailed routing, since this run's estimate showed that
repair taking the slew misses on the global routes from 9 to 0.

What failed or went unchecked: the figures are the stage's own extraction's.
Detailed routing shared the machine with run ``eco-16``.
