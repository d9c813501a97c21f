eco-27: clock leaves split with the later repair, stopped with GRT-0116
=========================================================================

This run is the ECO stage of run ``eco-26`` with one step more (commit
``2fb0370`` on the branch ``trial/eco-27``), on the same input, with 8 threads, in a build folder of its own. The step is the clock
leaf split of the trial ``eco-16``: every clock net with a clock pin over
0.23 ns at ss_100C_1v60 has its loads bisected by location until each group
spans at most 80 um, and each group but the nearest gets a copy of the
driver at its centre. Since run ``eco-18`` the stage repairs setup and hold
on its own global routes, which ``eco-16`` lacked, so the split was tried
again.

.. code-block:: text

   [INFO FLW-0748] Round 1: 148 clock nets with pins over 0.23 ns, 148 split so far with 451 driver copies
   [INFO RSZ-0046] Found 131 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 121 hold buffers.
   [INFO FLW-0705] global: setup -0.293 ns (TNS -1.28 ns, 18 endpoints), hold -0.020 ns at ss and -0.079 ns at ff (17 endpoints), 43 pins over the slew limit, 6 over capacitance
   [INFO FLW-0744] 353 repeaters on 317 nets along their global routes
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The split made the same 451 copies on 148 nets as ``eco-16``, and hold
repair on extracted parasitics then inserted 121 hold buffers at 131
endpoints, against 18 at 24 in run ``eco-24``. After the repeaters on the long global routes, the
incremental global routing ended with congestion and stopped the stage.
Where the congestion stood was not read.

Of the 148 nets, the ones driven by ``clkbuf`` leaves drive clock gates
(``sdlclkp_4``), whose clock pins the clock check does not count: on the
final database of run ``signoff-14``, 254 of the 259 register clock pins over
150 ps at tt_025C_1v80 hang on gate copies and 5 on ``clkbuf_16`` nets, and
sizing the 51 ``clkbuf_8`` leaves over that limit up to ``clkbuf_16`` on the
same parasitics changed none of the 259. The next run (``eco-28``) splits gate
copies only.

What failed or went unchecked: no figure after detailed routing exists for
this run, and the congested edges were not read.
