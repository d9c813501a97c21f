eco-20: diodes' detours repeated and hold repair at 0.1 ns on the global routes, stopped
==========================================================================================

This run is the ECO stage of run ``eco-18`` with three changes (commit
``91d5199`` on the branch ``trial/eco-20``), on the same
input, with 8 threads, in a build folder of its own. It was stopped after its
antenna repair on the global routes.

- After the antenna repair on the global routes, each net over the slew limit
  or with guides of 900 um or more gets repeaters along its new route, with its
  diodes going with the loads below each repeater, and one more antenna round
  runs on the global routes. In run ``eco-18`` the antenna repair's new routes
  made the slew misses after detailed routing.
- The hold repair on the global routes works to a margin of 0.1 ns in place
  of 0.02 ns, since the path from ``soft_ready`` to ``soft_llr[15]`` read
  +0.072 ns there and -0.010 ns after detailed routing.
- One antenna round after detailed routing, as in run ``eco-19``.

.. code-block:: text

   [INFO RSZ-0046] Found 64 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 59 hold buffers.
   [INFO FLW-0705] repaired: setup -0.400 ns (TNS -1.78 ns, 8 endpoints), hold 0.342 ns at ss and 0.100 ns at ff (0 endpoints), 0 pins over the slew limit, 0 over capacitance

The hold repair at 0.1 ns put ``dlygate4sd3_1`` cells of about 1.27 ns on
paths into engine 1's complex rotator, such as ``hold7674`` after
``engine_read_data[39]``, and setup on the global routes fell to -0.40 ns on 8
endpoints. No setup repair follows that repair. Once ``eco-19`` showed the
antenna round's clock damage as well, this run and a second start of the same
stage were stopped before detailed routing.

The next run (``eco-21``) keeps the margin of 0.02 ns on the global routes and
repairs hold again on extracted parasitics in the antenna round after
detailed routing, where the parasitics are those that sign-off reads.

What failed or went unchecked: no figure after detailed routing exists for
this run.
