eco-4: the ECO stage with buffer chains rebuilt as trees
========================================================

The ECO stage ran on the routed database of run ``route-7`` with three
changes against run ``eco-3``, each for a cause that run ``signoff-4``
showed.

Cause 1: a chain of buffers on a clock gate enable
---------------------------------------------------

Every failing setup path of ``signoff-4`` ran from the core reset
synchronizer to the enables of engine 0's clock gate copies (-0.18 ns). The
enable is one net to 552 pins, and slew repair after the clock tree had
strung it through one buffer after another, eighteen deep between the
``nand3_4`` that drives it and the worst gate copy. On the clock tree
database of run ``route-7``, with placement parasitics, the chain is
seventeen deep:

.. code-block:: text

     7    0.048    0.265    0.308    7.820 ^ g_engine[0].u_correction_engine/_8132_/Y (sky130_fd_sc_hd__nand3_4)
     6    0.059    0.197    0.379    8.198 ^ load_slew5559/X (sky130_fd_sc_hd__buf_6)
    15    0.072    0.208    0.418    8.617 ^ wire5557/X (sky130_fd_sc_hd__clkbuf_8)
   ...
    12    0.067    0.220    0.381   15.034 ^ load_slew5527/X (sky130_fd_sc_hd__buf_6)
                   0.220    0.005   15.039 ^ g_engine[0].u_correction_engine/u_clock_gate/u_cell_copy_545/GATE (sky130_fd_sc_hd__sdlclkp_4)

Setup repair mends a path one net at a time and cannot shorten such a chain.
The stage now walks back from each failing setup endpoint through the
buffers that drive it. Where it finds five or more, it removes every buffer
under the first driver that is not a buffer and gives the loads a tree of
``buf_8`` cells, at most 12 loads each, clustered by halving the loads along
the wider side. On the clock tree database, with placement parasitics, this
took the worst of engine 0's gate copies from +0.18 ns to more than 1.4 ns,
and left engine 1's chain the worst of all gate enables at +1.44 ns.

Cause 2: slew repair with too little margin
-------------------------------------------

The stage estimates the nets that it changes from placement, and routes
every net again. Extracted slew ran up to 1.36 times the placement estimate
at the 90th percentile (run ``place-6``), and the stage's margin of 10% left
530 misses. Its margins are now those of the stages before routing, 30% on
slew and 20% on capacitance.

Cause 3: antennas left after routing
------------------------------------

The stage ran one round of antenna repair after its own detailed routing.
The round is stopped and set back to none, see below.

The run
-------

The stage (commit ``ea7e369``, 14 threads) found one chain, took its 51
buffers off and put in a tree of two levels and 72 buffers over the 552
loads. Repair then worked on a smaller setup problem than in ``eco-3`` and on
a larger slew problem, because of the wider margin:

.. code-block:: text

   [INFO FLW-0705] before: setup -0.234 ns (TNS -4.73 ns, 29 endpoints), hold 0.280 ns at ss and 0.052 ns at ff (0 endpoints), 670 pins over the slew limit, 42 over capacitance
   [INFO FLW-0713] 1 buffer chains of 5 buffers or more end at failing setup endpoints
   [INFO RSZ-0026] Removed 51 buffers.
   [INFO FLW-0714] net5558: 51 chain buffers replaced by a tree of 2 levels over 552 loads
   [INFO RSZ-0034] Found 1328 slew violations.
   [INFO RSZ-0036] Found 48 capacitance violations.
   [INFO RSZ-0039] Resized 1170 instances.
   [INFO RSZ-0038] Inserted 49 buffers in 331 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   [INFO FLW-0706] 113703 cells held in place, 1326 new, resized or moved, 51 removed
   [INFO FLW-0707] 3850 nets changed

Global routing of the repaired netlist had no overflow and took 6 to 7
minutes. Detailed routing reached no violations after 22 iterations
(67,957 at the first) in 49 to 52 minutes.

The first run of the stage went on to the antenna round. Repair inserted
2,571 diodes on the 363 nets that routing had left, and the router then
went from 32,312 violations to 714 in 11 iterations and 55 minutes, the last
15 of them beside another run: 32,312, 13,877, 12,541, 6,818, 4,602, 3,326,
2,740, 2,266, 1,942, 1,907, 1,016 and 714. The run was stopped there, since
the router's first routing of the same design had reached 184 by the same
iteration. A second run of the stage without the round was started from the
same routed database in a worktree of its own and is the one taken. The
settings file now sets no round and says why; its values are those that the
second run used, and only that comment differs from the file that it read.

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-3`` before
     - ``eco-3`` after
     - ``eco-4`` before (``route-7``)
     - ``eco-4`` after
   * - Setup WNS
     - -0.253 ns
     - -0.183 ns
     - -0.234 ns
     - -0.126 ns
   * - Setup TNS and endpoints
     - -2.12 ns, 24
     - -2.97 ns, 27
     - -4.73 ns, 29
     - -0.35 ns, 3
   * - Hold WNS at ff_n40C_1v95
     - +0.050 ns
     - +0.024 ns
     - +0.052 ns
     - +0.044 ns
   * - Pins over the slew limit
     - 738
     - 530
     - 670
     - 362
   * - Pins over the capacitance limit
     - 42
     - 25
     - 42
     - 9
   * - Antenna nets
     - 369
     - 326
     - 367
     - 363
   * - Stage time
     - 64 min
     -
     - 61 min
     -

No setup path through a clock gate enable is left. The three endpoints that
still fail are ``product_ic_low`` registers of engine 1's complex rotator,
where a ``buf_2`` that an ``inv_1`` drives takes 0.95 ns. Repair had found
that endpoint alone failing before routing, and resized one cell on it.

What failed or went unchecked: setup and slew are not closed by one pass,
and the antenna round does not converge in useful time on this layout. The
chain rebuild belongs where the chain is made, in the clock tree stage's
buffering of the gate copies' enables, and that stage was not changed in
this run.
