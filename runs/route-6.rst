route-6: routing of the place-6 layout
======================================

This run routes the layout of run ``place-6`` (commit ``14aa004``) through
the flow's stages: global routing with one antenna round, repair of setup
and hold on global-route parasitics, and detailed routing. Placement, the
clock trees and both test-mode hold stages ran on 7 threads, repair after
global routing on 7 and detailed routing on 14.

Global routing had no overflow after 43 extra rounds. Its antenna round
found 1,811 violations and left 183 nets by the antenna check (``route-5``:
1,977 and 249).

Repair on global-route parasitics took setup from -1.28 ns to +0.01 ns:

.. code-block:: text

   [INFO RSZ-0099] Repairing 232 out of 232 (100.00%) violating endpoints...
   [INFO RSZ-0059] Removed 33 buffers.
   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0051] Resized 338 instances: 338 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 181 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 169 hold buffers.
   worst slack max 0.01
   tns max 0.00
   worst slack min 0.10

Detailed routing reached no violations after 18 iterations in 36 minutes:

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 8
     - 12
     - 18
   * - ``route-5``
     - 74,766
     - 42,197
     - 39,220
     - 9,618
     - not listed
     - not listed
     - not listed
     - 0 at 14
   * - ``route-6``
     - 67,904
     - 40,702
     - 37,808
     - 10,753
     - 3,050
     - 428
     - 34
     - 0

The antenna check after detailed routing found 369 nets (413 pins), against
448 in ``route-5``. The stage runs no antenna round after detailed routing.

What this run did not check: timing on extracted parasitics, which the ECO
stage measures first (run ``eco-3``).
