route-4: where detailed routing of the cts-4 layout stalls
===========================================================

Run ``route-3`` routed the clock trees of run ``cts-4`` with no global-route
overflow, but its detailed routing stalled (15,689 violations after nine
iterations), where run ``route-2``'s layout of the same placement reached
none after ten. This run finds where the violations sit, tries four
changes at global routing and two trees that each undo one of ``cts-4``'s
changes. None of them routes, so the flow is unchanged and the last full
sign-off is still ``signoff-2``. The trials ran from worktrees with their
settings changed and are not in the committed flow.

Where the violations sit
------------------------

The detailed router ran again on ``route-3``'s repaired global routes, on 12
threads, with a report after each iteration. It repeated ``route-3``'s counts
on 9 threads exactly (106,895, 74,455, 68,146 and 36,007 after iterations 0
to 3). The report after iteration 3 lists 18,316 markers, mostly met1 and met2
shorts and spacing. 11,230 of them (61%) lie within 40 um of a macro's top or
bottom edge, and most of those in one strip: the rows along the top edge of
``u_burst_ram_2`` (the first SRAM of the middle row, top edge at y = 1,242.8
um) between x = 800 and 1,900 um, and to a lesser degree the rows under its
bottom edge. The markers move between iterations: only 221 positions stay in
all of iterations 1 to 3, so the router is short of tracks there rather than
blocked at a pin.

The strip holds the buffer pool's read logic and the staging registers of
the burst pages. The engines' regions leave only a band of 25 um
(``STAGING_BAND``) along each macro edge of their channels, and the buffer
pool has no region of its own, so global placement put 35,733 um2 of its
54,356 um2 of cells into the four bands, packed at the middle row's first
SRAM where the six burst pages' read data meet. A stretch of the strip 300 um
long reads as follows:

.. list-table::
   :header-rows: 1

   * - Strip x = 1,000 to 1,300 um, y = 1,243 to 1,272 um
     - ``signoff-2`` final database
     - ``route-3`` after repair at global routing
   * - Cell area, fill and taps aside
     - 61%
     - 65%
   * - Antenna diodes
     - 160
     - 210
   * - buf_12 repeaters
     - 67
     - 66

Global routing reported no overflow there, yet its guides cross each met3
gcell of the strip 14 times on average, against 5.7 in the channel above.
Nets that carry antenna diodes take part in 30% of the strip's markers
(2,601 of 8,645), though only 1,026 of some 110,000 nets have diodes.

Changes tried at global routing
-------------------------------

Each trial started from ``cts-4``'s database after the hold stages, in a
build folder of its own, on 4 threads for global routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - Capacity left on met1 0.6 and on met3 0.4 in strips of 40 um along
       every macro's top and bottom edge
     - A region adjustment on met2 there wrapped the layer's capacity
       around (a reduction of -9,313%), so met2 was left out. Still overflowing
       after 50 rounds; the router then took the clock nets' non-default
       rules off and was stopped after 36 more rounds (about 60 minutes).
   * - b
     - a, and two sites of padding on each of the 9,082 cells in the strips,
       legalized before routing
     - As a, stopped after 86 rounds.
   * - c
     - The padding of b alone
     - GRT-0116: 88 overflowing edges after 50 rounds, all in the strip
       above ``u_burst_ram_2``, on the buffer pool's nets (capacity 13 to 16,
       usage 14 to 18).
   * - d
     - A placement blockage of 15 um along every macro's top and bottom edge,
       legalized before routing and taken off after
     - No overflow, 7.663 m of wire. Detailed routing on 14 threads:
       106,282, 78,781, 73,106 and 39,093 violations after iterations 0 to
       3, against ``route-3``'s 36,007; stopped.

In trial d the legalizer moved cells by 0.3 um on average and 40 um at most.
It emptied the channel but packed the rows above it: cell area at y = 1,258 to
1,290 um rose from 58% to 78%, so the congestion moved up with the cells.
Repair on global-route parasitics took trial d from -1.81 ns (TNS -256.4 ns)
to -0.10 ns (TNS -0.15 ns), with hold at +0.10 ns; its antenna round at 30%
took 1,883 nets to 881 with 1,567 jumpers and 2,801 diodes.

Reading of the trials
---------------------

Trials a and b show the wiring demand in the strip above what the reduced
capacity allows, and trial d shows that moving the cells by a few rows only
moves the congestion. The clock trees changed between ``route-2`` and
``route-3`` (gate copies of five, split last-level nets), so two trees that
each undo one of the changes were routed to the same point, to see whether
the tree tips the strip over.

Two trees, each without one of ``cts-4``'s changes
---------------------------------------------------

Both trees were built from ``place-4``'s database with the flow as it stands
and one setting changed, then taken through the hold stages, global routing
and its repair on 7 threads, and detailed routing on 14.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Tree
     - Global routing
     - Detailed routing
   * - e
     - ``CTS_GATE_MAX_SINKS`` 10, last-level nets cut into tiles of four
     - 823 gate copies, 60 last-level nets split by 184 buffers
     - No overflow, 7.570 m of wire, 3,129 diodes; repair -2.11 ns (TNS
       -212.7 ns) to -0.23 ns (TNS -0.58 ns), hold +0.09 ns
     - 101,882, 70,627, 67,031 and 33,582 violations after iterations 0
       to 3
   * - f
     - ``CTS_GATE_MAX_SINKS`` 5, ``CTS_SPLIT_SINKS`` 1,000, one buffer for
       each last-level net
     - 1,733 gate copies, 76 last-level nets with one buffer each
     - GRT-0116, 84 overflowing edges after 50 rounds (met3 35, met4 42),
       all in the strip above ``u_burst_ram_2``
     - not run

Neither tree restores ``route-2``'s convergence. Trial e, with gate copies
of ten as in ``route-2``, reached 33,582 violations after iteration 3, near
``route-3``'s 36,007 and far from the 8,666 at which ``signoff-2``'s layout, routed again from its
guides in run ``eco-1``, stood after the same iteration, and
trial f overflowed at global routing in the same strip. The strip is on the
edge of routability whatever the tree, and small changes tip it either way,
so the fix belongs to placement: the buffer pool's read logic is packed
into the 25 um band against the macro edge, and neither capacity at global
routing nor a local push of the cells gives its wiring room. Trial e's
routing was stopped after iteration 3.

What this leaves
----------------

For the next pass: the engines' regions are 299 um tall between their 25 um
bands, and with the core's taps, which the placer counts inside every
region, they are filled to about 56% of their area against a target
density of 0.55. Wider bands would push them over that target, so they need
a lower target density in the engines, or the buffer pool's read logic needs
a region of its own along the first SRAM column. Each is to be judged at
global routing and at the router's fourth iteration.

Not run: the ECO stage, fill, GDS and sign-off on any of these layouts.
