Barwon-BDM design review
========================

Before design work began, the implementation plan was reviewed by readers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it and reported only faults that they could
show. Each fault below has its failing case, its severity, the fix that the
plan and the specification now carry, and the testbench run or script that
shows it fixed. Run names are those of the Barwon-BDM implementation plan,
section "Verification".

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Each buffer was held until its burst's pass 1 ended, so bursts of 2,048, 1,024, 1,024 and 2,048 samples at the full lane rate found all three buffers held at the fourth header while an engine was idle, and the fourth burst was dropped.
     - Serious
     - The six burst macros form a pool of 1,024-sample pages. A burst takes any free pages, and each page is freed once pass 1 has read its last word.
     - ``mixed``
   * - D2
     - The soft-bit port sent bursts in arrival order, so with 2,048, 512 and 2,048 samples the short burst's pass 2 waited for the long one, its engine stayed held, and a later burst found no buffer.
     - Serious
     - Bursts leave whole in the order in which their pass 2 starts, and ``soft_tag`` carries the arrival sequence number.
     - ``alternate``
   * - D3
     - A lane reset alone cleared only the lane's half of its elastic buffer, so the core saw a torn pointer and read eight stale words. A short core reset could also be missed by a lane.
     - Serious
     - Each elastic buffer is cleared as one unit. Each half clears on its own clock while either side is in reset, and the interface gives each reset a minimum length.
     - ``lane_reset``, ``core_reset``, ``resets_together``
   * - D4
     - With four words of lane skew and a registered full flag, the read pointer's round trip made the early lane's buffer look full at its ninth write for most clock phases, and a word was lost.
     - Serious
     - Lane writes are never blocked. Overflow is flagged from the read pointer's second synchronizer stage without a further register, the plan derives the occupancy at four words of skew, and skew beyond the alignment window counts an alignment error.
     - ``skew``
   * - D5
     - Counters counted on ``axi_clk``, so a one-cycle core event on the other core phase was never seen, the busy counter read half and doubled the capacity figure, and a clear acted in two core cycles.
     - Serious
     - Counters count on ``core_clk``. An AXI write reaches them as a pulse of exactly one core cycle, and core registers answer SLVERR while the core is in reset.
     - ``registers``, ``core_reset``, ``workload``
   * - D6
     - One estimator ran its timing pass during capture and then its frequency pass, 2,283 cycles for a 2,048-sample burst that arrives every 1,707 cycles, so it fell behind and dropped the fourth burst.
     - Serious
     - The estimator has a timing stage that streams behind capture and a frequency stage that works on the previous burst, each within one capture time.
     - ``workload``, ``short``
   * - D7
     - Only the Gray buses had a delay bound. The elastic-buffer words, the lane status and the core reset status were timed as related clocks with a 12 ps window, and clock groups would have removed every bound.
     - Serious
     - Every crossing and reset input has ``set_max_delay -ignore_clock_latency`` of at most 6.0 ns with its hold check cut, and the buffer words are bounded inside the write pointer's shortest latency.
     - Sign-off timing in both modes, the Gray-bus report
   * - D8
     - A core reset cleared the soft-bit output flops between clock edges, so the decoder could take a partial word.
     - Minor
     - Every register resets synchronously, the soft-bit outputs go low on the edge at which the core enters reset, and an aborted burst ends without ``soft_last``.
     - ``core_reset``, ``resets_together``
   * - D9
     - The plan claimed that every port 1 faced its readers, but ``addr1[6:2]`` and ``csb1`` lie on the macro's east side and ``addr1[8:7]`` on the port 0 edge, hundreds of microns from the read channel, with a 0.04 ns slew limit.
     - Minor
     - The plan lists every pin off its data edge. Their flops stand at the channel corner by the column gap, their nets are buffered, and the gap's routing budget counts them. The 0.04 ns limit, which lies on every address and mask pin, is listed as a macro-pin exception.
     - ``scripts/check_floorplan.tcl``, sign-off timing
   * - D10
     - The 106 AXI pins and the macros' side pins all had to pass one 50 um gap on the south edge, more than its usable tracks.
     - Minor
     - The AXI pins lie on the south edge under the west strip, and the column gaps are 60 um.
     - ``scripts/check_floorplan.tcl``
   * - D11
     - Four macros in a row need 2,932 um with their gaps, but at 46% utilization the core was only 2,898 um to 2,926 um wide.
     - Serious
     - The macros stand in a grid of three columns and three rows in the east of the core, with a west strip and two logic channels for the logic. The outline is computed from the first synthesis.
     - ``scripts/check_floorplan.tcl``

Second review
-------------

The plan as fixed was reviewed again in the same way. Two of its faults are
fixed and one is open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two long bursts followed by back-to-back short ones at the full lane rate hold every page while they wait for an engine, so a legal burst finds the pool empty and is dropped. A third engine makes the drop rarer but does not prevent it.
     - Serious
     - The bursts need a guard gap. The plan gives the gap that the cycle model shows to be enough, and the model gives the drops to expect without it.
     - ``pool``, ``model/schedule.py``
   * - R2
     - Resets were asserted asynchronously, and the core reset was asserted straight into the lanes' halves of the elastic buffers. A lane that was still running could be cleared between its clock edges in mid-write, so its Gray write pointer changed several bits at once while the core sampled it, and the core took a torn pointer.
     - Serious
     - Every register resets synchronously. A domain clears what another domain's reset must clear on its own clock from a synchronized status, as the Barwon-BDM interface document specifies under "Resets".
     - ``lane_reset``, ``core_reset``, ``resets_together``
   * - R3
     - After a scan load, capture runs with one test clock on all six clock pins. The lane and core trees differ in insertion delay, so a capture path from a lane flop into the core, whose hold is cut in ``func`` and which ``shift`` does not use, can race and capture the wrong value.
     - Serious
     - A third timing mode, ``capture``, times these paths under the one test clock. The flow repairs hold in ``shift`` and then in ``capture`` after the clock tree, and the lane trees are delayed towards ``core_clk``'s insertion below their own ceiling.
     - The sign-off's ``capture`` mode and the Gray-bus report on the final database (runs ``signoff-2``, ``signoff-3`` and ``signoff-4``)

Third review
------------

The plan's changes after the first full pass, the unit regions, the designed
clock trees and the capture mode, were reviewed in the same way by a reader
given only the requirements and the plan. The reader worked eleven cases with
figures from the cell library. Where a case names a run, that run shows the
fix or the miss.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan priced each ``clkbuf_16`` stage of ``core_clk`` at 0.25 ns to 0.30 ns. At the loads that long repeater spacing gives, a stage takes 0.35 ns to 0.8 ns at ss_100C_1v60, and the path from the north pin to the far corners needs more stages than the budget counts, so the tree reaches 3.4 ns to 4.0 ns at best against 3.5 ns.
     - Serious
     - Three trees were built and measured: the stock builder with 500 um spacing, a designed trunk from the north pin with the builder below it, and the trunk with gate copies of ten registers and the builder's wires estimated on met4. The best reached 5.37 ns. The insertion limit stays open with that figure and its cause.
     - Run ``cts-2``, clock report
   * - T2
     - A clock gate copy of 24 registers drives them itself. Their clock pins alone load ``sdlclkp_4`` with 0.043 pF, and with the wire of its tile its output slew reaches 0.19 ns to 0.32 ns at tt_025C_1v80, over the clock slew limit of 150 ps.
     - Serious
     - Gate copies took at most ten registers each in run ``signoff-2``, which left 2,388 register clock pins over 150 ps at tt_025C_1v80. They now take at most five, and run ``signoff-3`` left 167 clock pins over 150 ps, worst 0.36 ns. On the layout of run ``place-6``, run ``signoff-4`` left 252, worst 0.23 ns.
     - Runs ``signoff-2``, ``cts-4``, ``signoff-3`` and ``signoff-4``, the sign-off's clock slew check
   * - T3
     - The lane trees are pushed towards ``core_clk``'s mean and held below a ceiling of 2.8 ns at the same time. With ``core_clk`` above 3.1 ns the two rules cannot both hold, and the plan did not say which wins.
     - Moderate
     - The ceiling wins. The flow stops adding delay before a lane tree's latest register passes the ceiling, now 2.95 ns, takes back the step that crossed it and tries a finer cell next.
     - Runs ``cts-2`` and ``cts-4``, clock report
   * - T4
     - Under the one test clock every lane-to-core path needs 0.25 ns to 0.8 ns of hold repair at ss_100C_1v60. The repair lands on the Gray write-pointer buses, where one bit delayed and another not can spread a bus over 1.0 ns.
     - Serious
     - Hold is repaired in ``shift`` and ``capture`` in stages of their own, with every path between lane and core registers held to the functional 6.0 ns bound, so that the repair delays a crossing, a Gray bus included, only as far as that bound allows. A first run without the bound put 2.5 ns of hold buffers on the buffer words into the head registers, 8.1 ns against 5.6 ns. With the bound about 1 ns of test-mode hold stayed open (run ``signoff-2``), since ``core_clk``'s insertion is over 5 ns and the lane trees stay under 3.0 ns. The head registers now get two delay cells at their data pins, which serve all eight words of their mux at once, and the core registers that lane registers reach are repaired with 0.4 ns more margin. The Gray-bus report on the final database at both corners shows the buses' spread. With the delay cells, run ``signoff-3`` left 0.21 ns of test-mode hold open at ss_100C_1v60, and the widest bus spread was 0.81 ns. Run ``signoff-4`` left 0.03 ns open at ff_n40C_1v95 on one path, with hold met at the other corners and a widest spread of 0.82 ns.
     - Runs ``signoff-2``, ``signoff-3`` and ``signoff-4``, the ``shift`` and ``capture`` hold checks and the Gray-bus report
   * - T5
     - ``scan_en`` is held by case analysis in all three modes, so no mode times its settling within 40% of the test period.
     - Moderate
     - A project script times ``scan_en`` alone under the test clock and holds its latest arrival at any test enable to 20 ns. It is seen to fail on a clock gate whose test enable is open.
     - ``make scan-enable-report``, runs ``signoff-2``, ``signoff-3`` and ``signoff-4`` (9.40 ns at ss_100C_1v60)
   * - T6
     - The ``soft_ready`` budget counted about 70 loads and one mux level, and charged a port register only half the skew target away from the mean arrival. Recounted, 0.04 ns to 1.06 ns remain.
     - Moderate
     - The RTL is frozen, so the sign-off's port timing decides. Placement gives ``soft_ready`` +0.57 ns at ss_100C_1v60 with ideal clocks.
     - Run ``signoff-2``, ``func`` setup
   * - T7
     - If the constraints counted the lane inputs from the lane clock's mean arrival, the input registers' hold check would hide the lane insertion that it must guard.
     - Moderate
     - The functional constraints already count the lane inputs from the lane clock's edge at its pin, and only the soft-bit, AXI and test ports from the mean arrival.
     - ``constraints/func.sdc``, lane input section
   * - T8
     - The west-side pins of ``u_burst_ram_2`` would lie under the estimator's region, where the buffer pool's cells for them could not stand.
     - Minor
     - The estimator's region stops 25 um short of the first macro column, and that band stays free for the buffer pool.
     - Run ``place-4``, floorplan rules
   * - T9
     - The nets between the two channels cross the column gaps and were not in the gaps' routing budget.
     - Minor
     - The buffer pool's read muxes now stand in channel 1 with engine 0, so that only pages 4 and 5 and engine 1's result cross, mostly through the first gap of row 1. With 60 um gaps that gap's mouth overflowed (run ``place-6``, trials b and c), so the gaps are 80 um.
     - Run ``place-6``, global-route overflow 0, and run ``route-6``
   * - T10
     - With three engines the plan has no floorplan: the ninth slot takes the third symbol macro and no channel is left for the third engine.
     - Minor
     - The plan states that the floorplan holds for two engines only, which is what is built.
     - The implementation plan, section "Unit regions"
   * - T11
     - Several figures and mode counts in the plan disagreed after the capture mode was added.
     - Minor
     - The plan's text now names three modes throughout and gives one figure for each.
     - The implementation plan
