synth-1: first full-size synthesis
===================================

The first synthesis of the whole RTL with two correction engines ran through
OpenROAD-flow-scripts with unit names kept and the delay mapping of the flow's
settings (hierarchical synthesis, ``ABC_AREA = 1``, no adder map,
``-noabc``). It gave 117,960 cells and 2,968,718 um2 of instances, of which
2,276,088 um2 are the eight macros and 0.693 mm2 is logic.

The plan expected about 35,000 cells. The largest units, from the flow's
``synth_stat.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Demapper, each engine
     - 22,295
   * - Complex rotator, each engine
     - 6,533
   * - Correction engine control and pilot sums, each
     - 5,190
   * - Farrow interpolator, each of three
     - 4,383
   * - Frequency stage
     - 6,087
   * - Timing stage
     - 5,266
   * - Counters
     - 3,354
   * - Buffer pool
     - 2,876
   * - CORDIC, each of three
     - 2,430

The demapper's 16APSK metrics dominate: sixteen points, each with a product of
a ring radius and a correlation, and the maxima over label halves for four
bits. The delay mapping also costs about 1.8 times the cells of an area
mapping. A third engine would add about 36,000 cells and exceed the
specification's ceiling of 70,000, so ``ENGINES`` stays at 2, the value
nearest the planned size.

What follows: the demapper can form the four radius products once (R1 and R2
times uI and uQ) and correlate them with the constant directions, which keeps
the results exact. That and an area check of the rotator are the first
size work. Not run: an area-mapped comparison synthesis.
