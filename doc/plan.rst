Barwon-BDM implementation plan
==============================

Barwon-BDM is built as one flat level, ``barwon_bdm``, in sky130hd with
``core_clk`` at 12.0 ns, 102,732 cells at synthesis of the frozen RTL with two
correction engines, and eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, or
nine with a third engine. Data moves from west to east. The four lanes write their elastic
buffers at the west pins, the core aligns them and captures each burst into
pages of the burst macros, the estimator measures timing and frequency, a
correction engine makes both passes, and the soft-bit port sends the LLRs from
the east pins. The ports and registers are specified in the Barwon-BDM
interface document, the arithmetic in the Barwon-BDM datapath arithmetic
document and the division into units in the Barwon-BDM units document. This
plan gives the floorplan, the clocking and the budgets that follow from them.

Cell delays quoted below were read from the sky130hd Liberty files with
OpenSTA on single cells without wires, at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold. SRAM figures come from the only view that the macro
has, which is typical, so every figure that rests on them is an estimate.

Floorplan
---------

Outline
~~~~~~~

The core is a 1.5:1 rectangle, long from west to east, sized for 46%
utilization at the first floorplan. Utilization counts standard cells and
macros over the core area. With n macros of 683.1 um x 416.5 um each and a
logic area A_logic, the core area, width and height are

- A_core = (n x 0.2845 mm2 + A_logic) / 0.46
- W = sqrt(1.5 x A_core)
- H = sqrt(A_core / 1.5)

A_logic is taken from the synthesized netlist. The floorplan script sizes the
outline by this formula from the netlist's own area, never by hand. The first
full-size synthesis with two engines (run ``synth-1`` in the run table) gave
117,960 cells and 0.693 mm2 of logic, about twice the 0.35 mm2 first
estimated. With Booth multipliers and Brent-Kung adders (run ``synth-2``) the
netlist has 102,524 cells and 0.640 mm2 of logic, which gives the outline
below. The outline figures come from the floorplan of that netlist and the
project's outline report.

Size
~~~~

The plan's size is the measured one. It was first estimated at about 35,000
cells, and the first full-size synthesis gave 117,960. With Booth multipliers
and Brent-Kung adders the netlist of ``synth-2`` had 102,524 cells, and the
frozen RTL, whose only change turned twelve unpacked arrays into packed ones,
synthesizes to 102,732 (synthesis of run ``place-4``). The sign-off's size
check passes it. The two engines take seven tenths of the design, and half of
each engine is the 16APSK demapper.

.. list-table:: Cells at synthesis of the frozen RTL, two engines
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - Each correction engine
     - 35,653 and 35,626
     - 34.7% each
   * - of which the demapper
     - 18,261 and 18,224
     - 17.8% each
   * - of which the complex rotator
     - 4,987 each
     - 4.9% each
   * - of which the Farrow interpolator
     - 4,566 each
     - 4.4% each
   * - Estimator
     - 18,881
     - 18.4%
   * - Buffer pool, counters, AXI slave, soft-bit port, aligner, capture, lanes and resets
     - 12,572
     - 12.2%
   * - Total
     - 102,732
     - 100%

The demapper multiplies by the ring radii six times a symbol: the outer
radius with the magnitudes of I and Q and with their sum and difference, and
the inner radius with the sum and difference. Forming the products of the two
magnitudes with each radius once, and the sums and differences from them, is
an exact saving of area with no change of function. It waits for an
area-recovery change after release 1.0, since the RTL is frozen.

.. list-table:: Outline from synthesis run synth-2 (two engines)
   :header-rows: 1

   * - Item
     - Value
   * - Macro area
     - 2.276 mm2 (8 macros)
   * - Logic area
     - 0.640 mm2
   * - Core area
     - 6.332 mm2, at 46.09% utilization
   * - Core
     - 3,083.4 um x 2,053.6 um (1.5015:1)
   * - Die
     - 3,103.8 um x 2,075.9 um
   * - Logic channels
     - 352.0 um each

The standard cells then take about a sixth of the area that the macros leave
free. That space is needed for the channels' wiring, scan, buffering and hold
repair, so channel congestion, not cell area, is what you watch at placement.

Macro grid
~~~~~~~~~~

Four macros in a row need more than the core's width, so the macros stand in a
grid of three columns and three rows in the east part of the core. The columns
are one macro wide with gaps of 80 um between them and 20 um to the east edge of
the core, so the grid is 2,229.3 um wide. The rest of the width, W less
2,229.3 um, is the west strip (865 um at the frozen RTL). The gaps were 60 um
until run ``place-6``, whose global routing overflowed at the mouth of the
first gap in row 1 with 60 um and routed with 80 um.

The rows are one macro tall. A port 0 channel of 50 um lies between the south
row and the south edge and another between the north row and the north edge.
The two logic channels share the rest of the height, (H less 1,349.5 um) / 2
each, which is 361.5 um at the first synthesis. Channel 1 lies between
rows 0 and 1, and channel 2 between rows 1 and 2. The floorplan script moves
each row so that its top edge lies 0.8 um above a multiple of 6.9 um, an offset
at which SRAM edges have routed cleanly in sky130hd, so a row moves by at most
3.45 um.

The macro's LEF puts port 0 (``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``)
on its bottom edge and port 1 (``dout1``, ``addr1[1:0]``, ``clk1``) on its top
edge, with its met4 data pins along these long edges. Macros are therefore
never rotated. Row 0 is placed in orientation N, and rows 1 and 2 are flipped
(FS), so that every port 1 data edge faces a logic channel, where its readers
and staging flops are.

.. list-table:: Macro slots (column 0 in the west)
   :header-rows: 1

   * - Row
     - Orientation
     - Column 0
     - Column 1
     - Column 2
     - Port 1 faces
     - Port 0 faces
   * - 2 (north)
     - FS
     - ``u_burst_ram_4``
     - ``u_burst_ram_5``
     - ``u_symbol_ram_1``
     - channel 2
     - north port 0 channel
   * - 1
     - FS
     - ``u_burst_ram_2``
     - ``u_burst_ram_3``
     - ``soft_out`` (two engines) or ``u_symbol_ram_2``
     - channel 1
     - channel 2
   * - 0 (south)
     - N
     - ``u_burst_ram_0``
     - ``u_burst_ram_1``
     - ``u_symbol_ram_0``
     - channel 1
     - south port 0 channel

Unit regions
~~~~~~~~~~~~

Global placement runs with a fence for each unit, drawn from the data flow.
Without fences both engines, at three times their planned size, spread out of
their channels into the west strip and pulled the estimator apart, so that the
worst setup path of the first full pass (run ``signoff-1``) crossed the strip
from the frequency stage to the estimator's CORDIC through five repeaters.

.. list-table:: Unit regions (core coordinates at the frozen RTL, um)
   :header-rows: 1

   * - Region
     - Units
     - Place
     - Size
   * - ``lanes``
     - ``u_lane_rx_0`` to ``u_lane_rx_3``, ``u_lane_align``, ``u_burst_capture``
     - Against the west edge, over the lane pins in the middle half of the edge
     - 340 x 1,000
   * - ``estimator``
     - ``u_estimator``
     - Against the first macro column, between the two channel mouths
     - 460 x 1,000
   * - ``engine_0``
     - ``g_engine[0].u_correction_engine`` and the buffer pool's read muxes
     - Channel 1, leaving a 25 um band along each macro edge
     - 2,187 x 299
   * - ``engine_1``
     - ``g_engine[1].u_correction_engine``
     - Channel 2, leaving the same bands
     - 2,187 x 306
   * - ``soft_out``
     - ``u_soft_out``
     - The ninth slot, beside the east pins
     - 683 x 397
   * - ``control``
     - ``u_counters``, ``u_axi_regs``
     - The south-west corner, over the AXI pins
     - 800 x 400

The buffer pool's read muxes, the logic between the pages' staged data and
the four clients' read data registers (1,798 cells, 7,755 um2), share engine
0's fence. Four of the six pages put their data out into channel 1, so there
only pages 4 and 5 and engine 1's result cross between the channels. Placed
freely, the muxes packed the rows above ``u_burst_ram_2`` at the mouth of
channel 2, where every page's data met, and no repair after routing fitted
there (runs ``route-5``, ``eco-2`` and ``place-5``). The floorplan script
finds them by tracing back from the read data registers to the first
registers.

The rest of the buffer pool, the reset controller and the glue have no fence. The bands
along the macro edges are left to the buffer pool, so that its read staging
flops stand within 100 um of the ``dout`` pins, as the SRAM read budget needs.
The four lanes share one fence with the aligner and capture, because the placer
counts every tap of the core, about 152,000 um2, as fixed area inside each
region, so that a region smaller than that cannot be placed. The lane pins hold
each lane's logic beside them. The fences serve global placement only. Repair
buffers join no region and the legalizer crashed in its region pass, so the
fences are released before repair, and the units stay where global placement
put them.

With three engines the ninth slot takes the third symbol macro, and neither
engine 2 nor ``soft_out`` has a fence. Only two engines are built.

The floorplan script finds each region's members by their instance path, and
the floorplan rules check that each region holds its units after global
placement. Fenced, the engines fill about 73% of their channels by the placer's
count, which includes a site of padding on each side of every cell.

Pins
~~~~

.. list-table:: Block pins (250)
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Place
   * - West
     - ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN``, ``lane_validN``, ``lane_markerN``
     - 80
     - The middle half of the edge, a quarter of it for each lane, lane 0 in the north
   * - East
     - Soft-bit port
     - 34
     - Beside ``soft_out``
   * - South
     - AXI4-Lite slave
     - 106
     - Under the west strip
   * - North
     - Clocks, core and AXI resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 30
     - Resets and scan over the west strip, ``core_clk`` and ``axi_clk`` over the first column gap

Macro pins off the data edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some pins of each macro lie on its short sides or on the other port's edge.
Their flops stand at the corner of the channel beside the column gap, their
nets are buffered along the gap, and each gap's routing budget counts them.

.. list-table:: Pins that are not on their port's data edge
   :header-rows: 1

   * - Pins
     - Side and layer
     - Position
   * - ``addr1[6:2]``
     - East side, met3
     - 68 um to 97 um from the port 0 edge, so 320 um to 349 um from port 1
   * - ``csb1``
     - East side, met3
     - 21 um from the port 1 edge
   * - ``addr1[8:7]``
     - Port 0 edge, met4
     - 66 um from the east side
   * - ``clk0``, ``csb0``, ``web0``
     - West side, met3
     - 40 um to 50 um from the port 0 edge
   * - ``addr0[8:2]``
     - West side, met3
     - 141 um to 185 um from the port 0 edge

A gap between two macros of one row therefore carries eight port 1 pins of its
west neighbour and ten port 0 pins of its east neighbour. The gap west of
column 2 in rows 0 and 2 also carries the symbol macro's write bus (38 nets).
That is at most 56 nets against about 240 vertical tracks on met2 and met4 in
80 um, after the power straps. The first gap of row 1 also carries the
``core_clk`` trunk and the buffer pool's nets between the two channels (see
Unit regions). Column 2's port 1 side pins use the 20 um
margin at the east edge.

The macro's Liberty sets a 0.04 ns limit on the slew of every ``addr0``,
``addr1`` and ``wmask0`` pin, which no cell can meet. The flow reads a copy of
the view without it, those pins are held to the constraints' own slew limit,
and the sign-off configuration lists them as macro-pin exceptions.

Throughput
----------

Stage budgets
~~~~~~~~~~~~~

The lanes deliver 4 x 25 MHz = 100 Msamples/s, which is 1.2 samples per core
cycle. A row arrives every 10/3 core cycles, so a burst of S samples and its
header row take (S/4 + 1) x 10/3 cycles, about 0.83S. Legal bursts are even
lengths from 256 to 2,048 samples. The pass times are the bounds of the
Barwon-BDM datapath arithmetic document, section "Timing of the passes".

.. list-table:: Busy cycles for each burst of S samples
   :header-rows: 1

   * - Stage
     - Busy (cycles)
     - Must not exceed
   * - Capture
     - 0.83S
     - The burst's own arrival
   * - Estimator timing stage
     - Streams behind capture, ends 64 cycles after the last sample
     - The next burst's capture
   * - Estimator frequency stage
     - 0.25S + 64
     - The next burst's capture
   * - Correction engine
     - S + 32 (pass 1) and 0.5S + 32 (pass 2), 1.5S + 64 in all
     - ENGINES x 0.83S
   * - Soft-bit port
     - At most 0.5S words at one a cycle
     - 0.83S

The engines bind. ENGINES engines sustain
ENGINES x S x 83.33 / (1.5S + 64) Msamples/s.

.. list-table:: Sustained capacity (Msamples/s)
   :header-rows: 1

   * - S
     - Two engines
     - Three engines
   * - 2,048
     - 108.8
     - 163.3
   * - 512
     - 102.6
     - 153.8
   * - 384
     - 100.0
     - 150.0

Back-to-back bursts at the full lane rate carry S/(S + 4) of the lane rate as
samples, so two engines keep up from S = 384 on, with 1% to spare there.

Page pool
~~~~~~~~~

The six burst macros form a pool of six pages of 1,024 samples. A burst takes a
page at its header and, when it is longer than 1,024 samples, a second one at
its 1,025th sample. A page returns to the pool in the cycle after pass 1 has
read its last word. A burst therefore holds its pages from its header through
its wait for the frequency stage and an engine until late in its pass 1, and a
burst that finds the pool empty is dropped whole.

The average rates above do not show how long a burst waits, so the pool is
checked by the cycle model of the burst flow, ``model/schedule.py``. It places
bursts on the lane's row grid and follows capture, both estimator stages, the
queue, each engine's passes, the port grant and every page free at the bounds
above. Run ``python3 model/schedule.py`` for the plan's sequences, or give the
burst lengths on the command line.

.. list-table:: Bursts dropped at the full lane rate (model indices count from 0)
   :header-rows: 1

   * - Sequence
     - Two engines
     - Three engines
   * - 9 x 2,048 (the workload)
     - None
     - None
   * - 2,048/1,024/1,024, four times
     - None
     - None
   * - 2,048/1,536/1,536, four times
     - None
     - None
   * - 2,048/512, six times
     - None
     - None
   * - 200 x 512
     - None
     - None
   * - 200 x 384
     - None
     - None
   * - 200 x 256
     - 4 of 200 (90, 121, 150, 181)
     - None
   * - 2,048, 2,048, then 8 x 512
     - 7 and 8
     - 8
   * - 2,048, 2,048, then 30 x 512
     - 7, 8 and 12
     - 8
   * - 1,026, 1,026, then 3 x 256
     - 4
     - 4

For the uniform sequences the model's capacity figure, which it forms from the
busy cycles as the testbench does, equals the formula above. For the mixed
sequences it lies between 107.5 and 108.4 Msamples/s with two engines.

The model shows two limits. Uniform short bursts outrun two engines below 384
samples. Two engines then need g idle rows between bursts, with
(S/4 + 1 + g) x 10/3 ≥ (1.5S + 64) / 2, which is 3 rows at 256 samples and 1
row at 320. The model confirms both over runs of 2,000 bursts. Three engines
need no gap there.

Long bursts followed by short ones exhaust the page pool with either engine
count. The two long bursts hold four pages while they wait for the engines,
each short burst behind them takes a page while it waits in the queue, and the
pool runs dry before a long burst's pass 1 frees a page. A third engine
shortens that wait but does not remove it. The model's search
(``python3 model/schedule.py --search 200``) tries 37,668 sequences of legal
lengths. At the full lane rate, 366 of them drop a burst with two engines and
196 with three, and the shortest of them is the last sequence of the table.
With a guard gap of 65 idle rows (2.6 us) before every burst but the first,
none of the sequences drops a burst with two engines. Three engines need 43
rows.

The rule is therefore a guard gap, not a third engine. At the full lane rate
the bank sustains uniform bursts of 384 samples or more and the first six
sequences of the table. With the guard gap it sustained every sequence that the
search tried, though the search is not exhaustive. That gap costs a third of
the lane rate at 512 samples, so it is a bound for any mix of lengths, and a
burst plan of uniform lengths needs only the gaps for short bursts given above.
The bank cannot enforce the gap. A burst sent without it may be dropped whole,
and it is then counted in ``BURSTS_DROPPED``.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
     - Skew
     - Insertion delay
   * - ``core_clk``
     - North
     - 12.0 ns
     - Chip PLL
     - 0.6 ns
     - 3.5 ns
   * - ``axi_clk``
     - North
     - 24.0 ns
     - Same PLL, rising edges aligned with ``core_clk``
     - Balanced to ``core_clk``'s mean insertion within 0.3 ns
     - As ``core_clk``
   * - ``lane_clk0`` to ``lane_clk3``
     - West
     - 39.996 ns (25 MHz plus 100 ppm)
     - Each lane PHY, asynchronous to every other clock
     - 0.5 ns
     - 3.0 ns

Setup uncertainty is 0.36 ns and hold uncertainty 0.05 ns on every clock in
all three modes. Cells and nets are derated by 5% early and late, and the SRAMs by
10%, because they have only a typical view. The SRAM clock pins are balanced
with the flops on the register tree, never on an early macro tree. The
constraints are sourced again after the clock tree is built, so that port
budgets count from each clock's mean arrival at the flops.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - The six clocks above
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - One 50 ns test clock on all six clock pins
   * - ``capture``
     - ``scan_en`` = 0, ``test_mode`` = 1
     - One 50 ns test clock on all six clock pins

In ``shift`` and ``capture`` every port has 40% of the test clock's period outside the block.
In ``func`` the test ports have 40% of the period of their chain's clock.

``axi_clk`` and ``core_clk`` come from one PLL with aligned edges, so the AXI
registers reach the core, and the counters and status reach the AXI slave, as
plain wires timed like any other path. A path between them has one core period.

Crossings
~~~~~~~~~

Every crossing between asynchronous clocks, and every reset input, has
``set_max_delay -ignore_clock_latency`` of at most 6.0 ns with its hold check
cut. No crossing has a full false path or a clock group, which would remove the
bound.

.. list-table:: Crossings
   :header-rows: 1

   * - Signals
     - From
     - To
     - Scheme
   * - Gray write pointers, 4 bits for each lane
     - ``lane_clkN``
     - ``core_clk``
     - Two-flop synchronizer
   * - Gray read pointers, 4 bits for each lane
     - ``core_clk``
     - ``lane_clkN``
     - Two-flop synchronizer
   * - Elastic-buffer words, 8 x 18 bits for each lane
     - ``lane_clkN``
     - ``core_clk``
     - Qualified by the synchronized write pointer
   * - ``overflow_toggle`` of each lane
     - ``lane_clkN``
     - ``core_clk``
     - Two-flop synchronizer and edge detection
   * - Lane reset status
     - ``lane_clkN``
     - ``core_clk``
     - Two-flop synchronizer
   * - Core reset status
     - ``core_clk``
     - Each ``lane_clkN`` and ``axi_clk``
     - Two-flop synchronizer
   * - Reset pins
     - Input
     - Their domains
     - Two-flop synchronizer

On each of the eight Gray buses the bits reach their first synchronizer flops
within 1.0 ns of each other, so a sampled pointer is never torn.

A buffer word and the write pointer that covers it leave the same lane edge.
The core loads the word into its head register two core edges after the first
synchronizer stage has taken the pointer, so the word has the pointer's
shortest delay plus 24.0 ns, less setup and uncertainty, 23.2 ns at least. The words are therefore bounded well inside the write
pointer's shortest latency by the same 6.0 ns as every other crossing.

Timing budgets
--------------

SRAM reads
~~~~~~~~~~

The macro gives its read data after the falling edge of its clock, so each
``dout1`` bit has half a cycle to reach its staging flop. The staging flops
stand within 100 um of the pins, with nothing but the wire and at most one
buffer between.

.. list-table:: Half-cycle read budget at ss_100C_1v60
   :header-rows: 1

   * - Item
     - ns
   * - Falling edge to the next rising edge
     - 6.00
   * - Setup uncertainty
     - −0.36
   * - Clock to output, 0.529 ns typical at the largest load, derated by 10%
     - −0.58
   * - Clock OCV, 5% late on the macro's branch and 5% early on the flop's, over at most 2.0 ns of unshared tree
     - −0.20
   * - Setup of ``sky130_fd_sc_hd__sdfxtp_1`` (0.48 ns with sharp edges)
     - −0.50
   * - Left for the wire, one buffer and any lateness of the macro's clock
     - 4.36

The clock tree must therefore give each macro and its staging flops a common
branch down to within 2.0 ns of their clock pins. The remainder also covers the
skew target between the macro and its flops.
Because the macro's figure is typical only, the whole budget is an estimate,
but it would hold with a clock-to-output several times the typical one. The
read muxes work on the staging flops in the next cycle, and a client's data
arrives four cycles after its request, as the Barwon-BDM units document
describes under "Memory access".

Soft-bit port
~~~~~~~~~~~~~

Both soft-bit budgets count from ``core_clk``'s mean arrival at the block's
flops, and the decoder takes 7.8 ns of the period in each direction, which
leaves 4.2 ns inside the block.

.. list-table:: Soft-bit budgets at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Item
     - Outputs
     - ``soft_ready``
   * - Inside the block
     - 4.20
     - 4.20
   * - Setup uncertainty
     - −0.36
     - −0.36
   * - Port flop's clock away from the mean, half the skew target
     - −0.30
     - −0.30
   * - Flop clock to output, into the port buffer
     - −0.61
     - 
   * - Port buffer (``buf_4``) into 20 fF, or from the pin
     - −0.25
     - −0.24
   * - Fanout buffer to about 70 loads
     - 
     - −0.27
   * - Skid-buffer select (``mux2_1``)
     - 
     - −0.68
   * - Setup of the flop
     - 
     - −0.48
   * - Late derate and wire
     - −0.10
     - −0.10
   * - Left
     - 2.58
     - 1.77

A single level of logic at the slow corner can take 1.2 ns, and a route across
a channel as much again. The soft-bit outputs therefore come straight from
flops beside the east pins, and ``soft_ready`` reaches only the skid buffer's
select, the load enables of its two registers and the flop that records a
moved word for the counters. Those enables are muxes at
the flops' inputs, not clock gates, because a clock gate checks its enable
against a clock that arrives earlier than the flops behind it.

Lane capture
~~~~~~~~~~~~

The lane inputs count from the lane clock's edge at its pin, so the lane
tree's insertion delay is charged against hold.

.. list-table:: Lane input budgets (ns)
   :header-rows: 1

   * - Item
     - Hold (ff_n40C_1v95)
     - Setup (ss_100C_1v60)
   * - Input delay outside
     - 4.00
     - −18.00
   * - Port buffer and wire, early or late
     - 0.05
     - −0.30
   * - Capture edge
     - 
     - 39.996
   * - Lane insertion delay at the capture flop, 3.0 ns with the 5% late derate, or none
     - −3.15
     - 0.00
   * - Uncertainty
     - −0.05
     - −0.36
   * - Hold or setup of the flop (hold is negative at both corners, taken as 0)
     - 0.00
     - −0.48
   * - Slack
     - 0.85
     - 20.86

Hold is met without added delay while the lane tree stays under about 3.8 ns
of insertion. Should it grow beyond that, hold repair may add delay on the lane
inputs, because setup has more than 20 ns to spare. The input registers stand
at the west pins, so the inputs have no other logic.

Elastic buffers
---------------

Each lane writes every word into its eight-word buffer and is never blocked.
The core loads a lane's head word into a head register as soon as its
synchronized write pointer shows the word and the head is free, and its read
pointer advances at that load. A row is read, and every lane's head taken, in
the cycle after all four heads are valid.

Occupancy at four words of skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let the early lane lead the late lane by s ns at their buffer writes, and let
m be the index of the word that the early lane writes. The occupancy that the
early lane sees is m less its synchronized read pointer. Two round trips set
it.

#. The late lane's write pointer reaches the first core stage within 6.0 ns,
   is taken at the next core edge or, if that sample resolves to the old value,
   at the one after (18 ns at most), passes the second stage (12 ns), loads the
   head (12 ns), and the row is read at the next edge (12 ns). Row w is
   therefore read at most 54 ns, and at least 36 ns, after the late lane wrote
   word w. At that edge the early lane's head takes word w + 1, so its read
   pointer stands at w + 2.
#. The early lane checks for overflow with the second stage of its
   read-pointer synchronizer, which holds the read pointer as it was two lane
   periods (80 ns) and up to 6.0 ns of wire before the write.

The late lane writes word m s ns after the early lane does, and word w
40(m − w) ns before that. At its write of word m the early lane therefore sees
row w as read only when 40(m − w) ≥ s + 140 in the worst phase, or s + 116 in
the best. The occupancy it sees is ceil((s + 140) / 40) − 2 words in the worst
phase.

.. list-table:: Occupancy that the early lane sees
   :header-rows: 1

   * - Skew
     - Worst phase (words)
     - Best phase (words)
   * - None
     - 2
     - 1
   * - 4.0 words (160 ns)
     - 6
     - 5
   * - 4.2 words (168 ns)
     - 6
     - 6
   * - 4.5 words (180 ns)
     - 6
     - 6

At four words of skew the buffer keeps a margin of two words to eight over
every clock phase. While the core is aligned, an overflow would take more than
5.5 words (220 ns) of skew.
In a search that starts with drained buffers, as after a reset, the early
lane's marker waits in its head for at most 16 core cycles before the search
gives up, which is no longer than a skew of 4.5 words, so such a search never
overflows a buffer either. The Barwon-BDM interface document gives the
exception under "Overflow". These figures hold because the
overflow flag is taken from the read pointer's second synchronizer stage
without a further register. A register there would add one lane period to the
round trip, and with it one word of occupancy.

Alignment spread
~~~~~~~~~~~~~~~~

The aligner counts core cycles from the cycle in which the first lane holds a
marker and accepts the four markers when the last is held within 14 cycles, as
the Barwon-BDM interface document specifies under "Alignment". A marker is held
from the third core edge after its write pointer reaches the first
synchronizer stage, and the first of those edges comes within 12 ns of that
arrival. For two lanes with equal pointer delays and s ns of skew, the count n
of cycles between their markers therefore satisfies s − 12 < 12n < s + 12. A skew
of 168 ns (4.2 words) or less therefore gives n of at most 14 and is always
absorbed, and a skew of 180 ns (4.5 words) or more gives n of at least 15 and
always counts an alignment error.

These two bounds move by the difference between the lanes' write-pointer
delays, which the 6.0 ns bound keeps under 6 ns, and by one cycle when a first
synchronizer stage resolves to the old value exactly at the boundary. The skew
run of the testbench therefore uses 4.0 words, which is absorbed for any delay
difference under 8 ns, and 5.0 words, which always gives an error.

Resets
------

Each reset is taken into its own domain through a two-flop synchronizer and
every register resets synchronously, as the Barwon-BDM interface document
specifies under "Resets". A domain therefore enters and leaves reset two or
three of its own edges after the pin changes, and the level inside the domain
lasts the pin's low time give or take one of its periods. Each domain's clock
must run for the whole of its reset. A core reset also clears the lanes'
halves of the elastic buffers on the lane clocks, so the lane clocks must run
during a core reset too.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - What it must clear, and how long that takes
     - Needed
     - Minimum low time
   * - ``core_rst_n``
     - Every core register at one edge, which drops the SRAM reads, the pass 2 pipeline and the soft-bit word in flight with their valid flags. Each lane's half of its buffer: the status reaches the lane's synchronizer within 6.0 ns and passes both stages within two lane edges (86 ns), the lane's registers clear at the third edge (126 ns), and the cleared write pointer reaches the core's first stage 6.0 ns later (132 ns), while the core's half is still held. ``RESET_STATUS`` rises within two ``axi_clk`` edges (48 ns).
     - 132 ns in the domain, 144 ns at the pin
     - 32 ``core_clk`` cycles (384 ns)
   * - ``axi_rst_n``
     - Every AXI register at one edge, which drops a waiting response and the counter-clear request. The level must be taken by the synchronizer's first stage and then last one more edge.
     - 2 ``axi_clk`` cycles (48 ns)
     - 8 ``axi_clk`` cycles (192 ns)
   * - ``lane_rst_nN``
     - Lane N's half at one lane edge. The core's half: the status reaches the core's first stage within 6.0 ns and passes both stages within two core edges (30 ns), the core's head, read pointer and write-pointer synchronizer clear at the third edge (42 ns), and the cleared read pointer reaches the lane's synchronizer 6.0 ns later (48 ns), while the lane's half is still held.
     - 48 ns in the domain, 88 ns at the pin
     - 8 ``lane_clkN`` cycles (320 ns)

Each minimum is at least twice what its reset needs, so the lengths in the
Barwon-BDM interface document suffice. When resets overlap, each half of an
elastic buffer is held until both sides are out of reset and the other side's
status has crossed, so the order of release is free. In test mode the
synchronizers are bypassed and each reset pin drives its domain directly.

Scan and clock gating
---------------------

The design has full scan with 12 chains, none of which crosses a clock domain,
so no lockup latches are needed.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 6
     - ``core_clk``
   * - 7
     - ``axi_clk``
   * - 8 to 11
     - ``lane_clk0`` to ``lane_clk3``

The RTL declares ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` and
ties ``scan_out`` low. The flow swaps every flop for ``sdfxtp`` after the
floorplan and stitches the chains by location after global placement, balanced
within each domain. No chain ends on a synchronizer's first stage. The chains
shift at 20 MHz in ``shift`` mode.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate``
wrapper, with the test enable driven by ``scan_en`` so that every gate is open
during shift. There is one gate for each register group with a common enable:
each engine, each estimator stage, each AXI register group, each elastic-buffer
word, each lane's head register and the aligner's row register. The sign-off
timing checks each gate's enable.

Clock trees
~~~~~~~~~~~

The flow builds all six trees in one step after detailed placement. The stock
tree of the first full pass reached 6.6 ns of ``core_clk`` insertion at
ss_100C_1v60 (run ``cts-1``), about 17 stages of ``clkbuf_16`` with repeaters
every 150 um and two delay buffers at the root. A lightly loaded ``clkbuf_16``
takes 0.30 ns to 0.35 ns a stage there, so the limit of 3.5 ns allows about
eleven stages from the pin to a register. The budget below was the design's
aim. Run ``cts-2`` measured three trees against it, and the best reached
5.37 ns, because the tree builder's lower levels drive up to 0.57 pF at
0.6 ns to 0.8 ns a stage. The limit stays open with that figure.

.. list-table:: ``core_clk`` insertion budget at ss_100C_1v60, as designed
   :header-rows: 1

   * - Stage
     - Cells
     - Delay
   * - Pin buffer, driving the trunk
     - 1 ``clkbuf_16``
     - 0.35 ns
   * - Trunk from the north pin down to the sinks' centroid, about 1,030 um
     - 2 ``clkbuf_16``
     - 0.75 ns
   * - Branches over the sinks, halving the area at each level to about 200 um x 250 um
     - 6 to 7 ``clkbuf_16``
     - 1.80 ns to 2.10 ns
   * - Cluster buffer or clock gate copy
     - 1 ``clkbuf_8`` or ``sdlclkp_4``
     - 0.45 ns to 0.60 ns
   * - Total
     - 10 to 11 stages
     - 3.35 ns to 3.80 ns

The trunk runs on met4, the upright layer above the clocks' lowest layer,
met3, at the layer's minimum width, with a ``clkbuf_16`` at least every
600 um. A ``clkbuf_16`` then drives at most 600 um of met4, 0.089 pF at
0.148 fF/um, and the next buffer's input, about 0.095 pF in all. Its output
slew is then 0.115 ns at tt_025C_1v80 (0.123 ns at 0.105 pF in the cell's
table), under the sign-off's clock slew limit of 150 ps, and its delay about
0.38 ns at ss_100C_1v60. On met3, at 0.215 fF/um, the same stretch would load
it with 0.13 pF and break the limit. The wire's own delay over 600 um is about
6 ps on met4, so capacitance, not resistance, sets the spacing. The tree
builder's branches below the trunk keep its own spacing of 500 um.

The pin of ``core_clk`` lies on the north edge over the first column gap,
113 um west of the centroid of its 8,996 registers and clock gates (global
placement of the frozen RTL), so that the trunk runs straight down the gap
between the macros to the centroid's height, where the tree builder's root
stands. The centroid itself lies on a macro, where no buffer can stand.
``axi_clk`` sits beside it.

1. The SRAM clock pins are taken off ``core_clk`` before the trees are built.
   Each then gets a ``clkbuf_8`` of its own at the pin, fed from the net that
   feeds the leaf driver of the nearest register, so that the macro is clocked
   one stage after that driver's input, like the register. In the first full
   pass the pins hung on leaf nets up to 775 um away and broke the clock slew
   limit.
2. Every clock gate is split into copies of at most five registers each, one
   copy at the centre of each tile of its registers, and sized to
   ``sdlclkp_4``. Each copy takes the original gate's enable and test enable,
   so the logic is unchanged, and drives its registers itself. Copies of ten
   registers left 2,388 register clock pins over the 150 ps slew limit at
   tt_025C_1v80 in run ``signoff-2``. With five, the two engine gates become
   552 copies each and the design 1,733 copies in all.
3. ``core_clk`` gets its trunk, and the tree builder builds every clock below
   its root net, with ``clkbuf_16`` above the leaves, ``clkbuf_8`` cluster
   buffers over 20 registers within 60 um, and at most 500 um of wire between
   buffers. The builder ends its H-tree at 15 sinks a region and wires each
   last-level buffer straight to up to 21 loads over some 800 by 700 um, so
   every last-level net is then cut into tiles of at most four loads, each
   driven by a ``clkbuf_16`` at its centre. In run ``signoff-2`` such nets
   carried 0.58 pF at ss_100C_1v60 and gave their cluster buffers 1.8 ns of
   delay. Each other clock pin gets a ``clkbuf_16`` beside it.
4. ``axi_clk`` gets a chain of ``clkbuf_2`` cells at its root until its mean
   arrival at the slow corner is within 0.1 ns of ``core_clk``'s, well inside
   the specification's 0.3 ns, since the paths between the two are timed as
   synchronous. Each lane tree gets a chain of ``clkdlybuf4s50_1`` cells, and
   then of ``clkbuf_2`` cells, towards ``core_clk``'s mean, but its latest
   register stays below 2.95 ns on placement parasitics, under its own limit
   of 3.0 ns, on which the lane inputs' hold depends. The ceiling wins: the
   step that crosses it is taken back, and the finer cell is tried next. In ``shift`` and
   ``capture`` one test clock drives all six pins, so the lane and core trees
   then differ by the gap between ``core_clk``'s insertion and the lane
   ceiling, which hold repair in the test modes covers.
5. The constraints are read again with propagated clocks. Slew and
   capacitance are repaired with ``scan_en`` and ``test_mode`` free of case
   analysis, so that the clock gate copies' test enables and the scan enable
   tree are buffered, and then setup and hold at both corners, hold with
   ``scan_en`` free. Two stages of their own then repair hold once with the
   ``shift`` and once with the ``capture`` constraints, each in a session with
   only that mode's constraints, since OpenSTA cannot hold two modes' port
   delays on one port. In those sessions the paths between lane and core
   registers keep the functional bound of 6.0 ns, so that hold repair under
   the test clock delays a crossing, a Gray bus included, only as far as that
   bound leaves room. The core registers that lane registers reach are repaired
   with 0.4 ns more hold margin than the rest, since from placement parasitics
   to extraction the core tree grew later by 0.7 ns and the lane trees did not
   (run ``signoff-2``). Each of the aligner's head registers also gets two
   delay cells at its data pin, which serve the eight words of its mux at once,
   where hold repair had buffered each word's own branch up to the bound (run
   ``cts-4``).

Test clock and capture
~~~~~~~~~~~~~~~~~~~~~~

Capture after a scan load runs with ``scan_en`` low, ``test_mode`` high and one
50 ns test clock on all six clock pins. The ``capture`` mode times it. Every
synchronizer is bypassed, and the paths from lane registers to core registers,
which ``func`` times as crossings, are then paths of one clock whose hold
depends on the gap between the lane and core trees. The same gap sets the
port skew of the test clock, which the sign-off holds to 1.5 ns in ``shift``
and ``capture``. ``scan_en`` reaches every flop through a buffer tree, and must
settle within 40% of the test period, 20 ns, after its pin.

Routing and finishing
---------------------

Signals route on met1 to met5 and clocks on met3 to met5. Global routing
leaves 55% of met1's capacity, 65% of met2's and 90% of the upper layers' to
the router, which spreads the wiring out of the channels' lower layers. Timing
is not repaired on global-route parasitics, because the resizer made no
progress there at this size. Antenna diodes are added after global routing
with a 30% ratio margin, and again after detailed routing for what the router
left. Fill cells take every empty site, and the GDS merges the cells' and the
SRAMs' layouts into the routed DEF.

Power grid
----------

The grid has met1 rails along the rows, met4 straps upright and met5 straps
across, each strap 1.6 um wide. The met5 straps cross the macros and join their
met4 rings. Signals route on met1 to met5, and the grid uses met4 and met5
only. The block's supply pins are the strap ends at the core boundary, and the
IR analysis feeds the grid through those on met5, which lie on the west and
east edges.

The static drop is held to 3% of the 1.80 V supply on each rail, 54 mV, which
is the block's own share, counted from its pins. The estimate below assumes
10 mW for each SRAM at full activity, the specification's figure, since the
macros have only typical Liberty.

.. list-table:: IR estimate for each rail, two engines
   :header-rows: 1

   * - Item
     - Value
   * - SRAMs, 8 x 10 mW
     - 80 mW
   * - Logic, estimated until the workload gives its power
     - 30 mW
   * - Current at 1.80 V
     - 61 mA
   * - Mean current density over the core
     - 10.7 mA/mm2
   * - met5 at 0.0285 ohm a square, 1.6 um straps every 27.2 um (the platform's pitch)
     - 0.48 ohm a square
   * - Drop midway between the west and east feeds, J x R x W^2 / 8
     - 5.5 mV
   * - Local drop to the met1 rails, allowance
     - 4 mV
   * - Estimated drop
     - under 10 mV

The estimate scales with the strap pitch and the power. The sign-off's own
analysis at the workload's power replaces it.

Verification
------------

Testbench runs
~~~~~~~~~~~~~~

The self-checking testbench is written from the specification and checks every
soft-bit word against the reference model. Its runs are selected by
``+test=NAME`` and each passes when it ends with ``BENCH PASS``. All run on the
RTL, on the synthesized netlist and on the final netlist, and all together must
finish within the 40 seconds that the sign-off allows, because the gate-level
and mutant checks repeat them many times.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What it does
     - Passes when
   * - ``workload``
     - Back-to-back 2,048-sample bursts in all three modulations at the full lane rate, busy counters read over AXI
     - No burst is dropped, every word matches, and ``FIGURE capacity_msps`` is at least 100 (the specification's goal). Its activity gives the power.
   * - ``mixed``
     - 2,048/1,024/1,024 and 2,048/1,536/1,536 repeated at the full lane rate
     - No drop
   * - ``alternate``
     - Alternating 2,048 and 512 samples at the full lane rate
     - No drop, each tag once, ``soft_first`` and ``soft_last`` in place, bursts in the order their second pass starts
   * - ``short``
     - Back-to-back 512 and 384-sample bursts at the full lane rate, and 256-sample bursts with the gap for that length
     - No drop
   * - ``pool``
     - Two 2,048-sample bursts followed by eight 512-sample bursts, first at the full lane rate, then with the guard gap
     - At the full lane rate, exactly the bursts that ``model/schedule.py`` drops for the same sequence are dropped and counted in ``BURSTS_DROPPED``, and the others arrive whole. With the gap, none is dropped.
   * - ``lengths``
     - Every kind of length (shortest, longest, a half-filled last row, 1,024 and 1,026 samples), each modulation, new patterns and ring radii between bursts, header errors, broken and idle rows inside a burst
     - Every word matches, aborted bursts end without ``soft_last``, every counter is exact
   * - ``skew``
     - Four words of skew at several lane phases, then five words, then one lane clock 1% fast until that lane overflows
     - At four words the lanes align and no overflow is counted. At five an alignment error is counted and no corrupted burst leaves. An overflow returns the core to search.
   * - ``lane_reset``
     - Each lane reset alone at its minimum length, in mid-burst and at varied pointer values
     - No word written before the reset reaches a burst, the burst under capture is aborted, and the next burst arrives whole
   * - ``core_reset``
     - The core reset alone at its minimum length in mid-traffic, with AXI reads during it and in the first cycle after it
     - Soft-bit outputs change only on ``core_clk`` edges and go low at the reset edge, core registers answer SLVERR while the AXI side sees the reset, and the first access after it is taken
   * - ``axi_reset``
     - The AXI reset alone at its minimum length in mid-traffic
     - No ready during the reset, every AXI register at its reset value after it, the burst under capture finished, and the first access after it taken
   * - ``resets_together``
     - All resets at their minimum lengths, together, from a random start state, released in turn in each cycle of a transfer between clocks
     - Every domain comes out clean, with no stale word or partial soft-bit word
   * - ``registers``
     - The register map, byte strobes, unused and read-only addresses, events in consecutive core cycles in both ``axi_clk`` phases, a clear that meets an increment, and a read that meets a write
     - Every response and value as the Barwon-BDM interface document specifies, each clear acting in one core cycle

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The sign-off command draws mutants from the RTL and runs the testbench on each.
Its bars are 26 caught of 30 drawn over all modules and 14 of 20 more in control
logic. A survivor is answered with a better test. Coverage over all runs must
reach 90% of the RTL's lines and branches, and every exclusion carries its
reason.

Project scripts
~~~~~~~~~~~~~~~

The sign-off command checks the testbench, equivalence, crossings, timing in
all three modes at three corners, the layout, power and IR. The project's own
scripts cover the targets that it does not measure. Each is run once on a bad
input and must fail there (``make own-checks-test``, ``make sims-test`` and
``make check-floorplan-test``), and each fails when its tool, file or report
section is missing. ``make signoff`` runs them all after the sign-off command.

.. list-table:: Project scripts
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/clock_report.tcl`` (``make clock-report``)
     - Skew and insertion delay of each clock at the slow and fast corners, one corner a session, against the clock table above
   * - ``scripts/gray_report.tcl`` (``make gray-report``)
     - For each of the eight Gray buses, the spread of its bits at the first synchronizer flops (1.0 ns) and its longest bit (6.0 ns), at the slow and fast corners
   * - ``scripts/scan_enable_report.tcl`` (``make scan-enable-report``)
     - The latest arrival of ``scan_en`` at any scan flop's or clock gate's test enable, timed alone under the test clock, against 40% of the test period (20 ns), at the slow and fast corners
   * - ``scripts/outline_report.tcl`` (``make outline-report``)
     - Utilization and aspect ratio of the first floorplan against 46% and 1.5:1, by the project's own count of cells and macros
   * - ``scripts/shift_sim.sh`` (``make shift-sim``)
     - A pattern shifted through each of the 12 chains on the final netlist in Icarus comes out intact after exactly the chain's length
   * - ``scripts/reset_x_sim.sh`` (``make reset-x-sim``)
     - A short four-state Icarus run of the synthesized or final netlist in which no control output is unknown after reset. Icarus cannot elaborate the RTL's variable indices into packed arrays, so the RTL is not run
   * - ``scripts/prove_demapper.sh``
     - SAT proofs of the demapper properties that make two branches unreachable and one mutant equivalent
   * - ``scripts/check_floorplan.tcl``
     - The placed design and the flow's settings: utilization, keep-outs in the column gaps, unit regions, pin sides, macro slots and orientations, scan chains and routing layers. CI runs it.
