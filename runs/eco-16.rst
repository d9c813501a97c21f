eco-16: split clock leaves, stopped in detailed routing
========================================================

This run is the ECO stage of run ``eco-15`` with one step more, commit
``74c1aef`` on the branch ``trial/eco-16``, on the same input, with 8 threads,
in a build folder of its own. It was stopped in
detailed routing and its database was not used.

The clock check holds every clock pin to 150 ps of slew at tt_025C_1v80, and
245 pins missed in run ``signoff-10``. All of them sit on leaf nets of up to
eight loads spread over 150 um to 250 um, behind ``clkbuf_8`` leaves and
``sdlclkp_4`` gate copies, so the wire sets the edge. The new step takes every
clock net with a pin over 0.23 ns at ss_100C_1v60 (each of those nets had a
pin at 0.24 ns or more there), bisects its loads by location until each group
spans at most 80 um of half perimeter, and gives each group but the nearest a
copy of the driver at its centre, driven as the driver is.

.. code-block:: text

   [INFO FLW-0748] Round 1: 148 clock nets with pins over 0.23 ns, 148 split so far with 451 driver copies
   [INFO FLW-0705] global: setup -0.293 ns (TNS -1.28 ns, 18 endpoints), hold -0.020 ns at ss and -0.079 ns at ff (17 endpoints), 43 pins over the slew limit, 6 over capacitance
   [INFO FLW-0705] repeated: setup -0.129 ns (TNS -0.78 ns, 15 endpoints), hold -0.020 ns at ss and -0.079 ns at ff (17 endpoints), 3 pins over the slew limit, 0 over capacitance
   [INFO FLW-0722] 2210 of 2651 clock nets take their old guides, with 26 old diodes

.. list-table::
   :header-rows: 1

   * - Estimate on the global routes after their repeaters and repair
     - ``eco-15``
     - ``eco-16``
   * - Setup WNS and endpoints at ss_100C_1v60
     - -0.093 ns, 6
     - -0.129 ns, 15
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95, endpoints
     - +0.150 ns, -0.031 ns, 3
     - -0.020 ns, -0.079 ns, 17
   * - Clock nets on their old guides
     - 2,411
     - 2,210

The 451 copies move the arrival of every register that they clock and put
about 200 more clock nets on new global routes, and the stage has no hold
repair after global routing, so the estimate misses hold at both corners.
Detailed routing stayed at 4 violations from its 28th to its 32nd iteration,
about seven minutes each, and the run was stopped there.

The step is not in main's ECO stage. The trial ``eco-17`` keeps it with its
threshold ``ECO_CLOCK_SPLIT_SLEW`` at 0, which turns it off. A split of the
leaves belongs before hold repair: in the clock tree stage, or in the ECO
stage with hold repair on the global routes after it.

What failed or went unchecked: no figure after detailed routing exists for
this run, so whether the split meets the 150 ps limit was not measured.
