eco-29: the ECO stage on the layout of place-7, stopped before detailed routing
===============================================================================

This run is the ECO stage of commit ``f7d83a8`` on the routed database of run
``place-7``, after the test-mode hold repair in shift and capture, with 14
threads. It stopped after 75 minutes, at the start of its detailed routing.

.. code-block:: text

   [INFO FLW-0705] before: setup -0.291 ns (TNS -3.27 ns, 28 endpoints), hold 0.350 ns at ss and 0.076 ns at ff (0 endpoints), 307 pins over the slew limit, 7 over capacitance
   [INFO FLW-0719] 2002 antenna diodes removed, 11 clock nets had some
   [INFO FLW-0705] global: setup -0.470 ns (TNS -7.78 ns, 42 endpoints), hold 0.002 ns at ss and -0.201 ns at ff (36 endpoints), 30 pins over the slew limit, 1 over capacitance
   [INFO FLW-0705] repeated: setup -0.328 ns (TNS -0.40 ns, 3 endpoints), hold 0.221 ns at ss and 0.021 ns at ff (0 endpoints), 0 pins over the slew limit, 0 over capacitance
   [ERROR DRT-0222] Pin rebuffer5340/X is not visited by any guide
   [ERROR DRT-0222] Pin rebuffer5341/X is not visited by any guide

Cause of the stop
-----------------

Setup repair on global-route parasitics, before detailed routing, left two
buffers in engine 1's rotator, ``rebuffer5340`` and ``rebuffer5341``, whose
only loads were antenna diodes (11 between them on the routed database). The
ECO stage removes every earlier diode, so their output nets kept one pin, and
the detailed router stopped on them. The stage now removes each buffer whose
output net had loads at the stage's input and has none once the diodes are
gone (commit ``f955f63``). Nets that never had a load, such as the clock
tree's dummy loads, are left alone. On the database of the stage's input,
that step removes these two buffers and nothing else.

Setup on soft_ready
-------------------

The three setup misses left on the global routes all start at the input
``soft_ready``, the worst at ``u_soft_out/soft_tag[3]``. That path carries two
delay cells of about 1.28 ns each at ss_100C_1v60. One, ``hold5511``, stands on
the port net itself. The test-mode hold repair in shift put it there on the
routed database, for a hold shortfall under its 0.1 ns margin, and the ECO
stage keeps every hold cell through its setup repair. On the extraction of
the stage's input, in func, shift and capture alike, the path's hold at
ff_n40C_1v95 reads +0.38 ns with the cell and its setup at ss_100C_1v60
-0.19 ns. With the cell off, func reads +0.99 ns of setup and +0.04 ns of
hold, and the test modes were not timed that way. The
stage now takes such cells off the port nets of inputs that start failing
setup paths, ahead of its hold repair, which then gives each path what its
hold needs while it watches setup (commit ``f955f63``).

.. list-table::
   :header-rows: 1

   * - ``soft_ready`` to ``u_soft_out/soft_tag[3]``, extraction of the stage's input
     - with ``hold5511``
     - without
   * - Setup at ss_100C_1v60
     - -0.19 ns
     - +0.99 ns
   * - Hold at ff_n40C_1v95
     - +0.38 ns in func, shift and capture
     - +0.04 ns in func

What failed or went unchecked: the run wrote no database. Its figures are the
stage's own, on the global routes. The two new steps were tried on the
stage's input database in a session of their own, not in the stage itself.
