eco-37: a wider arrival window, and strong leaf buffers
=======================================================

Two working copies of the clock tree patch ran side by side on the chain
patch's database, 7 threads each, in 41 minutes each. Both move registers
between tile buffers whose clocks arrive within 0.25 ns of each other, which
admits ``clear_request`` (0.20 ns, whose hold paths kept 0.111 ns at
ff_n40C_1v95 in run ``eco-35``) and keeps out the gated tree's tiles, 1.0 ns
to 1.5 ns away. Variant F also gives a ``clkbuf_16`` to each tree buffer whose
output slew at ss_100C_1v60 is over 0.35 ns. Those are eleven ``clkbuf_8``
leaves that drive up to 20 clock gate copies each, three of them on engine
1's latest tile.

.. code-block:: text

   [INFO FLW-0785] u_buffer_pool/symbol_write_address_staged\[15\]$_DFF_P_/CLK moved from clknet_4_14__leaf_core_clk_trunk_net_2_regs_split_3_net to clknet_4_14__leaf_core_clk_trunk_net_2_regs_split_1_net, from 432 um ...
   [INFO FLW-0787] clkbuf_leaf_85_core_clk_trunk_net_2 resized from sky130_fd_sc_hd__clkbuf_8, its output at 0.454 ns of slew
   [INFO FLW-0788] 12 tree buffers resized
   [INFO FLW-0781] after: setup 0.182 ns (TNS 0.00 ns, 0 endpoints) at ss_100C_1v60, hold 0.262 ns at ss_100C_1v60 and 0.045 ns at ff_n40C_1v95 (0 endpoints)
   [INFO FLW-0782] after: core_clk skew 1.708 ns and insertion 5.487 ns at ss_100C_1v60, earliest u_buffer_pool/u_burst_ram_2/u_macro/clk0 at 3.779 ns, latest u_soft_out/soft_llr[11]$_SDFFE_PP0P_/CLK at 5.487 ns

.. list-table:: The stage's extraction; tt_025C_1v80 from a typical extraction
   :header-rows: 1

   * - Figure
     - ``signoff-16``, listed
     - ``signoff-20``
     - E
     - F
   * - core_clk skew, ss_100C_1v60 / ff_n40C_1v95
     - 1.78 / 0.62 ns
     - 2.19 / 0.73 ns
     - 1.777 ns / not read
     - 1.708 / 0.596 ns
   * - core_clk insertion, ss_100C_1v60
     - 5.92 ns
     - 5.97 ns
     - 5.560 ns
     - 5.487 ns
   * - Register clock pins over 150 ps, tt_025C_1v80
     - 5, worst 0.22 ns
     - 9, worst 0.378 ns
     - not read
     - 2, worst 0.160 ns
   * - Latest port register, soft_llr[11], ss_100C_1v60
     - not recorded
     - 5.584 ns
     - not read
     - 5.487 ns
   * - Setup WNS / hold WNS at ff_n40C_1v95
     - +0.113 / +0.018 ns
     - +0.046 / +0.047 ns
     - +0.113 / +0.032 ns
     - +0.182 / +0.045 ns
   * - Antenna nets, of them clock nets
     - 4, 3
     - 6, 4
     - 1, 0
     - 1, 0

The strong leaves take engine 1's latest tile from 5.560 ns to 5.386 ns, and
``soft_out``'s llr registers are now the latest sinks at both corners. F also
resized ``u_cell_copy_234_skew25717``, a ``clkbuf_2`` that the ECO stage
placed to delay a clock gate copy for setup. The stage now resizes only the
tree builder's buffers (``clkbuf_*``), and the flow's run (``eco-38``) is that
form.

What failed or went unchecked: neither database was signed off. The port skew
of the sign-off was not computed here; the latest port register moved 0.097 ns
earlier, and the remaining gap is given in run ``signoff-21``.
