eco-26: a lighter antenna repair on the global routes
======================================================

This run is the ECO stage of run ``eco-25`` with one change (commit
``49bd40f``, which main takes), on the same input, with 8 threads, in a
build folder of its own: the antenna repair on the stage's global routes
runs two rounds at 30% below each ratio instead of three at 50%. The probe
``antenna-2`` showed that the heavier repair places 11,556 diodes and routes
each net that gets them again around the middle macro row, which took the
estimate from 23 slew misses to 151, where two rounds at 30% placed 5,613
diodes and read 32. The two antenna rounds after detailed routing take what
the lighter repair leaves.

.. code-block:: text

   [INFO GRT-0015] Inserted 4239 diodes.
   [INFO GRT-0015] Inserted 1218 diodes.
   [INFO FLW-0720] 36 nets break an antenna rule on the global routes
   [INFO FLW-0702] Detailed routing took 4432 s, peak memory 11.8 GB
   [INFO GRT-0012] Found 177 antenna violations.
   [INFO GRT-0015] Inserted 595 diodes.
   [INFO FLW-0751] 7 new diodes taken off clock nets and 12 kept, 16 clock nets given their guides back
   [INFO GRT-0012] Found 21 antenna violations.
   [INFO GRT-0015] Inserted 79 diodes.
   [INFO FLW-0705] after: setup 0.060 ns (TNS 0.00 ns, 0 endpoints), hold 0.333 ns at ss and 0.024 ns at ff (0 endpoints), 40 pins over the slew limit, 3 over capacitance
   [INFO FLW-0709] ECO stage took 127 min

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named, the stage's extraction
     - ``eco-25``
     - ``eco-26``
   * - Diodes placed on the global routes, nets left there
     - 11,460, 18
     - 5,457, 36
   * - Antenna nets after detailed routing, after the two rounds
     - 136, 9
     - 177, 9
   * - Setup WNS and endpoints
     - +0.049 ns, 0
     - +0.060 ns, 0
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95, endpoints
     - +0.223 ns, -0.007 ns, 1
     - +0.333 ns, +0.024 ns, 0
   * - Pins over the slew limit and the capacitance limit
     - 95, 2
     - 40, 3
   * - Stage time
     - 124 min
     - 127 min

The lighter repair halves the slew misses and clears the stage's one hold
miss at the fast corner. The first detailed routing took 22 iterations and
74 minutes against 15 and 66 in ``eco-25``, and each antenna round converged
in 9. The worst slew is now 2.90 ns at ``u_buffer_pool/wire4524/A``, whose
driver ``wire4525`` also drives 0.59 pF against 0.35 pF, and the third
capacitance miss is an SRAM output, ``u_burst_ram_0``'s ``dout1[16]``, at its
0.03 pF limit. Of the 9 antenna nets, 5 are clock nets and 4 signal nets.

What failed or went unchecked: the figures are the stage's own extraction's;
run ``signoff-15`` checks this database.
