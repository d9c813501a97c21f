place-6: the buffer pool's read muxes in channel 1, wider column gaps and repair for extracted slew
================================================================================================

Run ``signoff-3`` left 3,511 pins over the 1.0 ns slew limit and setup at
-1.48 ns on the routed database, and the ECO stage could not route its repair
in the rows above ``u_burst_ram_2`` (run ``eco-2``). This run finds two
causes, changes the floorplan and the repair after placement for them, and
judges four trials at global routing. Each trial ran from the flow of commit
``d9e3b66`` in a worktree and build folder of its own, on 7 threads.

Cause 1: placement estimates run low at the slow corner
--------------------------------------------------------

The routed database of run ``route-5`` was timed at ss_100C_1v60 twice, once
on placement estimates and once on the ECO stage's extraction with the kit's
worst-case rules:

.. code-block:: text

   placement estimate: slew violations 22 cap 0
   extracted: slew violations 3511 cap 102

Of the 3,613 entries in the electrical report, 2,346 lie between 1.00 ns and
1.25 ns, and they are spread over the whole design (1,136 pins in the buffer
pool, 805 in engine 1, 721 in engine 0, 690 diodes, 212 in the estimator).
A sample of one driver pin in seven (15,772 pins) gave the ratio of
extracted to estimated slew:

.. list-table::
   :header-rows: 1

   * - Estimated slew
     - Pins
     - Median ratio
     - Ratio at the 90th percentile
   * - 0.4 to 0.6 ns
     - 1,298
     - 1.07
     - 1.26
   * - 0.6 to 0.8 ns
     - 454
     - 1.09
     - 1.31
   * - 0.8 to 0.9 ns
     - 117
     - 1.10
     - 1.36

Repair after placement and after the clock trees aimed at 10% below the
limit, 0.9 ns, which the extraction puts above 1.0 ns on most long nets. Of
the sampled pins estimated under 0.7 ns, 31 exceed 1.0 ns extracted, against
89 under 0.9 ns. The three ``repair_design`` calls in ``place.tcl`` and
``cts.tcl`` now use a slew margin of 30% and a capacitance margin of 20%.

Cause 2: every page's data met at the mouth of channel 2
--------------------------------------------------------

Run ``place-5`` found the buffer pool's read logic packed against the top
edge of ``u_burst_ram_2``. The four read muxes (timing, frequency, engine 0
and engine 1) each take all six pages' staged data. Pages 0 to 3 put their
data out into channel 1 and pages 4 and 5 into channel 2, and the placer put
the muxes at the west mouth of channel 2, so that 128 bits for each client
crossed from channel 1. The floorplan now traces the muxes back from the four
clients' read data registers to the first registers, and adds them to
engine 0's region:

.. code-block:: text

   [INFO FLW-0108] Read mux: 1798 cells, 7755 um2 with engine 0

In channel 1 only pages 4 and 5 and engine 1's result cross between the
channels.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - Slew margin 30%, capacitance margin 20%
     - Repair after placement resized 6,202 cells and buffered 3,298 nets
       with 4,031 buffers (``place-4``: 3,985 and 3,178). Cell area above
       ``u_burst_ram_2`` rose to 58.7%. Global routing ended with 711
       overflowing edges and GRT-0116, all over and above
       ``u_burst_ram_2`` between x = 1,228 and 1,400 um.
   * - b
     - a, and the read muxes with engine 0
     - Cell area above ``u_burst_ram_2`` 35.8% after placement. Global
       routing ended with 15 overflowing edges (met2 1, met3 11, met4 3) and
       GRT-0116, in one gcell at x = 1,670 um, y = 1,242 um, the mouth of the
       column gap between ``u_burst_ram_2`` and ``u_burst_ram_3``, after it
       took the non-default rule off ``core_clk``'s trunk, which comes down
       that gap.
   * - c
     - The read muxes with engine 0, margins of 10%
     - Still in its extra rounds of global routing after 30 minutes, with the
       trunk's non-default rule taken off as in b; stopped.
   * - d
     - b, with column gaps of 80 um in place of 60 um and the estimator's
       region 460 um wide in place of 500 um
     - No overflow after 43 extra rounds of global routing. Taken into the
       flow.

The mouth of the first gap carries the ``core_clk`` trunk, page 3's write
port pins on the macro's west edge, and now the crossings to the read muxes.
Trial d widens both gaps by 20 um, which moves the first two columns and the
estimator's region 40 um west. The estimator's region is 24.6% full at 460
um. The floorplan rules now check for 80 um gaps.

Trials b and c also missed setup after the clock trees by 0.68 to 0.69 ns on
31 endpoints, all from the ``soft_ready`` input to ``soft_out``'s registers,
through a hold delay cell of 1.16 ns at the slow corner that the tree
stage's hold repair put on the port. Trial d's trees left setup at +0.04 ns;
the cause of the difference was not looked into.

Result of trial d
-----------------

.. list-table:: Cell area in the 29 um above and below the middle row's macros, after placement
   :header-rows: 1

   * - Strip
     - ``place-4``
     - ``place-6``
   * - Above ``u_burst_ram_2``
     - 49.4% (buffer pool 36.4%)
     - 37.6% (25.7%)
   * - Below ``u_burst_ram_2``
     - 32.2% (29.8%)
     - 32.9% (26.5%)
   * - Above ``u_burst_ram_3``
     - 36.9% (25.7%)
     - 26.6% (17.2%)
   * - Below ``u_burst_ram_3``
     - 20.9% (18.4%)
     - 11.3% (7.9%)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-4`` to ``route-5``
     - ``place-6``
   * - Setup at placement, ss_100C_1v60
     - +0.043 ns
     - +0.09 ns
   * - Buffers inserted by repair after placement
     - 3,178
     - 4,561
   * - Setup and hold after the clock trees
     - +0.02 ns, +0.09 ns
     - +0.04 ns, +0.09 ns
   * - Global-route overflow
     - 0
     - 0
   * - Antenna nets after the round at global routing
     - 249
     - 183
   * - Setup on global-route parasitics before repair
     - -2.23 ns, TNS -291.0 ns
     - -1.28 ns, TNS -69.3 ns
   * - Setup and hold after repair on global-route parasitics
     - -0.03 ns, +0.10 ns
     - +0.01 ns, +0.10 ns

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            652506        247617           37.95%             0 /  0 /  0
   met2            679436        242283           35.66%             0 /  0 /  0
   met3            728821        200392           27.50%             0 /  0 /  0
   met4            464591         73481           15.82%             0 /  0 /  0
   met5             86710         11852           13.67%             0 /  0 /  0
   Total          2612064        775625           29.69%             0 /  0 /  0

The placement picture, ``doc/images/placement.png``, is from trial d.

Not run or not checked
----------------------

Trial c was not finished, so the share of the 60 um gap's overflow that the
larger margins cause is not known. The slow corner's wire resistance and
capacitance were not calibrated layer by layer against the extraction; the
margins stand in for that. The write-data register that synthesis merged for
all six pages (run ``place-5``) is unchanged.
