route-5: detailed routing of the cts-4 layout without slew repair at global routing
==================================================================================

Runs ``route-3`` and ``route-4`` left the ``cts-4`` layout unrouted: its
detailed routing stalled in the rows above ``u_burst_ram_2``, and neither
changes at global routing nor two other clock trees cleared it. Besides the
tree, ``route-3`` differed from run ``route-2``, whose layout routed, in one
more step: repair on global-route parasitics also repaired slew and
capacitance, and resized 1,027 cells and buffered 490 nets before setup
repair. This run tests that step, and removes it from the flow.

Two trials on route-3's global routes
-------------------------------------

Both trials started from ``route-3``'s global-route database (after its
antenna round) and ran the detailed router for four iterations on 6 threads,
outside the flow's build folder. The first routed the global routes as they
stood, without any repair. The second ran the repair stage without its
``repair_design`` line, which left setup and hold repair as in ``route-2``.

.. list-table:: Router violations after the first iteration
   :header-rows: 1

   * - Layout
     - Violations
   * - ``route-3``, slew, setup and hold repair
     - 106,895
   * - Trial 1, no repair
     - 74,001
   * - Trial 2, setup and hold repair only
     - 74,766
   * - ``route-2`` (layout of ``cts-3``), setup and hold repair
     - 74,287

The first iteration settled it, so both trials were stopped there. Slew
repair on global-route parasitics is what moved the ``cts-4`` layout from
``route-2``'s count to a stall. Its added buffers and larger cells sit where
the buffer pool's read logic is packed against the macro edges, and
legalizing them there fills the last free sites of those rows.

Change
------

``flow/scripts/grt_repair.tcl`` no longer runs ``repair_design``, and its
settings ``GRT_SLEW_MARGIN`` and ``GRT_CAP_MARGIN`` are gone. Slew and
capacitance are repaired by the ECO stage on extracted parasitics, which
then routes the whole design again from the guides (run ``eco-1``).

Result
------

The flow (commit ``f066a5f``, 14 threads) repaired setup and hold on
global-route parasitics as trial 2 did:

.. code-block:: text

   [INFO RSZ-0059] Removed 28 buffers.
   [INFO RSZ-0040] Inserted 27 buffers.
   [INFO RSZ-0051] Resized 443 instances: 443 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 111 hold buffers.
   [INFO FLW-0613] After repair on global-route parasitics
   worst slack max -0.03
   tns max -0.06
   worst slack min 0.10

Detailed routing then reached no violations after 14 iterations in 33
minutes:

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 13
   * - ``route-3``
     - 106,895
     - 74,455
     - 68,146
     - 36,007
     - 25,807
     - 21,073
     - 18,634
     - not run
   * - ``route-5``
     - 74,766
     - 42,197
     - 39,220
     - 9,618
     - 2,106
     - 717
     - 448
     - 0

The detailed router's wire is 1.51 m on met3, 0.55 m on met4 and 0.08 m on
met5. Its antenna check found 448 nets over a ratio, which the ECO stage's
antenna round takes on. The trials' figures before the first iteration's
end were read from the router's log at 6 threads and the flow's at 14
threads, and they agree to the marker (32,628 at 60% of iteration 0), as
``route-4`` found before.

Not learned here: whether the cells that slew repair would have added fit
elsewhere. The placement of the buffer pool's read logic in the 25 um bands
stays as it was, and the ECO stage's repair on the routed database meets
the same rows.
