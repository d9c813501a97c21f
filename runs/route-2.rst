route-2: routing of the frozen RTL with repair after global routing
===================================================================

This run routes the clock-tree database of run ``cts-3`` (after the hold
repair in shift and capture) on met1 to met5, with the capacities of run
``route-1``. Global routing ended with no overflow. Its wire length rose from
7.26 m to 7.98 m, since the fenced engines fill their channels end to end:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            653911        274116           41.92%             0 /  0 /  0
   met2            679258        271940           40.03%             0 /  0 /  0
   met3            727442        217948           29.96%             0 /  0 /  0
   met4            464247         76129           16.40%             0 /  0 /  0
   met5             86525          9664           11.17%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7979580 um

Antenna repair at global routing first ran at a margin of 50% below each
ratio, so that detailed routing would find fewer violations. It found 2,822
nets in its first round, and each round's reroute of 1,500 to 2,000 nets took
20 to 30 minutes at this size, so five rounds would have taken over two hours.
The stage now runs one round at 30%, which took 1,944 nets to 858 and inserted
2,585 diodes.

Repair on global-route parasitics, a stage of its own since this run, is
bounded to ten passes and reroutes only the nets that it changes. It took
about eight minutes, where unbounded repair had made no progress in 20 to
25 minutes in run ``route-1``:

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Before repair
     - After repair
   * - Setup WNS at ss_100C_1v60
     - -2.01 ns
     - -0.39 ns
   * - Setup TNS
     - -237.2 ns
     - -2.85 ns
   * - Hold WNS
     - -0.09 ns
     - +0.09 ns
   * - Cells changed
     -
     - 410 resized, 31 buffers added and 36 removed, 73 hold buffers

The Gray-bus report on the repaired database, with placement parasitics,
passed at both corners: the widest spread was 0.73 ns at ss_100C_1v60 (lane 2
write pointer) and 0.21 ns at ff_n40C_1v95.

Detailed routing on 12 threads reached zero violations in 33 minutes and
eleven iterations (74,287 after the first). Its antenna check then found 462
nets over the limit, which its rounds of diode repair took on.

Detailed routing on 12 threads reached zero violations in 28 minutes and ten
iterations (74,287 after the first). Its antenna check found 462 nets over
the limit. Each round of diode repair then reran the router over the whole
design (81,270 violations at its first iteration, 35 minutes and more a
round), so the rounds were stopped and set to none for this pass. Fill and
GDS followed from the routed database (``FLOW_ECO=no``).

Not run: the ECO stage on this database, and antenna rounds after detailed
routing.
