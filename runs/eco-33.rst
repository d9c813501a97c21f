eco-33: a binary chain patch with diodes
========================================

The first chain patch (run ``eco-32``) met setup but broke the slew and
capacitance limits and one antenna rule on its own root net (run
``signoff-19``). Its top level put eight buffers at the centres of their
groups along the 2.1 mm over which engine 1's gate-copy enable reaches its
607 loads, all on the root net of the driving NAND gate. The stage of commit
``f35d085`` keeps the leaves of at most 12 loads, makes each buffer above
them drive two, drives the top buffer from one beside the root's driver, and
gives each new buffer a ``diode_2`` at its input. It ran on the database of
``eco-31`` with 14 threads and took 10 minutes.

.. code-block:: text

   [INFO FLW-0765] net4177: 41 chain buffers replaced by a tree of 8 levels over 607 loads
   [INFO FLW-0774] 128 antenna diodes added
   [INFO FLW-0766] 256 cells added
   [INFO FLW-0768] 129 nets routed again
   [INFO FLW-0702] Detailed routing took 419 s, peak memory 9.4 GB
   [INFO FLW-0770] 0 router violations, antenna nets 6 before and 6 after
   [INFO FLW-0761] after: setup 0.046 ns (TNS 0.00 ns, 0 endpoints) at ss_100C_1v60, hold 0.348 ns at ss_100C_1v60 and 0.047 ns at ff_n40C_1v95 (0 endpoints)

On the stage's extraction the patch's nets are within every electrical
limit. The six pins over the slew limit are those of the database before the
patch, all in the buffer pool, and no pin is over its capacitance limit. The
worst path through the new tree meets setup by 3.41 ns and hold by 1.38 ns at
ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Figure, the stage's extraction
     - ``eco-31``
     - ``eco-32``
     - ``eco-33``
   * - Setup WNS and endpoints, ss_100C_1v60
     - -0.198 ns, 20
     - +0.044 ns, 0
     - +0.046 ns, 0
   * - Hold WNS, ff_n40C_1v95
     - +0.047 ns
     - +0.045 ns
     - +0.047 ns
   * - Pins over the slew and capacitance limits, ss_100C_1v60
     - 6, 0
     - 15, 1 (sign-off)
     - 6, 0
   * - Antenna nets
     - 6
     - 7
     - 6
   * - Buffers on the enable, deepest path
     - 41, 18 in series
     - 72, 2
     - 128, 8

What failed or went unchecked: the slew and capacitance counts of this run
come from a session on its extraction, since the stage reports only timing
and antennas. Hold in shift and capture is left to the sign-off (run
``signoff-20``).
