eco-9: the ECO stage of eco-8 with diodes only in its antenna repair (not taken)
==============================================================================

Of the 265 antenna nets of run ``signoff-6``, 136 carry jumper guides from
the ECO stage's antenna repair, while only 1,423 of about 112,000 nets
carry any. About one jumpered net in ten still broke a rule after detailed
routing, against about one in a thousand of the others, so the detailed
router does not keep many of the jumpers that the global router plans. This
trial ran the stage of commit ``347928a`` with ``-diode_only`` added to its
repair on the global routes, on the same input as run ``eco-8``, in a build
folder of its own with 7 threads beside ``eco-8``. No sign-off ran on it.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-8`` after
     - ``eco-9`` after
   * - Setup WNS, TNS and endpoints
     - -0.134 ns, -0.20 ns, 2
     - -0.105 ns, -0.11 ns, 2
   * - Hold WNS at ff_n40C_1v95
     - +0.098 ns
     - +0.051 ns
   * - Diodes and jumpers from the antenna repair
     - 7,417 and 2,728
     - 14,518 and none
   * - Antenna nets on the global routes and after detailed routing
     - 47, 273
     - 51, 141
   * - Pins over the slew limit, of them diode pins
     - 501, 385
     - 1,296, 1,131
   * - Pins over the slew limit other than diode pins, worst
     - 116, 2.51 ns
     - 165, 3.04 ns at ``u_burst_ram_3``'s ``addr0[3]``
   * - Pins over the capacitance limit
     - 9
     - 11
   * - Detailed routing
     - 57 min
     - 64 min

Diodes in place of jumpers halved the antenna nets, which confirms that the
lost jumpers caused about half of them. The twice as many diodes load the
long nets, so 49 more pins other than diodes miss the slew limit and the
worst slew grows by 0.5 ns, and every diode on a slow net adds to the slew
count. The trial is not taken: it trades a real slew loss for the antenna
gain. A repair that places diodes only where the router dropped a jumper,
after detailed routing, would keep the gain without the load, and no such
step exists yet.

What failed or went unchecked: the trial's layout was not signed off, and
its setup figure differs from ``eco-8``'s partly because of the other thread
count.
