Barwon-BDM datapath arithmetic
==============================

This document gives the exact integer arithmetic from a burst's lane samples to
its LLRs. The reference model follows it step by step, and the RTL must give the
same result bit for bit, however it is pipelined or shared. Burst structure,
registers and the soft-bit word are specified in the Barwon-BDM interface
document.

The lane samples are taken to be matched-filtered at two samples per symbol by
the PHY's channelizer, so the bank applies no filter of its own.

Conventions
-----------

All values are integers. ``a >>> k`` is an arithmetic right shift, which
rounds towards minus infinity. ``a mod 2^16`` gives a value from 0 to 65,535,
and ``wrap(a)`` gives the value congruent to it modulo 2^16 in −32,768 to
32,767. ``sat(a, w)`` limits a to the range of a w-bit two's complement number.
An angle is a 16-bit phase in which 65,536 is one full turn.

A burst's samples are x(i) = I(i) + jQ(i) for i from 0 to S − 1, with I and Q
taken as 8-bit signed values. Where a step asks for a sample outside that
range, its value is 0.

Angle of a vector
-----------------

Every step that needs the angle of a vector (X, Y) uses this CORDIC in
vectoring mode.

#. If X = 0 and Y = 0, the angle is 0.
#. Find the smallest shift s ≥ 0 for which both X >>> s and Y >>> s lie from
   −16,384 to 16,383, and set x = X >>> s and y = Y >>> s.
#. If x < 0, set x = −x, y = −y and a = 32,768. Otherwise set a = 0.
#. For i from 0 to 13: if y ≥ 0, set x, y = x + (y >>> i), y − (x >>> i)
   and a = a + T(i). Otherwise set x, y = x − (y >>> i), y + (x >>> i) and
   a = a − T(i). Both new values are computed from the old ones.
#. The angle is ``wrap(a)``.

.. list-table:: CORDIC angle table T(i)
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - T(i)
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The intermediate x and y need 18 bits. The angle written ``atan2(Y, X)`` below
means this procedure.

Rotation table
--------------

Rotations use a table of 1,024 entries. Entry k holds
C(k) = round(511 cos(2πk/1024)) and S(k) = round(511 sin(2πk/1024)), rounded
half away from zero. An angle p selects entry ``(p mod 2^16) >>> 6``.

Timing stage
------------

The timing stage forms the squared-magnitude spectral line at two samples per
symbol over every sample of the burst:

- C = Σ (−1)^i (I(i)² + Q(i)²) for i from 0 to S − 1
- D = Σ (−1)^i (I(i)I(i+1) + Q(i)Q(i+1)) for i from 0 to S − 2

Both sums are exact and fit in 28 bits. The timing angle is
A_t = atan2(D, C), and the timing offset is τ = A_t >>> 7, in 1/256 of a
sample, from −256 to 255. Symbol n is taken at sample position 2n + τ/256.

Frequency stage
---------------

The frequency stage works on the known symbols: the unique word (symbols 0 to
31) and each pilot block. Each such stretch of consecutive known symbols is a
segment.

#. For each known symbol n, interpolate yI and yQ at sample position
   2n + τ/256 exactly as the first pass does (see Interpolation), and take
   r(n) = I + jQ with I = yI >>> 3 and Q = yQ >>> 3.
#. Strip the modulation: with the symbol's pattern value p(n) = a + jb, where a
   and b are ±1, z(n) = r(n) · conj(p(n)) = (aI + bQ) + j(aQ − bI).
#. Sum R = Σ z(n) · conj(z(n − m)) over m from 1 to 8 and over every known
   symbol n that lies at least 8 symbols after the first symbol of its
   segment, so that n − m is in the same segment and every lag has the same
   number of pairs. The sum is exact and fits in 30 bits for each part.
#. The frequency angle is A_f = atan2(Im R, Re R), and the frequency word is
   F = (A_f × 7282) >>> 15, in 2^−16 cycles per symbol.

The factor 7,282/32,768 stands for 2/9: the phase of R is π(M + 1) times the
frequency offset in cycles per symbol, with M = 8 lags.

First correction pass
---------------------

The engine makes one symbol for every n from 0 to N − 1.

Interpolation
~~~~~~~~~~~~~

With m = 2n + (τ >>> 8) and μ = τ mod 256, the cubic Farrow interpolator takes
the four samples x(m − 1), x(m), x(m + 1) and x(m + 2), written here as
v(−1), v(0), v(1) and v(2), and works on I and Q alike:

- w3 = −v(−1) + 3v(0) − 3v(1) + v(2)
- w2 = 3v(−1) − 6v(0) + 3v(1)
- w1 = −2v(−1) − 3v(0) + 6v(1) − v(2)
- w0 = 6v(0)
- h2 = ((w3 · μ) >>> 8) + w2
- h1 = ((h2 · μ) >>> 8) + w1
- y = sat(((h1 · μ) >>> 8) + w0, 12)

These are the cubic Lagrange coefficients scaled by six, so y is about six
times the interpolated sample.

Derotation
~~~~~~~~~~

The phase of symbol n is ph(n) = (−F · n) mod 2^16. With C and S from the table
entry of ph(n), and y = yI + j yQ:

- gI = sat((yI · C − yQ · S) >>> 9, 12)
- gQ = sat((yI · S + yQ · C) >>> 9, 12)
- zI = sat((gI + 2) >>> 2, 8)
- zQ = sat((gQ + 2) >>> 2, 8)

The 8-bit symbol z(n) = zI + j zQ is written to the engine's symbol buffer:
symbol n at word n >>> 1, in bits 15 to 0 for even n and 31 to 16 for odd n,
with I in the upper byte of the half word.

Pilot phases
~~~~~~~~~~~~

For each known segment k, numbered 0 for the unique word and j for pilot block
j, the engine sums P(k) = Σ z(n) · conj(p(n)) over the segment's symbols, using
the 8-bit z(n) and the pattern values p(n) = a + jb, and takes the pilot phase
φ(k) = atan2(Im P(k), Re P(k)). Segment k is centred on symbol c(k) = 16 + 128k.

Second correction pass
----------------------

The engine reads the symbols back and handles each data symbol n in order.

Phase interpolation
~~~~~~~~~~~~~~~~~~~

- If P = 0 or n ≤ c(0), θ(n) = φ(0).
- Otherwise, with k the smaller of (n − 16) >>> 7 and P − 1, and
  d = n − c(k), Δ = wrap(φ(k + 1) − φ(k)) and
  θ(n) = wrap(φ(k) + ((Δ · d) >>> 7)).

Beyond the last pilot block the phase is extrapolated along the last step, so d
goes up to 262.

With C and S from the table entry of −θ(n), the derotated symbol is

- uI = (zI · C − zQ · S) >>> 9
- uQ = (zI · S + zQ · C) >>> 9

and both fit in 9 bits.

Demapping
~~~~~~~~~

Each constellation point k has integer direction constants (Ck, Sk), its angle's
cosine and sine times 256 rounded, and a label whose first bit is its most
significant bit. The correlation with point k is ck = uI · Ck + uQ · Sk. Its
metric is Mk = ck for QPSK and 8PSK. For 16APSK it is
Mk = ((Rk · ck) >>> 7) − Rk², where Rk is R1 for the inner ring and R2 for the
outer ring from ``APSK_RADIUS``. A larger metric is a nearer point.

For each bit b of the label, LLR(b) = sat((max Mk over the points whose bit b
is 0 − max Mk over the points whose bit b is 1) >>> SH, 6), limited further to
−31 at the low end. SH is 10 for QPSK, 10 for 8PSK and 7 for 16APSK.

.. list-table:: QPSK points
   :header-rows: 1

   * - Point
     - (Ck, Sk)
     - Label
   * - 0
     - (181, 181)
     - 00
   * - 1
     - (−181, 181)
     - 10
   * - 2
     - (−181, −181)
     - 11
   * - 3
     - (181, −181)
     - 01

.. list-table:: 8PSK points (angle kπ/4, label k XOR (k >> 1))
   :header-rows: 1

   * - Point
     - (Ck, Sk)
     - Label
   * - 0
     - (256, 0)
     - 000
   * - 1
     - (181, 181)
     - 001
   * - 2
     - (0, 256)
     - 011
   * - 3
     - (−181, 181)
     - 010
   * - 4
     - (−256, 0)
     - 110
   * - 5
     - (−181, −181)
     - 111
   * - 6
     - (0, −256)
     - 101
   * - 7
     - (181, −181)
     - 100

.. list-table:: 16APSK points (inner ring at π/4 + kπ/2, outer ring at π/12 + kπ/6)
   :header-rows: 1

   * - Point
     - Ring
     - (Ck, Sk)
     - Label
   * - 0
     - inner
     - (181, 181)
     - 1100
   * - 1
     - inner
     - (−181, 181)
     - 1110
   * - 2
     - inner
     - (−181, −181)
     - 1111
   * - 3
     - inner
     - (181, −181)
     - 1101
   * - 4
     - outer
     - (247, 66)
     - 0100
   * - 5
     - outer
     - (181, 181)
     - 0000
   * - 6
     - outer
     - (66, 247)
     - 1000
   * - 7
     - outer
     - (−66, 247)
     - 1010
   * - 8
     - outer
     - (−181, 181)
     - 0010
   * - 9
     - outer
     - (−247, 66)
     - 0110
   * - 10
     - outer
     - (−247, −66)
     - 0111
   * - 11
     - outer
     - (−181, −181)
     - 0011
   * - 12
     - outer
     - (−66, −247)
     - 1011
   * - 13
     - outer
     - (66, −247)
     - 1001
   * - 14
     - outer
     - (181, −181)
     - 0001
   * - 15
     - outer
     - (247, −66)
     - 0101

Timing of the passes
--------------------

The arithmetic above fixes the results, not the cycles. The throughput budget
in the plan assumes that the timing stage streams behind capture and ends within
64 cycles of the burst's last sample, that the frequency stage takes at most
0.25S + 64 cycles, that the first pass takes at most S + 32 cycles (one symbol
every two cycles) and the second pass at most 0.5S + 32 cycles when
``soft_ready`` stays high.
