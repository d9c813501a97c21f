bench-1: first full-RTL bench and mutants
=========================================

The testbench was written from the specification and run on the first full
RTL by ``signoff run signoff/barwon_bdm.toml --only design,bench``. Every run
failed at the first data symbol after the last pilot block:

::

    workload: tag 0 word 776, llr 000bad against 000bed

The engine held the phase of the last pilot block, while the datapath
arithmetic document, changed when the reference model showed that held phases
left up to 80 degrees of drift in a burst's tail, extrapolates along the last
pilot step. The engine now loads the last step again for the segment after the
last pilot block. A second fault lay in the model: it skipped a pilot block
that a 151-symbol burst does not hold whole, where the interface counts those
symbols as data (104 words against 119). The model was fixed and the cases
regenerated. A third failure, in ``axi_reset``, was the bench's own: it
sampled the combinational write ready after a delay. After the three fixes
all twelve runs pass in 33 s (commit ``cce041e``).

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - Runs passing
     - 0 of 12
     - 12 of 12
   * - ``FIGURE capacity_msps``
     - not reached
     - 115.31
   * - Busy cycles, engines 0 and 1
     - not reached
     - 14,800 and 11,840

``signoff run --only mutants`` then caught 25 of 30 mutants drawn over all
modules (26 needed) and passed the control-logic bar. The survivors: lane 1's
overflow toggle stuck, an engine read-address bit of burst page 5 inverted, a
lane word's valid bit stuck high, two bits inside engine 1's demapper, and in
control logic a counter's bit 15 and capture's burst cancel stuck low. They
point at bench runs that never overflow lane 1, never fill page 5, never send
idle words between bursts and never abort a burst followed at once by
another.

The bench was then sharpened, without touching the RTL: an overflow forced on
each lane in turn with exact counts on the others, the page pool filled by
holding ``soft_ready`` low so that burst page 5 is read by both engines and
four bursts are dropped, broken rows with one idle lane per group between
bursts so every buffer slot carries an idle word, and one 16APSK burst sent
twice so that both engines demap it at radii 70 and 82 and must agree.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All modules (26 of 30 needed)
     - 25
     - 29
   * - Control logic (14 of 20 needed)
     - 18
     - 19

Two survivors remain. A demapper register bit that is always 0 by
construction (it holds a product of 256) cannot show at the ports, and the
proof timed out on it. Capture's burst cancel stuck at 0 also survived a test
of aborts followed at once by a header: when a cancel arrives the timing stage
has already read every word written, so its loss seems to change no output.
That is a reading of the RTL, not a proof. The overflow count of the running
lane reads 1 or 2 for one forced overflow, since the lane's view of the read
pointer can pass eight words twice while the core drains the buffer; the
specification does not fix that count, and the bench accepts both.
