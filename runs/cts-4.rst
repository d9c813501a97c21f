cts-4: clock gate copies of five, split last-level nets, finer lane steps
========================================================================

Run ``signoff-2`` showed two causes behind its clock misses, both in the
trees that the flow builds. The tree builder ends its H-tree at 15 sinks a
region and wires each last-level ``clkbuf_16`` straight to up to 21 cluster
buffers, gates and registers over some 800 by 700 um. One such net carried
0.58 pF at ss_100C_1v60, gave its cluster buffer 1.77 ns of delay and its
directly hung registers 2.3 ns of slew:

.. code-block:: text

      14    0.579    0.611    0.617    4.193 ^ clkbuf_4_14__f_core_clk_trunk_net_2_regs/X (sky130_fd_sc_hd__clkbuf_16)
      15    0.050    0.183    1.772    5.965 ^ clkbuf_leaf_161_core_clk_trunk_net_2_regs/X (sky130_fd_sc_hd__clkbuf_8)

Of the 2,463 register clock pins over 150 ps at tt_025C_1v80, 2,388 sat
behind clock gate copies of ten registers, most of them by under 0.1 ns, and
75 on those last-level nets.

The flow now cuts every last-level net of every clock into tiles of at most
four loads, each driven by a ``clkbuf_16`` at its centre (76 nets, 217
buffers), and splits the clock gates into copies of at most five registers
(1,733 copies, 552 for each engine gate). The lane trees take a
``clkdlybuf4s50_1`` step and then ``clkbuf_2`` steps up to a ceiling of
2.95 ns, where they stopped at one coarse step near 2.5 ns before.

Three trees were built on the placement of run ``place-4`` to separate the
two changes, each up to the balance of the smaller clocks, with 4 threads:

.. list-table:: Trees on placement parasitics, ss_100C_1v60
   :header-rows: 1

   * - Tree
     - Register clock pins over 0.15 / 0.2 / 0.3 ns
     - Worst clock pin slew
     - ``core_clk`` insertion, skew, mean
   * - copies of ten, split nets
     - 8,838 / 4,896 / 884
     - 0.42 ns
     - 5.40, 1.43, 4.87 ns
   * - copies of five, split nets
     - 2,457 / 425 / 22
     - 0.31 ns
     - 5.40, 1.43, 4.86 ns
   * - copies of five, gate clusters of 16, split nets
     - 2,490 / 430 / 22
     - 0.31 ns
     - 5.40, 1.43, 4.95 ns

The second is the flow's tree. Of its 425 pins over 0.2 ns, 410 sit behind
gate copies of four or five registers, whose copies lie within 126 um of
their registers for nine in ten of them. The slew limit is judged at
tt_025C_1v80, where these slews are lower, so the final figure comes from the
sign-off.

.. list-table:: Clock report on the repaired clock-tree database, placement parasitics
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - ff_n40C_1v95
     - Limit
     - ``cts-3`` at ss
   * - ``core_clk`` insertion
     - 5.38 ns
     - 2.16 ns
     - 3.5 ns
     - 5.36 ns
   * - ``core_clk`` skew
     - 1.44 ns
     - 0.57 ns
     - 0.6 ns
     - 1.79 ns
   * - Lane clocks, latest insertion
     - 2.92 ns
     - 1.12 ns
     - 3.0 ns
     - 2.57 ns
   * - ``axi_clk`` mean against ``core_clk``'s
     - 0.232 ns
     - 0.008 ns
     - 0.3 ns
     - 0.309 ns

The split adds a stage to every branch, so ``core_clk``'s mean rose from
4.64 ns to 4.84 ns while its skew fell by 0.35 ns. The insertion itself did
not move, and the three attempts of run ``cts-2`` stand for it. The worst
``core_clk`` path of run ``signoff-2`` spent ten stages of 0.4 ns to 0.7 ns
each below the pin, the H-tree's own levels each driving 0.2 pF to 0.4 pF of
branch wire.

Repair after the tree buffered 91 nets and resized 129 cells for slew and
capacitance, and took setup from -1.30 ns to +0.02 ns and hold from -0.38 ns
to +0.06 ns with 407 hold buffers, on placement parasitics.

Test-mode hold
--------------

The first try of the test-mode stages on this tree asked for 0.6 ns more hold
at the 92 core registers that lane registers reach, since in run
``signoff-2`` those crossings lost 0.66 ns of hold from placement parasitics
to extraction. Shift repair then buffered each elastic-buffer word's own
branch into the head registers' muxes, three ``dlygate4sd3_1`` on one path,
until the functional bound of 6.0 ns stopped it, and capture repair added
nothing:

.. code-block:: text

   u_lane_align/hold4849/X (sky130_fd_sc_hd__dlygate4sd3_1)     1.21    1.87
   u_lane_align/hold4850/X (sky130_fd_sc_hd__dlygate4sd3_1)     1.11    3.09
   u_lane_align/hold4851/X (sky130_fd_sc_hd__dlygate4sd3_1)     1.28    4.68
   u_lane_align/g_lane[2].head_register[1]$_DFF_P_/D                    5.58
   max_delay 6.0, library setup time -0.48                 slack    -0.06

The stages now put two ``dlygate4sd3_1`` at the data pin of each of the 72
head registers before repair (144 cells), which serve all eight words of the
mux at once, and ask for 0.4 ns more hold at the crossings. The
synchronizers' first stages get no such cells, since the Gray buses' longest
bit must stay within 6.0 ns.

.. list-table:: Test-mode hold stages, placement parasitics, ss and ff
   :header-rows: 1

   * - Stage
     - Hold before, without the extra margin
     - Hold after, with the extra margin
     - Crossing bound after
   * - ``shift_hold``, per-word repair (first try, 0.6 ns more)
     - -1.25 ns
     - -1.41 ns
     - -0.06 ns
   * - ``capture_hold``, per-word repair (first try)
     - -0.81 ns
     - -1.22 ns, no buffer added
     - -0.06 ns
   * - ``shift_hold``, delay cells at the head registers
     - -1.25 ns
     - -0.36 ns
     - -0.09 ns
   * - ``capture_hold``, delay cells at the head registers
     - +0.04 ns
     - -0.34 ns, no buffer added
     - -0.09 ns

With the delay cells the crossings meet test-mode hold by their own margin
on placement parasitics, and the extra 0.4 ns is left to the bound, which
stops repair there. The bound's -0.09 ns is a functional setup miss on the
same paths, left to the repair after global routing and the ECO stage.
