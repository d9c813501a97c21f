bench-2: coverage answered, two equivalent mutants
=================================================

``signoff run signoff/barwon_bdm.toml --only coverage`` passed on the bench of
``bench-1`` at 99.64% of lines (1,681 of 1,687) and 99.03% of branches (818 of
826). Eight branch arms were not reached: the CORDIC's zero vector, the
positive limit of an 8-bit derotated symbol, the four test-mode arms of the
reset controller and two arms of the 16APSK mirror-group selection in the
demapper.

The bench gained three tests written from the specification:

- Three built bursts (QPSK, 8PSK and 16APSK, 400, 301 and 513 symbols) in run
  ``short``. Their known symbols are zero, every other data symbol is zero and
  the second sample of each symbol is the first turned by 90 degrees, so the
  timing, frequency and pilot sums are all zero, every angle is 0 and the bench
  works out each soft word from the datapath arithmetic by hand. Samples from
  86 up saturate the 8-bit symbol at both ends.
- A long burst dropped at its second page in run ``pool``: both engines are
  held by ``soft_ready``, five short bursts take five pages, a burst of 2,048
  samples takes the sixth and finds none at its 1,025th sample. It must count
  as dropped, send nothing, and free its first page for the next burst.
- The core, AXI and lane resets in test mode in run ``resets_together``, each
  read taken within two ``axi_clk`` cycles of the pin's edge, so only a
  bypassed synchronizer gives the expected answer.

Each was seen to fail once: on a copy of the RTL whose dropped burst keeps its
first page (``BURSTS_DROPPED`` reads 6 for 5), on one whose positive symbol
limit is lost (``tag 6 word 1: got llr 000028 ... expected llr 00001f``), and
with ``test_mode`` left low (soft outputs still set after the first edge,
``RESET_STATUS`` reading 0, ``STATUS`` answering SLVERR).

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - Lines
     - 99.64% (1,681 of 1,687)
     - 99.76% (1,683 of 1,687)
   * - Branches
     - 99.03% (818 of 826)
     - 99.76% (824 of 826)
   * - Mutants, all modules
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
   * - Twelve runs, simulation time
     - about 7.4 s
     - 7.5 s

The two demapper arms left open (lines 354 and 359) cannot be reached, and scripts/prove_demapper.sh proves it. For a
folded symbol (i, q) with i and q from 0 to 256, the diagonal mirror value
minus the near-I one is R2(115q + 66i), never negative, so the minimum is never
the diagonal one, and the near-I mirror value reaches the near-Q one only for
i = q = 0, where the diagonal arm is taken first. A SAT proof on the same
expressions confirmed both.

The two survivors of the default draw are equivalent:

- ``psk_negative_r_3[3]`` stuck at 0. The register holds minus a multiple of
  256, and the negation of a value whose low eight bits are zero keeps them
  zero, so the bit is 0 after the first edge.
- Capture's ``burst_cancel`` stuck at 0. Only the estimator reads it. Rows
  arrive at least two cycles apart, so when the registered cancel arrives the
  timing stage has issued every word written, and no word is written until the
  next start, which clears ``tracking`` and ``samples_written`` together. A
  cancelled burst gives no ``burst_end``, so the capture slot cannot advance,
  and the descriptor that the open slot keeps taking is the one it already
  holds. Both flags are set again at the next ``burst_start``.

With either mutant on, the soft-bit and AXI outputs of all twelve runs were
equal to the unmutated ones in every cycle. A second draw (``--seed 2``) gave 26
of 30 and 18 of 20. Its survivors are two demapper comparisons that the same
geometry makes equivalent, the frequency stage's ``early`` loaded one cycle
late but first read later, the symbol-buffer staging loaded in every cycle
(the engine takes read data at a fixed latency), and bit 11 of
``ALIGN_ERRORS``, which needs 2,048 alignment errors.
