eco-5: the ECO stage with fresh diodes, deeper antenna repair and clock leaf sizing
====================================================================================

The ECO stage ran on the routed database of run ``route-7``, as run
``eco-4`` did, with four changes, each for a cause that run ``signoff-5``
showed.

Cause 1: stale diodes
---------------------

The stage routes every net again, but it kept the 2,715 diodes that the
global routing stage had placed for the old routes. The global router's
antenna repair adds no diodes to a net that already has some (GRT-0243), and
106 of the 229 antenna nets of ``signoff-5`` that the check could name had
diodes. The stage now removes every diode before it legalizes, and the
repair on its own global routes places diodes for the new routes.

Cause 2: one shallow round of antenna repair
--------------------------------------------

One round at 30% below each ratio took 31 s in ``eco-4`` and left 363 nets
after detailed routing. The stage now has its own settings, three rounds at
50%, and counts the nets that still break a rule on the global routes.

Cause 3: slow clock edges at the leaves
---------------------------------------

265 register clock pins were over 150 ps at tt_025C_1v80. Every register
clock pin over 150 ps at the typical corner was over 0.24 ns at the slow
corner in ``signoff-5``, and the stage has only the slow and fast corners
loaded, so it resizes each ``clkbuf`` leaf to ``clkbuf_16`` where one of its
register clock pins is over 0.22 ns at ss_100C_1v60. Clock gate copies
(``sdlclkp_4``, the largest) and leaves already at ``clkbuf_16`` stay as
they are.

Cause 4: too little setup margin
--------------------------------

The three endpoints of engine 1's complex rotator came back at -0.13 ns
after the reroute with a margin of 0.05 ns. The margin is now 0.15 ns.

The run
-------

The stage (the content of commit ``ca17fa4``) ran with 8 threads:

.. code-block:: text

   [INFO FLW-0718] 1121 register clock pins over 0.22 ns at ss_100C_1v60, 98 leaf buffers resized to sky130_fd_sc_hd__clkbuf_16
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   [INFO FLW-0719] 2715 antenna diodes removed
   [INFO GRT-0012] Found 2702 antenna violations.
   [INFO GRT-0302] Inserted 2260 jumpers for 1901 nets.
   [INFO GRT-0015] Inserted 4659 diodes.
   [INFO GRT-0012] Found 602 antenna violations.
   [INFO GRT-0015] Inserted 2168 diodes.
   [INFO GRT-0012] Found 229 antenna violations.
   [INFO GRT-0015] Inserted 1182 diodes.
   [INFO FLW-0720] 44 nets break an antenna rule on the global routes
   [INFO FLW-0702] Detailed routing took 3372 s, peak memory 10.5 GB

Global routing had no overflow. The three antenna rounds took 268 s and
inserted 8,009 diodes and 2,807 jumpers. Detailed routing reached no
violations after 14 iterations (59,880 at the first) in 56 minutes.

The stage stopped with a Tcl error after it had written its database and
printed its figures, on the last two lines of its table. The script file had
been changed on disk while the run read it, since OpenROAD reads the script
as it goes. The database, the reports and the figures below come from the
complete run. The stage was marked done by hand after the file was set back,
byte for byte, to the content that the run had started from (its content key
``d03a6717b15b3dbf`` matched).

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-4`` after
     - ``eco-5`` before (``route-7``)
     - ``eco-5`` after
   * - Setup WNS
     - -0.126 ns
     - -0.234 ns
     - -0.171 ns
   * - Setup TNS and endpoints
     - -0.35 ns, 3
     - -4.73 ns, 29
     - -0.43 ns, 3
   * - Hold WNS at ff_n40C_1v95
     - +0.044 ns
     - +0.052 ns
     - +0.053 ns
   * - Pins over the slew limit, of them diode pins
     - 371, 223
     - 670
     - 599, 439
   * - Pins over the capacitance limit
     - 9
     - 42
     - 4
   * - Antenna nets after detailed routing
     - 363
     - 367
     - 265
   * - Stage time
     - 61 min (14 threads)
     - 
     - 73 min (8 threads)

The slew counts are those of the stage's own report, which lists a pin
once per line.

What the run shows
------------------

Fresh diodes and deeper repair took the antenna nets from 363 to 265, and
left 44 on the global routes. The other 221 come from the difference between
global and detailed routes. The diodes count against slew: a net that misses
the slew limit now carries more of them, and its diode pins went from 223 to
439, while the pins other than diodes went from 148 to 160. The slew misses
are long nets, many of them routed around a row of SRAMs (route length up to
seven times the half perimeter on nets of ``u_buffer_pool`` in
``signoff-5``), which the repair cannot see, since it buffers along the
Steiner tree of the pins.

The setup misses are the same three rotator endpoints, now at -0.17 ns. The
path runs through 26 cells (10.8 ns). Its capture leaf is one that the
stage resized from ``clkbuf_8`` to ``clkbuf_16``, and the capture clock
arrives 0.67 ns before the launch clock, which a faster leaf can only
widen.

What failed or went unchecked: setup and slew are not closed, and 265
antenna nets remain. Clock-pin slew at tt_025C_1v80 is measured by the
sign-off, not by this stage.
