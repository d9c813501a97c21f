place-2: repair and detailed placement
======================================

This run takes the stitched placement of place-1 through ``repair_design``,
``repair_timing -setup`` at ss_100C_1v60 and ff_n40C_1v95, and detailed
placement. Two faults stood in the way.

Timing-driven global placement, tried first on the same netlist, ran the
placer's own timing repair inside its Nesterov iterations and was stopped
after more than 40 minutes on one thread:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 328, overflow: 0.631, keep resizer changes at: 1, HPWL: 4960123406
   [INFO RSZ-0038] Inserted 2185 buffers in 1568 nets.

Global placement now places by wire length alone at a target density of 0.55
(about two minutes), and repair follows it.

``repair_design`` then stalled at 109,000 of 119,000 nets for over 30 minutes.
The net left was the scan enable, which drives 9,926 pins once the chains are
stitched, and which repair sees because scan_en and test_mode are released
from case analysis for this step. The stitching script now builds a two-level
buffer tree for it by location (485 buffers over tiles of 80 um, then 63 over
tiles of 320 um), and ``repair_design`` only sizes that tree. It also runs with
a 10% slew and capacitance margin, since about 200 pins ended a few tens of
picoseconds over the 1.0 ns slew limit after setup repair without it. The
flow from synthesis to the placement reports then took 17 minutes on 8 threads.

Timing is on ideal clocks with placement parasitics, in func at ss_100C_1v60:

.. code-block:: text

   setup_slack_core_clk_ns 0.045
   setup_slack_axi_clk_ns 2.384
   setup_slack_lane_clk0_ns 20.057
   wns_ns 0.045
   tns_ns 0.000
   hold_ns 0.129
   Total          2690148        739815           27.50%             0 /  0 /  0

The worst core_clk paths by start and end unit:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start unit
     - End unit
     - Path
   * - 0.045
     - port
     - ``u_soft_out``
     - ``soft_ready`` to ``sent_word``
   * - 0.083
     - ``u_estimator``
     - ``u_estimator``
     - ``u_frequency_stage/angle_request`` to ``u_cordic_vector/y[16]``
   * - 0.746
     - engine 1
     - engine 1
     - ``timing_negative`` to ``u_farrow_interpolator/w1_stage1[9]``
   * - 0.887
     - engine 0
     - engine 0
     - ``u_demapper/square_difference[3]`` to ``u_demapper/lane_7[2][9]``
   * - 2.478
     - ``u_buffer_pool``
     - ``u_buffer_pool``
     - ``u_symbol_ram_0`` ``dout1[31]`` to ``g_symbol[0].staged_word[31]``

The ``soft_ready`` path has 4.2 ns inside the block and uses all of it. The
estimator's ``angle_request`` fans out to the CORDIC's whole first stage. Both
are for the RTL to shorten before the clock tree takes its skew from them.

Global routing with adjustments of 0.45 on met1, 0.35 on met2 and 0.1 above
shows no overflow, at 27.5% of the tracks. The floorplan check passed every
rule, and ``signoff run --early`` on this database gave SIGNOFF PARTIAL with
lock, constrained, exceptions, sdc and placement passing (24 exceptions, 258
excepted endpoints).

The placement picture shows both engines spread along their channels and
into the west strip, each about 2,500 um long, rather than at the channels'
east ends as planned. ``u_lane_rx_0`` stands about 300 um south of its pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (before repair)
     - place-2
   * - core_clk WNS (ns)
     - -32.9
     - 0.045
   * - TNS (ns)
     - not read
     - 0.000
   * - Hold on ideal clocks (ns)
     - not read
     - 0.129
   * - Overflow
     - not run
     - 0
   * - Cells, taps excluded
     - not read
     - 122,089

Not run or not checked: the clock tree, hold repair (hold is on ideal clocks
only), routing and DRC, and timing on extracted parasitics. Figures on SRAM
paths rest on its typical-only Liberty and are estimates. With scan_en free,
``report_check_types`` finds no slew or capacitance violation on the placed
database. 59 vias between met4 and met5 could not be placed where core straps
meet the SRAM halo (PDN-0110, warnings), which the IR analysis will have to show
harmless.
