cts-3: the flow's clock trees and the test-mode hold repair
===========================================================

This run builds the trees of the flow on the placement of run ``place-4``:
attempt B of run ``cts-2`` (the designed trunk and the builder below it at
500 um spacing) with the gate copies of at most ten registers that the third
design review asked for. The clock gates became 823 copies, each SRAM clock
pin got its own ``clkbuf_8``, and the trunk is three ``clkbuf_16`` over
1,033 um down the first column gap. The lane trees took one
``clkdlybuf4s50_1`` each, since a second would have carried them past the
ceiling of 2.8 ns. That step is about 1 ns at the slow corner, so the lanes
stop near 2.35 ns of mean arrival where ``clkbuf_2`` steps reached 2.5 ns in
run ``cts-2``.

.. list-table:: Clock report on the repaired database, placement parasitics
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - ff_n40C_1v95
     - Limit
   * - ``core_clk`` insertion
     - 5.36 ns
     - 2.23 ns
     - 3.5 ns
   * - ``core_clk`` skew
     - 1.79 ns
     - 0.80 ns
     - 0.6 ns
   * - Lane clocks, latest insertion
     - 2.57 ns
     - 0.99 ns
     - 3.0 ns
   * - ``axi_clk`` mean against ``core_clk``'s
     - 0.309 ns
     - 0.033 ns
     - 0.3 ns

``axi_clk`` misses its balance by 9 ps at the slow corner by the report,
though the flow put it 0.025 ns from ``core_clk``'s mean before legalization.
Its 13 ``clkbuf_2`` delay cells stand on one point at the pin while the flow
measures, and legalization then spreads them along a row, which adds wire
between them. The flow does not measure again after legalization.

Repair after the tree, with ``scan_en`` and ``test_mode`` free for slew and
capacitance, buffered 58 nets and resized 95 cells, and then took setup from
-0.82 ns to -0.37 ns (TNS -4.11 ns) and hold to +0.09 ns with 386 buffers on
placement parasitics.

The first version of the test-mode stages repaired shift hold from -1.61 ns to
+0.10 ns with 494 buffers. Global routing then showed where they went: 2.5 ns
of hold buffers on the elastic-buffer words into the aligner's head
registers, whose functional bound is 6.0 ns:

.. code-block:: text

   u_lane_align/g_lane[2].head_register[8]$_DFF_P_/D   5.60    8.14   -2.55 (VIOLATED)
   u_lane_align/g_lane[2].head_register[1]$_DFF_P_/D   5.60    8.08   -2.48 (VIOLATED)
   u_lane_align/g_lane[1].head_register[1]$_DFF_P_/D   5.60    8.06   -2.46 (VIOLATED)

The stages now hold every path between lane and core registers to the same
6.0 ns bound while they repair, so that hold is mended only as far as the
bound leaves room:

.. list-table:: Test-mode hold repair, placement parasitics
   :header-rows: 1

   * - Stage
     - Hold before
     - Hold after
     - Buffers
     - Worst bound after
   * - ``shift_hold``
     - -1.61 ns
     - -0.98 ns
     - 31
     - -0.07 ns
   * - ``capture_hold``
     - -0.98 ns
     - +0.10 ns
     - 541
     - -0.13 ns

Capture repair found room that shift repair did not, on the launch side of
the paths, and ended with no hold miss. The bound then misses by 0.13 ns on
placement parasitics, which the repair after global routing and the ECO stage
see as functional setup.

Not measured here: the trees and the test modes on extracted parasitics,
which run ``signoff-2`` gives.
