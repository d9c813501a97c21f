place-5: placement trials for the buffer pool's read logic
==========================================================

Runs ``route-5`` and ``eco-2`` showed that the rows above ``u_burst_ram_2``
cannot take the slew repair that the buffer pool's nets need. This run looks
at what sits there and tries three placement changes from the frozen RTL's
synthesis, each in a worktree and build folder of its own. Neither is in the
committed flow.

What sits in the rows
---------------------

A survey of run ``route-3``'s repaired database over the strip x = 905 to
1,588 um, y = 1,243 to 1,272 um (the 29 um above the macro's top edge) gave
61% cell area: the buffer pool's read mux logic (15.5%), its repeaters
(6.8%, 83 cells), 473 antenna diodes (6.0%), the staging registers of page 4,
whose macro is the one across the channel (4.6%), the read data registers of
the engines and the estimator, and engine 1 cells at the fence edge (8.5%).
The repeaters in the strip are driven by the read mux (59), by the write-data
staging register (32), by the pages' read staging registers (24) and by the
estimator's job and address registers (37).

The write-data staging register is one register for all six pages. The RTL
gives each page its own write address and data registers, all loaded from
the same inputs every cycle, and synthesis merged the six copies into one:
the net on ``u_burst_ram_2``'s ``din0[0]`` is driven by
``burst_write_data_staged[160]`` and reaches ``din0[0]`` of all six burst
macros, and so do the other 31 data bits and the 9 address bits. Those 41
nets span both macro columns and all three rows. The merge is recorded here
and was not changed, since the RTL is frozen and this report is the first
to show it.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - A 100 um channel between the estimator's region and the first macro
       column (``LANE_REGION_DEPTH`` 280 um, estimator region 305 to 805 um)
     - At global placement the buffer pool put 4,427 um2 into the channel
       against 3,542 um2 in ``place-4``, and the strip above
       ``u_burst_ram_2`` kept 3,963 um2 of its cells against 4,058 um2.
       The read logic does not move west, so the trial was stopped after
       global placement.
   * - b
     - ``STAGING_BAND`` 40 um in place of 25 um (engine regions 36% full
       without taps, against 33%); the estimator's region moves 15 um west
       with the band
     - Placement passed (setup -0.01 ns at ss_100C_1v60 on placement
       parasitics, against +0.04 ns). Cell area in the 29 um above
       ``u_burst_ram_2`` fell from 49.4% to 41.8% and above
       ``u_burst_ram_3`` from 36.9% to 18.4%. Global routing still
       overflowed after 50 rounds, took the clock nets' non-default rules
       off and went on; it was stopped after about 25 minutes.

.. list-table:: Cell area after placement, 29 um strips along the middle row
   :header-rows: 1

   * - Strip
     - ``place-4``
     - Trial b
   * - Above ``u_burst_ram_2``
     - 49.4% (buffer pool 36.4%)
     - 41.8% (36.7%)
   * - Below ``u_burst_ram_2``
     - 32.2% (29.8%)
     - 28.7% (27.1%)
   * - Above ``u_burst_ram_3``
     - 36.9% (25.7%)
     - 18.4% (15.8%)
   * - Below ``u_burst_ram_3``
     - 20.9% (18.4%)
     - 13.5% (11.6%)

Trial b's buffer pool still packs its cells into the first 29 um above
``u_burst_ram_2`` at the same density (36.7% against 36.4%): the wider band
let the engine cells and the pool's outliers leave, not the read logic
spread.

To see where trial b overflows, its database after the hold stages was
routed globally once more with congestion allowed and ten rounds, on 4
threads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            651911        239315           36.71%             0 /  1 /  1
   met2            679258        243650           35.87%             0 /  1 /  9
   met3            727442        202730           27.87%             2 /  0 / 24
   met4            464247         76752           16.53%             1 /  1 / 11
   met5             86525          9567           11.06%             0 /  1 /  1
   Total          2609383        772014           29.59%             3 /  4 / 46

All 13 congested cells of its report lie at x = 1,531 to 1,718 um and y =
1,221 to 1,276 um, where the column gap between ``u_burst_ram_2`` and
``u_burst_ram_3`` opens into the channel above, on the buffer pool's nets:
the pages' read addresses and the staging registers' outputs. With the read
logic at the same density and the engine cells gone from the band, the
pool's nets between the two channels now crowd through that gap's mouth.
The next trial has to move the read logic itself, so that fewer of its nets
cross between the channels.

Trial c: staging registers at the macro pins
--------------------------------------------

A third trial placed every register that one SRAM pin alone loads or drives
(426 of them: the pages' read staging registers on ``dout1``, the read
address registers, and the symbol buffers' write registers) beside its pin
before global placement, held them there for global placement and released
them to the flow's legalization. The write-data and write-address register
that all six pages share was left free. Everything else was the flow of
commit ``84b8c90``, on 8 threads, with slew repair put back into the repair
after global routing as a test of room, a stage that the trial did not reach.

.. list-table:: Cell area after placement, 29 um strips
   :header-rows: 1

   * - Strip
     - ``place-4``
     - Trial c
   * - Above ``u_burst_ram_2``
     - 49.4% (buffer pool 36.4%)
     - 46.3% (31.3%)
   * - Below ``u_burst_ram_2``
     - 32.2% (29.8%)
     - 33.6% (31.5%)
   * - Above ``u_burst_ram_3``
     - 36.9% (25.7%)
     - 24.7% (14.3%)
   * - Below ``u_burst_ram_4``
     - 3.4% (1.6%)
     - 8.4% (6.6%)

Page 4's and page 5's staging registers moved to their own macros' edge, and
repair after placement buffered less (buffer pool 49,814 um2 against 54,356
um2), with setup at +0.03 ns on placement parasitics. The clock trees and
both hold stages ran as in ``cts-4``. Global routing then stopped with
GRT-0116 after 50 rounds, 51 overflowing edges (met3 29, met4 20, met2 1,
met5 1), in the gcell at x = 959 um, y = 1,242 um, at the west end of
``u_burst_ram_2``'s top edge, on a buffer pool net. ``place-4``'s layout
routed there with no overflow before repair, so trial c is worse at global
routing although its cells are sparser.

Reading
-------

None of the three trials clears the rows above ``u_burst_ram_2``. Spreading
the cells, whether by a wider band (b) or by taking page 4's and 5's
registers away (c), did not lower the wiring demand there: the nets that
meet at the west end of the middle row are the read mux's inputs from six
pages, its outputs to the estimator and to both engines, and the shared
write register's 41 nets to all six macros. The next change has to cut
those nets' crossings between the two channels, by where the read mux and
the shared write register sit, by keeping the six write registers apart, or
by the macro arrangement.

Not run: clock trees and routing after trial b's global routing, repair
after trial c's global routing, and any trial that moves the read mux or the
shared write register, or keeps the six write registers apart.
