place-7: the SRAM read staging flops beside their macros
========================================================

The implementation plan ("SRAM reads") puts each SRAM's read staging flops
within 100 um of its ``dout1`` pins, with at most one buffer between, because
the read is launched on the macro's falling edge and staged on the next rising
edge. In run ``signoff-16`` the read of ``u_burst_ram_5`` ran from the macro
through 16 buffers in its half cycle and met by 0.228 ns, which it keeps only
while the macro's clock-to-output at ss_100C_1v60 stays under 1.6 times the
typical figure.

Cause
-----

The floorplan fenced the buffer pool's read muxes, which read every staging
flop, with engine 0 in channel 1, and gave the staging flops themselves no
region. Global placement then pulled them towards the muxes. Pages 4 and 5
and symbol macro 1 put their data into channel 2, and symbol macro 0 stands
at the east end of channel 1, so the flops of these four macros stood about
1.0 mm to 1.5 mm from their pins, and repair filled the wires with buffers. No
floorplan rule measured that distance.

Fix
---

``flow/scripts/global_place.tcl`` now finds the flop behind each ``dout1``
pin of each SRAM by following the pin's net, puts it under the pin in the
first or second row off the macro edge (even and odd bits alternate, so that
the 9.66 um flops fit under pins 12.2 um apart), and holds it fixed while the
placer builds the rest of the design around it. It then releases the flops,
and the legalizer of the placement stage moves them only locally.

``scripts/staging_rule.tcl`` holds every staging flop within 100 um of its
pin with at most one buffer between, for all eight macros. It is part of the
floorplan rules that CI runs on the globally placed database, and
``make check-staging`` runs it alone on any database (the sign-off runs it
on the final one). CI shows it failing on a copy with one staging flop moved
300 um (``tests/move_staging.tcl``).

Results
-------

The flow of commit ``857af60`` ran from synthesis on 8 threads. To show the
rule failing on the earlier layout, the flow of commit ``ec0b7e5`` (whose
flow files are those of ``signoff-16``) ran again from the same synthesis in
a build folder of its own. Farthest staging flop from its pin, and most
buffers between, by macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - ``ec0b7e5``, global placement
     - ``ec0b7e5``, after repair and legalization
     - ``857af60``, global placement
     - ``857af60``, after repair and legalization
   * - ``u_burst_ram_0``
     - 376 um
     - 374 um, 3 buffers
     - 10 um
     - 14 um, 0 buffers
   * - ``u_burst_ram_1``
     - 628 um
     - 631 um, 5 buffers
     - 10 um
     - 15 um, 0 buffers
   * - ``u_burst_ram_2``
     - 263 um
     - 266 um, 2 buffers
     - 10 um
     - 20 um, 0 buffers
   * - ``u_burst_ram_3``
     - 532 um
     - 532 um, 5 buffers
     - 10 um
     - 24 um, 0 buffers
   * - ``u_burst_ram_4``
     - 975 um
     - 981 um, 9 buffers
     - 10 um
     - 16 um, 0 buffers
   * - ``u_burst_ram_5``
     - 1,438 um
     - 1,433 um, 14 buffers
     - 10 um
     - 16 um, 0 buffers
   * - ``u_symbol_ram_0``
     - 1,508 um
     - 1,502 um, 15 buffers
     - 10 um
     - 15 um, 0 buffers
   * - ``u_symbol_ram_1``
     - 1,408 um
     - 1,401 um, 14 buffers
     - 10 um
     - 16 um, 0 buffers

.. code-block:: text

   FAIL staging u_buffer_pool/u_burst_ram_5/u_macro: 32 of 32 dout1 pins reach a flop, farthest 1433.3 um (dout1[30] to u_buffer_pool/g_burst\[5\].staged_word\[30\]$_DFF_P_), at most 14 buffers, limits 100.0 um and 1 buffer
   PASS staging u_buffer_pool/u_burst_ram_5/u_macro: 32 of 32 dout1 pins reach a flop, farthest 15.9 um (dout1[28] to u_buffer_pool/g_burst\[5\].staged_word\[28\]$_DFF_P_), at most 0 buffers, limits 100.0 um and 1 buffer

Placement with the flops fixed took the legalized wire length from 4.19 m to
4.11 m and the repair buffers from 4,561 to 3,194, and setup at the
placement stage, on placement parasitics at ss_100C_1v60 with ideal clocks,
from +0.09 ns to +0.13 ns. The long wires now lie on the full-cycle side,
between the staging flops and the read muxes.

Trial c of run ``place-5`` placed these flops, and the read address and
symbol write registers, beside their pins in the same way, on the floorplan
before the read muxes were fenced with engine 0 and the column gaps widened
(run ``place-6``). Global routing overflowed 51 edges then, at the west end of
``u_burst_ram_2``'s top edge, on buffer pool nets. On the floorplan of
``place-6`` with only the read staging flops held, global routing has no
overflow (below).

Clock trees and routing
-----------------------

The build folder of earlier runs was gone, so the flow of ``857af60`` ran on
from the placement above, on 8 threads. The clock tree stage gave the lane
trees a mean insertion of 2.68 ns to 2.70 ns against core_clk's 4.53 ns at
ss_100C_1v60 on placement parasitics, and ended at +0.18 ns of setup and
+0.09 ns of hold. Global routing had no overflow (7.03 m of guides).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-7``
     - This run
   * - Setup at placement, ideal clocks
     - +0.09 ns
     - +0.13 ns
   * - Global-route overflow
     - 0
     - 0
   * - Antenna nets after the global routes' repair
     - 173
     - 130
   * - Setup on global-route parasitics, before and after repair
     - -1.30 ns and -0.06 ns (TNS -0.06 ns)
     - -2.07 ns and -0.38 ns (TNS -0.62 ns)
   * - Hold after repair on global-route parasitics
     - +0.10 ns
     - +0.10 ns
   * - Detailed routing
     - 0 violations after 13 iterations, 14 threads, about 45 minutes
     - 0 violations after 19 iterations, 8 threads, 3 hours 16 minutes

Detailed routing went from 64,928 violations at the first iteration to
37,167, 34,580, 8,964 and 2,369 at the second to fifth, 404 at the ninth, and
39 at the thirteenth, and stayed at 39 (24 met1 and 2 met2 shorts, 13 met1
spacing) through the guide and stubborn-tile iterations that followed. Each
iteration up to the twelfth took 6 to 20 minutes, against about 3 minutes in
``route-7`` on 14 threads, and the first hour shared the machine with the
rebuild of ``ec0b7e5``. The first stubborn-tile iteration, the sixteenth,
took the 39 to 1, and the nineteenth to 0.

SRAM reads on the routed database
---------------------------------

The ECO stage's first extraction of the routed database at ss_100C_1v60
(``eco_shift_ss_100C_1v60.spef``) gave these read paths, with the staging
flops 14 um to 25 um from their pins and no buffer between
(``make check-staging`` on ``routed.odb``):

.. code-block:: text

   PASS u_buffer_pool/u_burst_ram_0/u_macro read path: slack 4.682 ns, to u_buffer_pool/g_burst[0].staged_word[6]$_DFF_P_/D
   PASS u_buffer_pool/u_burst_ram_1/u_macro read path: slack 4.865 ns, to u_buffer_pool/g_burst[1].staged_word[5]$_DFF_P_/D
   PASS u_buffer_pool/u_burst_ram_2/u_macro read path: slack 4.840 ns, to u_buffer_pool/g_burst[2].staged_word[3]$_DFF_P_/D
   PASS u_buffer_pool/u_burst_ram_3/u_macro read path: slack 4.730 ns, to u_buffer_pool/g_burst[3].staged_word[9]$_DFF_P_/D
   PASS u_buffer_pool/u_burst_ram_4/u_macro read path: slack 5.011 ns, to u_buffer_pool/g_burst[4].staged_word[8]$_DFF_P_/D
   PASS u_buffer_pool/u_burst_ram_5/u_macro read path: slack 4.834 ns, to u_buffer_pool/g_burst[5].staged_word[10]$_DFF_P_/D
   PASS u_buffer_pool/u_symbol_ram_0/u_macro read path: slack 4.945 ns, to u_buffer_pool/g_symbol[0].staged_word[14]$_DFF_P_/D
   PASS u_buffer_pool/u_symbol_ram_1/u_macro read path: slack 4.818 ns, to u_buffer_pool/g_symbol[1].staged_word[20]$_DFF_P_/D

On the worst of them the macro takes 0.432 ns from ``clk1`` to ``dout1[6]``
and the wire nothing, so the path fails only once the macro's clock-to-output
at ss_100C_1v60 passes 5.11 ns, 11 times the typical 0.464 ns. In
``signoff-16`` the least was 0.228 ns, at ``u_burst_ram_5`` (1.6 times).

.. list-table::
   :header-rows: 1

   * - Macro
     - Read slack, ``signoff-16``
     - Read slack, this run, routed, before the ECO stage
   * - ``u_burst_ram_0`` to ``_3``
     - 3.26 to 4.32 ns
     - 4.68 to 4.87 ns
   * - ``u_burst_ram_4``
     - 0.525 ns
     - 5.011 ns
   * - ``u_burst_ram_5``
     - 0.228 ns
     - 4.834 ns
   * - ``u_symbol_ram_0``
     - 0.771 ns
     - 4.945 ns
   * - ``u_symbol_ram_1``
     - 1.446 ns
     - 4.818 ns

The worst setup path of the routed database misses by 0.293 ns, in engine
1's rotator, before the ECO stage's repair
(``runs/excerpts/place-7-routed-paths.txt``).

What went unchecked: the rule was seen failing on the placed databases of
``ec0b7e5``, not on the routed database of ``signoff-16``, which this
machine no longer holds; that rebuild of the flow of ``ec0b7e5`` was stopped
at detailed routing to free its cores. Where the 39 routing violations lie
was not read, since the router writes its report only when it ends.
The ECO stage was started on this database on 14 threads and had not ended
when the record was written, so neither it nor the sign-off, the hand-off
views or the Gray-bus report in them has run on this layout.
