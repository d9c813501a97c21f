eco-10: the ECO stage of eco-8 with delayed capture clocks (not taken)
======================================================================

Run ``signoff-7`` failed its slack check on two rotator endpoints only. The
worst, from ``state[3]`` to ``product_is_low[15]`` in engine 1, has its
launch and capture registers on the two halves of ``core_clk``'s tree, so
the late and early derates on about 3.3 ns of unshared tree put the capture
clock 0.44 ns ahead of the launch clock. This trial added a step to the ECO
stage of commit ``347928a``, ahead of its repair: for each failing setup
endpoint behind a clock gate copy, a ``clkbuf_2`` goes ahead of the copy's
clock pin, where the paths that the copy's registers launch keep 0.6 ns of
setup slack. It ran on the same input as run ``eco-8``, in a build folder of
its own with 7 threads. No sign-off ran on it.

.. code-block:: text

   [INFO FLW-0724] g_engine[1].u_correction_engine/u_clock_gate/u_cell_copy_196: clock of g_engine[1].u_correction_engine/u_complex_rotator/product_ic_low[14]$_DFF_P_/D delayed by a sky130_fd_sc_hd__clkbuf_2, with 4.571433 ns on the paths that its registers launch
   [INFO FLW-0724] g_engine[0].u_correction_engine/u_clock_gate/u_cell_copy_218: clock of g_engine[0].u_correction_engine/u_complex_rotator/product_qc_low[14]$_DFF_P_/D delayed by a sky130_fd_sc_hd__clkbuf_2, with 3.238340 ns on the paths that its registers launch
   [INFO FLW-0724] g_engine[1].u_correction_engine/u_clock_gate/u_cell_copy_197: clock of g_engine[1].u_correction_engine/u_complex_rotator/product_ic_low[15]$_DFF_P_/D delayed by a sky130_fd_sc_hd__clkbuf_2, with 3.834106 ns on the paths that its registers launch
   [INFO FLW-0725] 3 clock gate copies delayed

Setup repair then met every endpoint with its margin, where in ``eco-8`` it
stopped with ``RSZ-0062``. After the reroute the layout was much worse:

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-8`` after
     - ``eco-10`` after
   * - Setup WNS, TNS and endpoints
     - -0.134 ns, -0.20 ns, 2
     - -0.617 ns, -4.13 ns, 17
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95, endpoints
     - +0.388 ns, +0.098 ns, 0
     - -0.189 ns, -0.161 ns, 23
   * - Pins over the slew and capacitance limits
     - 501, 9
     - 583, 9
   * - Antenna nets after detailed routing
     - 273
     - 259

The cause is not the new step but a clock net that the reroute moved. The
antenna repair on the new global routes gave
``clknet_3_6_0_core_clk_trunk_net_2_regs`` a diode, so the net lost its old
guides, and its new route loads ``clkbuf_3_6_0`` with 0.57 pF (0.13 pF in
``eco-8``):

.. code-block:: text

   eco-10:  Fanout   Cap  Slew  Delay   Time
               3    0.57  0.81   0.74   3.59 ^ clkbuf_3_6_0_core_clk_trunk_net_2_regs/X
               4    0.21  0.33   1.31   4.90 ^ clkbuf_4_12__f_core_clk_trunk_net_2_regs/X
   eco-8:      2    0.13  0.23   0.46   3.30 ^ clkbuf_3_6_0_core_clk_trunk_net_2_regs/X
               5    0.19  0.29   0.57   3.87 ^ clkbuf_4_12__f_core_clk_trunk_net_2_regs/X

Every register below that branch of the tree is clocked 0.9 ns late. In
``eco-8`` no diode landed on an upper tree net, which was fortune, not
design. The ECO stage therefore still lets the antenna repair move clock
nets, and the next change is to give the clock nets back their old diodes
with their old guides, in place of those that the repair places for their
discarded global routes.

What failed or went unchecked: the trial shows nothing about the delayed
capture clocks themselves, since the late branch dominates every figure. Its
setup and hold figures also differ from ``eco-8``'s partly because of the
other thread count.
