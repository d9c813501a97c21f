signoff-21: the layout of place-7 with the clock tree patch
===========================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 14 flow threads and 14
sign-off cores in the checkout of commit ``c70ab66``. The flow step found
every stage up to the GDS built under its content key by run ``eco-38``, so
the sign-off judged the layout of ``place-7`` after the ECO stage of
``eco-31``, the chain patch of ``eco-33`` and the clock tree patch of
``eco-38``. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 984 s
   OPEN  electrical   25 of 28 items passed, 1244 s
   PASS  slack        54 of 54 items passed, 1247 s
   PASS  lvs          10 of 10 items passed, 1709 s
   OPEN  clocks       24 of 30 items passed, 1766 s
   PASS  drc          3 of 3 items passed, 2899 s
   SIGNOFF OPEN barwon_bdm (not signed off): 26 passed; open: antenna, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The five figures that the layout of ``place-7`` had made worse than those
listed from ``signoff-16``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-16``, listed
     - ``signoff-20``
     - ``signoff-21``
   * - core_clk skew, clock report, ss_100C_1v60 / ff_n40C_1v95
     - 1.78 / 0.62 ns
     - 2.19 / 0.73 ns
     - 1.71 / 0.596 ns
   * - core_clk insertion, clock report, ss_100C_1v60
     - 5.92 ns
     - 5.97 ns
     - 5.49 ns
   * - Register clock pins over 150 ps at tt_025C_1v80
     - 5, worst 0.22 ns
     - 9, worst 0.378 ns
     - 2, worst 0.160 ns
   * - core_clk port skew, func, ss_100C_1v60 / tt_025C_1v80
     - 0.85 / 0.5007 ns
     - 0.927 / 0.522 ns
     - 0.858 / 0.484 ns
   * - Antenna nets, of them clock nets
     - 4, 3
     - 6, 4
     - 1, 0

Four of the five are back at the listed figure or better. At ff_n40C_1v95
the clock report now passes ``core_clk`` (0.596 ns of skew against 0.6 ns,
2.021 ns of insertion), and the port skew passes at tt_025C_1v80. The port
skew at ss_100C_1v60 misses the listed 0.85 ns by 0.008 ns. Its latest port
register is ``soft_out``'s ``soft_llr[11]`` at 5.226 ns against a mean of
4.367 ns, on the tile of the register tree behind
``clkbuf_4_14__f_core_clk_trunk_net_2_regs``, which stands about 1,000 um
from its tiles. Moving that buffer towards them brought ``soft_out``'s
registers forward by some 0.5 ns and broke ``soft_ready``'s input setup by
0.40 ns (run ``eco-35``), since those input paths carry two
``dlygate4sd3_1`` hold cells and keep 0.121 ns of setup here.

.. list-table:: The other figures
   :header-rows: 1

   * - Figure
     - ``signoff-20``
     - ``signoff-21``
   * - Setup WNS, func, ss_100C_1v60
     - +0.046 ns
     - +0.121 ns (``soft_ready`` to ``soft_out``)
   * - Hold WNS at ff_n40C_1v95 and tt_025C_1v80, every mode
     - +0.047 ns, +0.098 ns
     - +0.045 ns, +0.080 ns
   * - Slew misses at ss_100C_1v60, worst; capacitance misses
     - 6, 1.073 ns; 0
     - 6, 1.073 ns; 0
   * - test_clk port skew, shift and capture, ss_100C_1v60
     - 1.74 ns
     - 1.72 ns
   * - Gray buses in the hand-off, widest spread and longest bit, ss / ff
     - 0.917 / 5.099 ns, 0.271 / 1.702 ns
     - 0.917 / 5.099 ns, 0.271 / 1.702 ns
   * - Least SRAM read slack, ss_100C_1v60
     - 4.671 ns
     - 4.671 ns (``u_burst_ram_0``)
   * - Farthest staging flop, buffers between
     - 25.1 um, 0
     - 25.1 um, 0
   * - Scan enable settling, ss / ff
     - 8.977 / 3.251 ns
     - 8.974 / 3.250 ns
   * - Total power, IR drop
     - 206.3 mW, 0.55%
     - 205.8 mW, 0.55%

The clock report failed at ss_100C_1v60 on ``core_clk``'s insertion and skew
against 3.5 ns and 0.6 ns. The Gray-bus, scan enable, outline, floorplan and
staging reports, the shift simulation, both four-state reset simulations and
every own check's failing case passed. ``make views`` built the hand-off
from this run's final database in 685 s, and ``make views-test`` failed all
17 bad copies. ``runs/excerpts/signoff-21-worst-paths.txt`` gives the worst
paths. Its script reads the constraints before the parasitics, as the flow's
stages do, so it chooses the port reference registers on wireless arrivals
and reads ``soft_ready`` to ``soft_tag[3]`` at +0.066 ns, where the sign-off,
which reads the parasitics first, reads +0.121 ns.

What failed or went unchecked: the port skew at ss_100C_1v60 misses the
listed figure, and hold at ff_n40C_1v95 and tt_025C_1v80 keeps 0.002 ns and
0.018 ns less than in ``signoff-20``, though every hold item passes. The two
clock pins over 150 ps, the six slew pins and the one antenna net are open
as the pending rows give them. The three checks stay open, and the design is
not signed off.
