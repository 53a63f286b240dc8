Shaula-EOM design review
========================

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below comes with the case that fails, and the
specification carries every fix. No requirement was eased. A second reading of
the plan added the cases DR2-1 to DR2-6. Every later change of the
architecture was checked in the same way, and the changes are listed at the
end with the case that was worked through for each.

The last column names the check that covers each finding and says whether it
passes. A bench run is named by its ``+test`` argument. All twelve runs of the
testbench pass at commit 3529258 and at every later commit, and the model
self-test passes. A flow run is named as in the table of runs, where its
record gives the figures. Where no check exists, or a check has not run, the
row says so.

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
     - Bench runs ``workload`` and ``b2b`` pass, each with
       ``fit_words_per_cycle`` of 1.000.
   * - DR-2
     - A stepped threshold moves rising edges late and falling edges early.
       Summed over a sweep, the correlator reports about 40 ps of DDJ on a
       lane that has none, and beyond the signal swing the pointer coasts.
     - serious
     - The correlator accumulates only in the reference dwell. Rising and
       falling edges weigh equally in the phase detector. Counting needs
       pointer and pattern lock after a settle interval, and the record
       header reports lock.
     - Bench run ``thresholds`` passes (no ISI, codes beyond the swing on
       both sides, DDJ equal to the model's, no lock beyond the swing).
   * - DR-3
     - The correlator's rotating UI index repeats every 128 bits, so with an
       8192-bit user pattern at 0 ppm only 144 of 256 histories are ever
       sampled.
     - serious
     - The UI is chosen by an LFSR, with the same rule in the model.
     - Bench run ``userpat`` passes (8192, 1024 and 96 bits at 0 ppm). It
       compares the DDJ packets, which carry the histories seen and used, and
       not the count of each history.
   * - DR-4
     - At 50 ps per phase a tail of 5 ps RJ holds at most one usable point.
       The least-squares denominator is then zero, and a meaningless RJ and
       DJ leave as valid.
     - serious
     - A tail with fewer than two points or a zero denominator is flagged
       invalid. The specification states the resolvable range, 38 to 134 ps
       at the reset dwell.
     - Bench run ``smallrj`` and the model self-test "5 ps RJ flagged
       invalid" pass.
   * - DR-5
     - A correlator copy uses all 256 words of a bank, so a header would
       overwrite the count of history 00000000.
     - minor
     - Correlator banks carry no header, and the sequencer knows them by
       their order.
     - The DDJ packets of every bench run match the model. History 00000000
       has no check of its own.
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
     - Bench runs ``rxreset``, ``corereset`` and ``apbreset`` pass, each with
       an access in the first cycle after the reset ends. The four-state
       check, which asserts ``rx1_rst_n``, ``rst_n`` and ``presetn`` each
       alone, passes at commit 776eeb0.
   * - DR-7
     - A request to a sample side in reset, or whose rxclk has stopped, never
       completes. A pattern write to channel 2 before ``rxclk2`` starts holds
       ``pready`` low for good, and a sweep waits forever on that channel.
     - serious
     - The control side keeps a ready level from the synchronized reset and
       an rxclk activity detector. A request to a channel that is not ready,
       or silent for 64 cclk cycles, ends at once with ``pslverr``, and the
       sequencer drops the channel.
     - Bench run ``stoppedclk`` passes (``rxclk3`` stopped, a pattern write
       that loses its rxclk, ``rx3_rst_n`` held during a sweep).
   * - DR-8
     - In test mode the bypassed reset synchronizers hand reset to the pins,
       and ``rx<i>_rst_n`` is driven by the front end. A front end holding it
       low clears about 4,000 flops of a channel during shift.
     - serious
     - In test mode every domain takes its reset from ``rst_n``, and while
       ``scan_en`` is high every reset is held inactive.
     - The scan shift simulation of the placed channel, with the front-end
       resets held low and then toggled, passes all 10 chains at commit
       776eeb0. Bench run ``thresholds`` checks the test-mode resets and
       passes. At the top the scan shift simulation fails, because the top's
       own chains are not stitched yet.
   * - DR-9
     - A 32-bit compared-UI count saturates first. At K = 1 it fills in
       3.4 s at 1.25 Gb/s while errors keep counting, so a 10 s dwell reads a
       BER 2.9 times too high.
     - minor
     - The dwell length register is 28 bits, so no compared-UI count can
       saturate.
     - None. No directed test at the longest dwell exists, in the model
       self-test or in the testbench.
   * - DR-10
     - The first channel floorplan put two SRAM rows on one 60 um pin channel
       entered only from its east end: about 324 nets into some 280 tracks,
       and about 490 nets on some 374 tracks in the east column.
     - serious
     - Every SRAM row faces north into a pin channel of its own, at least
       90 um deep, with the stack centered between corridors. A global-route
       trial comes before the outline is frozen. The depths and widths as
       built are in change CH-7.
     - The trial global route of run ch-outline-4to1 has no overflow. Run
       ch-rtl-final routes the committed channel with no router violation.
       The floorplan check passes on the placed channel of run ch-place, at
       K = 4.
   * - DR-11
     - In shift mode sclk reaches the registers at the top's scan ports
       spread over about 3.5 ns, beyond the 0.8 ns that the sign-off clock
       check allows at 40 ns.
     - serious
     - The sclk legs into the test multiplexers are padded so that every
       tree's shift latency falls within 0.8 ns, or the scan-port registers
       are listed as offset with that reason.
     - None yet. The committed flow does not pad the sclk legs, and sign-off
       timing of the top in shift mode has not run.
   * - DR-12
     - The 5.7 ns logic budget ignored the scan flop's clock to output and
       its setup through the scan multiplexer. About 5.1 ns remains, so a
       pointer loop sized to 5.7 ns misses by about 0.5 ns.
     - minor
     - The budget is about 5.1 ns, and the pointer loop and correlator bypass
       are sized to it.
     - Met by the flow's own timing: +0.032 ns placed in run ch-outline-4to1,
       and +0.482 ns at the slow corner after routing in run ch-rtl-final.
       Sign-off timing of the routed channel (run ch-signoff-1) failed on the
       threshold outputs and a reset recovery, not on these paths, and has
       not been run again since their fix.
   * - DR-13
     - The result stream's 2.6 ns output delay, taken against the cclk pin,
       would cap cclk latency far below 5.1 ns.
     - none
     - No fault. South-edge budgets count from the mean clock arrival at the
       port registers, and the specification says so.
     - None yet. Sign-off timing of the top has not run.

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
     - Bench run ``thresholds`` and the model self-test "constant ..., never
       locks" pass.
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
     - Bench run ``stoppedclk`` passes (a pattern write that loses its rxclk,
       then writes and a read-back after it resumes). The time-out with rxclk
       running has no test, because the sample side always answers.
   * - DR2-3
     - An asynchronous partner reset clears ring flops that feed cclk logic
       still running, which can go metastable, and a toggle falling with the
       reset can arrive before the reset level and be taken as a new bank.
       Zero-delay simulation shows neither.
     - serious
     - The partner's reset is stretched, synchronized into the receiving
       domain and used there as a synchronous clear, and incoming toggles
       pass one flop more, so the clear always acts first.
     - Bench runs ``rxreset``, ``corereset`` and ``apbreset`` pass for the
       outcome. The race itself is not visible in simulation and rests on
       the sign-off crossing check, which has not run in full on either
       level.
   * - DR2-4
     - Without lock the end of a dwell is undefined. If the dwell length
       advanced only in lock, a user pattern that never locks would hang
       every lane's sweep, and the dwell gate had no defined meaning.
     - serious
     - The dwell length advances on every valid word and lock only enables
       the counters. The gate marks valid words, and a gate held low for
       65,536 words ends the dwell with a time-out flag.
     - Bench runs ``timeout`` and ``thresholds`` pass.
   * - DR2-5
     - A short sample-side reset in mid-dwell had two stated outcomes
       (sweep aborted, or channel dropped). Depending on when ready was
       sampled, the sequencer either waited forever for a bank or let the
       channel rejoin with a step missing.
     - serious
     - Any fall of ready while the sweep's records are being produced drops
       the channel until the next start, its unread records are discarded,
       and the other channels go on.
     - Bench run ``rxreset`` passes (channel 1 dropped from the first sweep,
       all four in the second).
   * - DR2-6
     - After shift, one sclk pulse captures in every domain at once. Tree
       latencies may differ by 0.8 ns, so a short crossing path of about
       0.4 ns can be captured a cycle early, and no timing check sees it.
     - serious
     - Fixed by CH-17: a clock gate in each test multiplexer's sclk leg
       under ``scan_cap_en``, so that every domain shifts and one captures.
     - Gate-level capture per enable (run capture-0, ``make
       scan-capture``), capture timing per enable (run cap-3) and scan
       enable timing (run se-4) pass, and again on the release build
       (runs capture-2, cap-5 and se-6).

Changes since the plan
----------------------

Each change below was checked against the budgets and rules that it could
break. The fourth column gives the case that was worked through.

.. list-table::
   :header-rows: 1
   :widths: 6 24 22 28 20

   * - ID
     - Change
     - Reason
     - Case checked
     - Test or run
   * - CH-1
     - A user pattern is a multiple of 32 bits long, from 32 to 8,192. A
       shorter pattern is loaded repeated, and a pattern whose repeat does
       not fit 8,192 bits (an odd length above 256) cannot be replayed.
     - Replay and search wrap on a memory word, which saves a funnel shifter
       and a wrapped search window of about 4,000 cells.
     - An 8,192-bit pattern fed with valid words back to back. A fetched word
       is usable three cycles after its address, so the pattern queue holds
       eight words to keep up with one word per cycle.
     - Bench run ``userpat`` passes, with gaps between valid words. No bench
       run feeds a user pattern back to back.
   * - CH-2
     - A word at the pins reaches the pointer register on the fourth rising
       edge after its launch instead of the third.
     - The edge histogram and the phase error for all 16 pointer values do
       not fit one stage of about 5.1 ns.
     - 5,000 ppm down-spread moves the center by 0.64 phase per cycle. The
       loop's own feedback still closes in one cycle and each word still
       uses the pointer left by the previous one, so the loop is the model's,
       and four cycles are within the requirement.
     - Bench run ``ssc`` and the model self-test "loop holds -5000 ppm"
       pass. The channel meets setup in run ch-rtl-final.
   * - CH-3
     - One pipelined divider, ``u_div``, serves both the fitter and the DDJ
       reduction.
     - It saves a second divider.
     - A sweep's DDJ packets come first, and the reader starts an eye record
       only after ``u_ddj`` has finished, so the two never divide at the same
       time and the fitter keeps one word per cycle.
     - Bench runs ``workload`` and ``b2b`` pass with
       ``fit_words_per_cycle`` of 1.000.
   * - CH-4
     - The top's two SRAMs stand at the east end of the south strip instead
       of near its center, with their read registers at their pins.
     - Every channel bus runs along the south strip from the center, and an
       SRAM leaves only Metal5 above it. At the center the trial global route
       of the top overflowed far more.
     - The longer way to the fitter falls on register-to-register paths,
       which have time for it. Placed slack stays at +0.066 ns, and the
       overflow falls from 22,988 to 4,324.
     - Runs top-sram-centre and top-strip-50. Detailed routing of the top has
       no record yet.
   * - CH-5
     - A gate time-out in the reference dwell is not flagged in the DDJ
       packet.
     - The packet format is kept as it is for now.
     - A front end that holds its gate low in the reference dwell gave a DDJ
       reduced from a short dwell, which could not be told apart in the
       stream. Closed by CH-18.
     - See CH-18.
   * - CH-6
     - The channel is built with K = 1 error class instead of 4.
     - Synthesis at K = 1, 2, 4 and 5 gave 26,423, 30,389, 38,540 and 42,888
       cells (run ch-k-size), and K = 1 comes nearest the planned 27,000.
     - Area: 2% under the plan. A record shrinks to 18 words, and DR-1 was
       already worked at K = 1. DR-9 holds, because a 28-bit dwell compares
       at most 2.42e9 UIs in the one class. The result stream does not
       depend on K. Given up: error counts are no longer split by the run
       length of the preceding bits, so the eye map shows no data-dependent
       split. DDJ is still measured by the correlator.
     - All twelve bench runs pass at K = 1.
   * - CH-7
     - The channel has corridors of 100 um beside the SRAM stack, kept free
       of cells, and pin channels of 120 um in which only a 30 um band along
       the pins takes cells. The cclk-side logic lies in a 60 um strip below
       the stack. The outline is sized from the netlist at 62% partition
       utilization, and its width from the stack and the corridors, so that
       four channels make a 4:1 die.
     - At 90 um the corridors and the 100 um pin channels overflowed by
       10,554 tracks (run ch-plan-90). The width of 135 um that K = 4 needed
       gave a 4.45:1 die at K = 1 (run ch-k1-135).
     - Routing: no overflow at 100 um (run ch-outline-4to1), against 6 tracks
       at 97.9 um. Area: 62% at the floorplan and 64% placed. Outline: a die
       near 5,409 x 1,346 um, 4.02:1. The gaps between channels are 30.24 um
       (63 sites), 0.24 um more than the 30 um allowed. This is open, and
       62 sites would meet it.
     - Runs ch-corridor-135, ch-register-band, ch-outline-4to1 and
       ch-rtl-final. The gap has no check.
   * - CH-8
     - The top's north strip is fenced for the front-end port buffers alone.
       The south strip holds the top's cells at no more than 50%
       utilization and is then made as high as a 4:1 die allows.
     - With an open north strip, global placement spread the full south
       strip's cells into it, and a path crossed the die twice (-1.209 ns).
       At 60% the south strip overflowed around the hub.
     - Timing: +0.057 ns placed with the fence (run top-strip-60). Routing:
       the overflow falls from 18,870 to 4,324 at 50% (run top-strip-50).
       The height left by the 4:1 rule goes to the hub's east-west wires.
     - Runs top-north-open, top-strip-60 and top-strip-50. The top has not
       been recorded at the 4:1 outline.
   * - CH-9
     - The sequencer sends the next dwell command only after every bank of
       the previous dwell has been read.
     - A channel dropped in mid-sweep would otherwise lose records still
       waiting in its ring from earlier dwells, which the result stream does
       not allow.
     - Throughput: reading four 18-word records takes about 100 cclk cycles
       against a reset dwell of 2\ :sup:`20` words, so the sweep slows by
       under 0.01%, and the samples compared per cycle are unchanged.
     - Bench runs ``rxreset``, ``stoppedclk`` and ``backpressure`` pass, and
       ``workload`` gives 128 samples per cycle.
   * - CH-10
     - A record that ends in a gate time-out no longer sets the header bit
       that says every counting word was enabled.
     - The bit now means that the dwell ran to its last counting word with
       every word enabled, which a time-out never does.
     - Bench outcome: only the ``timeout`` run's expected stream changed, in
       the flag of its fit packet, and it was regenerated from the model.
     - Bench run ``timeout`` passes.
   * - CH-11
     - A channel that loses ready while the sequencer drains towards the end
       word, or while an abort clears the rings, is not marked as dropped.
     - A drop marked there reached ``STATUS`` but not the end word, which is
       formed at that time.
     - With ``rxclk3`` stopped at a start and an abort during the ring clear,
       ``STATUS`` read dropped 8 against 0 in the end word. Both now read 0.
       Every record of such a channel was already read, so no result is
       lost. Its ready bit in ``STATUS`` still shows the loss.
     - Bench run ``corereset`` passes.
   * - CH-12
     - The counters are cleared by shifting zeros through them after a reset
       and after a ring clear, and the control side holds every dwell command
       until that flush and the correlator clear have finished.
     - It removes the clear logic from every counter bit.
     - The start's 255-cycle settle waits only for the ring clear's
       acknowledge, about 12 cclk cycles. The held reference command keeps
       ``cb_busy`` high and the sequencer waits on it, so no channel is
       dropped for the clear.
     - Every bench run's first sweep. Bench run ``rxreset`` sweeps again on
       all four channels after a reset and passes.
   * - CH-13
     - Every port of the channel has a buffer of its own, and the threshold
       output flops are clocked about 0.35 ns ahead of the other rxclk
       registers.
     - Sign-off timing of the routed channel (run ch-signoff-1) failed on 223
       unbuffered ports and on the threshold outputs by 0.18 ns.
     - The lead stays within the 0.5 ns that the sign-off clock check allows
       port registers in a block with SRAMs. The paths into those flops lose
       the same 0.35 ns of setup.
     - The channel's sign-off run of ch-eco-3 passes, with the lead
       replaced by CH-15.
   * - CH-14
     - The pattern lock and clean levels cross to cclk from flops of their
       own on the sample side.
     - They were decoded from several flops, which a synchronizer must never
       take directly.
     - Crossings: each level now leaves from one flop. The levels reach cclk
       one rxclk cycle later, which only lengthens the wait for a clean sample
       side by that cycle.
     - Bench runs pass, and the sign-off crossing check passes at both
       levels (runs ch-eco-3 and top-eco-3).
   * - CH-15
     - The threshold output flops are clocked about 0.1 ns after the other
       rxclk registers instead of 0.35 ns ahead. Since run ch-int-7 they are
       clocked 0.03 ns ahead.
     - With the lead their outputs missed shift-mode hold by 0.06 ns, and the
       buffers that mend it cost four times their delay in functional setup.
     - Functional setup at the outputs +0.162 ns and shift hold +0.128 ns in
       the channel's sign-off run. At the top each channel's sclk leg is
       padded for the top's shift budget.
     - Channel SIGNOFF PASS (run ch-eco-3).
   * - CH-16
     - The two SRAMs of each channel row stand 3.84 um apart.
     - Abutted, they broke the buried n-layer and well spacing rules (NBL.c,
       NBL.d, NW.b1) at every joint.
     - The outline stays as frozen, and the corridors shrink from 99.84 to
       97.92 um, within the floorplan check's 95 to 105 um.
     - Channel DRC passes (run ch-eco-3).
   * - CH-17
     - Scan capture runs one domain at a time. The top has
       ``scan_cap_en[5:0]`` (cclk, pclk, rxclk0 to rxclk3) and each channel
       ``scan_cap_en``. A clock gate in each test multiplexer's sclk leg is
       enabled by ``scan_en`` or its bit, and ``scan_en`` and the enables
       change 30 ns into the 40 ns test cycle.
     - DR2-6: one capture pulse in every tree let a short path between
       trees capture early. The change point of ``scan_en`` had not been
       stated, and the falling-edge chain heads see sclk's fall late.
     - Functional and shift modes hold the enables by case analysis (run
       sdc-cap-4). With the enables free, every scan enable pin of both edge
       types and every clock gate enable meets setup and hold at both
       corners (run se-4). With the clock at one gate's output and no
       crossing exceptions, each domain meets hold and setup (run cap-3).
     - Gate-level capture per enable at both levels with a tied gate that
       fails (runs capture-0 and capture-2); bench run ``thresholds``
       checks each channel's enable in test mode.
   * - CH-18
     - The channel latches the reference dwell's flags when that dwell
       ends and drives them on ``cb_ref_flags[1:0]``. DDJ word 0 carries
       them in bit 15 (complete) and bit 13 (gate time-out).
     - CH-5: a DDJ packet reduced from a reference dwell that timed out
       looked valid.
     - The flags cross to cclk under the record flags' rule, held from the
       full toggle and bounded by the same 6.4 ns maximum delay. The
       timeout case's channel 3 times out in its reference dwell, so its
       DDJ word 0 is 0x2e7c2016.
     - Bench run ``timeout`` compares word 0 with the model and checks the
       two bits against its own stimulus; a wrong expected word fails it.


Release 1.1
-----------

Release 1.1 changes the APB bridge of the top as an ECO on release 1.0's routed top. The change was
reviewed as the plan was, by working failing cases through it. Each finding below shaped the
change, and its test was seen failing on release 1.0 first where it is a bench run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - ECO-1
     - A closed loop on the core's alive level alone does not stop a replay.
       After a 3 ns ``rst_n`` the core's link synchronizer refills with the
       APB side's stale link of 1 and its request synchronizer with a request
       toggle of 1, so the cleared core sees a new request before the APB
       side drops the link, and a write of 0x55 to ``CODE_REF`` (reset value
       0x80) is executed again.
     - serious
     - The core's alive level stays low after a reset until the core has
       seen the link low through its refilled synchronizer, and the delayed
       request is held at 0 while the alive level is low, so the core takes
       no request then.
     - Bench run ``corepulse`` fails on release 1.0 and passes on release
       1.1 and on the ECO netlist (``runs/eco1_bench.rst``).
   * - ECO-2
     - A core reset clears the answer registers while the APB side takes
       them. With ``rst_n`` 2 ns after the pclk edge at which the
       acknowledge is taken, the link is still up at the next edge, so a
       read completes with ``pslverr`` low and data 0, a value the register
       never held, and a refused write reads as accepted.
     - serious
     - ``ack_rdata`` and ``ack_err`` have no reset and are loaded only when
       the acknowledge toggles.
     - Bench runs ``answerreset`` and ``resetedge`` fail on release 1.0 and
       pass on release 1.1 and on the ECO netlist.
   * - ECO-3
     - A drain armed only when ``psel`` falls misses an abandoned read that
       is followed at once by a write's setup phase (``psel`` stays high,
       ``penable`` low). The read's answer then completes the write, which
       is never executed.
     - serious
     - An access is abandoned whenever ``penable`` is low while it waits for
       the core or while its answer is held. Its answer is drained, and no
       other access is passed to the core until then.
     - Bench run ``abandon`` fails on release 1.0 and passes on release 1.1
       and on the ECO netlist.
   * - ECO-4
     - The ECO as first planned could not pass the frozen and scan checks
       once registers change: removed flops break the placement and clock
       tree items and leave a chain's next scan input undriven, new flops
       are plain flops in no chain, and hold cells for outputs under the
       channels and between the SRAMs cannot sit near ``u_apb``.
     - serious
     - The change needs no new or removed register (the answer registers
       keep their cells and lose only their reset). The frozen table keeps
       placement, clock tree, ports, pins and outline, and names each
       removed and added cell. Hold cells are sized on the patched database
       and placed at their outputs.
     - Sign-off of ``shaula_eom_eco1`` (items ``frozen`` and ``structure``),
       scan shift and capture on the ECO database (``runs/eco1.rst``).
   * - ECO-5
     - The constraints and the reset crossing entry name
       ``u_apb.u_regs.alive_stretch[7]``, and sign-off takes
       ``alive_stretch[0]`` as the shift-mode port reference. A renamed or
       removed register would leave exceptions matching nothing, an
       unlisted crossing, and a moved port reference.
     - serious
     - Every register keeps its name, so the constraints and crossing
       entries of release 1.0 serve unchanged.
     - Sign-off of ``shaula_eom_eco1`` (items ``sdc``, ``exceptions`` and
       ``crossings``) (``runs/eco1.rst``).
   * - ECO-6
     - A ``presetn`` pulse narrower than about 0.9 ns in the middle of an
       access. The core sees the link drop up to three cclk cycles late,
       can execute the access and toggle its acknowledge, and clears the
       toggle only then. The APB side's refilled acknowledge synchronizer
       can still take it on the second pclk edge after the release, so the
       first access after the reset completes at once with an old answer
       and is executed later. At zero delay that edge comes at least 0.8 ns
       after the clear, and the routed crossings take 0.83 and 0.81 ns at
       the slow corner.
     - minor
     - None in release 1.1, whose layout is frozen around the ECO. The
       interface asks for ``presetn`` low for at least one pclk cycle.
     - Survivor proof of mutant 4, whose first clock model let pclk run
       short enough to show the sequence (``runs/eco1_mutants.rst``,
       section "Finding"). No bench run, because simulation has no delay.


Release 1.2
-----------

Release 1.2 adds unused spare cells to both levels as a placement-only change of the routed
databases of release 1.0's channel and release 1.1's top. The plan of the change was reviewed by
working failing cases through it against the project's checks, the sign-off configurations and the
ECO records of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SP-1
     - Four project checks take an unused spare for a fault: flat timing
       finds spare flops with their clock tied low unclocked, scan-enable
       timing finds tied scan-enable pins with no path from the test
       controls, the hold report finds a delay cell with no sink, and the
       floorplan check finds scan flops in no chain. Capture timing, a
       fifth, finds 306 flop clock pins without a functional clock.
     - serious
     - Each check sets aside unused spares, found by name (``spare_*``)
       and by structure (every input on a tie net, no load), counts them
       in its report, and judges every other cell as before.
     - ``make eco2-checks`` on both new databases, and ``make
       eco2-checks-bad``, in which a spare-named cell connected into the
       logic fails each of the five (run eco2-checks-1)
   * - SP-2
     - A ``[frozen]`` except list that names fill cells matches nothing,
       since the frozen check does not count fill, and one that omits the
       spare flops fails the clock-tree item, which counts every added
       flop.
     - serious
     - The except list names the spare flops (``spare_*_flop_*``) with
       their reason and no fill cell.
     - Sign-off ``frozen`` at both new levels (runs ch-eco2-1, top-eco2-1)
   * - SP-3
     - About 20 groups a level leave cells more than 150 um from a spare:
       the channel's register bands between the SRAM rows are 227 um or
       more from other placeable area, and the top's north strip at the
       threshold outputs is 418 um from the nearest placeable area.
     - serious
     - Groups are laid over the real placeable regions, both register
       bands and the north strip included: 29 in the channel, 37 at the
       top.
     - Spare report: worst distance 135.0 um in the channel and 134.3 um
       at the top (``runs/eco2.rst``)
   * - SP-4
     - A goal on rerouted nets taken from the tie nets alone is overrun,
       because the router also moves neighbouring wires, clock trunks
       among them.
     - serious
     - The goal is set from a trial route with an allowance. Spares keep
       clear of Metal1 signal wires and of clock wires on Metal2, and a
       trial that moves a clock wire switches the route to one with every
       other net held as special wiring and the tie routes spliced in.
     - Trial figures and sign-off ``frozen`` and ``goals``
       (``runs/eco2.rst``)
   * - SP-5
     - The rules for using a spare leave gaps: the chain nearest ``u_apb``
       is a cclk chain, a full leaf net has 8 sinks, a new sink needs a
       clock-tree except, and a metal-only change cannot add the antenna
       diode that the route stage inserts.
     - minor
     - The integration notes give the rules: a chain of the flop's own
       domain, a leaf with fewer than 8 sinks, the except entry, and the
       group's diode or a higher layer for an antenna.
     - Release 1.3's metal-only change
   * - SP-6
     - A group has 31 pins to tie low and 2 to tie high, and two tie cells
       of each kind would drive 15 and 16 pins against the fanout limit
       of 8.
     - minor
     - Four tie-low cells and one tie-high a group, five tie-low cells in
       the groups with two more delay cells.
     - Spare report (most pins on one tie net: 8) and sign-off
       ``electrical`` at both new levels
   * - SP-7
     - One mux and one delay cell a group fall short of what release 1.1's
       fix needed beside ``u_apb`` (33 muxes) and at the outputs (40 delay
       cells).
     - minor
     - The two groups beside ``u_apb`` carry two more muxes, and the groups
       at the south and north outputs two more delay cells.
     - Spare report


Release 1.3
-----------

Release 1.3 mends four defects found in release 1.2's RTL. Each row names the project bench run that
fails on release 1.2's RTL and passes on release 1.3's (``make eco3-bench-frozen``, ``make
eco3-bench``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - FX-1
     - After ``cb_clear``, ``cb_count`` shows the banks of the ring for one
       cycle in the cycle in which the clear's acknowledge is taken, because
       the free toggles take the sample side's ring state only at the end of
       that cycle. A top that samples it then reads a bank that does not
       exist.
     - serious
     - ``cb_count`` is also held at 0 in the cycle that takes a clear's
       acknowledge.
     - Bench run ``ringclear``, all five clear cases on all four channels,
       and ``CH_STATUS`` read in each cycle of a clear
   * - FX-2
     - The user-pattern search starts on a stale queue of pattern words after
       any change of the sample side's pattern configuration (a sample-side
       reset, or a ``CH_CONFIG`` or ``CH_USER_LEN`` write), because the queue
       is refilled only by a pattern write, a search restart, a match or a
       failed scan. The lane then locks late and counts fewer UIs than the
       reference model.
     - serious
     - The checker keeps the user selection and length that its queue was
       fetched under, and refetches the queue from the word at its head
       whenever they change.
     - Bench runs ``userlength`` and ``userreset``, compared with the
       reference model
   * - FX-3
     - ``presetn`` clears the held APB request while the core can still take
       it, so that the core executes a mix of held and cleared bits: a
       ``CODE_STEP`` write can start a sweep.
     - serious
     - The held request has no reset. The core executes a request as it was
       made or not at all.
     - Bench run ``heldrequest``, with ``presetn`` falling across the window
       and the request bits skewed
   * - FX-4
     - A reset asserted near a clock edge changes the control pins of the
       pattern memory and of the Q table between edges, inside the macro's
       setup and hold window, and can overwrite a stored word.
     - serious
     - The registers that drive these pins have a synchronous reset or none,
       so that the pins change only at their clock's rising edge.
     - Bench run ``sramreset``, which checks every pin change of both
       memories against the clock and every other stored word


Release 1.4
-----------

Release 1.4 mends two defects found in release 1.3's channel RTL and one target that release 1.3's
layout missed. Each RTL row names the project bench run that fails on release 1.3's RTL and passes on
release 1.4's (``make eco4-bench-frozen``, ``make eco4-bench``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - FX-5
     - After ``CH_USER_LEN`` is shortened below a position that the
       user-pattern checker keeps, the position runs on past the new length,
       because the checker wraps its word positions only where they equal the
       last word. A locked lane then replays words beyond the pattern, and a
       scan goes on past the length, so the lane counts fewer UIs than the
       reference model.
     - serious
     - A change of the pattern configuration reduces the head and the scan
       offset modulo the new length, every position above the length reads
       its reduced copy until a valid word moves it, and a scan whose word is
       at or above the last word ends after its compare.
     - Bench runs ``userlock`` and ``userscan``, compared with the reference
       model
   * - FX-6
     - The refetch address of FX-2 is formed from flops that the sample-side
       reset clears, so the pattern memory's address changes between edges
       when that reset falls, with the enable high.
     - serious
     - The refetch address is a register without reset, and the refetch
       restarts the queue from it one cycle later.
     - Bench run ``refetchreset``, which checks every pin change of the
       pattern memory against the clock
   * - FX-7
     - The top's channel sclk legs were padded for release 1.0's channel. On
       a channel laid out again, whose rxclk registers stand later, the
       threshold outputs keep more shift hold than their margin and sclk
       reaches the port registers of both levels 0.870 ns apart, against
       0.8 ns.
     - minor
     - A layout stage of the top sets each leg again for the channel at hand,
       so that its threshold outputs keep 0.06 ns of shift hold at the fast
       corner and little more.
     - Flat timing, sclk spread at the port registers (0.624 ns)
