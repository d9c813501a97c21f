eco-12: route repeaters and diodes only in the antenna repair (trial)
=====================================================================

Most slew misses of run ``signoff-8`` sit on nets between the two logic
channels. Such a net must cross a row of macros, and its route runs around
the row through a column gap or past the row's end. In ``eco-11``,
``u_buffer_pool/net3064`` joins two pins 463 um apart with 2,837 um of wire,
557 um of it on met1, and its load saw 2.6 ns of slew. Slew repair buffers
along the Steiner tree of the pins, which crosses the macro, and so it saw a
short net. In the routed picture the first two column gaps of the middle row
are filled with met4, and the congestion report of the stage's global
routing names vertical overflow at the mouth of the first gap.

This trial added three steps to the ECO stage of commit ``120abf7``, ahead of
its repair:

- Route repeaters. For each net over the slew limit at the stage's input
  with one load, the step joins the segments of the routed wire into a
  graph, finds the routed path from the driver to the load, and places a
  ``buf_8`` at each whole 900 um of that path, stepping along the path to a
  place at least 10 um off every macro.
- Capture clock delay, the step of run ``eco-10``.
- Diodes only in the antenna repair on the stage's global routes, as in run
  ``eco-9``.

It ran on the input of run ``eco-11`` with 7 threads, in a build folder of
its own. No sign-off ran on it.

.. code-block:: text

   [INFO FLW-0727] 170 nets over the slew limit, 0 report pins not found
   [INFO FLW-0731] u_buffer_pool/net3064: 2 repeaters along 2513 um of route, 459 um between the pins
   [INFO FLW-0732] 150 repeaters on 80 nets
   [INFO FLW-0725] 3 clock gate copies delayed
   [INFO GRT-0015] Inserted 8807 diodes.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-11`` after
     - ``eco-12`` after
   * - Setup WNS, TNS and endpoints
     - -0.111 ns, -0.16 ns, 2
     - -0.097 ns, -0.15 ns, 2
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - +0.385 ns, +0.095 ns
     - +0.376 ns, +0.096 ns
   * - Pins over the slew and capacitance limits
     - 498, 8
     - 438, 5
   * - Diodes and jumpers from the antenna repair
     - 7,417 and 2,728
     - 13,860 and none
   * - Antenna nets on the global routes and after detailed routing
     - 47, 285
     - 41, 140
   * - Detailed routing
     - 53 min, 0 violations
     - 70 min, 0 violations

With the long nets cut, diodes in place of jumpers no longer cost slew: the
antenna nets halve, as in ``eco-9``, and slew and capacitance misses fall
too. Of the 170 nets over the slew limit, 80 had one load and a route of at
least 900 um. The other 90 were left to slew repair, and the misses that
remain are mostly on nets of the buffer pool whose routes the stage's own
global routing made long again (traced in run ``eco-13``).

What failed or went unchecked: the trial's layout was not signed off, so
test-mode hold and the sign-off's counts after it are not measured. It ran
with 7 threads, so its figures differ from the flow's partly for that
reason, and it is not taken as it stands. Its antenna repair with diodes
only goes into the next trial of the stage at the flow's thread count.
