eco-32: the chain patch stage on the database of eco-31
=======================================================

Run ``signoff-18`` missed setup by 0.198 ns at 20 endpoints, every one the
enable of a clock gate copy of engine 1 at the end of a chain of 41 buffers
(``runs/signoff-18.rst``). The ECO stage rebuilds such chains as trees only
where they fail at its input, and this chain failed only after the stage had
split the clock gate copies and repaired on its own routes. The new stage
``eco_chain`` (``flow/scripts/eco_chain.tcl``, commit ``5d6516a``) follows
the ECO stage on its routed database. It finds the chains of five buffers or
more that end at failing setup endpoints, removes their buffers, gives their
loads a tree of ``buf_8`` clustered by location with the ECO stage's chain
settings, routes the changed nets globally and in detail around the routed
design, and extracts again. This run used 12 threads and took 10 minutes.

Two earlier tries of the stage stopped, and their causes shaped it. The
first removed the chain's buffers while the global router tracked changes,
and the router stopped with GRT-0703, since in a session that loaded its
guides from the database it could not map the merged net's pins. The stage
now removes the buffers first, takes the root net's guides and wire off, and
then starts the incremental routing. The second extracted the database
before the patch, and the detailed router then stopped with DRT-1010 on
about 90 non-orthogonal jogs in routed wires that the extraction had
reordered. The stage now reads the ECO stage's own extraction of its
database in place of a new one.

.. code-block:: text

   [INFO FLW-0761] before: setup -0.198 ns (TNS -3.61 ns, 20 endpoints) at ss_100C_1v60, hold 0.340 ns at ss_100C_1v60 and 0.047 ns at ff_n40C_1v95 (0 endpoints)
   [INFO FLW-0762] 1 buffer chains of 5 buffers or more end at failing setup endpoints
   [INFO FLW-0773] net4177: 41 chain buffers removed over 607 loads
   [INFO FLW-0765] net4177: 41 chain buffers replaced by a tree of 2 levels over 607 loads
   [INFO FLW-0766] 72 buffers added
   [INFO FLW-0768] 73 nets routed again
   [INFO FLW-0702] Detailed routing took 385 s, peak memory 9.3 GB
   [INFO FLW-0770] 0 router violations, antenna nets 6 before and 7 after
   [INFO FLW-0761] after: setup 0.044 ns (TNS 0.00 ns, 0 endpoints) at ss_100C_1v60, hold 0.348 ns at ss_100C_1v60 and 0.045 ns at ff_n40C_1v95 (0 endpoints)

.. list-table::
   :header-rows: 1

   * - Figure, the stage's extraction
     - Before (``eco-31``)
     - After
   * - Setup WNS and endpoints, ss_100C_1v60
     - -0.198 ns, 20
     - +0.044 ns, 0
   * - Hold WNS, ss_100C_1v60 and ff_n40C_1v95
     - +0.340 ns, +0.047 ns
     - +0.348 ns, +0.045 ns
   * - Router violations
     - 0
     - 0
   * - Antenna nets
     - 6
     - 7

After the patch the worst setup path runs from engine 1's ``issue_symbol[0]``
to its rotator (+0.044 ns), and ``soft_ready``'s paths into ``u_soft_out``
meet by 0.11 ns to 0.17 ns behind their two delay cells.

What failed or went unchecked: the stage repairs no antenna, and one more
net breaks an antenna rule after it. It times func only, so hold in shift
and capture is left to the sign-off. The stage's chain search and its
legalization repeat steps of the ECO stage and of the test-mode hold repair
on the routed database; sharing them would change those stages' inputs and
run them again.
