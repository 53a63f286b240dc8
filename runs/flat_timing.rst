Flat clock timing of both levels
================================

cclk enters at the south edge, crosses the die in the top's tree and then runs through each
channel's own tree, so its insertion and skew exist only with both levels linked. The rxclk and
pclk trees are checked in the same run. ``make flat-timing`` links the routed top over four copies
of the routed channel, reads the top's parasitics and the channel's parasitics into each of
``u_channel0`` to ``u_channel3``, applies the top's constraints of each mode with propagated clocks
and every channel's crossing exceptions inside its placement, and measures every clock pin. Each
corner runs in a session of its own, because a session with several corners loaded mixes their
latencies. Since run flat-3 both modes are timed, each corner reads the extraction scaled for it as
sign-off scales it (``final_slow.spef``, ``final_fast.spef``), and setup and hold over all paths are
judged at both corners.

Run flat-1 timed the routed databases of run top-lead-2 and of its channel (``build/shaula_eom``
and ``build/eom_channel``, final netlists and parasitics), with the scripts at commit ``1da549c``.

How the figures are taken
-------------------------

The latency of a clock pin is the late arrival (with the 5% late derate) of the edge that the
source's rising edge launches, counted from the clock's port at the top. Insertion is the largest
latency over the register clock pins of a clock, and skew is the spread of those late latencies.
SRAM clock pins are left out of both and reported as their lead on the mean latency of the
registers of the same clock in the same partition. Clock gates are not counted, but the registers
behind them are. The threshold output flops on their own early tap and the falling-edge capture
flops are counted like any other register. The targets are the specification's (section *Timing
budget*) and are judged at the slow corner only. The fast corner is shown beside them.

The channel's own constraints define rxclk and cclk at its ports and hold ``test_mode``,
``scan_en`` and ``sclk`` at 0. In the flat view the top's clocks reach those ports, and the top's
case analysis reaches each channel's rxclk multiplexer through the port buffers, so no clock or
generated clock is needed inside a channel. ``tests/timing/flat_clocks.sdc`` only propagates the
clocks. All 20,065 register clock pins have a clock, and no loaded net lacks parasitics (the 388
drivers without them are the unused read data of the two-port SRAMs' write ports and four
dangling inverters).

Results
-------

From ``build/verif/flat/summary.txt``:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit (ns)
     - Slow (ns)
     - Fast (ns)
     - Verdict
   * - cclk insertion, all levels
     - 5.1
     - 2.822
     - 1.214
     - pass
   * - cclk skew, all levels
     - 0.8
     - 0.672
     - 0.287
     - pass
   * - rxclk0 to rxclk3 insertion, per channel
     - 2.7
     - 2.207 to 2.210
     - 0.952 to 0.953
     - pass
   * - rxclk0 to rxclk3 skew, per channel
     - 0.5
     - 0.316
     - 0.151
     - pass
   * - pclk insertion
     - 2.7
     - 1.269
     - 0.538
     - pass

cclk per level at the slow corner (late latency, ns):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest
     - Latest
     - Spread
   * - top
     - 4,190
     - 2.149
     - 2.459
     - 0.310
   * - four channels
     - 1,852
     - 2.541
     - 2.822
     - 0.280
   * - one channel
     - 463
     - 2.541 (``u_channel2``)
     - 2.822 (``u_channel1``)
     - 0.125

The top's registers arrive first. The channels' registers follow from 0.08 ns after the top's
latest to 0.67 ns after its earliest. The cclk spread within a channel is 0.125 ns, and the channels differ from each other by
up to 0.156 ns. The rxclk spread runs from the threshold flops on their early tap
(``u_dwell.threshold[2]``, 1.89 ns) to the falling-edge capture flops (2.21 ns).

SRAM clock pins ahead of their registers (ns):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Slow
     - Fast
   * - cclk, top (``u_qtable_ram``, ``u_stage_ram``)
     - 1.053 to 1.058
     - 0.424 to 0.430
   * - cclk, each channel (eye-map read ports)
     - 0.974 to 1.015
     - 0.350 to 0.382
   * - rxclk, each channel (six write ports)
     - 0.772 to 0.886
     - 0.279 to 0.388

The rxclk leads agree with the 0.805 ns that the channel's tap stage reported (run ch-rtl-final).
The cclk leads in the channels come out about 0.18 ns larger than its 0.817 ns, and the top's
are about 0.25 ns over the planned 0.8 ns. The tap stage tuned the leads on placement estimates
of the wires, which may account for the difference. It was not traced. Same-clock hold, SRAM inputs included, is met at both
corners.

Slack
-----

In runs flat-1 and flat-2 the slack came from the top's functional constraints alone and was
given for information. The channels' crossing constraints were not read, so the rxclk-to-cclk
crossings inside each channel were timed as if synchronous.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow (ns)
     - Fast (ns)
   * - Setup, all paths
     - -0.151 (1 endpoint)
     - +0.247
   * - Setup, within one clock
     - cclk -0.151, rxclk +0.241, pclk +7.445
     - cclk +2.310, rxclk +0.247 (worst channel), pclk +9.769
   * - Hold, all paths
     - -0.421 (38 endpoints)
     - -0.206 (47 endpoints)
   * - Hold, within one clock
     - cclk +0.324, rxclk +0.274, pclk +0.475
     - cclk +0.114, rxclk +0.102, pclk +0.166

Every failing hold endpoint is an rxclk-to-cclk crossing inside a channel (the synchronizer first
stages ``u_control.u_sync_*``, ``u_control.head`` and ``u_control.free_toggle``), which the
channel's own constraints bound by one period with no hold check.

The one setup miss is a true cclk path across the boundary, which neither level's own run times
whole (lines from ``build/verif/flat/slow_paths.txt``)::

    2.666    2.666   clock network delay (propagated)
    0.404    3.070 v u_channel3/u_control.cb_rd_data[28]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    0.705    3.907 v u_channel3/hold12528/X (sg13g2_buf_1)
    0.833    4.740 v rebuffer1595/X (sg13g2_buf_1)
    0.702    8.124 v hold11079/X (sg13g2_dlygate4sd3_1)
    2.021    8.421   clock network delay (propagated)
   -0.151   slack (VIOLATED)

The late clock arrival at the launching channel register is 0.645 ns after the early arrival at
the capturing register ``u_seq.word_data[28]`` at the top, and the path carries a hold cell at
each level (0.705 ns in the channel and 0.702 ns at the top). The top's own flow extraction read
+0.495 ns for the level (run top-lead-2), with the channel timed through its view.

Bad input
---------

``make flat-timing-bad`` copies the channel's parasitics with the wire capacitance of the rxclk
tree (816 nets from the test multiplexer down, 10.5 pF) tripled, reads the copy into
``u_channel2`` alone and runs the slow corner. It must fail rxclk2 insertion, pass every target
that the copy cannot touch, and report no missing figure. It did:

.. list-table::
   :header-rows: 1

   * - Target
     - Good (ns)
     - Heavier rxclk wires in ``u_channel2`` (ns)
   * - rxclk2 insertion (2.7)
     - 2.210, pass
     - 3.203, fail
   * - rxclk2 skew (0.5)
     - 0.316, pass
     - 1.119, fail
   * - cclk, pclk, rxclk0, rxclk1, rxclk3
     - pass
     - unchanged, pass

The judge was also seen to fail a report with one unparsed line, a report without the
``u_channel2`` lines, and a missing report.

Run flat-2
----------

Run flat-2 is ``make flat-timing`` at commit 3335111, on the levels of runs ch-eco-3 and top-eco-3,
after the channel's views were written with their wires (``views_wires.rst``) and the ECO rounds
were added (``eco_rounds.rst``). It read the flow's extraction unscaled (``final.spef``) at both
corners. Every target passes, and the cross-level setup miss of flat-1 is gone.

.. list-table::
   :header-rows: 1

   * - Target (limit, ns)
     - flat-1, slow (ns)
     - flat-2, slow (ns)
   * - cclk insertion (5.1)
     - 2.822
     - 3.092
   * - cclk skew (0.8)
     - 0.672
     - 0.572
   * - rxclk insertion, worst channel (2.7)
     - 2.210
     - 2.350
   * - rxclk skew, worst channel (0.5)
     - 0.316
     - 0.240
   * - pclk insertion (2.7)
     - 1.269
     - 0.937
   * - Setup, worst over all clocks
     - -0.151
     - +0.076

The worst hold over all paths is still negative (-0.211 ns slow, -0.270 ns fast, 31 and 48
endpoints) for the reason given above: these are the channels' crossings, whose constraints the
flat run leaves out. Hold within each clock is met at both corners.

Run flat-3
----------

Run flat-3 is ``make flat-timing`` at commit cd1a32f on the databases in ``build/eom_channel`` and
``build/shaula_eom`` built from commit 49af22b, the first layout with the capture gates. The channel's
``constraints/eom_channel_crossings.sdc`` is now read once for each placement, with its control
clock cclk (sclk in shift mode) and its sample clock the placement's own rxclk (sclk in shift mode).
The layout tool's ``current_instance`` does not narrow object searches, so while the file is read
``get_cells`` and ``get_pins`` put the instance's name in front of each plain pattern. Every
exception of the file names the channel's own cells or pins on at least one side, so a pattern such
as ``all_registers -clock cclk``, which also finds the top's registers, widens none of them to
paths outside the channel's crossings.

To see what the crossing exceptions change, the script of run flat-2 was run once more on the same
databases and the same scaled parasitics. All figures are in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Without the crossings, slow
     - Without, fast
     - flat-3, slow
     - flat-3, fast
   * - Functional setup, all paths
     - +0.132
     - +0.350
     - +0.132
     - +0.350
   * - Functional hold, all paths
     - -0.428 (42 endpoints)
     - -0.180 (47 endpoints)
     - +0.267
     - +0.054
   * - Shift setup, all paths
     - not run
     - not run
     - +1.423
     - +4.470
   * - Shift hold, all paths
     - not run
     - not run
     - -0.108 (25 endpoints)
     - -0.144 (37 endpoints)

Every functional hold miss without the exceptions was a synchronizer first stage of a channel
(``u_control.u_sync_levels.stage1[0]``, -0.428 ns in ``u_channel2``). With them functional setup and
hold are met at both corners, and every clock target passes (cclk insertion 3.342 ns and skew 0.465
ns, rxclk insertion at most 2.457 ns and skew 0.140 ns, pclk insertion 0.846 ns).

The shift-mode hold misses are real and stand in ``signoff/pending`` under the key
``flat_shift_hold``. While that row stands, ``make flat-timing`` shows them as ``LISTED`` and ends
with ``FLAT TIMING OPEN`` (exit 0), and a row of that kind with no miss under it fails the check.
Clock targets cannot be listed. The misses are the top's own outputs
(``res_data``, ``res_valid``, ``prdata`` and the top's chains at ``scan_out[45]`` and ``scan_out[46]``)
and, by 0.002 ns, the end of one of ``u_channel3``'s chains at ``scan_out[38]``. The top's output
budgets in shift mode count from the mean sclk arrival (``at_mean_arrival``), and in the flat design
that mean is taken over the 15,792 channel registers as well as the top's 4,291. The channels'
registers arrive later, so the reference pin moves to a channel register, after the top's own output
flops. Lines from ``build/verif/flat/shift/slow_paths.txt``::

     3.752    3.752   clock network delay (propagated)
     0.335    4.087 v u_stage.out_data[0][13]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     0.176    4.263 v output4926/X (sg13g2_buf_1)
     4.377    4.377   clock network delay (propagated)
              4.372 ^ u_channel0/u_correlator.count_next[19]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     0.000    4.372   output external delay
    -0.108   slack (VIOLATED)

The top's own sign-off reads the channels by their views, so its mean covers the top's registers
alone and it cannot see these misses. In shift mode the top's sclk registers arrive from 3.710 to
4.367 ns at the slow corner and the channels' from 3.902 to 4.766 ns, 1.056 ns across all registers.

``make flat-timing-bad`` still fails rxclk2 insertion (3.543 ns) and skew (0.848 ns) alone among the
clock targets, and with slack now judged it also fails setup (-0.082 ns) and hold (-0.163 ns) on
paths from ``u_channel2``'s threshold flops, which its heavier tree clocks late.

Run flat-4
----------

Run flat-4 is ``make flat-timing`` at commit 3816d5e on the databases of runs ch-int-6 and
top-int-4. Functional mode passes every clock target and both slacks at both corners. Shift mode
misses hold at more outputs and by more:

.. list-table::
   :header-rows: 1

   * - Check (ns)
     - flat-3, slow
     - flat-3, fast
     - flat-4, slow
     - flat-4, fast
   * - cclk insertion (5.1) and skew (0.8)
     - 3.342, 0.465
     - 1.319, 0.126
     - 3.325, 0.277
     - 1.388, 0.119
   * - rxclk insertion (2.7) and skew (0.5), worst channel
     - 2.457, 0.140
     - 1.030, 0.075
     - 2.336, 0.183
     - 0.953, 0.065
   * - pclk insertion (2.7)
     - 0.846
     - 0.343
     - 1.019
     - 0.404
   * - Functional setup, all paths
     - +0.132
     - +0.350
     - +0.133
     - +0.281
   * - Functional hold, all paths
     - +0.267
     - +0.054
     - +0.300
     - +0.092
   * - Shift setup, all paths
     - +1.423
     - +4.470
     - +0.987
     - +4.368
   * - Shift hold, all paths
     - -0.108 (25)
     - -0.144 (37)
     - -0.791 (44)
     - -0.311 (47)

In shift mode the top's sclk registers now arrive from 3.936 to 4.213 ns at the slow corner and the
channels' from 3.994 to 5.775 ns, so the flat mean moves further past the top's output flops::

     3.580    3.580   clock network delay (propagated)
     0.351    3.932 v u_stage.out_data[0][5]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     0.189    4.121 v output5333/X (sg13g2_buf_1)
     4.915    4.915   clock network delay (propagated)
              4.911 ^ u_channel1/u_dwell.bank_write[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    -0.791   slack (VIOLATED)

Besides ``res_data`` and ``res_valid``, the misses now take in the top's chain ends
(``scan_out[41]`` to ``scan_out[46]``) and the ends of the channels' control-side chains, which run
on the top's cclk tree (``scan_out[8]``, ``[9]``, ``[18]``, ``[19]``, ``[28]``, ``[29]``, ``[38]``,
``[39]``, worst -0.159 ns at the fast corner). The row ``flat_shift_hold`` in ``signoff/pending``
carries these figures. The bad-input run failed rxclk2 insertion (3.545 ns) and skew (1.043 ns) and
nothing else among the clock targets.

Runs flat-5 and flat-6
----------------------

The shift-mode misses of run flat-4 come from the trees that sclk drives in shift mode, which land
apart. The specification asks that the padded sclk legs bring every tree within 0.8 ns of the
others (2% of the sclk period), and sign-off checks that at each level on its own, where the channel
counts its cclk and sclk ports from separate clocks and the top sees each channel through its view.
Since run flat-5 the shift-mode run therefore also reports the late sclk latency of every register
on a port path (the start of each path to an output, the end of each path from an input) over both
levels, and judges its spread against 0.8 ns at the slow corner.

Run flat-5, at commit de454e5 on the databases of runs ch-int-7 and top-int-5, started its
functional sessions while the flow was still writing the top's files, so only its shift figures
stand. Run flat-6 is ``make flat-timing`` at commit c782bcd on the same databases once they were
complete, and its shift figures equal those of flat-5. It is the run of record for this layout. To
show what the crossing exceptions change, the script of run flat-2 was run on the same databases and
scaled parasitics once more. All figures are in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Without the crossings, slow
     - Without, fast
     - flat-6, slow
     - flat-6, fast
   * - cclk insertion (5.1) and skew (0.8)
     -
     -
     - 3.860, 0.486
     - 1.548, 0.170
   * - rxclk insertion (2.7) and skew (0.5), worst channel
     -
     -
     - 2.336, 0.183
     - 0.953, 0.065
   * - pclk insertion (2.7)
     -
     -
     - 1.309
     - 0.505
   * - Functional setup, all paths
     - +0.132
     - +0.277
     - +0.132
     - +0.277
   * - Functional hold, all paths
     - -0.901 (50 endpoints)
     - -0.424 (72 endpoints)
     - +0.359
     - +0.121
   * - sclk at the top's 241 port registers
     - not run
     - not run
     - 4.713 to 5.073
     - 1.813 to 1.937
   * - sclk at the channels' 612 port registers
     - not run
     - not run
     - 4.654 to 6.142
     - 1.804 to 2.347
   * - Spread over both levels (0.8 at slow)
     - not run
     - not run
     - 1.488
     - 0.543
   * - Shift setup, all paths
     - not run
     - not run
     - +0.612
     - +4.233
   * - Shift hold, all paths
     - not run
     - not run
     - -0.647 (39 endpoints)
     - -0.312 (44 endpoints)

Without the exceptions every functional hold miss is again a synchronizer first stage of a channel
(``u_channel2/u_control.u_sync_levels.stage1[0]``, -0.901 ns). With them every functional figure
passes at both corners.

In shift mode the earliest port register is ``u_channel0/u_control.cb_ack`` on the cclk tree and the
latest ``u_channel0/u_counters.top[107]`` on the rxclk tree, so one channel alone spreads over 1.5 ns
between its two trees. Over all registers sclk arrives from 4.699 to 5.131 ns at the top and from
4.645 to 6.167 ns in the channels. The hold misses are ``res_data``, ``res_valid``, ``prdata[0]``
(fast corner) and ten chain ends: the top's at ``scan_out[41]``, ``[42]``, ``[45]``, ``[46]`` and
``[48]``, and the channels' control-side ones at ``scan_out[8]``, ``[28]``, ``[29]``, ``[38]`` and
``[39]``. The spread stands in ``signoff/pending`` as ``flat_shift_ports`` and the hold misses as
``flat_shift_hold``, both with the figures of run flat-6. Both need the sclk legs padded across the
levels, which is the layout's to do. The bad-input run of flat-6 failed rxclk2 insertion (3.543 ns)
and skew (1.042 ns) and nothing else among the clock targets.

Run flat-8
----------

Run flat-7 timed the release build (runs ch-rel-1 and top-rel-1) and missed shift-mode hold at the
threshold outputs of ``u_channel2`` and ``u_channel1`` only. The worst path, at the slow corner:

.. code-block:: text

   clock network delay (propagated)        5.333   u_channel2/u_dwell.threshold[5]/CLK
   data arrival time                       5.891   rx2_threshold[5]
   clock network delay (propagated)        6.006   u_fit.prod_np_qq[17]/CLK (reference)
   clock reconvergence pessimism          -0.054
   data required time                      6.002
   slack (VIOLATED)                       -0.112

The top's sign-off passes the same output with +0.603 ns. The data arrives within 0.07 ns in both
(5.891 ns flat, 5.961 ns through the channel's view), so the difference lies on the reference side,
and it has two parts.

- The constraints count each port budget from the register nearest the mean arrival of the level's
  registers (``at_mean_arrival``). In sign-off and in the hand-off constraints of the top, each
  channel is an abstract, and the mean counts the top's 4,291 registers. In the flat session it also
  counted the channels' 15,792 registers, whose later rxclk trees moved the reference from
  ``u_apb.u_regs.alive_stretch[0]`` to ``u_fit.prod_np_qq[17]``, 0.165 ns later at the slow corner.
- The two timers read a reference register differently. The flat session's timer counts a hold
  check from the reference's late arrival and a setup check from its early arrival, as on-chip
  variation asks. The timer that sign-off runs counts hold from the early arrival and setup from the
  late one. A session of that timer on sign-off's own database, parasitics and constraints of run
  top-rel-1 shows ``alive_stretch[0]`` at 5.308 ns early and 5.869 ns late, and a hold requirement
  of 5.358 ns (5.308 + 0.050) at ``rx2_threshold[5]``. The mean of that register is 5.589 ns, so
  sign-off counts output hold 0.28 ns before it and output setup 0.28 ns after it. The same session
  was repeated with sign-off command 1.6d on its own database, parasitics and constraints of run
  top-rel-3 (the clean build of commit 6a80868, identical layout): ``report_arrival`` gives 5.31 ns
  early and 5.87 ns late again, and ``report_checks -path_delay min`` to ``rx2_threshold[5]`` still
  takes the early arrival (required 5.358 ns, slack +0.603 ns), so the item stays open.

The port budgets are the top's, and the reference that the top's sign-off and its hand-off
constraints publish is the top register nearest the mean of the top's own registers. Since run
flat-8 the flat session reads a copy of the top's constraints in which ``at_mean_arrival`` is
replaced by ``top_mean_arrival`` (``tests/timing/flat_timing.tcl``). It takes the rising-edge
registers of the clock outside the channels, leaves out macros and cells that drive a clock, and
returns the register nearest the mean of their arrivals, each midway between early and late. A
``reference`` line in each corner's report names the register and the mean, and the summary fails
when a clock that counts from a register has none at the top. The flat timer's reading of the
reference is kept, because it is the stricter one. Sign-off's reading stands in ``signoff/pending``
under ``port_reference_arrival`` with a reason that starts with ``tool:``, and flat timing, which
times every path across the channels' ports and the top's own ports together, stands in for it.

Run flat-8 is ``make flat-timing``'s script at commit 3acf021 on the release build of run flat-7
(same netlists and parasitics). All figures are in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - flat-7, slow
     - flat-7, fast
     - flat-8, slow
     - flat-8, fast
   * - sclk reference register
     - ``u_fit.prod_np_qq[17]``
     - ``u_fit.prod_np_qq[17]``
     - ``u_apb.u_regs.alive_stretch[0]``
     - ``u_apb.u_regs.alive_stretch[0]``
   * - Shift hold, all paths
     - -0.112 (15 endpoints)
     - -0.028 (11 endpoints)
     - +0.054
     - +0.033
   * - Shift setup, all paths
     - +0.971
     - +4.370
     - +0.971
     - +4.370
   * - Functional setup, all paths
     - +0.101
     - +0.266
     - +0.101
     - +0.266
   * - Functional hold, all paths
     - +0.359
     - +0.121
     - +0.359
     - +0.121
   * - sclk spread at the port registers (0.8 at slow)
     - 0.749
     - 0.214
     - 0.749
     - 0.214

The new line of the summary was seen to fail on copies of flat-8's shift reports, one without its
``reference`` line and one whose reference named a channel register (both corners reported
``port budgets of sclk count from no register of the top``, exit 1).

The flat session picks the same sclk register as sign-off at both corners and the same cclk
register at the slow corner (``u_seq.word_data[20]``). Its pclk register at the slow corner is
``u_apb.u_port.state[0]``, where sign-off's is ``u_apb.u_port.prdata[17]``. The pclk tree is
shallow and many of its registers lie within a few ps of the mean, so the two extractions pick
different neighbours. The functional figures did not move. The row ``flat_shift_hold`` left
``signoff/pending``, since no hold path misses.

Not checked here
----------------

- The parasitics are the flow's extraction scaled by 1.12 at the slow corner and 0.88 at the fast
  one, as sign-off scales it. Sign-off extracts afresh, and its figures may differ slightly.
- The typical corner is not run.
- Skew is the spread of late latencies. The spread of early latencies is in the reports
  (0.578 ns for cclk at the slow corner in run flat-2), and skew with the late and early derates
  combined is not judged.
- Port budgets count from the top's own reference register, as at the top's sign-off. The flat
  design's own mean, which also counts the channels' registers, is not judged (run flat-7 shows
  what it gives).
- The flat timer counts hold from the reference register's late arrival. Sign-off's timer counts it
  from the early arrival, so the two differ by that register's early-to-late spread (0.56 ns for
  sclk at the slow corner).

Run flat-9
----------

``make flat-timing`` in the clean-checkout build of commit f1e1239 (``clean_build_f1e1239.rst``):
FLAT TIMING PASS in both modes, with the figures of flat-8 (shift hold +0.054 ns slow, +0.033 ns
fast; func setup +0.101 ns slow, hold +0.121 ns fast).
