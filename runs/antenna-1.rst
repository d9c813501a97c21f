antenna-1: antenna repair on the routed database in a stage of its own, crashed
================================================================================

This run is a new stage after the ECO stage (commit ``1ada91d`` on the branch
``trial/antenna-1``), on the database of run ``eco-18``, with 8 threads, in a
build folder of its own. Run ``eco-19`` showed that one round of diodes on
the routed wires takes the antenna nets from 117 to 10 and routes clean, and
that the clock nets must keep their guides. Run ``eco-23`` showed that a round
in the ECO stage's session cannot route new cells globally after detailed
routing. So the stage loads the routed database in a session of its own,
records the clock nets' guides, places diodes on the routed wires at a margin
of 10%, takes the diodes that it gave clock nets off again, restores their
guides and routes in detail.

.. code-block:: text

   [INFO ANT-0002] Found 117 net violations.
   [INFO FLW-0762] 2661 clock nets and 11230 diodes recorded, 117 nets break an antenna rule
   [INFO GRT-0012] Found 136 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)
    4# grt::RepairAntennas::insertDiode(...)

The repair crashed in its diode placement, before placing a diode, about two
minutes in. The same command in the ECO stage's session, right after that
session's detailed routing, placed 470 diodes without a crash (run
``eco-19``). A probe session that started incremental global routing
(``global_route -start_incremental``) ahead of the repair, on the same
database, crashed at the same place. The difference between the sessions was
not traced further. The stage is not in main's flow.

What failed or went unchecked: no layout came out of this run.
