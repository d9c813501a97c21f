eco-35: dummies removed, far registers moved, diodes at the antenna pins
=========================================================================

Run ``eco-34`` showed that a level net routed again globally can come back
slower. This working copy of the clock tree patch therefore changes the long
nets of the tree as little as it can:

- It removes each of the 20 dummy loads that stand more than 50 um from their
  net's driver, with the diodes beside them, and gives the net its old
  guides, so that the net keeps its wires up to the dummy's branch.
- It moves each register more than 300 um from its tile's buffer to the
  nearest tile buffer of the same ungated tree, where that stands at least
  200 um nearer, and routes the new tile net again.
- After detailed routing it places a diode beside each pin that
  ``check_antennas`` reports, adds a guide on li1, met1 and met2 over the pin
  and its diode, and routes those nets again in their own guides, in up to
  two rounds.

Variant D also moved the four tree buffers that stand over 1,000 um from the
centre of their tiles halfway towards them. Both ran side by side on the
chain patch's database with 7 threads, in 38 minutes.

.. code-block:: text

   [INFO FLW-0783] Dummy load clkload20 removed from clknet_5_13__leaf_core_clk_trunk_net_2_split_0_net, 710 um from its driver, with 1 diodes
   [INFO FLW-0784] 20 dummy loads removed
   [INFO FLW-0785] u_axi_regs/clear_request$_SDFF_PP0_/CLK moved from clknet_1_1__leaf_axi_clk_regs_split_1_net to clknet_1_0__leaf_axi_clk_regs_split_0_net, from 754 um to 93 um of its driver, with 11 diodes removed
   [INFO FLW-0786] 3 registers moved to nearer tiles
   [INFO FLW-0795] 6 antenna nets, 7 diodes placed at their pins
   [INFO FLW-0795] 2 antenna nets, 2 diodes placed at their pins
   [INFO FLW-0796] 0 router violations, antenna nets 6 before and 1 after

.. list-table:: The stage's extraction; tt_025C_1v80 from a typical extraction of the same database
   :header-rows: 1

   * - Figure
     - ``signoff-20``
     - C
     - D
   * - core_clk skew and insertion, ss_100C_1v60 (clock report)
     - 2.192 ns, 5.973 ns
     - 1.917 ns, 5.560 ns
     - 1.917 ns, 5.562 ns
   * - core_clk skew, ff_n40C_1v95
     - 0.733 ns
     - 0.642 ns
     - not read
   * - Register clock pins over 150 ps, tt_025C_1v80
     - 9, worst 0.378 ns
     - 2, worst 0.160 ns
     - not read
   * - Setup WNS, ss_100C_1v60
     - +0.046 ns
     - +0.114 ns
     - -0.401 ns
   * - Hold WNS, ss_100C_1v60 and ff_n40C_1v95
     - +0.348 ns, +0.047 ns
     - -0.319 ns, -0.135 ns
     - -0.152 ns, -0.085 ns
   * - Antenna nets
     - 6
     - 1
     - 1

The dummies' removal takes the tile of ``clkload20`` from 0.431 pF of wire to
0.072 pF and its buffer's output from 0.690 ns of slew to 0.168 ns, and the
latest sink falls from 5.973 ns to 5.560 ns. Each antenna net but the net of
``u_symbol_ram_1``'s ``addr0[2]`` is repaired, the four clock nets among them.
That pin breaks the met4 rule at a ratio of 13,450 against 7,851, and one more
diode lifts its bar by far too little.

Two moves went wrong. In C, ``u_buffer_pool/symbol_write_address_staged[15]``
went to a tile of the gated tree whose clock arrives 1.5 ns earlier. It became
the earliest sink at 3.643 ns, which left the skew at 1.917 ns, and its path
to ``u_symbol_ram_1``'s ``addr0[6]`` missed hold by 0.32 ns. The stage now
moves a register only between tile buffers whose clocks arrive within a set
difference. ``clear_request`` went to a tile 0.20 ns earlier, and its hold
paths keep 0.111 ns at ff_n40C_1v95 in a session of that corner alone. In D,
moving ``clkbuf_4_14__f_core_clk_trunk_net_2_regs`` brought ``soft_out``'s
registers forward, and ``soft_ready``'s input path to ``soft_tag[3]`` missed
setup by 0.40 ns. That path carries two ``dlygate4sd3_1`` hold cells of about
1.27 ns each at ss_100C_1v60 and meets setup by 0.11 ns in C. The moves of
tree buffers were not kept.

What failed or went unchecked: neither database was signed off. The typical
corner's figures come from a session on a typical extraction of C's database
(``rules.openrcx.sky130A.nom.calibre``), which reproduced the sign-off's 9
pins and 0.378 ns on the database of ``signoff-20``. A session that reads the
constraints before the parasitics, as the flow's stages do, chooses its port
reference registers without wires: on C's database such a session at
ss_100C_1v60 alone reads -0.718 ns at ``soft_ready``, where the sign-off's
order (parasitics first) reads +0.119 ns.
