signoff-8: the eighth full pass, on the layout of run eco-11
=============================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 8
sign-off cores in the checkout of commit ``120abf7``, whose ECO stage is that
of commit ``3a602f1`` (the clock nets take back their old diodes with their
old guides). The database of run ``eco-11`` sat in the build folder under the
ECO stage's content key, so the flow step ran only the finish stage and the
GDS (80 s). The sign-off took 1,911 s. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   13 of 28 items passed
   OPEN  slack        51 of 54 items passed
   OPEN  clocks       24 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7
     - signoff-8
   * - LVS, DRC, router violations
     - clean
     - clean
   * - Antenna nets
     - 273
     - 285
   * - func setup at ss_100C_1v60
     - -0.134 ns, 2 endpoints (0.20 ns in all)
     - -0.111 ns, 2 endpoints (0.16 ns in all)
   * - shift and capture hold at tt / ff
     - +0.068 ns / +0.013 ns, pass
     - +0.043 ns / -0.003 ns on 1 endpoint
   * - Slew misses at ss_100C_1v60 / tt_025C_1v80
     - 501 / 279
     - 498 / 277
   * - Capacitance misses at ss_100C_1v60
     - 9
     - 8, worst 624 fF against 586 fF on a buffer pool repeater
   * - Clock pins over 150 ps at tt_025C_1v80
     - 262, worst 0.26 ns
     - 262, worst 0.26 ns
   * - Port skew, func core_clk and test clock at ss_100C_1v60
     - 0.80 ns, 1.87 ns
     - 0.80 ns, 1.90 ns
   * - core_clk insertion and skew at ss / ff, clock report
     - 5.91 / 2.16 ns, 1.76 / 0.61 ns
     - 5.87 / 2.15 ns, 1.70 / 0.59 ns
   * - axi_clk mean against core_clk's at ss / ff
     - 0.064 / 0.069 ns
     - 0.115 / 0.091 ns
   * - Power at tt_025C_1v80, static IR drop
     - 207.3 mW, 0.56% (10.0 mV)
     - 207.3 mW, 0.56% (10.0 mV)
   * - Cell area, wire length
     - 896,580 um2, 5,501,618 um
     - 896,455 um2, 5,502,590 um

Own checks: 8 of 8 passed. The Gray-bus report passed at both corners
(widest spread 0.827 ns, longest bit 4.882 ns at the slow corner) and the
scan enable report too (9.12 ns at ss_100C_1v60, 3.29 ns at
ff_n40C_1v95). The clock report failed at ss_100C_1v60 on core_clk's
insertion and skew, and passed at ff_n40C_1v95, where core_clk's skew is
0.593 ns against 0.6 ns. Every SRAM read path met, the least by 0.69 ns at
``u_burst_ram_5``.

What the run shows
------------------

With every clock net on its old route, setup improved from -0.134 ns to
-0.111 ns and core_clk's skew from 1.76 ns to 1.70 ns at the slow corner, and
the clock report passes at the fast corner again. The two setup misses are
still the rotator endpoints of ``runs/eco-8.rst``, now led by engine 0's.

Worse: one lane-to-core path of the test modes misses hold by 0.003 ns at
ff_n40C_1v95 in shift and in capture:

.. code-block:: text

   Startpoint: u_lane_rx_0/g_word[6].word_register[8]$_DFF_P_ (test_clk)
   Endpoint: u_lane_align/g_lane[0].head_register[8]$_DFF_P_ (test_clk)
        0.9751 ^ u_lane_rx_0/g_word[6].word_register[8]$_DFF_P_/CLK
        1.7680   data arrival time
        1.7607 ^ u_lane_align/g_lane[0].head_register[8]$_DFF_P_/CLK
        1.7711   data required time
       -0.0032   slack (VIOLATED)

On the database ahead of the ECO stage, with that stage's own extraction,
the same path met hold by 0.333 ns through a hold buffer,
``u_lane_align/hold6810`` (``dlygate4sd3_1``, 0.35 ns), which the test-mode
repair had placed. The ECO stage's database no longer holds that cell. The
stage times func only, where this crossing has its bound and no hold check,
and its only buffer removals are the chain rebuild's, which takes plain
buffers, and setup repair's (2 buffers in run ``eco-11``), so setup repair
most likely removed it.

A stage after the ECO stage that repaired this path and routed only the
nets it changed was tried on this database: its hold repair added one
buffer, but the detailed router stopped with ``DRT-1010`` (non-orthogonal
wires) on reading the routed wires of other nets, so a repair after the ECO
stage needs a full detailed route. The antenna count rose by 12 and the
``axi_clk`` tree moved 0.05 ns further from core_clk's mean, still within
0.3 ns.

The README, the pending rows, the routed picture, ``runs/signoff.csv`` and
the worst-path excerpt ``runs/excerpts/signoff-8-worst-paths.txt`` come from
this run.

What failed or went unchecked: the four open checks and the clock report at
the slow corner. The hand-off views and the integration notes were not
rebuilt from this run and stay those of run ``signoff-7``.
