place-4: unit regions and a grid cut at the macros
==================================================

In run ``signoff-1`` both engines spread out of their channels into the west
strip and pulled the estimator apart, and its worst setup path (-1.95 ns at
ss_100C_1v60) crossed the strip from the frequency stage to the estimator's
CORDIC through five repeaters. The standard-cell grid also ran its met1 rails
across every SRAM, 153 shapes over each, which the layout checks counted as
772,693 contacts with the macros' own met1.

This run places the frozen RTL (``06151ad``) with a fence for each unit, drawn
from the data flow as the implementation plan's section "Unit regions" gives
it: the lanes, the aligner and capture against the west pins, the estimator
against the first macro column, each engine in its channel clear of 25 um
bands along the macro edges, ``soft_out`` in the ninth slot and the counters
and AXI slave in the south-west corner. The lane pins moved into the middle
half of the west edge. The fences hold global placement only and are released
before repair, since the legalizer crashed in its region pass on a padded
cell. Two faults of the tools shaped the regions. The placer counts all of the
core's taps, 152,357 um2, as fixed area inside every region, so the first
version with one small region a lane stopped with a negative utilization and
the estimator at 121%. The lanes now share one region, and the estimator's is
500 um x 1,000 um.

The power grid now cuts the rows at each SRAM with a halo of 2 um across and
one row height along, before the rails are drawn. That leaves no met1 shape
over a macro (1,227 before), and a met5 offset of 14.4 um in place of 13.6 um
puts each strap wholly across the SRAM ring ends, where six vias were missing.
The synthesized netlist of the frozen RTL came out 0.05% larger than that of
``synth-2``, so the die with a 10 um core margin measured 6,451,300 um2, over
the outline goal of 6,450,000 um2. The margin is now 9 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3
     - place-4
   * - core_clk WNS at ss_100C_1v60, ideal clocks
     - +0.005 ns
     - +0.043 ns
   * - Hold at ff_n40C_1v95, ideal clocks
     - +0.138 ns
     - +0.166 ns
   * - Cells after repair
     - 106,407
     - 106,767
   * - Global-route overflow at placement
     - 0
     - 0, after 25 extra iterations
   * - met1 grid shapes over SRAMs
     - 1,227
     - 0
   * - PDN-0110 warnings (missing vias)
     - 17
     - 0

The worst path is still inside the estimator, from
``u_frequency_stage/angle_request`` to ``u_cordic_vector``, now at +0.043 ns
with the estimator compact. Every region holds all of its units after global
placement by the floorplan rules. The placement picture is
``doc/images/placement.png``, and the excerpts are in ``runs/excerpts``
(``place-4-summary.txt``, ``place-4-worst-unit-pairs.txt``,
``place-4-congestion.txt``).

Not checked here: timing with the clock tree, routing and the layout checks,
which later runs give.
