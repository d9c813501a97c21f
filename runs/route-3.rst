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
