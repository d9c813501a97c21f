cts-2: three trees against the core_clk insertion limit
=======================================================

The specification holds ``core_clk`` to 3.5 ns of insertion and 0.6 ns of
skew at ss_100C_1v60. The stock tree of run ``cts-1`` reached 6.60 ns, about
17 stages of ``clkbuf_16`` with repeaters every 150 um. Three trees were
built on placed databases of the frozen RTL and measured by
``scripts/clock_report.tcl`` on the database saved before repair, with
placement parasitics and the 5% late derate, one corner a session. Each
attempt also gave each SRAM clock pin a ``clkbuf_8`` of its own at the pin and
delayed the lane trees towards ``core_clk`` below a ceiling of 2.8 ns.

Attempt A kept the stock builder and spaced its repeaters 500 um apart, on the
placement without unit regions. Attempt B laid a designed trunk from the north
pin, three ``clkbuf_16`` at 600 um spacing down the first column gap to the
height of the sinks' centroid, and let the builder build below the trunk's
last net with 500 um spacing (run ``place-4``). Attempt C added gate copies of
at most ten registers, the builder's wires estimated on met4 and 300 um
spacing.

.. list-table:: ``core_clk`` at ss_100C_1v60 and ff_n40C_1v95 before repair
   :header-rows: 1

   * - Tree
     - Insertion, ss
     - Skew, ss
     - Insertion, ff
     - Skew, ff
   * - cts-1, stock, 150 um spacing
     - 6.60 ns
     - 1.41 ns
     - 2.63 ns
     - 0.57 ns
   * - A, stock, 500 um spacing
     - 5.63 ns
     - 1.62 ns
     - 2.31 ns
     - 0.72 ns
   * - B, designed trunk, builder below
     - 5.37 ns
     - 1.79 ns
     - 2.24 ns
     - 0.80 ns
   * - C, as B with copies of ten, met4 estimate, 300 um
     - 5.86 ns
     - 1.82 ns
     - 2.44 ns
     - 0.82 ns

The best, B, still misses the limit by 1.9 ns. Its latest register,
``u_counters/clear_seen``, stands in the south-west corner, about 2.2 mm from
the trunk's end, and its clock passes eleven stages:

.. code-block:: text

     1    0.115    0.197    0.346    0.391 ^ core_clk_trunk_0/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.124    0.209    0.424    0.815 ^ core_clk_trunk_1/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.063    0.125    0.365    1.180 ^ core_clk_trunk_2/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.009    0.053    0.243    1.423 ^ clkbuf_regs_5_/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.227    0.353    0.462    1.886 ^ clkbuf_0_core_clk_trunk_net_2_regs/X
     2    0.087    0.159    0.455    2.341 ^ clkbuf_1_0_0_core_clk_trunk_net_2_regs/X
     2    0.123    0.208    0.361    2.702 ^ clkbuf_2_0_0_core_clk_trunk_net_2_regs/X
     3    0.400    0.609    0.638    3.340 ^ clkbuf_3_1_0_core_clk_trunk_net_2_regs/X
    13    0.570    0.834    0.787    4.127 ^ clkbuf_4_2__f_core_clk_trunk_net_2_regs/X
     3    0.018    0.100    0.955    5.082 ^ clkbuf_leaf_219_core_clk_trunk_net_2_regs/X (sky130_fd_sc_hd__clkbuf_8)
     (fanout, load pF, slew ns, delay ns, arrival ns at ss_100C_1v60)

The trunk does what it was designed for, 0.35 ns to 0.42 ns a stage at about
0.12 pF. The builder's lower levels do not: with 500 um between buffers it
loads its third and fourth levels with 0.40 pF and 0.57 pF, 0.64 ns and
0.79 ns a stage, and the leaf then sees a slew of 0.83 ns. With shorter
spacing (cts-1, C) the stages are lighter but there are more of them. Eleven
stages at the 0.3 ns that a lightly loaded ``clkbuf_16`` takes at the slow
corner already give 3.3 ns, so the limit would need every stage of every path
at that load and no more stages than the trunk and a balanced tree of seven
levels over the whole core. No tree built here came within 1.8 ns of it, and
the fast corner meets it with every tree (2.24 ns to 2.63 ns). The insertion
limit stays on the pending list with B's 5.37 ns and this cause.

The flow keeps B's trunk and spacing and takes C's gate copies of at most ten
registers (run ``cts-3``), because a copy of 24 registers drives them with a
slew over the clock slew limit at tt_025C_1v80, as the third design review
found.

The lane trees met their own limits in every attempt, at most 2.92 ns of
insertion and 0.29 ns of skew at ss_100C_1v60, each after about seven delay
steps, and ``axi_clk`` stayed within 0.25 ns of ``core_clk``'s mean.

Not measured: the trees on extracted parasitics, which the sign-off run gives.
