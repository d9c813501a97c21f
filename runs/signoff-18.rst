signoff-18: the layout of place-7 with the ECO stage
====================================================

This run is ``make signoff`` with ``SIGNOFF_RECORD=1``, 14 flow threads and
14 sign-off cores in the checkout of commit ``883a5ef``. The flow step found
every stage done, so the layout is the final database of run ``eco-31``: the
layout of ``place-7``, with the staging flops under their SRAM pins, after the
test-mode hold repair on the routed wires, the ECO stage, fill and GDS. The
verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 240 s
   OPEN  electrical   25 of 28 items passed, 1132 s
   OPEN  slack        53 of 54 items passed, 1134 s
   OPEN  clocks       23 of 30 items passed, 1531 s
   PASS  lvs          10 of 10 items passed, 1680 s
   PASS  drc          3 of 3 items passed, 2855 s
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Setup in func at ss_100C_1v60 misses by 0.198 ns at 20 endpoints, 3.612 ns in
all, as the ECO stage's own extraction gave. Every failing endpoint is the
enable of one of engine 1's clock gate copies. The enable leaves a NAND gate
and reaches its 607 loads through a chain of 41 buffers that slew repair
after the clock tree built, each buffer driving 10 to 20 loads and the next
buffer. The chain takes 7.3 ns at the slow corner. Two paths end there,
one from ``u_estimator``'s ``engine_start[1]`` through a 1.48 ns hold cell
(-0.198 ns) and one from the core reset synchronizer (-0.095 ns). The ECO
stage rebuilds such chains as trees only where they fail at its input, and at
the input of ``eco-31`` this one did not fail. Every hold item passes in func,
shift and capture, +0.047 ns at worst.

.. code-block:: text

   u_estimator/engine_start[1]$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_4)       5.1291
   hold5428/X (sky130_fd_sc_hd__dlygate4sd3_1)                                 6.6087
   g_engine[1].u_correction_engine/_8146_/Y (sky130_fd_sc_hd__nand2_4)         8.0131
   wire4177/X (sky130_fd_sc_hd__buf_12)                                        8.4471
   ... 16 more buffers of the chain, 0.34 ns to 0.46 ns each ...
   load_slew4152/X (sky130_fd_sc_hd__buf_16)                                  15.2812
   g_engine[1].u_correction_engine/u_clock_gate/u_cell_copy_532/GATE          15.3028
   slack (VIOLATED)                                                           -0.1982

Every SRAM read meets by 4.670 ns to 5.053 ns at ss_100C_1v60 on the
sign-off's parasitics, and the staging rule passes on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-16`` (earlier layout)
     - ``signoff-17`` (no ECO stage)
     - ``signoff-18``
   * - Setup WNS, func, ss_100C_1v60
     - +0.113 ns
     - -0.293 ns, 26 endpoints
     - -0.198 ns, 20 endpoints
   * - Hold WNS, worst item
     - +0.018 ns
     - +0.029 ns
     - +0.047 ns
   * - Least SRAM read slack, ss_100C_1v60
     - 0.228 ns
     - 4.682 ns
     - 4.670 ns
   * - Slew misses at ss_100C_1v60 and tt_025C_1v80, worst
     - 52, 5, 1.69 ns
     - 307, 27, 2.18 ns
     - 6, 0, 1.073 ns
   * - Capacitance misses at ss_100C_1v60
     - 1
     - 7
     - 0
   * - Antenna nets
     - 4
     - 286
     - 6
   * - Register clock pins over 150 ps at tt_025C_1v80
     - 5
     - 138
     - 9, worst 0.378 ns
   * - ``core_clk`` and ``test_clk`` port skew, ss_100C_1v60
     - 0.85 ns, 1.90 ns
     - 0.96 ns, 1.70 ns
     - 0.93 ns, 1.74 ns
   * - ``core_clk`` insertion and skew, ss / ff, clock report
     - 5.92 / 2.16 ns, 1.78 / 0.62 ns
     - 5.93 / 2.15 ns, 2.19 / 0.74 ns
     - 5.97 / 2.16 ns, 2.19 / 0.73 ns
   * - Total power, IR drop
     - 208.7 mW, 0.56%
     - 204.8 mW, 0.55%
     - 206.3 mW, 0.55%

LVS, DRC, routing, equivalence, the gate-level simulations, IR drop, the
Gray-bus report (widest spread 0.917 ns, longest bit 5.099 ns at
ss_100C_1v60), the scan enable report and every own check but the clock
report pass.

What failed or went unchecked: the slack, antenna, electrical and clocks
checks are open, and the clock report fails on ``core_clk``'s insertion and
skew. No hand-off was built from this run. The chain patch stage (run
``eco-32``) followed it.
