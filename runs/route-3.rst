route-3: routing of the cts-4 trees, with slew repair after global routing
==========================================================================

This run routes the clock-tree database of run ``cts-4`` (after the hold
stages in shift and capture, with the delay cells at the head registers) on
met1 to met5, with the capacities and the single antenna round of run
``route-2``. Global routing ended with no overflow and 3.7% less wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            651678        257728           39.55%             0 /  0 /  0
   met2            679258        249604           36.75%             0 /  0 /  0
   met3            727442        224251           30.83%             0 /  0 /  0
   met4            464247         83093           17.90%             0 /  0 /  0
   met5             86525         14683           16.97%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7686330 um

The antenna round at 30% took 1,977 nets to 1,005 with 1,613 jumpers, then
inserted 3,191 diodes and rerouted 2,411 nets, after which 249 nets broke a
rule on global-route wires.

Repair on global-route parasitics now repairs slew and capacitance before
setup and hold, since run ``signoff-2`` reached the routed database with
3,815 slew and 136 capacitance misses, and every net that the ECO stage
changes costs it routing.

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - ``route-2`` before
     - ``route-2`` after
     - ``route-3`` before
     - ``route-3`` after
   * - Setup WNS at ss_100C_1v60
     - -2.01 ns
     - -0.39 ns
     - -2.23 ns
     - -0.04 ns
   * - Setup TNS
     - -237.2 ns
     - -2.85 ns
     - -291.0 ns
     - -0.04 ns
   * - Hold WNS
     - -0.09 ns
     - +0.09 ns
     - -0.07 ns
     - +0.10 ns
   * - Slew and capacitance repair
     - not run
     -
     - 1,110 and 35 misses
     - 1,027 cells resized, 289 buffers in 490 nets

Setup repair then resized 362 cells and added 20 buffers, and hold repair 15
hold buffers.

Detailed routing
----------------

Detailed routing, on 9 threads with ten more taken by a second run of the
ECO stage for its first iterations, has not converged as run ``route-2``'s
did:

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
     - 7
     - 8
   * - ``route-3``
     - 106,895
     - 74,455
     - 68,146
     - 36,007
     - 25,807
     - 21,073
     - 18,634
     - 17,615
     - 15,689
   * - ECO routing of run ``signoff-2``'s layout from guides
     - 71,095
     - 40,940
     - 36,818
     - 8,666
     -
     -
     -
     -
     -

Each iteration took 10 to 15 minutes. Most violations are met1 and met2
shorts (9,246 and 3,831 at iteration 7), and each iteration used only four of its nine threads on average, as the remaining violations gathered in fewer spots. Cell density gives no cause: no
50 um bin of either layout holds over 70% cell area, and the densest bins
differ by under three points. What this layout has and run ``signoff-2``'s
had not is twice the clock nets, 2,637 against 1,384, from the gate copies
of five and the split last-level nets, and every clock net is routed from
met3 up, so each clock pin climbs from met1 to met3. That is the first
cause to test, at global routing, in the next pass: the clocks' lowest
layer and the number of clock nets against router violations.

Not run in this pass: the ECO stage, fill, GDS and sign-off on this layout.
