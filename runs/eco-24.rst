eco-24: antenna round after detailed routing with the clock nets kept
=====================================================================

This run is the ECO stage of run ``eco-18`` with one antenna round after
detailed routing (commit ``201e279`` on the branch ``trial/eco-24``), on the
same input, with 8 threads, in a build folder of its own. Up to the end of
the first detailed routing it repeats ``eco-18`` exactly. The round is that
of run ``eco-23`` without its hold repair: it records the clock nets' guides,
places diodes on the routed wires at a margin of 10%, takes the diodes that
it gave clock nets off again, gives every clock net whose guides changed its
guides back and routes in detail.

.. code-block:: text

   [INFO GRT-0015] Inserted 470 diodes.
   [INFO FLW-0751] 18 new diodes taken off clock nets, 15 clock nets given their guides back
   [INFO DRT-0199]   Number of violations = 6247.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0702] Antenna round 1 took 1160 s, peak memory 12.5 GB
   [INFO FLW-0705] after: setup 0.047 ns (TNS 0.00 ns, 0 endpoints), hold 0.221 ns at ss and -0.008 ns at ff (1 endpoints), 95 pins over the slew limit, 2 over capacitance

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named, the stage's extraction
     - ``eco-18``
     - ``eco-19``
     - ``eco-24``
   * - Antenna nets after the stage
     - 117
     - 10
     - 17
   * - Setup WNS and endpoints
     - +0.066 ns, 0
     - -0.102 ns, 7
     - +0.047 ns, 0
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95, endpoints
     - +0.210 ns, -0.010 ns, 1
     - -0.393 ns, -0.172 ns, 298
     - +0.221 ns, -0.008 ns, 1
   * - Pins over the slew limit and the capacitance limit
     - 133, 2
     - 96, 2
     - 95, 2

With the clock nets kept, the round leaves the clock tree as it was: hold at
ss_100C_1v60 stays at +0.221 ns, against -0.393 ns in ``eco-19``. The antenna
nets fall from 117 to 17, the 7 more than ``eco-19`` being mostly the clock
nets whose new diodes were taken off again, and the slew misses from 133 to
95. The one hold endpoint below zero is the input ``soft_ready``'s path to
``soft_llr[15]``, at -0.008 ns, which the stage's extraction read at
-0.010 ns in ``eco-18`` and sign-off read passing in run ``signoff-13``
(func hold +0.069 ns at ff_n40C_1v95).

The run finished after the session's last landing, so this layout was not
signed off and main's ECO stage remains that of ``eco-18``. It is the
candidate for the next sign-off.

What failed or went unchecked: the figures are the stage's own extraction's;
no sign-off ran on this layout, and which 17 nets still break a rule was not
read.

Main took this stage at commit ``19bd03e``, and run ``signoff-14`` checked
this database: it read func hold at ff_n40C_1v95 at +0.071 ns, and the same
17 antenna nets and 95 slew pins.
