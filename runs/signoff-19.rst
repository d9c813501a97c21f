signoff-19: the first chain patch, stopped
==========================================

This run is ``make signoff`` with ``SIGNOFF_RECORD=1``, 14 flow threads and
14 sign-off cores in the checkout of commit ``5d6516a``, on the database of
run ``eco-32``. It was stopped after 1,453 s, once the timing, electrical and
antenna checks had reported, since the patch had broken the slew limit and a
new patch was needed. LVS, routing, DRC and the own checks did not run.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 487 s
   OPEN  electrical   13 of 28 items passed, 1068 s
   FAIL  slack        54 of 55 items passed, 1072 s
           fail pending/*: nothing fails under the pending row barwon_bdm:slack: remove the row
   OPEN  clocks       23 of 30 items passed, 1453 s

Every setup and hold item passes in func, shift and capture. The slack check
fails only because its pending row is no longer needed.

The patch broke the electrical limits. The 607 loads of engine 1's gate-copy
enable stretch 2.1 mm along the channel, and the patch's top level put eight
buffers across that span on the root net. The root's NAND gate then drove
575.6 fF against 334.2 fF, and the eight buffers saw 2.62 ns of slew at
ss_100C_1v60 (1.58 ns at tt_025C_1v80, 1.08 ns at ff_n40C_1v95). The root's
net also broke the met3 antenna rule at a ratio of 677 against 400.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-18``
     - ``signoff-19``
   * - Setup WNS, func, ss_100C_1v60
     - -0.198 ns, 20 endpoints
     - pass
   * - Slew misses at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - 6, 0, 0
     - 15, 9, 9
   * - Capacitance misses at ss_100C_1v60
     - 0
     - 1, the root's NAND gate
   * - Antenna nets
     - 6
     - 7

What failed or went unchecked: the run was stopped, so LVS, routing, DRC,
the own checks and the record of figures are not from it. The chain patch
stage now builds a binary tree above the leaves, drives it from a buffer
beside the root's driver and gives each new buffer a diode (run ``eco-33``).
