eco-23: antenna round with hold repair on extracted parasitics, stopped with GRT-0232
======================================================================================

This run is the ECO stage of run ``eco-18`` with one antenna round after
detailed routing (commit ``98b63c5`` on the branch ``trial/eco-23``), on the
same input, with 8 threads, in a build folder of its own. Up to the end of
the first detailed routing it repeats ``eco-18`` exactly. The round differs
from that of run ``eco-19`` in two ways:

- It first extracts both corners, repairs hold on the extracted parasitics to
  a margin of 0.03 ns with scan enable free, and routes the new cells
  globally, since ``eco-18``'s stage read soft_ready's path to
  ``soft_llr[15]`` at -0.010 ns at ff_n40C_1v95.
- After the antenna repair it takes the diodes that the repair gave clock nets
  off again and gives every clock net whose guides changed its guides back,
  since in ``eco-19`` core_clk's first tree net took a new route of 4,900 um
  and hold missed by 0.39 ns.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0702] Detailed routing took 3854 s, peak memory 12.5 GB
   [INFO ANT-0002] Found 117 net violations.
   [INFO FLW-0702] Extraction at ss_100C_1v60 took 70 s, peak memory 12.5 GB
   [INFO FLW-0702] Extraction at ff_n40C_1v95 took 64 s, peak memory 12.5 GB
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The hold repair found the one endpoint below its margin. The incremental
global routing of its new cell, after the legalization, then stopped the stage
with GRT-0232. The same session's global router had routed every net without
overflow before detailed routing, and the antenna repair of run ``eco-19``
routed its diodes' nets incrementally at the same point without that error,
so the difference lies in this step's own incremental routing after detailed
routing. Its cause was not traced further in this run.

What failed or went unchecked: no figure after the round exists for this run,
and the congestion that the router reported was not read.
