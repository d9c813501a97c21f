place-1: floorplan, scan, power grid and global placement
=========================================================

The project's stages took the netlist of ``synth-1`` to a stitched global
placement. The floorplan sized the core by formula from the netlist's area at
46% and 1.5:1, found the eight macros by their master and put them in the
3 x 3 grid (rows of 361.5 um channels between them). Scan replacement and
stitching by location built twelve chains of 9,822 flops, none crossing a
clock domain.

::

    [INFO IFP-0101] Core BBox: ( 10.120 10.880 ) ( 3121.100 2083.520 ) um
    [INFO IFP-0104] Effective utilization:                0.460
    [INFO FLW-0101] Found 8 SRAMs of 683.1 x 416.54 um
    [INFO GPL-1002] Placed Cell Area            1205686.3741
    [INFO GPL-0019] Utilization:                    30.834 %

The floorplan and scan rule check passed every rule on this database, and
failed on a copy with one SRAM flipped (``FAIL orientation``).
``signoff run --early`` on it passed lock, constrained (19 items), exceptions,
sdc (27 items) and the tap rule, with 40,496 timed endpoints and 24
exceptions.

Timing read at this stage is not yet meaningful: no net has been buffered.
The worst core_clk path, -32.9 ns, drives the 64-bit pattern select of
engine 1 through a clkbuf_1 into 0.4 pF, with a slew of 20 ns, and the next
ones are the synchronous core reset fanning out to some 9,000 flops.

.. list-table::
   :header-rows: 1

   * - Measure
     - Value
   * - Core
     - 3,111 x 2,073 um
   * - Utilization at the floorplan
     - 46.0%
   * - Instances after taps and scan buffering
     - 177,321
   * - Worst setup slack before repair, core_clk, ss_100C_1v60
     - -32.9 ns

What follows: repair_design on the placed netlist, a buffer tree for the core
reset, and registered copies of the pattern and radius buses at each engine,
then the worst paths again. Not run: detailed placement with repair to the
end, global-route congestion on a repaired placement, clock trees.

The picture (``doc/images/placement.png``) shows each engine filling its
channel and spilling west into the strip, where the estimator, lane logic,
counters and AXI slave sit. The four lane receivers sit at the west edge,
lane 3 apart from the other three by its pin order. The gaps between macro
columns stay empty under their soft blockages.
