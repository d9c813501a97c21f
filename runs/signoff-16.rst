signoff-16: the sixteenth full pass, on the layout of run eco-28
=================================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 8
sign-off cores in the checkout of commit ``7f5f147``, with the database of
run ``eco-28`` in the build folder under its content key, so the flow step
ran only the finish stage and the GDS. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 591 s
   PASS  equiv        6 of 6 items passed, 161 s
   OPEN  electrical   16 of 28 items passed, 1128 s
   PASS  slack        54 of 54 items passed, 1130 s
   OPEN  clocks       23 of 30 items passed, 1461 s
   PASS  lvs          10 of 10 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 2461 s
   SIGNOFF OPEN barwon_bdm (not signed off): 26 passed; open: antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-14``
     - ``signoff-15``
     - ``signoff-16``
   * - Setup WNS, func, ss_100C_1v60
     - +0.047 ns
     - +0.060 ns
     - +0.113 ns (lane 0 to the alignment's head register)
   * - Hold WNS at ff_n40C_1v95, func and shift
     - +0.071 ns, +0.023 ns
     - +0.089 ns, +0.056 ns
     - +0.018 ns, +0.018 ns
   * - Slew misses at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - 95, 32, 16, worst 2.39 ns
     - 40, 11, 4, worst 2.90 ns
     - 52, 5, 0, worst 1.69 ns
   * - Capacitance misses at ss_100C_1v60, tt_025C_1v80
     - 2, 0
     - 3, 1
     - 1, 1 (an SRAM output)
   * - Antenna nets, of them clock nets
     - 17, 11
     - 9, 5
     - 4, 3
   * - Register clock pins over 150 ps at tt_025C_1v80
     - 259, worst 0.27 ns
     - 254, worst 0.26 ns
     - 5, worst 0.22 ns
   * - Port skew, core_clk at ss and tt, test_clk
     - 0.88 ns, 0.52 ns, 1.88 ns
     - 0.80 ns, pass, 1.89 ns
     - 0.85 ns, 0.5007 ns, 1.90 ns
   * - core_clk insertion and skew at ss_100C_1v60, skew at ff_n40C_1v95 (clock report)
     - 5.95 ns, 1.83 ns, 0.63 ns
     - 5.85 ns, 1.71 ns, 0.59 ns
     - 5.92 ns, 1.78 ns, 0.62 ns
   * - Power, static IR drop
     - 207.9 mW, 0.56%
     - 207.7 mW, 0.56%
     - 208.7 mW, 0.56%
   * - Cell area, wire length
     - 918,163 um2, 5,517,433 um
     - 904,062 um2, 5,493,038 um
     - 907,879 um2, 5,496,780 um

The split of the clock gate copies takes the register clock pins over 150 ps
from 254 to 5, and the equivalence check passes with the 157 copies. The
worst of the 5 is ``u_reset_ctrl/u_axi_sync/data_out`` at 0.22 ns. The
slew misses at the slow corner rise from 40 to 52 while their worst falls
from 2.90 ns to 1.69 ns, and none is left at the fast corner. The one
capacitance miss is the SRAM output ``dout1[24]`` of ``u_burst_ram_3`` at
28.97 fF against its own 27.56 fF. Three of the 4 antenna nets are clock
nets. core_clk's port skew at tt_025C_1v80 misses by 0.0007 ns, on 8 of the
43 port registers. Hold at the fast corner narrows to +0.018 ns in func and
in shift and capture, and every setup and hold item passes.

The clock report failed at ss_100C_1v60 on core_clk's insertion and skew
(5.92 ns and 1.78 ns) and at ff_n40C_1v95 on its skew (0.615 ns against
0.6 ns). The Gray-bus report (widest spread 0.84 ns, longest bit 4.91 ns),
the scan enable report (9.83 ns and 3.56 ns), the shift and four-state reset
simulations and every own check's failing case passed. The least SRAM read
slack is 0.228 ns, at ``u_burst_ram_5``
(``runs/excerpts/signoff-16-worst-paths.txt``).

The hand-off views were built from this run's final database and read back
(``make views``, 2 threads).

The timed endpoints rose from 65,876 to 66,341 with the gate copies, and the
endpoints under timing exceptions fell from 286 to 274 (``runs/signoff.csv``).

What failed or went unchecked: the three open checks and the clock report at
both corners. The 52 slew pins were read net by net on the stage's own
extraction of this database only (9 nets, as ``signoff/pending`` gives them),
and which 12 endpoints left the exceptions' cover was not read.
