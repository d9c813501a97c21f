signoff-10: the tenth full pass, on the layout of run eco-14
============================================================

``make signoff`` ran with ``SIGNOFF_RECORD=1``, 8 flow threads and 8
sign-off cores in the checkout of commit ``6f0b7fb``. The database of run
``eco-14`` sat in the build folder under the ECO stage's content key, so the
flow step ran only the finish stage and the GDS. The verdict:

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   13 of 28 items passed
   OPEN  slack        53 of 54 items passed
   OPEN  clocks       23 of 30 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN barwon_bdm (not signed off): 25 passed; open: antenna, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9
     - signoff-10
   * - LVS, DRC, router violations
     - clean
     - clean
   * - Antenna nets
     - 308
     - 136
   * - func setup at ss_100C_1v60
     - -0.085 ns, 3 endpoints (0.16 ns in all)
     - -0.024 ns, 1 endpoint
   * - shift and capture hold at tt / ff
     - +0.157 ns / +0.093 ns, pass
     - +0.171 ns / +0.097 ns, pass
   * - Slew misses at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 320 / 108 / 33, worst 2.78 ns
     - 470 / 130 / 52, worst 3.30 ns at ``u_burst_ram_0``'s ``wire5413/A``
   * - Capacitance misses at ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95
     - 13 / 4 / 1
     - 9 / 4 / 0, worst 624 fF against 342 fF at ``burst_read_address_staged[0]``
   * - Clock pins over 150 ps at tt_025C_1v80
     - 269, worst 0.25 ns
     - 245, worst 0.25 ns
   * - Port skew, func core_clk at ss / tt, test clock at ss
     - 0.82 ns / passes, 1.89 ns
     - 0.89 ns / 0.52 ns, 1.89 ns
   * - core_clk insertion and skew at ss / ff, clock report
     - 5.86 / 2.14 ns, 1.74 / 0.60 ns
     - 5.94 / 2.17 ns, 1.79 / 0.61 ns
   * - axi_clk mean against core_clk's at ss / ff
     - 0.095 / 0.079 ns
     - 0.110 / 0.087 ns
   * - Least SRAM read slack
     - 0.10 ns, ``u_burst_ram_5``
     - 0.05 ns, ``u_burst_ram_4``
   * - Power at tt_025C_1v80, static IR drop
     - 207.5 mW, 0.56% (10.0 mV)
     - 207.6 mW, 0.56% (10.0 mV)
   * - Cell area, wire length
     - 896,891 um2, 5,527,340 um
     - 912,541 um2, 5,528,070 um

The Gray-bus report passed at both corners (widest spread 0.837 ns, longest
bit 4.910 ns). The clock report failed at ss_100C_1v60 on core_clk's
insertion and skew, and at ff_n40C_1v95 on its skew (0.613 ns against
0.6 ns).

The scan enable report failed at first at both corners with ``no single load
with an arrival on the port's net (2 loads)``: the diode-only antenna repair
had put a diode on the ``scan_en`` port's net, and the report took every
input pin on that net for a load. The report now leaves diode pins out, and
run again on this database it passed (9.40 ns at ss_100C_1v60, 3.36 ns at
ff_n40C_1v95, limit 20 ns). ``make own-checks-test`` still sees its failing
case fail.

What the run shows
------------------

The antenna nets fall from 308 to 136, and the slack check fails on one
rotator endpoint by 0.024 ns, with hold passing in all three modes at every
corner. The slew misses other than diode pins stay near 110, and the count
rises with the diodes on the long nets that still miss.

Worse: the delayed clock gate copies and the diodes raise core_clk's latest
arrival, so its skew at the fast corner is 0.013 ns over, and its port skew
now misses at the typical corner too (0.52 ns against 0.5 ns). The worst
slew and the least SRAM read slack come from a net that the ECO stage's own
global routing made long after its repair, as in run ``eco-13``:

.. code-block:: text

   0.538   11.202 ^ u_buffer_pool/u_burst_ram_4/u_macro/dout1[29]
   1.553   13.800 ^ u_buffer_pool/wire4518/X (sky130_fd_sc_hd__buf_4)
   1.914   15.715 ^ u_buffer_pool/wire4517/X (sky130_fd_sc_hd__buf_6)
            0.052   slack (MET)

The README, the pending rows, the routed picture, the hand-off views, the
integration notes, ``runs/signoff.csv`` and the worst-path excerpt
``runs/excerpts/signoff-10-worst-paths.txt`` come from this run.

The hand-off views were built from this run's final database and read back
in 465 s (``make views``, 2 threads).

What failed or went unchecked: the four open checks and the clock report at
both corners. The scan enable report passed only after its change, on this
run's final database and parasitics, outside ``make signoff``.
