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
     - Open. A capture-mode timing check is needed, with hold repair on the lane-to-core crossings within the Gray-bus limits. The locked limits name only the modes ``func`` and ``shift``.
     - Not yet covered
