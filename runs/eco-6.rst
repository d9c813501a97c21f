eco-6: core_clk's port registers moved to new leaves (not taken)
=================================================================

Run ``signoff-5`` failed ``core_clk``'s port skew in func: 0.74 ns against
0.5 ns, with 21 of 43 port registers over. ``soft_out``'s output registers
hang on neighbouring leaves whose arrivals differ by 1.1 ns at
ss_100C_1v60 (leaves 175 and 176 near 4.45 ns, leaves 157 and 158 near
5.57 ns, with the 5% late derate).

This run added one step to the ECO stage of run ``eco-5`` and ran the stage
on the routed database of run ``route-7`` in a build folder of its own, with
7 threads. The step finds the ``core_clk`` registers that an input port
reaches or that reach an output port, and takes their median clock arrival.
Each group of port registers on one ungated ``clkbuf`` leaf that lies more
than 0.3 ns from the median gets a ``clkbuf_16`` of its own, fed from the
input net of the nearby ungated leaf (within 400 um) whose registers arrive
nearest the median. A leaf left without loads is removed. Registers behind
clock gates are not moved.

.. code-block:: text

   [INFO FLW-0721] 44 core_clk port registers from 4.229 ns to 5.574 ns, median 4.729 ns at ss_100C_1v60, 196 ungated leaves
   [INFO FLW-0723] clkbuf_leaf_157_core_clk_trunk_net_2_regs: 15 port registers moved to u_soft_out/port_leaf6880 beside clkbuf_leaf_174_core_clk_trunk_net_2_regs, whose registers arrive 0.233 ns from the median
   [INFO FLW-0726] clkbuf_leaf_157_core_clk_trunk_net_2_regs: left without loads and removed
   [INFO FLW-0724] 35 port registers moved

The first start of the run stopped in detailed routing (DRT-0222, the output
of ``clkbuf_leaf_157`` without a guide), since the leaf had lost all its
loads. The removal of empty leaves was added and the run started again.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-5`` after
     - ``eco-6`` after
   * - Setup WNS
     - -0.171 ns
     - -1.390 ns
   * - Setup TNS and endpoints
     - -0.43 ns, 3
     - -14.88 ns, 35
   * - Hold WNS at ff_n40C_1v95
     - +0.053 ns
     - +0.066 ns
   * - Pins over the slew limit
     - 599
     - 677
   * - Pins over the capacitance limit
     - 4
     - 6
   * - Antenna nets
     - 265
     - 269
   * - Detailed routing
     - 14 iterations, 56 min (8 threads)
     - 17 iterations, 63 min (7 threads)

Every new setup miss runs from the ``soft_ready`` input to the ``soft_out``
registers that moved, worst ``soft_llr[13]`` at -1.39 ns. The moved
registers now capture up to 1.1 ns earlier, and ``soft_ready``'s input delay
of 7.8 ns counts from the mean arrival, so the budget that the port had
against the late leaves is gone. Setup repair in the stage found 5 endpoints
under its margin before routing and could not mend them.

The run is not taken, no sign-off ran on it, and the step is not in the
flow. A port register can take an earlier clock only where the paths into
it have the slack, and ``soft_ready``'s registers would first need a faster
path from the pin, whose budget is the specification's.
