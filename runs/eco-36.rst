eco-36: the clock tree patch as a flow stage
============================================

The clock tree patch became a flow stage after the chain patch
(``flow/scripts/eco_clock.tcl``, settings in
``flow/settings_clock_patch.mk``, ``make eco_clock``). This first form
removes the far dummy loads, moves far registers only between tile buffers
whose clocks arrive within 0.1 ns of each other (after run ``eco-35``), and
repairs antennas at their pins. ``make gds`` ran it with 14 threads in 22
minutes.

.. code-block:: text

   [INFO FLW-0784] 20 dummy loads removed
   [INFO FLW-0786] 1 registers moved to nearer tiles
   [INFO FLW-0796] 0 router violations, antenna nets 6 before and 1 after
   [INFO FLW-0781] after: setup 0.113 ns (TNS 0.00 ns, 0 endpoints) at ss_100C_1v60, hold 0.262 ns at ss_100C_1v60 and 0.032 ns at ff_n40C_1v95 (0 endpoints)
   [INFO FLW-0782] after: core_clk skew 1.802 ns and insertion 5.584 ns at ss_100C_1v60, earliest u_buffer_pool/u_burst_ram_2/u_macro/clk0 at 3.782 ns, latest u_soft_out/soft_llr[11]$_SDFFE_PP0P_/CLK at 5.584 ns

Only ``symbol_write_data_staged[61]`` moved. ``clear_request`` stayed, since
the nearest tile of its tree arrives 0.20 ns earlier, and its tile kept the
three axi_clk pins at 0.234 ns of slew at tt_025C_1v80. ``soft_out``'s llr
registers became the latest sinks at 5.584 ns, as in ``signoff-20``, because
``symbol_write_address_staged[15]`` stayed on their tile 432 um from its
buffer.

.. list-table:: The stage's extraction; tt_025C_1v80 from a typical extraction
   :header-rows: 1

   * - Figure
     - ``signoff-16``, listed
     - ``signoff-20``
     - This run
   * - core_clk skew, ss_100C_1v60 / ff_n40C_1v95
     - 1.78 / 0.62 ns
     - 2.19 / 0.73 ns
     - 1.80 / 0.63 ns
   * - core_clk insertion, ss_100C_1v60
     - 5.92 ns
     - 5.97 ns
     - 5.58 ns
   * - Register clock pins over 150 ps, tt_025C_1v80
     - 5, worst 0.22 ns
     - 9, worst 0.378 ns
     - 7, worst 0.234 ns
   * - Antenna nets, of them clock nets
     - 4, 3
     - 6, 4
     - 1, 0
   * - Hold WNS, ff_n40C_1v95
     - +0.018 ns
     - +0.047 ns
     - +0.032 ns

What failed or went unchecked: the skew at both corners and the clock pins
miss the listed figures, so the run was not signed off. Port skew was not
read on this database, and its latest port registers are those of
``signoff-20`` at the same arrival.
