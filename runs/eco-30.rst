eco-30: the ECO stage with the port hold cells freed, stopped with GRT-0116
===========================================================================

This run is the ECO stage of commit ``f955f63`` on the input of run
``eco-29``, with 14 threads. It adds two steps to the stage of ``eco-29``. The
first takes the test-mode hold cells off the port nets of inputs that start
failing setup paths, ahead of the stage's hold repair. The second removes the
buffers that drive nothing once the earlier diodes are gone. The run stopped
after 68 minutes, in the global routing that follows the repeaters on the
stage's own global routes.

.. code-block:: text

   [INFO FLW-0752] Hold cell hold5511 (sky130_fd_sc_hd__dlygate4sd3_1) on soft_ready taken off
   [INFO FLW-0755] 2 buffers that drove nothing removed
   [INFO FLW-0705] global: setup -0.874 ns (TNS -19.19 ns, 58 endpoints), hold -0.041 ns at ss and -0.174 ns at ff (56 endpoints), 29 pins over the slew limit, 1 over capacitance
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The hold repair on extracted parasitics, which followed the first step,
inserted 28 hold buffers at 34 endpoints (27 at 46 in ``eco-29``). One of them,
``u_soft_out/hold5776``, a ``dlygate4sd3_1`` of 1.45 ns at ss_100C_1v60,
stands inside ``u_soft_out`` on ``soft_ready``'s path to ``soft_last``. On the
stage's global routes that path then missed setup by 0.874 ns, the worst in
the design, where ``eco-29`` read -0.470 ns at worst, in engine 1's
interpolator. The first step thus moved the delay from the port net into the
unit and did not give the setup back.

.. list-table::
   :header-rows: 1

   * - Figure on the stage's global routes, ss_100C_1v60
     - ``eco-29``
     - ``eco-30``
   * - Setup WNS, TNS and endpoints
     - -0.470 ns, -7.78 ns, 58
     - -0.874 ns, -19.19 ns, 58
   * - Hold WNS at ff_n40C_1v95 and endpoints
     - -0.201 ns, 36
     - -0.174 ns, 56
   * - Repeaters on the global routes, first round
     - 308 on 282 nets
     - stopped with GRT-0116 after 318 were placed

The incremental global routing after the first round of repeaters stopped
with congestion, although the full global routing just before it had no
overflow. The repeaters of ``eco-29`` passed the same step. The router wrote
no congestion report for the incremental step, so where it overflowed was not
read.

The first step is taken out of the stage again, and the removal of buffers
that drive nothing stays, since it mends the stop of ``eco-29``. The setup of
``soft_ready``'s paths rests on the clock arrival of ``u_soft_out``'s
registers, against the mean arrival from which the port delays count. On the
extraction of the stage's input, ``soft_tag[3]``'s clock arrives 0.07 ns
before that mean at ss_100C_1v60 (4.55 ns against 4.62 ns) and 0.50 ns after
it at ff_n40C_1v95 (1.97 ns against 1.47 ns). Its path must therefore take at
least 0.51 ns at the fast corner to meet hold, and leave 7.8 ns of the
period to the decoder at the slow one. That branch of the register tree was
not changed.

What failed or went unchecked: the run wrote no database. Its figures are the
stage's own on the global routes.
