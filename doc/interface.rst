Barwon-BDM interface
====================

Barwon-BDM takes bursts of complex samples from four lane PHYs, each on its own
recovered clock, and delivers 6-bit log-likelihood ratios (LLRs) for every data
symbol to the LDPC decoder. This document specifies everything that you can see
at the ports and registers. The arithmetic that turns samples into LLRs is
specified in the Barwon-BDM datapath arithmetic document, and the plan with its
floorplan and clocking in the Barwon-BDM implementation plan.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives
20 fF. Resets are active low.

.. list-table:: North edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 83.3 MHz (12.0 ns) from the chip PLL
   * - ``axi_clk``
     - in
     - 1
     - Register clock, 41.67 MHz (24.0 ns) from the same PLL, rising edges aligned with ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - Core reset
   * - ``axi_rst_n``
     - in
     - 1
     - Register interface reset
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs, bit k for chain k
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs, bit k for chain k, low while ``scan_en`` is 0

.. list-table:: West edge, for each lane N from 0 to 3
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``lane_clkN``
     - in
     - 1
     - Recovered lane clock, 25 MHz plus or minus 100 ppm
   * - ``lane_rst_nN``
     - in
     - 1
     - Lane reset
   * - ``lane_dataN``
     - in
     - 16
     - Lane word: bits 15 to 8 hold I, bits 7 to 0 hold Q, both two's complement
   * - ``lane_validN``
     - in
     - 1
     - The word carries data or a marker
   * - ``lane_markerN``
     - in
     - 1
     - The word is a multiframe alignment marker (only with ``lane_validN``)

.. list-table:: East edge
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``soft_valid``
     - out
     - 1
     - A soft-bit word is offered
   * - ``soft_ready``
     - in
     - 1
     - The decoder takes the word
   * - ``soft_llr``
     - out
     - 24
     - Four 6-bit LLRs
   * - ``soft_count``
     - out
     - 2
     - Number of valid LLRs in the word, less one
   * - ``soft_first``
     - out
     - 1
     - First word of a burst
   * - ``soft_last``
     - out
     - 1
     - Last word of a burst
   * - ``soft_tag``
     - out
     - 4
     - Arrival sequence number of the burst

The south edge carries an AXI4-Lite slave with 12-bit addresses and 32-bit
data, on ``axi_clk``: ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``,
``s_axi_rvalid`` and ``s_axi_rready``.

Lanes
-----

Each lane PHY presents one word on every rising edge of its lane clock, valid
from 4.0 ns to 18.0 ns after that edge at the pins. A word with
``lane_validN`` low is idle. A word with ``lane_validN`` and ``lane_markerN``
high is a multiframe alignment marker, and its data is ignored. Any other word
with ``lane_validN`` high is a data word.

The four lane clocks come from one transmitter and have the same average
frequency, but their phases are unrelated to each other and to ``core_clk``.
Each lane writes every word, idle or not, into an elastic buffer of eight words
on its own clock. Writes are never blocked.

Alignment
~~~~~~~~~

The PHYs insert markers at the same word position on all four lanes. Marker
rows must be at least 40 rows apart. The lanes may arrive skewed by up to four
words. The core aligns them as follows.

#. In search, the core discards the head word of every lane that does not hold
   a marker at its head, and holds a marker once one reaches the head.
#. It counts core cycles from the cycle in which the first lane holds a
   marker. When all four lanes hold a marker within 14 cycles of the first, the
   four markers are removed together and the lanes are aligned.
#. When the count reaches 15 and not all four lanes hold a marker, or the
   fourth marker arrives later than that, one alignment error is counted, the
   held markers are discarded and the search goes on.

A skew of up to 4.2 words (168 ns) is therefore always absorbed, and a skew of
4.5 words or more always gives an alignment error. Between the two the outcome
depends on the clock phases.

While the core sees a lane in reset it holds no marker, and a search whose
first marker is held within 40 core cycles after the core stops seeing a lane
or core reset counts no alignment error when it gives up.

Once aligned, the core reads one row, made of the head word of each lane,
whenever all four lanes hold a word, at most one row every two core cycles. Lane N carries samples 4k + N of
the stream. A row of four markers is removed. A row in which some lanes hold a
marker and others do not counts an alignment error and returns to search. A
lane reset or an elastic-buffer overflow on any lane also returns to search,
without an alignment error.

Overflow
~~~~~~~~

A lane flags an overflow when it writes a word while its view of the buffer,
its write pointer against the read pointer from the second stage of its
synchronizer, already holds eight words. The word is written all the same. Each
overflow is counted in the lane's overflow counter and returns the core to
search. The occupancy at four words of skew is derived in the plan. A search
that starts at a row with some markers begins while the early lanes' buffers
still hold the skew, so a lane that then holds its marker can overflow when the
lanes are two words or more apart.

Bursts
~~~~~~

A burst is a header row followed by the rows that carry its samples. A burst of
N symbols carries S = 2N samples at two samples per symbol, and N lies between
128 and 1,024. Sample i lies in lane i mod 4 of data row i div 4, so the burst
takes S/4 rows, rounded up. The unused words of a last, half-filled row must be
data words, and their content is ignored.

.. list-table:: Header row
   :header-rows: 1

   * - Lane
     - Word
   * - 0
     - ``16'h1ACF``
   * - 1
     - Format word F
   * - 2
     - The bitwise inverse of F
   * - 3
     - ``16'hFC1D``

.. list-table:: Format word
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 15:14
     - Modulation
     - 0 QPSK, 1 8PSK, 2 16APSK (3 is illegal)
   * - 13:11
     - Reserved
     - Must be 0
   * - 10:0
     - Symbols N
     - 128 to 1,024

A data row is a row of four data words. An idle row is a row of four idle
words. Any other row that is neither data nor markers is a broken row.

Capture
~~~~~~~

Capture expects a header after core reset, after the last row of a burst and
after an idle row. A data row that arrives then and is not a legal header
counts one header error, and capture hunts until the next legal header, counting
nothing more. After the core loses alignment, capture hunts. An idle row or a
broken row ends the hunt.

A legal header is accepted only while ``CONTROL.CAPTURE_ENABLE`` is set. A
legal header that arrives while ``CAPTURE_ENABLE`` is clear is not accepted,
and the burst's first data row then counts one header error. Each
accepted header takes the next arrival sequence number, which starts at 0 after
core reset, counts modulo 16 and appears on ``soft_tag``. The burst needs one
page of 1,024 samples at its header and a second one at its 1,025th sample,
when it has more than 1,024 samples. A burst that finds no free page when it
needs one is dropped whole: it is counted as dropped, its pages are freed, its
remaining rows are skipped, and it gives no soft bits. A burst dropped at its
header is still accepted and takes its arrival sequence number.

A burst is aborted when a broken or idle row arrives among its rows, or when
the core returns to search. An aborted burst is counted, gives no soft bits
after the event, and its pages are freed. Soft bits that it has already sent
stay sent, and it ends without ``soft_last``. A dropped burst is never counted
as aborted, and an idle or broken row among its rows ends its skip.

Clearing ``CONTROL.CAPTURE_ENABLE`` lets the burst under capture finish.

Burst spacing
~~~~~~~~~~~~~

Each burst holds its pages from its header until the first correction pass has
read them, so a run of long bursts followed by short ones can find every page
taken even though the engines keep up on average. The gateway's burst plan must
therefore leave a guard time between bursts. With two engines, no burst is
dropped when each burst of S samples after the first is preceded by at least
max(0, 211 − S/8) idle rows. With three engines the figure is 144 in place of
211. Back-to-back bursts of one length need no guard time from 344 samples up
with two engines. These rules come from the cycle model of the burst flow
(``model/schedule.py``), searched over some 40,000 sequences. They are not a
proof. A burst that finds no page is dropped and counted as the capture rules
say.

Symbols in a burst
~~~~~~~~~~~~~~~~~~

Symbols 0 to 31 carry the unique word. Pilot block j, for j from 1 to
P = (N − 24) div 128, carries 16 pilot symbols from symbol 128j + 8 to
128j + 23. All other symbols carry data, so a burst has
D = N − 32 − 16P data symbols. The unique word and the pilots are QPSK symbols
set in the registers ``UW_LO``, ``UW_HI`` and ``PILOT``. Every pilot block
carries the same pattern.

Soft bits
---------

The bank sends one word for each data symbol of a burst, in symbol order, and
the words of one burst are never interleaved with those of another. A word
moves when ``soft_valid`` and ``soft_ready`` are both high at a rising edge of
``core_clk``. Once ``soft_valid`` is high it stays high, and all the outputs
hold, until the word moves, except across a core reset. The outputs come
straight from flip-flops.

.. list-table:: Soft-bit word
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - LLR 0
     - ``soft_llr[5:0]``
     - The symbol's first bit (the most significant bit of its label)
   * - LLR 1
     - ``soft_llr[11:6]``
     - Second bit
   * - LLR 2
     - ``soft_llr[17:12]``
     - Third bit (8PSK, 16APSK), else 0
   * - LLR 3
     - ``soft_llr[23:18]``
     - Fourth bit (16APSK), else 0
   * - Count
     - ``soft_count``
     - 1 for QPSK, 2 for 8PSK, 3 for 16APSK

Each LLR is two's complement from −31 to +31. A positive value means that the
bit is more likely 0.

Bursts leave in the order in which their second correction pass starts, which
is not always their arrival order: a short burst can overtake a long one.
``soft_tag`` tells them apart. When two engines are ready to start their second
pass in the same cycle, the engine with the older burst goes first.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. A write changes only
the bytes that ``s_axi_wstrb`` enables. Registers marked AXI live in the
``axi_clk`` domain and answer whenever the AXI interface is out of reset.
Registers marked core live in the ``core_clk`` domain: while the core is in
reset, a read of one of them returns 0 with SLVERR and a write to one of them
has no effect and returns SLVERR. An address that no register occupies returns
DECERR, and reads 0. A write to a read-only register has no effect and returns
OKAY. Bits that the table does not list read 0, and writes to them have no
effect.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - AXI
     - RO
     - 0x4244_4D01
     - Block identity and version
   * - 0x004
     - ``CONTROL``
     - AXI
     - RW
     - 0
     - Bit 0 ``CAPTURE_ENABLE``
   * - 0x008
     - ``STATUS``
     - core
     - RO
     - 0
     - Bit 0 aligned, bit 1 a burst under capture, bits 6:4 engine e holds a burst (from the start of its first pass until its last word has entered the soft-bit port, held cycles included), bits 11:8 lane N in reset as the core sees it
   * - 0x00C
     - ``RESET_STATUS``
     - AXI
     - RO
     - 1
     - Bit 0 the core is in reset
   * - 0x010
     - ``COUNTER_CLEAR``
     - core
     - WO
     - 0
     - Writing 1 to bit k clears counter k; reads 0
   * - 0x014
     - ``CONFIG``
     - AXI
     - RO
     - ENGINES
     - Bits 1:0 the number of correction engines
   * - 0x020
     - ``UW_LO``
     - AXI
     - RW
     - 0x1E3C_5A78
     - Unique-word symbols 0 to 15, symbol k in bits 2k+1:2k
   * - 0x024
     - ``UW_HI``
     - AXI
     - RW
     - 0x9D2B_C4E6
     - Unique-word symbols 16 to 31, symbol k in bits 2(k−16)+1:2(k−16)
   * - 0x028
     - ``PILOT``
     - AXI
     - RW
     - 0x6A95_F00F
     - Pilot symbols 0 to 15 of every pilot block, symbol k in bits 2k+1:2k
   * - 0x030
     - ``APSK_RADIUS``
     - AXI
     - RW
     - 0x0052_001D
     - Bits 9:0 inner ring radius R1 (29), bits 25:16 outer ring radius R2 (82)
   * - 0x100 + 4k
     - counter k
     - core
     - RO
     - 0
     - Event counters, listed below

A pattern symbol's two bits give the signs of its I and Q: bit 1 set means I is
negative, bit 0 set means Q is negative. The symbol is then (±1 ± j).

The ring radii set the 16APSK ring ratio R2/R1 and are given in units of the
symbol buffer, where a symbol of a burst at the nominal level (a lane sample
RMS of 48) has an RMS of about 72. Write the pattern and radius registers only
while no burst is in flight: a burst that is in flight during the write may use
either value in any step. To find that time, clear ``CAPTURE_ENABLE`` and wait
until ``BURSTS_ACCEPTED`` equals ``BURSTS_SENT`` + ``BURSTS_DROPPED`` +
``BURSTS_ABORTED``, with none of them cleared in between.

.. list-table:: Counters
   :header-rows: 1

   * - k
     - Address
     - Name
     - Counts
   * - 0
     - 0x100
     - ``BURSTS_ACCEPTED``
     - Accepted headers
   * - 1
     - 0x104
     - ``BURSTS_DROPPED``
     - Bursts dropped for want of a page
   * - 2
     - 0x108
     - ``BURSTS_ABORTED``
     - Bursts aborted
   * - 3
     - 0x10C
     - ``BURSTS_SENT``
     - Words sent with ``soft_last``
   * - 4
     - 0x110
     - ``HEADER_ERRORS``
     - Header errors
   * - 5
     - 0x114
     - ``ALIGN_ERRORS``
     - Alignment errors
   * - 6 to 9
     - 0x118 to 0x124
     - ``OVERFLOWS_LANE0`` to ``OVERFLOWS_LANE3``
     - Elastic-buffer overflows of lane N
   * - 10
     - 0x128
     - ``SOFT_WORDS``
     - Soft-bit words sent
   * - 11 to 13
     - 0x12C to 0x134
     - ``ENGINE0_BUSY`` to ``ENGINE2_BUSY``
     - Busy cycles of engine e (reads 0 for an engine that is not built)

Counters are 32 bits wide, count in ``core_clk`` and wrap. An engine is busy in
every cycle of its first pass, and of its second pass in which it is not held
by the other engine's use of the soft-bit port or by ``soft_ready``. A
second-pass cycle counts as held while the soft-bit port's 16-word buffer has
fewer than 12 free entries, and the few cycles in which the engine then reads
its symbols again count as busy. A clear
that meets an increment of the same counter in the same core cycle wins: the
counter reads 0 afterwards. A write to ``COUNTER_CLEAR`` acts in exactly one
core cycle.

AXI transfers
~~~~~~~~~~~~~

The slave takes a write when both its address and its data are valid, and
raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. It takes
no new write until the master has accepted the write's response. It takes a
read whenever no read response is waiting, and answers it in a later cycle.
Reads and writes proceed independently. A read that meets a write to the same
register may return the value before or after the write: the order is free.
The slave never waits for another transfer to answer one, so every transfer
ends.

Resets
------

Each reset is asserted by its pin going low and is taken into its own domain
through a two-stage synchronizer on that domain's clock, so each domain enters
and leaves reset on its own clock edges, two or three edges after the pin
changes. After its pin rises, a domain's first normal edge is the third or
fourth edge of its clock, and in test mode the first. Every register takes its
reset synchronously, so the domain's clock
must run while its reset is low. The lane clocks must also run during a core
reset, since each lane clears its half of its buffer on its own clock. A reset never clears a register of another
domain directly: what another domain must clear, it clears on its own clock
from a synchronized status.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must clear
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (384 ns)
     - The core domain, and both halves of every elastic buffer through each lane's synchronizer
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles (192 ns)
     - The AXI domain
   * - ``lane_rst_nN``
     - 8 ``lane_clkN`` cycles (320 ns)
     - Lane N's half of its elastic buffer, and the core's half through the core's synchronizer

A core reset alone clears alignment, capture, the page pool, the estimator, the
engines, the soft-bit port, the counters and the arrival sequence number. The
soft-bit outputs go low on the first ``core_clk`` edge after the core enters
reset. A burst cut short by the reset ends without ``soft_last``. Each lane
clears its half of its elastic buffer and writes nothing while it sees the core
in reset. AXI registers keep their values. The core-reset status reaches the
AXI domain through a two-stage synchronizer, so from at most two ``axi_clk``
edges after the core enters reset until at most two ``axi_clk`` edges after it
leaves reset, ``RESET_STATUS`` reads 1 and accesses to core registers answer
SLVERR. An access in the two edges before that window opens is answered as if
the core were running, with the value that the core register holds in reset.

An AXI reset alone clears every AXI register, so ``CAPTURE_ENABLE`` falls and
the patterns and radii return to their reset values. A burst under capture is
finished. While the AXI domain is in reset, ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready`` are low and ``s_axi_bvalid`` and
``s_axi_rvalid`` are low, so no transfer is taken.

A lane reset alone clears that lane's half of its elastic buffer. The core
clears its half of the same buffer while it sees the lane in reset, returns to
search and aborts the burst under capture. The other lanes keep running, and
the core aligns again at the next markers after the lane leaves reset.

No port takes a transfer while the logic behind it is in reset: the lanes write
nothing, the soft-bit port offers nothing and the AXI slave raises no ready.
The first access after a reset ends is taken in the first cycle in which the
domain is out of reset.

In test mode (``test_mode`` high) the reset synchronizers are bypassed, and
each reset pin drives its domain's reset directly. The status synchronizers
that carry one domain's reset into another (the core reset into ``axi_clk`` and
into each lane, and each lane reset into the core) are bypassed too, so a
domain enters and leaves reset on the first edge of its clock after the pin
changes, and ``RESET_STATUS`` and the SLVERR window follow the pins at once.
