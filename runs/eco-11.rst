eco-11: the ECO stage gives the clock nets back their old diodes
================================================================

Run ``eco-10`` showed that the ECO stage still lets its antenna repair move
clock nets. The stage removes every diode before it routes again, and the
repair on the new global routes can give a clock net a diode. Such a net then
lost its old guides, took a new route, and in ``eco-10`` clocked one branch
of ``core_clk``'s tree 0.9 ns late.

The stage now records the diodes of the clock nets as it removes them. Just
before detailed routing, each clock net whose cells did not change takes
back its old diodes at their old places, in place of any that the repair
gave it for its discarded global route, and then its old guides. The
legalizer moves only those diodes. The run used the stage of commit
``3a602f1``, on the input of run ``eco-8``, with 8 threads, in a build folder
of its own.

.. code-block:: text

   [INFO FLW-0719] 2715 antenna diodes removed, 27 clock nets had some
   [INFO FLW-0722] 2465 of 2651 clock nets take their old guides, with 34 old diodes

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60 unless named
     - ``eco-8`` after
     - ``eco-11`` after
   * - Clock nets on their old guides
     - 2,413
     - 2,465
   * - Setup WNS, TNS and endpoints
     - -0.134 ns, -0.20 ns, 2
     - -0.111 ns, -0.16 ns, 2
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - +0.388 ns, +0.098 ns
     - +0.385 ns, +0.095 ns
   * - Pins over the slew and capacitance limits
     - 501, 9
     - 498, 8
   * - Antenna nets on the global routes and after detailed routing
     - 47, 273
     - 47, 285
   * - Detailed routing
     - 57 min
     - 53 min

The worst setup path is now engine 0's rotator, from ``state[3]`` to
``product_qc_low[14]``, at -0.11 ns. The clock nets now keep their routes
whether or not the repair touches them, so the setup figure no longer rests
on which nets the repair happens to give a diode. The stage is taken into
the flow.

What failed or went unchecked: no full sign-off has run on this layout, so
test-mode hold, clock skew and the sign-off's own counts after it are not
measured. The figures of the README stay those of run ``signoff-7``. The
12 more antenna nets were not traced to their cause. The database of this
run was copied into the flow's build folder, where the stage's content key
matches it, so the next ``make signoff`` starts at the finish stage.
