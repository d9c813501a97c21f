Barwon-BDM units
================

This document describes how the RTL is divided into units and what passes
between them. It is meant for you when you change a unit. The behaviour at the
ports is specified in the Barwon-BDM interface document and the arithmetic in
the Barwon-BDM datapath arithmetic document.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Job
   * - ``u_reset_ctrl``
     - ``reset_ctrl``
     - all
     - Reset synchronizers, cross-domain reset status, test-mode bypass
   * - ``u_lane_rx_0`` to ``u_lane_rx_3``
     - ``lane_rx``
     - ``lane_clkN``
     - Input registers, elastic-buffer words, Gray write pointer, read-pointer synchronizer, overflow toggle
   * - ``u_lane_align``
     - ``lane_align``
     - ``core_clk``
     - Write-pointer synchronizers, read pointers, marker search, row release
   * - ``u_burst_capture``
     - ``burst_capture``
     - ``core_clk``
     - Header check, page pool, port 0 writes to the burst macros
   * - ``u_buffer_pool``
     - ``buffer_pool``
     - ``core_clk``
     - Eight or nine ``sram_512x32`` wrappers, their staging registers and read muxes
   * - ``u_estimator``
     - ``estimator``
     - ``core_clk``
     - Timing stage, frequency stage and the queue of bursts for the engines
   * - ``g_engine[e].u_correction_engine``
     - ``correction_engine``
     - ``core_clk``
     - Both correction passes of one burst at a time
   * - ``u_soft_out``
     - ``soft_out``
     - ``core_clk``
     - Soft-bit port arbitration, FIFO and skid buffer at the east pins
   * - ``u_counters``
     - ``counters``
     - ``core_clk``
     - Event and busy counters
   * - ``u_axi_regs``
     - ``axi_regs``
     - ``axi_clk``
     - AXI4-Lite slave and the AXI registers

The parameter ``ENGINES`` of ``barwon_bdm`` sets the number of engines (2 or 3).
Inside ``buffer_pool`` the burst macros are ``u_burst_ram_0`` to
``u_burst_ram_5`` and the symbol macros ``u_symbol_ram_0`` to
``u_symbol_ram_<ENGINES-1>``. Each ``sram_512x32`` holds one
``sky130_sram_2kbyte_1rw1r_32x512_8`` named ``u_macro``.

Leaf wrappers
-------------

``sync_2ff`` is a two-flip-flop synchronizer with a synchronous clear
(``clock``, ``clear``, ``data_in``, ``data_out``); its flops are named
``stage1`` and ``stage2``. ``clock_gate`` wraps ``sky130_fd_sc_hd__sdlclkp``
(``clock``, ``enable``, ``test_enable``, ``gated_clock``); ``test_enable`` is
``scan_en``. ``sram_512x32`` passes the macro's pins through unchanged.

Every register takes its reset synchronously. No unit uses an asynchronous
reset, and every unit's reset input is a level that is already synchronous to
its clock.

Resets
------

``reset_ctrl`` gives each domain its reset level, active high.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clock
     - Meaning
   * - ``core_reset``
     - ``core_clk``
     - ``core_rst_n`` through two flops
   * - ``axi_reset``
     - ``axi_clk``
     - ``axi_rst_n`` through two flops
   * - ``lane_reset[N]``
     - ``lane_clkN``
     - ``lane_rst_nN`` through two flops
   * - ``lane_clear[N]``
     - ``lane_clkN``
     - ``lane_reset[N]``, or ``core_reset`` through two ``lane_clkN`` flops
   * - ``core_lane_clear[N]``
     - ``core_clk``
     - ``core_reset``, or ``lane_reset[N]`` through two ``core_clk`` flops
   * - ``axi_core_reset``
     - ``axi_clk``
     - ``core_reset`` through two ``axi_clk`` flops

With ``test_mode`` high every synchronizer is bypassed and each signal is the
inverted pin, or the OR of the inverted pins it combines.

Lanes to the core
-----------------

Each ``lane_rx`` is reset by ``lane_clear[N]``. It registers the lane pins, then
writes word ``write_pointer mod 8`` of its buffer on every lane clock edge
(each word register has its own clock gate) and advances its 4-bit Gray write
pointer. It synchronizes the core's Gray read pointer into its own clock, and
flags an overflow when the binary difference of its write pointer and the
synchronized read pointer is already 8 at a write. Each overflow flips
``overflow_toggle``.

.. list-table:: ``lane_rx`` to ``lane_align``, for each lane
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``write_pointer_gray``
     - 4
     - Gray write pointer, straight from a flop
   * - ``buffer_words``
     - 8 x 18
     - The eight words: bits 15:0 data, bit 16 valid, bit 17 marker
   * - ``overflow_toggle``
     - 1
     - Flips at every overflow
   * - ``read_pointer_gray`` (back)
     - 4
     - The core's Gray read pointer, straight from a ``core_clk`` flop

``lane_align`` is reset by ``core_reset`` and clears its state for lane N while
``core_lane_clear[N]`` is high. It synchronizes each write pointer, reads a word
only where the synchronized pointer shows it, and runs the search and release of
the interface document. It passes rows to capture:

.. list-table:: ``lane_align`` to ``burst_capture``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``row_valid``
     - 1
     - A row is passed in this cycle (at most one row a cycle)
   * - ``row_data``
     - 4 x 16
     - Lane N's word in bits 16N+15:16N
   * - ``row_kind``
     - 2
     - 0 data, 1 idle, 2 broken
   * - ``aligned``
     - 1
     - The lanes are aligned
   * - ``realign``
     - 1
     - One-cycle pulse: alignment was lost (the burst under capture aborts)
   * - ``align_error``, ``overflow[3:0]``
     - 1, 4
     - One-cycle event pulses for the counters

Capture and the page pool
-------------------------

``burst_capture`` holds the page pool, a six-bit mask of busy pages. It writes
each row's two sample words (two samples a word, the earlier sample in bits
15:0) through port 0 of the page's macro. A freed page is free again in the
next cycle. It tells the estimator about the burst it captures:

.. list-table:: ``burst_capture`` to ``estimator``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``burst_start``
     - 1
     - One-cycle pulse with the descriptor below
   * - ``burst_tag``, ``burst_modulation``, ``burst_symbols``, ``burst_page0``
     - 4, 2, 11, 3
     - Descriptor of the new burst
   * - ``burst_page1``
     - 3
     - Second page, valid once ``samples_written`` exceeds 1,024
   * - ``samples_written``
     - 12
     - Samples of the current burst that port 1 can read from the next cycle on
   * - ``burst_end``
     - 1
     - One-cycle pulse: every sample of the burst is written
   * - ``burst_cancel``
     - 1
     - One-cycle pulse: the burst was dropped or aborted after its start

Page frees come from the engines (``page_free_valid[e]``, ``page_free_page[e]``,
one page a cycle for each engine).

Memory access
-------------

``buffer_pool`` has the port 0 write of capture (``write_enable``,
``write_page``, ``write_address``, ``write_data``) and, for each engine, the
port 0 write of its symbol macro (``symbol_write_enable``,
``symbol_write_address``, ``symbol_write_data``, ``symbol_write_mask``).

Port 1 reads come from the clients: the timing stage, the frequency stage and
each engine. A client asserts ``read_enable`` with ``read_page`` and
``read_address`` in cycle t, and its ``read_data`` is valid in cycle t + 4,
from a flop. The client's request is registered once at the macros, the macro
registers it again, its data is staged in a flop beside the macro after the
falling edge, and the client's read mux is registered. Pages 0 to 5 are the
burst macros. For an engine, page 6 is its own symbol macro. Each port 1 has one
client at a time, by construction of the burst flow, so the pool does not
arbitrate. Every staging flop holds its value while no new read arrives,
because the macro drives its output unknown after every rising edge.

Estimator
---------

The timing stage follows ``samples_written``, reads each sample once and ends
its sums at ``burst_end``. The frequency stage takes bursts from the timing
stage in order. Finished bursts wait in a queue of six descriptors for an
engine, and the oldest goes to the lowest-numbered idle engine.

.. list-table:: ``estimator`` to each engine
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``engine_start[e]``
     - 1
     - One-cycle pulse: engine e takes the descriptor
   * - ``engine_idle[e]`` (back)
     - 1
     - Engine e can take a burst
   * - ``job_tag``, ``job_modulation``, ``job_symbols``
     - 4, 2, 11
     - From the header
   * - ``job_page0``, ``job_page1``
     - 3, 3
     - The burst's pages (``job_page1`` unused at 1,024 samples or less)
   * - ``job_timing``
     - 10
     - τ, signed
   * - ``job_frequency``
     - 16
     - F, signed

The frequency stage interpolates its known symbols with its own
``farrow_interpolator``, the same module as the engines use. Both the timing
and the frequency stage use ``cordic_vector`` (``clock``,
``reset``, ``start``, ``x_in``, ``y_in``, both 32-bit signed, ``done``,
``angle``), which takes one iteration a cycle and raises ``done`` for one cycle.

Engines and the soft-bit port
-----------------------------

An engine frees each page in the cycle after pass 1 has read its last word. At
the end of pass 1 it raises ``pass2_request`` and waits for ``pass2_grant``,
which ``soft_out`` holds for the whole second pass. ``soft_out`` grants the
requesting engine with the oldest burst, by arrival sequence number counted from
the oldest burst in flight.

``soft_out`` raises ``room`` from a flop while its FIFO of 16 words has at
least 12 free entries. An engine issues a symbol into its second-pass pipeline
only in a cycle in which it holds the grant and ``room`` is high, and every
issued data symbol reaches ``soft_out`` at most 11 cycles later as
``word_valid`` with ``word_llr``, ``word_count``, ``word_first``, ``word_last``
and ``word_tag``, which ``soft_out`` always takes. An engine ends its pass with
``word_last`` and drops ``pass2_request``.

Each engine raises ``busy`` in every cycle that counts as busy for its
counter. ``soft_out`` pulses ``sent_word`` and ``sent_burst`` when a word, and a
word with ``soft_last``, moves at the port.

Registers across clocks
-----------------------

``axi_clk`` and ``core_clk`` come from one PLL with aligned edges, so the paths
between them are timed like any other. The AXI registers (``capture_enable``,
``unique_word`` of 64 bits, ``pilot_pattern`` of 32 bits, ``radius_inner`` and
``radius_outer`` of 10 bits) go to the core as plain wires. The core's counters
and status go to ``axi_regs`` the same way. A write to ``COUNTER_CLEAR`` reaches
``counters`` as a 14-bit mask that is valid for exactly one ``core_clk`` cycle:
``axi_regs`` holds a request flag high for one ``axi_clk`` cycle with the mask,
and ``counters`` acts in the one core cycle in which its own flop, which
samples the flag on every ``core_clk`` edge, first shows it high. The AXI slave
never raises the flag in two successive ``axi_clk`` cycles.
