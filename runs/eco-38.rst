eco-38: the clock tree patch of the flow
========================================

``make gds`` ran the clock tree patch of commit ``c70ab66`` on the chain
patch's database with 14 threads, in 23 minutes, and then the finish stage
and the GDS. The stage is the form of variant F of run ``eco-37``, except that
it resizes only the tree builder's buffers, so the ECO stage's
``u_cell_copy_234_skew25717`` keeps its ``clkbuf_2``.

.. code-block:: text

   [INFO FLW-0784] 20 dummy loads removed
   [INFO FLW-0786] 3 registers moved to nearer tiles
   [INFO FLW-0788] 11 tree buffers resized
   [INFO FLW-0791] 22 nets routed again globally, 22 keep their guides
   [INFO FLW-0795] 6 antenna nets, 7 diodes placed at their pins
   [INFO FLW-0795] 1 antenna nets, 1 diodes placed at their pins
   [INFO FLW-0796] 0 router violations, antenna nets 6 before and 1 after
   [INFO FLW-0781] after: setup 0.182 ns (TNS 0.00 ns, 0 endpoints) at ss_100C_1v60, hold 0.262 ns at ss_100C_1v60 and 0.045 ns at ff_n40C_1v95 (0 endpoints)
   [INFO FLW-0782] after: core_clk skew 1.708 ns and insertion 5.487 ns at ss_100C_1v60, earliest u_buffer_pool/u_burst_ram_2/u_macro/clk0 at 3.779 ns, latest u_soft_out/soft_llr[11]$_SDFFE_PP0P_/CLK at 5.487 ns; 7 register clock pins over 0.23 ns of slew, worst 0.259 ns

The figures on the stage's extraction equal those of variant F. The one
antenna net left is that of ``u_symbol_ram_1``'s ``addr0[2]``, which breaks
the met4 rule at a ratio of about 13,450 against 7,851 with the diodes that
it has; one more diode per round lifts the bar by far too little. The sign-off
of this database is run ``signoff-21``.

What failed or went unchecked: the slew counts of the stage's report are at
ss_100C_1v60 against 0.23 ns, a stand-in for the clock check's 150 ps at
tt_025C_1v80, which the sign-off measures.
