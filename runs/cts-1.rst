cts-1: clock trees for the first full pass
==========================================

The clock tree stage was built in four steps on the placed database of run
``place-3``. Each tree was measured by ``scripts/clock_report.tcl`` on the
database saved before repair, with placement parasitics and the 5% late
derate, one corner per session. The specification's limits are 0.6 ns of
skew and 3.5 ns of insertion for ``core_clk``, 0.5 ns and 3.0 ns for each lane
clock, and ``axi_clk``'s mean insertion within 0.3 ns of ``core_clk``'s.

The stock tree with SRAM clock pins held off it put a deep subtree under each
engine's one clock gate (2,690 flops), and the builder then delayed the
ungated registers by 67 clock buffers to balance them against it. The
reset synchronizer sat at 8.49 ns of source latency at ss_100C_1v60:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 67 delay buffers
      8.49 source latency u_reset_ctrl/u_core_sync/data_out$_SDFF_PP0_/CLK ^
     -2.87 target latency g_engine[1].u_correction_engine/u_clock_gate/u_cell/CLK ^

The port's own driver also drove 0.3 pF of wire to the tree's root at the
centre of the die, with 1.3 ns of slew and 0.97 ns of delay. Three fixes
followed. Every clock gate is split into copies of at most 24 registers, each
at the centre of its tile and sized to ``sdlclkp_4``, so that a gate acts as a
leaf buffer. Each clock pin gets a ``clkbuf_16``. The tree uses ``clkbuf_16``
above the leaves, where ``clkbuf_8`` drove the wide levels with slews up to
1.0 ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk skew, ss
     - core_clk insertion, ss
     - core_clk skew, ff
     - core_clk insertion, ff
   * - Gate copies of 120 registers, ``clkbuf_4`` and ``clkbuf_8``
     - 4.36 ns
     - 8.52 ns
     - 1.73 ns
     - 3.32 ns
   * - Copies of 24, pin buffers, ``clkbuf_4`` and ``clkbuf_8``
     - 2.59 ns
     - 6.92 ns
     - not run
     - not run
   * - Copies of 24, pin buffers, ``clkbuf_16`` above the leaves (this run)
     - 1.41 ns
     - 6.60 ns
     - 0.57 ns
     - 2.63 ns

The lane trees meet their limits at both corners (at most 0.29 ns of skew and
2.12 ns of insertion at ss), and ``axi_clk`` arrives 0.06 ns (ss) and
0.11 ns (ff) from ``core_clk``'s mean after 15 ``clkbuf_2`` delay cells at
its root.

``core_clk`` meets both limits at the fast corner and misses both at the slow
one, where every buffer stage is about 2.5 times slower. The tree is about
ten stages deep from the pin buffer to a register, so meeting 3.5 ns at the
slow corner needs about half the stages, each with less load. That needs a
designed trunk rather than the builder's tree, and stays open.

Repair after the tree, with the constraints read again, took setup from
-0.71 ns to +0.02 ns and hold from -0.49 ns to +0.08 ns (placement
parasitics, both corners in one session), with 972 hold buffers for 1,097
endpoints.
