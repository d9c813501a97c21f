signoff-12: the twelfth full pass, on the layout of run eco-15, in the checkout
=================================================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 8
sign-off cores in the checkout of commit ``5ffc6a9``, whose flow is that of
commit ``5720587``. The database of run ``eco-15`` and the finish stage and
GDS of run ``signoff-11`` sat in the build folder under their content keys,
so the flow step ran nothing. The run repeats ``signoff-11`` where the locked
limits can be compared, and the README, the pending rows, the picture, the
views, the integration notes, ``runs/signoff.csv`` and the worst-path excerpt
``runs/excerpts/signoff-12-worst-paths.txt`` come from it. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   16 of 28 items passed
   OPEN  slack        53 of 54 items passed
   OPEN  clocks       23 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of run ``signoff-11``, whose record gives the
comparison with run ``signoff-10``: antenna nets 124, func setup -0.068 ns on
the rotator endpoint of engine 0, hold passing in all three modes at every
corner (+0.155 ns at tt_025C_1v80, +0.088 ns at ff_n40C_1v95), 154 slew and 3
capacitance misses at ss_100C_1v60, 269 clock pins over 150 ps at
tt_025C_1v80, port skew 0.89 ns for core_clk and 1.88 ns for the test clock,
207.7 mW and 0.56% of static IR drop. The ``lock`` check passes here, which is
the one more passing check against ``signoff-11``.

The clock report failed at ss_100C_1v60 on core_clk's insertion and skew
(5.93 ns and 1.80 ns) and at ff_n40C_1v95 on its skew (0.62 ns against
0.6 ns). The Gray-bus report, the scan enable report, the shift and
four-state reset simulations and every own check's failing case passed.

The hand-off views were built from this run's final database and read back
(``make views``, 2 threads).

What failed or went unchecked: the four open checks and the clock report at
both corners.
