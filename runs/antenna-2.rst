antenna-2: how far the antenna repair on the global routes detours
====================================================================

This run is a probe, not a stage of the flow. It loads the routed database of
run ``eco-24``, removes its 11,682 diodes and every wire, routes every net
globally as the ECO stage does (same layers, capacities and 50 congestion
rounds), and then runs the global router's antenna repair with diodes only,
as the ECO stage does on its own global routes. Five settings ran in
separate sessions, with 3 to 8 threads. Each reads the slow corner's estimate
on the global routes, the antenna nets on those routes and the total length
of the route guides before and after the repair. The script stayed outside
the repository.

.. code-block:: text

   [INFO UKN-0003] first global route 456 s, guide length 17764757.88
   [INFO UKN-0001] first: setup 0.003 ns, hold ss 0.338 ff 0.014, slew pins 23, cap pins 0
   [INFO UKN-0004] antenna nets on first routes: 1134
   [INFO UKN-0005] antenna repair 118 s, 11556 diodes, guide length 17980465.68
   [INFO UKN-0001] diodes: setup 0.003 ns, hold ss 0.335 ff 0.080, slew pins 151, cap pins 5
   [INFO UKN-0006] antenna nets after repair: 25

.. list-table::
   :header-rows: 1

   * - Repair on the global routes
     - Diodes
     - Guides added
     - Slew and capacitance pins over, ss_100C_1v60
     - Antenna nets left
   * - none
     - 0
     - 0
     - 23, 0
     - 1,134
   * - three rounds at 50% (the ECO stage's setting)
     - 11,556
     - 216 mm
     - 151, 5
     - 25
   * - one round at 10%
     - 2,812
     - 11 mm
     - 9, 1
     - 100
   * - one round at 30%
     - 4,302
     - 47 mm
     - 22, 1
     - 102
   * - two rounds at 30%
     - 5,613
     - 66 mm
     - 32, 1
     - 37

The repair routes every net that gets diodes again, around the nets already
routed, and the stage's three rounds at 50% add 1.2% to the guides and take
the slew misses on the estimate from 23 to 151. A lighter repair leaves more
antenna nets on the global routes but far fewer detours. Two rounds at 30%
leave 37 nets against 25, with 32 slew misses.

One setting then routed every net globally again from scratch with the
11,556 diodes in place, to see whether a fresh routing avoids the detours.
Without congestion allowed it ended with GRT-0116 (37 overflowing edges on
met2, met3 and met5). With congestion allowed its guides ran 474 mm longer than
those of the first routing, 258 mm longer than those after the repair, and it
read 154 slew misses and setup -0.291 ns, so the
diodes' own pins and the wires to them take the capacity, and a fresh
routing does not help.

What failed or went unchecked: the probe starts from a netlist that already
holds the ECO stage's repeaters and repair, so its first estimate (23 slew
misses) differs from the stage's (0 after its repeaters, run ``eco-18``). No
setting was routed in detail here, so how many antenna nets each leaves after
detailed routing was not measured.
