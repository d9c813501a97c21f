eco-8: the ECO stage with test-mode hold repair and kept clock guides
=====================================================================

Run ``signoff-6`` left two misses that the ECO stage itself caused or left
alone, and run ``eco-7`` showed a third. This run of the ECO stage, on the
routed database of run ``route-7`` as before, has three changes, each for
one of those causes. It ran the content of commit ``347928a`` with 8
threads.

Cause 1: test-mode hold repaired only before routing
----------------------------------------------------

Shift and capture hold missed by 0.09 ns at tt_025C_1v80 and ff_n40C_1v95 on
lane-to-core paths into ``u_lane_align``'s head registers. The flow repaired
hold in the test modes only after the clock tree, on placement parasitics,
and the ECO stage loads only the functional constraints. Two new stages now
run ahead of the ECO stage on the routed database, one with the shift and
one with the capture constraints, each in a session of its own. Each
extracts the routed wires at both corners, bounds the lane-to-core paths to
the functional 6.0 ns as the stage before routing does, repairs hold with a
margin of 0.1 ns (``ECO_TEST_HOLD_MARGIN``) and legalizes the new cells
only.

.. code-block:: text

   [INFO FLW-0731] shift before repair: hold 0.280 ns at ss_100C_1v60 and -0.034 ns at ff_n40C_1v95, 1 endpoints, setup 4.559 ns
   [INFO FLW-0732] 35 cells added in shift
   [INFO FLW-0731] shift after repair: hold 0.374 ns at ss_100C_1v60 and 0.081 ns at ff_n40C_1v95, 0 endpoints, setup 0.158 ns
   [INFO FLW-0731] capture before repair: hold 0.374 ns at ss_100C_1v60 and 0.081 ns at ff_n40C_1v95, 0 endpoints, setup 0.158 ns
   [INFO FLW-0732] 1 cells added in capture
   [INFO FLW-0731] capture after repair: hold 0.408 ns at ss_100C_1v60 and 0.101 ns at ff_n40C_1v95, 0 endpoints, setup 0.158 ns

The setup figure after repair is that of the 6.0 ns bound on the lane-to-core
paths, which the sessions add after their first report. The two sessions
took 3 minutes each.

Cause 2: the reroute moved the clock trunk
------------------------------------------

The stage takes every wire off and routes the design again, and in run
``eco-7`` its global routing took ``core_clk_trunk_net_1`` 2,600 um the long
way. The detailed router follows the route guides, so the stage now records
the guides of the 2,651 clock nets before it changes anything and gives each
clock net whose pins it left alone its old guides back just before detailed
routing. A clock net whose cells moved or were resized, or that the antenna
repair gave a diode, keeps its new guides.

A first run of this stage also kept the diodes on the clock nets. Its
antenna repair on the global routes crashed in the diode placement (signal
11 in ``RepairAntennas::setDiodeLoc``), so the stage removes every diode as
before and leaves the 27 clock nets that had diodes to the new routes.

.. code-block:: text

   [INFO FLW-0721] Route guides of 2651 clock nets recorded
   [INFO FLW-0719] 2715 antenna diodes removed
   [INFO FLW-0722] 2413 of 2651 clock nets take their old guides

.. list-table::
   :header-rows: 1

   * - Net, detailed route length
     - ``eco-5``
     - ``eco-7``
     - ``eco-8``
   * - ``core_clk_trunk_net_1``
     - 718 um
     - 2,600 um
     - 546 um (505 um on met4)
   * - ``core_clk_trunk_2`` stage delay at ss_100C_1v60
     - 0.41 ns
     - 1.35 ns
     - 0.37 ns

Cause 3: clock leaf sizing
--------------------------

Resizing 98 leaves to ``clkbuf_16`` removed only 8 clock-pin slew misses in
``signoff-6`` and made the capture leaf of the worst setup path faster. The
step is gone.

The run
-------

Detailed routing started from 69,492 violations (59,880 in ``eco-5``) and
reached none after 18 iterations in 57 minutes. The stage took 73 minutes,
and the two test-mode sessions 6 minutes more.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-5`` after
     - ``eco-8`` before (``route-7``)
     - ``eco-8`` after
   * - Setup WNS, TNS and endpoints
     - -0.171 ns, -0.43 ns, 3
     - -0.234 ns, -4.72 ns, 29
     - -0.134 ns, -0.20 ns, 2
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - +0.353 ns, +0.053 ns
     - +0.327 ns, +0.065 ns
     - +0.388 ns, +0.098 ns
   * - Pins over the slew limit, of them diode pins
     - 599, 439
     - 670
     - 501, 385
   * - Pins over the capacitance limit
     - 4
     - 42
     - 9
   * - Antenna nets on the global routes and after detailed routing
     - 44, 265
     - 367
     - 47, 273
   * - Diodes and jumpers from the antenna repair
     - 8,009 and 2,807
     -
     - 7,417 and 2,728

What the run shows
------------------

The trunk kept the route that the clock tree stage planned, and the
functional setup miss fell to -0.13 ns on 2 endpoints. The worst is still in
engine 1's complex rotator, from ``state[3]`` to ``product_is_low[15]``. Its
launch and capture registers hang on the two halves of ``core_clk``'s tree
below ``clkbuf_0``, so the late and early derates on about 3.3 ns of
unshared tree put the capture clock 0.44 ns ahead of the launch clock, and
setup repair could not shorten the 26 cells between them
(``RSZ-0062``). Slew misses outside diode pins went from 160 to 116.

What failed or went unchecked: setup, slew, capacitance and antennas are not
closed. Test-mode hold after the functional ECO was measured by the sign-off
(run ``signoff-7``), not by this stage. The legalization step of the
test-mode sessions repeats ten lines of the ECO stage's own.
