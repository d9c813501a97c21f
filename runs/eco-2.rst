eco-2: the ECO stage on the route-5 layout
==========================================

The ECO stage ran twice on the routed database of run ``route-5``, in the
flow's build folder on 14 threads, as the first step of ``make signoff``.
Neither run ended with a routed database, so the sign-off of this pass
(run ``signoff-3``) leaves the ECO stage out.

Repair on extracted parasitics
------------------------------

Both runs repaired the same netlist in the same way, in about a minute:

.. code-block:: text

   [INFO FLW-0705] before: setup -1.484 ns (TNS -89.80 ns, 186 endpoints), hold 0.294 ns at ss and
   0.051 ns at ff (0 endpoints), 3511 pins over the slew limit, 102 over capacitance
   [INFO RSZ-0034] Found 1244 slew violations.
   [INFO RSZ-0036] Found 45 capacitance violations.
   [INFO RSZ-0039] Resized 1036 instances.
   [INFO RSZ-0038] Inserted 79 buffers in 750 nets.
   [INFO RSZ-0094] Found 117 endpoints with setup violations.
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 47 hold buffers.
   [INFO FLW-0706] 112924 cells held in place, 1170 new, resized or moved, 2 removed
   [INFO FLW-0707] 3382 nets changed

Setup repair, on extracted parasitics for the unchanged nets and placement
estimates for the changed ones, ended at +0.062 ns on its own measure.

Routing after repair
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Routing
     - Result
   * - First (commit ``f066a5f``)
     - The changed nets routed globally around the other nets' guides, with
       congestion allowed and ten rounds against it; every wire then taken
       off and the design routed in detail from the guides
     - The changed nets overflowed 1,124 edges (met1 219, met2 423, met3
       324, met4 124, met5 34), most in the rows above ``u_burst_ram_2``.
       Detailed routing went 73,901, 40,118, 37,130 and 8,837 violations
       after iterations 0 to 3, then slowly down to 38 after iteration 59,
       about two minutes an iteration, and was stopped.
   * - Second (commit ``bedd617``)
     - Every wire taken off and every net routed globally again with the
       global routing stage's capacities and 50 rounds, no congestion
       allowed
     - GRT-0116 after 50 rounds: 108 overflowing edges (met1 4, met2 15,
       met3 48, met4 40, met5 1), all in x = 900 to 1,700 um and y = 1,200
       to 1,300 um, on the buffer pool's nets (223 of the report's net
       entries) and engine 1's (90). The stage stopped.

A third variant, legalizing the repaired cells with no cell locked, was
started from the same database on 8 threads to see where its violations
would sit (72,445 after iteration 0) and was stopped when the second run
failed, since it routed the changed nets as the first run did.

Reading
-------

The repair that the ECO stage makes on extracted parasitics is the same in
kind as the slew repair that run ``route-5`` removed from repair after
global routing: about a thousand cells made larger and some eighty buffers,
many of them on the buffer pool's nets in the rows above ``u_burst_ram_2``.
Routed either way, those rows then overflow. The rows have no room for the
repair that the nets through them need, so the cause is the placement of
the buffer pool's read logic, as run ``route-4`` found, and not the way the
ECO stage routes.

The stage keeps the second run's method, since it fails at global routing in
a minute's time where the first spent an hour and a half in detailed routing
and still left violations. ``ECO_ANTENNA_ROUNDS`` is 0 until the stage's
routing converges on a layout. ``scripts/signoff.sh`` now stops when the
flow fails: after the second run it had gone on to judge the final database
of run ``signoff-2``, and was stopped.

Not run: the ECO stage's antenna round, its extraction after repair and its
table of figures before and after.
