route-1: global and detailed routing of the first full pass
===========================================================

This run routes the clock-tree database of run ``cts-1`` on met1 to met5, in
the clean checkout that made the first full pass. Global routing leaves 55% of
met1's capacity, 65% of met2's and 90% of the upper layers' to the router. It
needed 14 extra iterations to clear its overflow, and ended with none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            652777        285169           43.69%             0 /  0 /  0
   met2            679095        251608           37.05%             0 /  0 /  0
   met3            729431        184936           25.35%             0 /  0 /  0
   met4            464303         51111           11.01%             0 /  0 /  0
   met5             86859          5560            6.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7256985 um

Timing repair on global-route parasitics was tried and dropped. ``repair_design``
stayed at its first iteration over 110,903 nets for 20 minutes, and
``repair_timing -setup`` stayed at its first iteration for 25 minutes, so the
stage now routes and repairs antennas only. On global-route parasitics the
repaired clock-tree database reads:

.. code-block:: text

   worst slack max -1.73
   worst slack min -0.03
   tns max -138.67

which is 1.75 ns worse in setup than on placement parasitics (+0.02 ns). The
worst endpoints are the estimator's CORDIC inputs. Five nets still broke the
antenna rule after five rounds of diode repair at global routing.

Detailed routing reached zero violations in 9 iterations (63,033 after the
first, mostly met1 shorts), in about 45 minutes on 8 threads. The router's
own antenna check then found 231 nets over the limit. Each of the three rounds
of diode repair and rerouting that the stage allows took 17 to 35 minutes;
the second and third each ended with one router violation left after 64
iterations. Six nets still break the antenna rule at the end, and the whole
stage took 2 hours 7 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Global-route overflow
     - 0
   * - Setup and hold, global-route parasitics, no repair
     - -1.73 ns (TNS -138.7 ns) and -0.03 ns
   * - Detailed-route violations
     - 0 after the first routing, 1 after the last round
   * - Antenna nets after detailed routing, then after each repair round
     - 231, 49, 11, 6

What follows: the setup misses need an ECO on the routed database (repair on
extracted parasitics, incremental routing), and the antenna margin at global
routing should rise so that fewer diodes are left to the rounds after
detailed routing, which cost more time than the first routing itself.
