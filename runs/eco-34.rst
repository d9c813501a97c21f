eco-34: the clock trees of place-7, and two first patches
=========================================================

On the final database of run ``signoff-20``, read at ss_100C_1v60 with the
sign-off's parasitics, ``core_clk``'s earliest sink is ``u_burst_ram_2``'s
``clk0`` at 3.781 ns and its latest is engine 1's ``segment_base[21]`` at
5.973 ns. Grouping every sink over 5.0 ns by the tile buffer above it shows
where the late end comes from:

.. code-block:: text

   GROUP worst=5.973 n=120 clknet_5_13__leaf_core_clk_trunk_net_2_split_0 <- clkbuf_5_13__f_core_clk_trunk_net_2
   GROUP worst=5.817 n=14 clknet_4_2__leaf_core_clk_trunk_net_2_regs_split_3 <- clkbuf_4_2__f_core_clk_trunk_net_2_regs
   GROUP worst=5.794 n=14 clknet_4_14__leaf_core_clk_trunk_net_2_regs_split_0 <- clkbuf_4_14__f_core_clk_trunk_net_2_regs
   GROUP worst=5.582 n=19 clknet_4_14__leaf_core_clk_trunk_net_2_regs_split_3 <- clkbuf_4_14__f_core_clk_trunk_net_2_regs
   GROUP worst=5.563 n=120 clknet_5_13__leaf_core_clk_trunk_net_2_split_1 <- clkbuf_5_13__f_core_clk_trunk_net_2

Causes
------

The three latest tiles each drive a dummy load of the tree builder 562 um to
819 um away. The builder hangs dummies on a level's net beside that level's
driver to balance it. The clock tree stage then cuts each last-level net into
tiles of at most four loads and takes the dummies with the registers, so the
tile buffer at (1302, 1262) drove ``clkload20`` back at (1084, 775), beside
``clkbuf_5_13__f``. That net carried 0.43 pF of wire and took its buffer
0.96 ns, and the leaves behind it 0.74 ns more:

.. code-block:: text

   NET clknet_5_13__leaf_core_clk_trunk_net_2_split_0_net loads=7
     DRV clknet_5_13__leaf_core_clk_trunk_net_2_split_0/X sky130_fd_sc_hd__clkbuf_16 (1302,1262) slew=0.690 arr=4.753
     LD clkload20/A sky130_fd_sc_hd__inv_2 (1084,775) slew=0.765 arr=4.935
    Wire capacitance: 0.431

Twenty dummies stand more than 50 um from their drivers in this way. The
register pin ``u_buffer_pool/timing_read_data[18]``, the worst of the 9 clock
pins over 150 ps at tt_025C_1v80 (0.378 ns), hangs on the net of
``clkload95``, 562 um long. Three more of the 9 pins, axi_clk's
``clear_request`` and the two stages of ``u_axi_sync``, hang on one tile
whose loads lie 740 um apart with 22 diodes between. The other five lie on
tiles of the register tree whose driver stands far from them.

The levels above the tiles were placed before the tiles existed. Fourteen
tree buffers stand 500 um to 1,320 um from the centre of their loads, for
example ``clkbuf_4_14__f_core_clk_trunk_net_2_regs`` at (1728, 820) with its
tiles between (2108, 1245) and (2962, 1033), which reaches them at 0.85 ns
of slew. ``soft_out``'s llr registers, the latest of ``core_clk``'s port
registers, sit behind that buffer.

Patches tried
-------------

Two working copies of a new stage after the chain patch (later
``flow/scripts/eco_clock.tcl``) ran side by side on the chain patch's
database, 7 threads each, on its extraction.

A
   moved each of the 20 dummies to the net of the tree driver nearest to
   it, the driver that it stands beside, and routed the changed nets again.
B
   did the same, and moved each tree buffer standing over 500 um from the
   centre of its loads to halfway between its own driver and that centre
   (11 buffers).

.. list-table:: The stage's extraction, ss_100C_1v60
   :header-rows: 1

   * - Figure
     - ``signoff-20``
     - A
     - B
   * - core_clk skew and insertion (clock report)
     - 2.192 ns, 5.973 ns
     - 2.123 ns, 5.900 ns
     - 2.371 ns, 6.149 ns
   * - Setup WNS, hold WNS at ff_n40C_1v95
     - +0.046 ns, +0.047 ns
     - not reported
     - -0.207 ns, -0.142 ns
   * - Antenna nets
     - 6
     - 9
     - 10

In A the tiles that lost their dummies got faster (the tile of ``clkload20``
fell below 5.3 ns), but the level nets that took them were routed again, and
the global router took their long spans to other layers.
``clknet_4_14__leaf_core_clk_trunk_net_2_regs`` then reached its tiles at
1.33 ns of slew for 0.85 ns, and ``soft_out``'s registers became the latest
sinks at 5.900 ns. In B, moving ``clkbuf_5_12__f`` lengthened the net that it
shares with ``clkbuf_5_13__f``, whose tiles then arrived 0.5 ns later, and
``clkbuf_5_13__f`` itself did not move, since its dummy held the centre of its
loads beside it.

What failed or went unchecked: A's report after the patch did not run,
because its script was edited while it ran; its figures come from the
project's clock report on its extraction. Neither database was signed off.
