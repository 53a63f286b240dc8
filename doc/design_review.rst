Shaula-EOM design review
========================

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below comes with the case that fails, and the
specification carries every fix. No requirement was eased. A second reading of the plan
later added the cases DR2-1 to DR2-6, and the changes made since the plan
are listed at the end with their reasons.

The last column names the check that covers each finding: a testbench run
(``+test=NAME``), the model self-test, or a stage or run of the flow. Whether
it passes is recorded with the runs, not here. A finding without a check says
so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - One shared sequential divider cannot keep the fitter at one word per
       cycle. At K = 1 four records take 72 read cycles, while their 8 tails
       need at least 128 cycles of radix-2 division, so reads stall at about
       0.56 word per cycle.
     - serious
     - The error ratio is formed in the log domain with no division per word.
       A divider pipelined for one division per cycle solves a record while
       the next one is read.
     - Bench runs ``workload`` and ``b2b``, which print
       ``fit_words_per_cycle``.
   * - DR-2
     - A stepped threshold moves rising edges late and falling edges early.
       Summed over a sweep, the correlator reports about 40 ps of DDJ on a
       lane that has none, and beyond the signal swing the pointer coasts.
     - serious
     - The correlator accumulates only in the reference dwell. Rising and
       falling edges weigh equally in the phase detector. Counting needs
       pointer and pattern lock after a settle interval, and the record
       header reports lock.
     - Bench run ``thresholds`` (no ISI, codes beyond the swing on both
       sides, DDJ equal to the model's, no lock beyond the swing).
   * - DR-3
     - The correlator's rotating UI index repeats every 128 bits, so with an
       8192-bit user pattern at 0 ppm only 144 of 256 histories are ever
       sampled.
     - serious
     - The UI is chosen by an LFSR, with the same rule in the model.
     - Bench run ``userpat`` (8192, 1024 and 96 bits at 0 ppm). It compares
       the DDJ packets, which carry the histories seen and used, and not
       each history's count.
   * - DR-4
     - At 50 ps per phase a tail of 5 ps RJ holds at most one usable point.
       The least-squares denominator is then zero, and a meaningless RJ and
       DJ leave as valid.
     - serious
     - A tail with fewer than two points or a zero denominator is flagged
       invalid. The specification states the resolvable range, 38 to 134 ps
       at the reset dwell.
     - Bench run ``smallrj``. Model self-test "5 ps RJ flagged invalid".
   * - DR-5
     - A correlator copy uses all 256 words of a bank, so a header would
       overwrite the count of history 00000000.
     - minor
     - Correlator banks carry no header, and the sequencer knows them by
       their order.
     - DDJ packets of every bench run against the model. History 00000000
       is not checked on its own.
   * - DR-6
     - A reset of one end of a toggle handshake puts the two ends out of
       step. ``rx1_rst_n`` alone in mid-sweep makes the top count a phantom
       full bank and fit a half-written record. ``rst_n`` alone lets the
       writer overwrite the bank being read, and ``presetn`` alone gives a
       phantom APB access.
     - serious
     - Both ends of every crossing are reset together. The sample side is
       reset by ``rx_rst_n`` or ``rst_n``, the control side clears its ring
       and handshake state while its sample side is in reset, and the APB and
       core sides pair the same way.
     - Bench runs ``rxreset``, ``corereset`` and ``apbreset``, each with an
       access in the first cycle after the reset ends.
   * - DR-7
     - A request to a sample side in reset, or whose rxclk has stopped, never
       completes. A pattern write to channel 2 before ``rxclk2`` starts holds
       ``pready`` low for good, and a sweep waits forever on that channel.
     - serious
     - The control side keeps a ready level from the synchronized reset and
       an rxclk activity detector. A request to a channel that is not ready,
       or silent for 64 cclk cycles, ends at once with ``pslverr``, and the
       sequencer drops the channel.
     - Bench run ``stoppedclk`` (``rxclk3`` stopped, a pattern write that
       loses its rxclk, ``rx3_rst_n`` held during a sweep).
   * - DR-8
     - In test mode the bypassed reset synchronizers hand reset to the pins,
       and ``rx<i>_rst_n`` is driven by the front end. A front end holding it
       low clears about 4,000 flops of a channel during shift.
     - serious
     - In test mode every domain takes its reset from ``rst_n``, and while
       ``scan_en`` is high every reset is held inactive.
     - Scan shift simulation through every chain with the rx resets
       asserted. Not written yet.
   * - DR-9
     - A 32-bit compared-UI count saturates first. At K = 1 it fills in
       3.4 s at 1.25 Gb/s while errors keep counting, so a 10 s dwell reads a
       BER 2.9 times too high.
     - minor
     - The dwell length register is 28 bits, so no compared-UI count can
       saturate.
     - None yet. A directed model test at the longest dwell is still to be
       written.
   * - DR-10
     - The first channel floorplan put two SRAM rows on one 60 um pin channel
       entered only from its east end: about 324 nets into some 280 tracks,
       and about 490 nets on some 374 tracks in the east column.
     - serious
     - Every SRAM row faces north into a pin channel of its own, at least
       90 um deep, with the stack centered between corridors of about 90 um.
       A global-route trial comes before the outline is frozen.
     - Channel global route (``grt`` stage, run in CI) with no overflow, and
       the floorplan check of the placed channel. No run is recorded yet.
   * - DR-11
     - In shift mode sclk reaches the registers at the top's scan ports
       spread over about 3.5 ns, beyond the 0.8 ns that the sign-off clock
       check allows at 40 ns.
     - serious
     - The sclk legs into the test multiplexers are padded so that every
       tree's shift latency falls within 0.8 ns, or the scan-port registers
       are listed as offset with that reason.
     - Sign-off timing of the top in shift mode. Not run yet, because the
       clock trees are not built.
   * - DR-12
     - The 5.7 ns logic budget ignored the scan flop's clock to output and
       its setup through the scan multiplexer. About 5.1 ns remains, so a
       pointer loop sized to 5.7 ns misses by about 0.5 ns.
     - minor
     - The budget is about 5.1 ns, and the pointer loop and correlator bypass
       are sized to it.
     - Placed timing of the channel at the slow corner (``place`` stage and
       the early sign-off run on its DEF).
   * - DR-13
     - The result stream's 2.6 ns output delay, taken against the cclk pin,
       would cap cclk latency far below 5.1 ns.
     - none
     - No fault. South-edge budgets count from the mean clock arrival at the
       port registers, and the specification says so.
     - Sign-off timing of the top. Not run yet.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR2-1
     - With the threshold beyond the signal, every sample is 0. The PRBS
       checker seeds itself with zeros, predicts zeros forever and locks, and
       the pointer sees no phase error. The record shows lock, full counts
       and no errors, an open eye where there is no signal.
     - serious
     - A constant seed is rejected, and both locks need at least 64 edges in
       every window of 64 valid words, so both fall when the edges stop.
     - Bench run ``thresholds``. Model self-test "constant ..., never
       locks".
   * - DR2-2
     - A request that times out when rxclk stops leaves the handshake out of
       step. When rxclk resumes the sample side may still execute the old
       request, and its late acknowledge can be taken for the next one. An
       interrupted dwell can finish and be read as the next sweep's first
       record.
     - serious
     - On a time-out or a loss of rxclk the control side resets the sample
       side and clears its own ring and handshake state, holding both until
       rxclk runs again. The activity detector lies outside that reset.
     - Bench run ``stoppedclk`` (a pattern write that loses its rxclk, then
       writes and a read-back after it resumes).
   * - DR2-3
     - An asynchronous partner reset clears ring flops that feed cclk logic
       still running, which can go metastable, and a toggle falling with the
       reset can arrive before the reset level and be taken as a new bank.
       Zero-delay simulation shows neither.
     - serious
     - The partner's reset is stretched, synchronized into the receiving
       domain and used there as a synchronous clear, and incoming toggles
       pass one flop more, so the clear always acts first.
     - Bench runs ``rxreset``, ``corereset`` and ``apbreset`` for the
       outcome. The race itself is not visible in simulation and rests on
       the sign-off crossing check.
   * - DR2-4
     - Without lock the end of a dwell is undefined. If the dwell length
       advanced only in lock, a user pattern that never locks would hang
       every lane's sweep, and the dwell gate had no defined meaning.
     - serious
     - The dwell length advances on every valid word and lock only enables
       the counters. The gate marks valid words, and a gate held low for
       65,536 words ends the dwell with a time-out flag.
     - Bench runs ``timeout`` and ``thresholds``.
   * - DR2-5
     - A short sample-side reset in mid-dwell had two stated outcomes
       (sweep aborted, or channel dropped). Depending on when ready was
       sampled, the sequencer either waited forever for a bank or let the
       channel rejoin with a step missing.
     - serious
     - Any fall of ready during a sweep drops the channel until the next
       start, its unread records are discarded, and the other channels go
       on.
     - Bench run ``rxreset`` (channel 1 dropped from the first sweep, all
       four in the second).
   * - DR2-6
     - After shift, one sclk pulse captures in every domain at once. Tree
       latencies may differ by 0.8 ns, so a short crossing path of about
       0.4 ns can be captured a cycle early, and no timing check sees it.
     - serious
     - Open. The fix needs a clock gate in each root's sclk leg under static
       test controls, so that one domain captures at a time, and those test
       ports are not in the specification.
     - None.

Changes since the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 7 40 33 20

   * - ID
     - Change
     - Reason
     - Test or run
   * - CH-1
     - A user pattern is a multiple of 32 bits long, from 32 to 8,192. A
       shorter pattern is loaded repeated, and a pattern whose repeat does
       not fit 8,192 bits (an odd length above 256) cannot be replayed.
     - Replay and search wrap on a memory word, which saves a funnel shifter
       and a wrapped search window of about 4,000 cells.
     - Bench run ``userpat`` (8192, 1024 and 96 bits).
   * - CH-2
     - A word at the pins reaches the pointer register on the fourth rising
       edge after its launch instead of the third.
     - The edge histogram and the phase error for all 16 pointer values do
       not fit one stage of about 5.1 ns. Four cycles are still within the
       requirement, and the loop's own feedback still closes in one cycle.
     - Bench run ``ssc`` (5,000 ppm down-spread with pointer wraps).
   * - CH-3
     - One pipelined divider, ``u_div``, serves both the fitter and the DDJ
       reduction.
     - The DDJ reduction finishes before the first eye record is read, so
       the two never divide at the same time and the fitter keeps one word
       per cycle.
     - Bench runs ``workload`` and ``b2b``.
   * - CH-4
     - The top's two SRAMs stand at the east end of the south strip instead
       of near its center.
     - Every channel bus runs along the south strip from the center, and an
       SRAM leaves only Metal5 above it. At the center the trial global route
       of the top overflowed far more.
     - Top global route (``grt`` stage). No run is recorded yet.
   * - CH-5
     - Open. A gate time-out in the reference dwell is not flagged in the
       DDJ packet, so a DDJ reduced from a short dwell cannot be told apart.
     - The packet format is kept as it is for now, and the time-out is
       seen only through the short DDJ.
     - None.
