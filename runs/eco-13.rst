eco-13: route repeaters on the routed tree, delayed capture clocks, hold cells kept
===================================================================================

This run is the ECO stage of commit ``ce0e8c4``, on the input of run
``eco-11``, with 8 threads, in a build folder of its own. Against the stage
of ``eco-11`` it adds three steps ahead of the repair:

- Route repeaters on the routed tree. Run ``eco-12`` placed repeaters only on
  nets with one load. Here the step finds the routed distance from the
  driver to every point of the net's wire, puts a ``buf_8`` wherever the
  route passes a whole multiple of 900 um, off the macros, and gives it every
  load and later repeater below that place on the tree.
- Capture clock delay: a ``clkbuf_2`` ahead of the clock gate copy of each
  failing setup endpoint, where the paths that the copy's registers launch
  keep 0.6 ns of setup slack.
- Hold cells kept: every hold buffer and delay cell is set dont-touch
  through slew and setup repair.

The last step answers the hold miss of run ``signoff-8``. There the ECO stage
had removed ``u_lane_align/hold6810``, a 0.35 ns hold buffer that the
test-mode repair had put on a lane-to-core path, since func times that
crossing for its bound only, and the path then missed hold in shift and
capture by 0.003 ns at ff_n40C_1v95.

.. code-block:: text

   [INFO FLW-0736] 170 nets over the slew limit, 0 report pins not found
   [INFO FLW-0741] 200 repeaters on 113 nets
   [INFO FLW-0725] 3 clock gate copies delayed
   [INFO FLW-0742] 1041 hold buffers and delay cells kept
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-11`` after
     - ``eco-13`` after
   * - Setup WNS, TNS and endpoints
     - -0.111 ns, -0.16 ns, 2
     - -0.085 ns, -0.16 ns, 3
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - +0.385 ns, +0.095 ns
     - +0.382 ns, +0.093 ns
   * - Pins over the slew and capacitance limits
     - 498, 8
     - 320, 13
   * - Antenna nets on the global routes and after detailed routing
     - 47, 285
     - 20, 308
   * - Detailed routing
     - 53 min, 0 violations
     - 56 min, 0 violations

The slew misses fall by 178. The worst that remain are on nets that met the
limit at the stage's input and that its own global routing made long. For
``engine_read_data[35]``, slew repair put a wire buffer 25 um after the
driver in channel 1, and the reroute then took the net 3,033 um to its load
443 um away in channel 2:

.. code-block:: text

   u_buffer_pool/net1403  route 3033 um (met1 790, met2 1071, met3 1041, met4 130)
       drv u_buffer_pool/wire1404 clkbuf_8 at (1446,819), load at (1440,1262)

Such a net needs its repeater after the stage's global routing, which no
step places yet. The capacitance misses are that wire buffer and a few SRAM
data pins at their 0.03 pF limit.

The delayed clocks cured two of the three endpoints they were put on.
Engine 0's ``product_qc_low[14]`` still missed by 0.05 ns, and two other
rotator endpoints, which met at the stage's input, missed after the reroute,
engine 1's ``product_qc_low[15]`` by 0.08 ns and engine 0's
``product_is_low[15]`` by 0.02 ns. Setup repair again could not mend them.

A first run of this stage with a test-mode hold margin of 0.2 ns, in place of
0.1 ns, was stopped after its test-mode repair: in shift it added 2,321
cells, against 35 with 0.1 ns, and left 0.053 ns at ff_n40C_1v95, against
0.081 ns. The margin stays 0.1 ns.

The stage is taken into the flow. The stages of test-mode hold repair ahead
of it read the same settings file, whose new entries do not reach them, so
their databases were kept under their new content keys rather than made
again.

What failed or went unchecked: the antenna nets rose by 23, and the ECO
stage's figures are its own extraction's, with sign-off's in run
``signoff-9``.
