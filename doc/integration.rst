Barwon-BDM integration notes
============================

Barwon-BDM is delivered to the receiver chip as one hard block, ``barwon_bdm``,
in sky130hd. It takes the four lane PHYs on its west edge, the LDPC decoder's
soft-bit port on its east edge, the AXI4-Lite register port on its south edge,
and the clocks, resets and scan ports on its north edge. These notes tell you
what you receive, how the block must be clocked, reset and tested, and which
figures you must take from the release run. The ports and registers are
specified in the Barwon-BDM interface document, and the floorplan and clocking
in the Barwon-BDM implementation plan.

The README gives the sign-off status of the release. The block is not yet
signed off. The figures below come from run ``signoff-21`` and name the
report that gives them, so that the release run can replace each one. Figures
marked with another run name, such as ``signoff-1``, were measured on the
database of that earlier run and show the order of magnitude only.

Views
-----

``make views`` builds every view from the routed and filled database into
``build/barwon_bdm/handoff`` and then reads each one back with the tool that
uses it. It stops with an error when a view cannot be read. It runs the flow
to GDS first if the layout is not yet built. To make the views of another
finished layout, give its build folder as ``VIEWS_SOURCE``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
     - Made by
     - Read back by
   * - ``barwon_bdm.gds``
     - Layout with the standard cells' and the SRAMs' own layouts merged
     - ``make gds``, copied by ``make views``
     - KLayout
   * - ``barwon_bdm.lef``
     - Abstract with size, pins and obstructions
     - ``make views``
     - OpenROAD
   * - ``barwon_bdm.v``
     - Routed netlist without supply pins
     - ``make views``
     - OpenROAD
   * - ``barwon_bdm_power.v``
     - Routed netlist with ``vccd1`` and ``vssd1``
     - ``make views``
     - OpenROAD
   * - ``barwon_bdm_ss_100C_1v60.lib``, ``barwon_bdm_tt_025C_1v80.lib``, ``barwon_bdm_ff_n40C_1v95.lib``
     - Timing models of the ``func`` mode, one per corner
     - ``make views``
     - OpenSTA
   * - ``barwon_bdm_ss_100C_1v60.spef``, ``barwon_bdm_tt_025C_1v80.spef``, ``barwon_bdm_ff_n40C_1v95.spef``
     - Extracted parasitics, one per corner
     - ``make views``
     - OpenSTA, with the routed netlist
   * - ``barwon_bdm_func.sdc``, ``barwon_bdm_shift.sdc``, ``barwon_bdm_capture.sdc``
     - The constraints of the three timing modes, as the block's sign-off reads them
     - ``make views``
     - compared byte for byte with ``constraints/``
   * - ``pin_order.txt``
     - Every port by edge, in order along the edge, with its layer and position
     - ``make views`` (``scripts/pin_order.tcl``)
     - every read-back above, as the list of expected ports
   * - ``barwon_bdm_gray_report.txt``
     - Gray-bus report at ss_100C_1v60 and ff_n40C_1v95 on the handed-off parasitics: each of the eight pointer buses with its spread against 1.0 ns and its longest bit against 6.0 ns
     - ``make views`` (``scripts/gray_report.tcl``)
     - ``flow/scripts/views_read_gray.py``

Each read-back compares the view with the pin order, which is written from the
database. The abstract must have every pin on its layer at its place, and an
obstruction over the whole outline on met1 to met5. Each netlist must link
against the cell and SRAM abstracts with the expected ports, and every supply
pin of the netlist with supplies must be connected. Each timing model must
have the expected pins, ``vccd1`` and ``vssd1`` as supply pins, setup, hold and
clock-to-output arcs, and an insertion delay arc pair on each of the six clock
pins. Each SPEF must annotate every net that has a load. The GDS must have one
top cell over the die, a layout in every cell and a label on each signal pin.
The Gray-bus report must give both corners, each bus's spread and longest bit
within their limits, and a passing verdict at each corner. A bus over its
limit stops ``make views`` once the report holds that corner.
``make views-test`` shows each read-back failing on bad copies, which are a
truncated copy of every view and copies with one pin, pin label, obstruction,
clock flag, supply connection, port name, SRAM layout or SPEF net removed or
changed, a missing Gray-bus report and one without its fast corner. It also
shows the pin order failing on a port without a pin. It prints ``views-test: 17 passed, 0 failed``
when every case fails as it should. It reads the views that ``make views`` left,
so run that first.

Both netlists list the fill and tap cells, which have no Liberty view, so a
timer reports them as black boxes without timing.

The SDC files are not read back as hand-off views, because the block's
sign-off reads the same files. They source ``/opt/signoff/sdc.tcl``, which
defines ``at_mean_arrival``, and they read the Tcl variable
``::clock_tree_built``. To read them in your own flow, you need that file at
that path, and you set ``::clock_tree_built`` to 1 before ``read_sdc``, so that
the clocks are propagated and the port delays count from the mean clock
arrival at the block's registers. They name pins inside the block, so they
apply to the netlist, not to the timing models.

Outline, layers and pins
------------------------

The abstract's ``SIZE`` gives the outline. In run ``signoff-21`` the die is
3,103.785 um by 2,075.190 um. The block routes signals on met1 to met5 and its
power grid on met4 (vertical straps) and met5 (horizontal straps), and met5 is
the top routing layer of the kit. The abstract therefore blocks li1 and met1
to met5 over the whole outline. You must not route any chip signal or supply
over the block. Route around it.

The supply ports ``vccd1`` and ``vssd1`` are the ends of the met4 and met5
straps at the core boundary, a short distance inside the die edge, and the
abstract lists every shape. The block's IR analysis feeds the grid only through
the met5 strap ends on the west and east edges, so connect your grid to at
least those.

Signal pins are met2 on the north and south edges and met3 on the east and
west edges. ``pin_order.txt`` lists them edge by edge, north and south from
west to east, east and west from south to north, with the pin centre in um
from the die's south-west corner. A supply row gives the number of shapes in
place of the order.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports
   * - North
     - 30
     - met2
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
   * - East
     - 34
     - met3
     - soft-bit port
   * - South
     - 106
     - met2
     - AXI4-Lite slave
   * - West
     - 80
     - met3
     - four lanes, each with its clock and reset

Clocks
------

Every clock pin is on the block's own tree. Apart from the lane clocks, the
block's port budgets count from the mean arrival of the clock at the block's
registers, so your chip must balance insertion delay. Deliver ``core_clk`` and
``axi_clk`` to the block's pins early by the block's insertion delay, so that
the block's registers and the chip registers that talk to them are clocked
together. The lane clocks arrive with their data at the west pins and need no
balancing against the chip.

.. list-table:: Clock pins
   :header-rows: 1

   * - Clock
     - Edge
     - Period
     - Skew and insertion limit
   * - ``core_clk``
     - north
     - 12.0 ns (83.3 MHz)
     - 0.6 ns skew, 3.5 ns insertion
   * - ``axi_clk``
     - north
     - 24.0 ns, rising edges aligned with ``core_clk``
     - mean insertion within 0.3 ns of ``core_clk``'s
   * - ``lane_clk0`` to ``lane_clk3``
     - west
     - 39.996 ns (25 MHz plus 100 ppm)
     - 0.5 ns skew, 3.0 ns insertion

The release run gives the insertion delay and skew of each clock, and the
table gives those of run ``signoff-21``. The project's clock report (``make clock-report``, which ``make signoff`` runs on
the final database into ``build/own_checks/clock_report_<corner>.txt``) gives
the latest arrival at a register or SRAM clock pin less the arrival at the
clock pin as insertion, and the latest less the earliest arrival as skew, at
ss_100C_1v60 and ff_n40C_1v95. At tt_025C_1v80 only the timing model gives the
clock's latest arrival, as its ``max_clock_tree_path`` arc, and no skew is
measured. All of these figures include the 5% late derate of the constraints.

.. list-table:: Insertion delay and skew
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Report that gives it
   * - ``core_clk``
     - ss_100C_1v60
     - 5.49
     - 1.71
     - clock report at ss_100C_1v60
   * - ``core_clk``
     - tt_025C_1v80
     - 2.89
     - not measured
     - ``max_clock_tree_path`` arc of the tt_025C_1v80 model
   * - ``core_clk``
     - ff_n40C_1v95
     - 2.02
     - 0.60
     - clock report at ff_n40C_1v95
   * - ``axi_clk``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - mean 4.55, 2.43 (arc), mean 1.64
     - mean 0.04 and 0.07 from ``core_clk``'s mean at ss and ff
     - as for ``core_clk``
   * - ``lane_clk0`` to ``lane_clk3``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - 2.82 to 2.89, 1.48 to 1.52 (arc), 1.06 to 1.08
     - 0.15 to 0.24 at ss, 0.03 to 0.06 at ff
     - as for ``core_clk``

The clock report gives ``axi_clk`` as its mean insertion against
``core_clk``'s mean (4.59 ns at ss_100C_1v60 and 1.70 ns at ff_n40C_1v95),
since the plan bounds the difference of the two means.

Port budgets
------------

The budgets below are the constraints of the ``func`` mode. The Barwon-BDM
implementation plan derives them in its sections Pins, Soft-bit port and Lane
capture. Every input is assumed to be driven by
``sky130_fd_sc_hd__buf_4`` and every output to drive 20 fF. The delays are
what the chip side may take, and the rest of the period belongs to the block.

.. list-table:: Port budgets in the func mode
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Counted from
   * - West
     - ``lane_dataN``, ``lane_validN``, ``lane_markerN``
     - ``lane_clkN``
     - 4.0 ns and 18.0 ns
     -
     - the lane clock's rising edge at its pin
   * - East
     - ``soft_valid``, ``soft_llr``, ``soft_count``, ``soft_first``, ``soft_last``, ``soft_tag``, ``soft_ready``
     - ``core_clk``
     - 0.0 ns and 7.8 ns (``soft_ready``)
     - 0.0 ns and 7.8 ns
     - the mean arrival of ``core_clk`` at the block's registers
   * - South
     - AXI4-Lite slave
     - ``axi_clk``
     - 0.0 ns and 9.6 ns
     - 0.0 ns and 9.6 ns
     - the mean arrival of ``axi_clk`` at the block's registers
   * - North
     - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 0.0 ns and 4.8 ns
     - 0.0 ns and 4.8 ns
     - the mean arrival of ``core_clk`` at the block's registers
   * - North
     - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_clk``
     - 0.0 ns and 9.6 ns
     - 0.0 ns and 9.6 ns
     - the mean arrival of ``axi_clk`` at the block's registers
   * - North
     - ``scan_in[8]`` to ``scan_in[11]``, ``scan_out[8]`` to ``scan_out[11]``
     - ``lane_clk0`` to ``lane_clk3``
     - 0.0 ns and 16.0 ns
     - 0.0 ns and 16.0 ns
     - the mean arrival of the chain's lane clock at the block's registers

In the ``shift`` and ``capture`` modes every data port has 0.0 ns and 20.0 ns
against the one 50 ns test clock, counted from its mean arrival at the block's
registers.

The soft-bit outputs come straight from flops at the east pins, and
``soft_ready`` reaches only the skid buffer's select and enables. The timing
models of run ``signoff-1`` have combinational arcs from ``s_axi_awvalid`` and
``s_axi_wvalid`` to ``s_axi_awready`` and ``s_axi_wready``, as do those of run
``signoff-21``, so the AXI master
must not make either valid depend on either ready, as the AXI protocol already
requires.

Resets
------

All resets are active low and may be driven asynchronously. Each is taken into
its own domain through a two-stage synchronizer, and the constraints bound
each reset pin to its synchronizers by 6.0 ns with the hold check cut. Every
register takes its reset synchronously, so the domain's clock must run while
its reset is low, and the lane clocks must also run during a core reset. The
Barwon-BDM interface document, section Resets, gives the full behaviour.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Edge
     - Minimum low time
     - What it does alone
   * - ``core_rst_n``
     - north
     - 32 ``core_clk`` cycles (384 ns)
     - Clears alignment, capture, the page pool, the estimator, the engines, the soft-bit port, the counters and the arrival sequence number. The soft-bit outputs go low on the first ``core_clk`` edge in reset, and a burst cut short ends without ``soft_last``. Each lane clears its half of its elastic buffer. AXI registers keep their values, and accesses to core registers are answered with SLVERR while the core is in reset.
   * - ``axi_rst_n``
     - north
     - 8 ``axi_clk`` cycles (192 ns)
     - Clears every AXI register, so ``CAPTURE_ENABLE`` falls and the patterns and ring ratios return to their reset values. A burst under capture is still finished. The AXI slave raises no ready and no valid while in reset.
   * - ``lane_rst_nN``
     - west
     - 8 ``lane_clkN`` cycles (320 ns)
     - Clears lane N's half of its elastic buffer. The core clears its half, returns to search and aborts the burst under capture. The other lanes keep running, and the core aligns again at the next markers.

No port takes a transfer while the logic behind it is in reset, and the first
access after a reset ends is taken in the first cycle in which the domain is
out of reset. In test mode the synchronizers are bypassed and each reset pin
drives its domain's reset directly.

Timing modes and scan
---------------------

The block is signed off in three timing modes. The timing models cover the
``func`` mode only. Time the test modes with the routed netlist, the SPEF and
the mode's SDC.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - the six functional clocks as above
   * - ``shift``
     - 1
     - 1
     - one 50 ns (20 MHz) test clock on all six clock pins
   * - ``capture``
     - 0
     - 1
     - the same test clock, with the functional paths between the lane and core trees timed as paths of one clock

The flow inserts 12 scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain crosses a clock domain, so there are no lockup
latches. Each ``scan_out`` is gated by ``scan_en``, so it stays low in
functional operation. Shift at 20 MHz with ``scan_en`` and ``test_mode`` high
and the test clock on all six clock pins. The chain lengths below are those of
run ``signoff-21``. The release run's ``build/barwon_bdm/reports/scan_chains.txt``
gives the final lengths.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock in func
     - Flops per chain (``signoff-21``)
   * - 0 to 6
     - ``core_clk``
     - 1,274 or 1,275
   * - 7
     - ``axi_clk``
     - 174
   * - 8 to 11
     - ``lane_clk0`` to ``lane_clk3``
     - 179

At 20 MHz a chain of 1,275 flops takes 63.75 us to load.

Power and IR drop
-----------------

The block has one supply, ``vccd1`` at 1.8 V nominal, with ``vssd1``. The
power estimate and the IR drop come from the release run's sign-off at the
activity of the testbench's sustained workload. Its report
``build/signoff/barwon_bdm/report.json`` gives them as the figures
``power_mw``, ``macro_power_mw`` and ``ir_drop_pct``.

.. list-table:: Power and IR drop
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Total power at full activity
     - 205.8 mW (``power_mw``, ``signoff-21``)
     -
   * - Of which the eight SRAMs
     - 117.0 mW (``macro_power_mw``, ``signoff-21``)
     -
   * - Static IR drop per rail
     - 0.55%, 9.9 mV (``ir_drop_pct``, ``signoff-21``)
     - 3%

The SRAMs have only a typical Liberty view, so the specification's IR-drop
target assumes 10 mW for each SRAM at full activity, and the sign-off
configuration gives each SRAM that figure. The static IR drop is measured from
the block's own supply pins with an ideal supply there, and the 3% (54 mV) is
the block's own share. Your chip's drop from its pads to those pins adds to
it, so the chip's budget must leave the block its 3%.

Timing models and parasitics
----------------------------

Each timing model was written by OpenSTA's ``write_timing_model`` from the
routed database and that corner's extracted parasitics, in a session with that
corner alone loaded. The constraints were those of the ``func`` mode without
``set_driving_cell``, because the model would otherwise count the clock port's
driving cell into every arc. Apply your own drivers at the chip. The models
keep the constraints' derates (5% on cells and nets, 10% on the SRAMs), so set
your own cell derate on the block's instance to 1.0, or the block is derated
twice.

The parasitics were extracted by OpenRCX with the kit's rules for each corner
(``rules.openrcx.sky130A.max.calibre`` for ss_100C_1v60, ``nom`` for
tt_025C_1v80 and ``min`` for ff_n40C_1v95). The platform's own extraction rules
are one nominal set, which would give three identical SPEF files. The
technology LEF gives the via layers no resistance, so each via takes the kit's
typical resistance from its ngspice resistor deck at every corner. The slow
SPEF therefore understates via resistance against the kit's high-resistance
deck. Nets that have no load (unused tie cell outputs, dummy clock loads, the
unread address bits 1 and 0 and unused SRAM outputs) have no wires and no
entry in the SPEF.

Estimates
---------

The SRAM macro has a single typical Liberty view (TT, 1.8 V, 25 C), which the
block reads at every corner. Every figure that rests on it is an estimate:

* the timing models at all three corners, whose header and ``comment``
  attribute say so,
* the block's internal setup and hold at ss_100C_1v60 and ff_n40C_1v95 on
  paths to and from the SRAMs,
* the SRAM power and therefore the IR drop, which rest on the 10 mW per SRAM
  assumption.
