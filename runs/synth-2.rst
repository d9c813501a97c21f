synth-2: Booth multipliers and Brent-Kung adders
================================================

The first synthesis (run ``synth-1``) gave 117,960 cells, over the sign-off
size bound of 1.5 times the planned 70,000 logic cells only once buffers are
counted, and far over the plan's 35,000. The flow's default maps every adder
with a Kogge-Stone carry tree (``lcu_kogge_stone.v``), which takes about
n log2 n prefix cells for an n-bit adder, and the demapper alone has about
thirty adders of 16 to 29 bits.

Synthesis now runs with ``SYNTH_OPERATIONS_ARGS = -booth``. That replaces the
flow's operator arguments, so multipliers are built with Booth encoding and
adders fall back to Yosys's Brent-Kung carry tree, which has about 2n prefix
cells and twice the depth. A Sklansky tree was tried beside it and gave
107,721 cells. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-1 (Kogge-Stone)
     - synth-2 (Booth, Brent-Kung)
   * - Cells
     - 117,960
     - 102,524
   * - Instance area, um2
     - 2,968,718
     - 2,916,414
   * - Demapper, each engine
     - 22,248
     - 18,341
   * - Complex rotator, each engine
     - 6,533
     - 4,987
   * - Placed cells (run ``place-3``)
     - 122,089
     - 106,407
   * - Placed core_clk WNS at ss_100C_1v60, ideal clocks
     - +0.045 ns
     - +0.005 ns
   * - Core area, um2
     - 6,447,942
     - 6,332,029

The placed slack stayed positive with the deeper adders. The sign-off size
check passed on this netlist (logic cells, buffers aside, within 1.5 times
70,000). The count is still three times the plan's estimate, and the demapper
is still the largest unit, so the size row stays open.
