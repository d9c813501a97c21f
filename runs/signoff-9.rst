signoff-9: the ninth full pass, on the layout of run eco-13
===========================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 8
sign-off cores in the checkout of commit ``ce0e8c4``. The database of run
``eco-13`` sat in the build folder under the ECO stage's content key, so the
flow step ran only the finish stage and the GDS. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   10 of 28 items passed
   OPEN  slack        53 of 54 items passed
   OPEN  clocks       24 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8
     - signoff-9
   * - LVS, DRC, router violations
     - clean
     - clean
   * - Antenna nets
     - 285
     - 308
   * - func setup at ss_100C_1v60
     - -0.111 ns, 2 endpoints (0.16 ns in all)
     - -0.085 ns, 3 endpoints (0.16 ns in all)
   * - shift and capture hold at tt / ff
     - +0.043 ns / -0.003 ns on 1 endpoint
     - +0.157 ns / +0.093 ns, pass
   * - Slew misses at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 498 / 277 / 64, worst 2.58 ns
     - 320 / 108 / 33, worst 2.78 ns at ``_5269_/A`` of engine 1
   * - Capacitance misses at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 8 / 1 / 0
     - 13 / 4 / 1, worst 641 fF against 586 fF on a buffer pool wire buffer
   * - Clock pins over 150 ps at tt_025C_1v80
     - 262, worst 0.26 ns
     - 269, worst 0.25 ns
   * - Port skew, func core_clk and test clock at ss_100C_1v60
     - 0.80 ns, 1.90 ns
     - 0.82 ns, 1.89 ns
   * - core_clk insertion and skew at ss / ff, clock report
     - 5.87 / 2.15 ns, 1.70 / 0.59 ns
     - 5.86 / 2.14 ns, 1.74 / 0.60 ns
   * - axi_clk mean against core_clk's at ss / ff
     - 0.115 / 0.091 ns
     - 0.095 / 0.079 ns
   * - Least SRAM read slack
     - 0.69 ns, ``u_burst_ram_5``
     - 0.10 ns, ``u_burst_ram_5``
   * - Power at tt_025C_1v80, static IR drop
     - 207.3 mW, 0.56% (10.0 mV)
     - 207.5 mW, 0.56% (10.0 mV)
   * - Cell area, wire length
     - 896,455 um2, 5,502,590 um
     - 896,891 um2, 5,527,340 um

Own checks: 8 of 8 passed. The Gray-bus report passed at both corners
(widest spread 0.829 ns, longest bit 4.890 ns) and the scan enable report
too (9.18 ns at ss_100C_1v60, 3.30 ns at ff_n40C_1v95). The clock report
failed at ss_100C_1v60 on core_clk's insertion and skew and passed at
ff_n40C_1v95 (skew 0.598 ns against 0.6 ns).

What the run shows
------------------

Hold passes in all three modes at every corner again, now with 0.09 ns at
the fast corner, since the ECO stage keeps the hold cells. The slack check
fails on func setup alone, three rotator endpoints at up to -0.085 ns. The
route repeaters took the slew misses at the slow corner from 498 to 320, and
at the fast corner from 64 to 33.

Worse: 23 more antenna nets, 5 more capacitance misses at the slow corner and
one at the fast corner, on SRAM data pins, the worst slew 0.2 ns higher,
and 7 more clock pins over 150 ps. The read path of ``u_burst_ram_5`` keeps 0.10 ns where it kept
0.69 ns. Its ``dout1[30]`` runs through 17 wire buffers to a staging
register far from the macro, and two route repeaters now sit on that chain
where the route detoured (0.72 ns and 0.64 ns):

.. code-block:: text

   0.514   10.891 ^ u_buffer_pool/u_burst_ram_5/u_macro/dout1[30]
   0.612   13.547 ^ u_buffer_pool/wire4164/X (sky130_fd_sc_hd__buf_6)
   0.718   14.265 ^ u_buffer_pool/route_repeater6984/X (sky130_fd_sc_hd__buf_8)
   0.643   14.908 ^ u_buffer_pool/route_repeater6983/X (sky130_fd_sc_hd__buf_8)
   0.004   16.025 ^ u_buffer_pool/g_burst[5].staged_word[30]$_DFF_P_/D
            0.101   slack (MET)

The README, the pending rows, the routed picture, ``runs/signoff.csv`` and
the worst-path excerpt ``runs/excerpts/signoff-9-worst-paths.txt`` come from
this run.

What failed or went unchecked: the four open checks and the clock report at
the slow corner. The hand-off views were built from this run's final
database and read back in 459 s (``make views``, 2 threads), and the
integration notes give this run's figures.
