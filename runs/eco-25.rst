eco-25: two antenna rounds, with diodes kept on clock nets within their guides
================================================================================

This run is the ECO stage of run ``eco-24`` with two changes (commit
``911d8ad`` on the branch ``trial/eco-25``), on the same input, with 8 threads, in a build folder of its own:

- The antenna round after detailed routing keeps a new diode on a clock net
  where the diode's centre lies in one of that net's old guides on li1, that
  is in a routing cell of one of its pins, since the net's detailed route
  follows its old guides. Other new diodes on clock nets are taken off as
  before. In ``eco-24``, 11 of the 17 antenna nets left were clock nets.
- A second round runs after the first.

.. code-block:: text

   [INFO GRT-0012] Found 136 antenna violations.
   [INFO GRT-0015] Inserted 470 diodes.
   [INFO FLW-0751] 8 new diodes taken off clock nets and 10 kept, 15 clock nets given their guides back
   [INFO FLW-0702] Antenna round 1 took 1367 s, peak memory 12.6 GB
   [INFO GRT-0012] Found 18 antenna violations.
   [INFO GRT-0015] Inserted 66 diodes.
   [INFO FLW-0751] 6 new diodes taken off clock nets and 0 kept, 6 clock nets given their guides back
   [INFO FLW-0702] Antenna round 2 took 783 s, peak memory 12.6 GB
   [INFO FLW-0705] after: setup 0.049 ns (TNS 0.00 ns, 0 endpoints), hold 0.223 ns at ss and -0.007 ns at ff (1 endpoints), 95 pins over the slew limit, 2 over capacitance
   [INFO FLW-0709] ECO stage took 124 min

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named, the stage's extraction
     - ``eco-24``
     - ``eco-25``
   * - Antenna nets after the stage, of them clock nets
     - 17, 11
     - 9, 5
   * - Setup WNS and endpoints
     - +0.047 ns, 0
     - +0.049 ns, 0
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95, endpoints
     - +0.221 ns, -0.008 ns, 1
     - +0.223 ns, -0.007 ns, 1
   * - Pins over the slew limit and the capacitance limit
     - 95, 2
     - 95, 2

Each round's detailed routing converged to no violations, in 12 and 8
iterations. The first round kept 10 of the 18 diodes that it gave clock
nets, and the clock tree stayed as it was: hold at ss_100C_1v60 moves by
0.002 ns. The second round kept none of its 6. Of the 9 nets left, 5 are
clock nets, among them ``clknet_4_13_0_core_clk_trunk_net_2``, and 4 are
nets of the buffer pool. The slew misses are those of ``eco-24``, since the
rounds work on the routes that the antenna repair on the global routes left.

What failed or went unchecked: the figures are the stage's own extraction's;
no sign-off ran on this layout.
