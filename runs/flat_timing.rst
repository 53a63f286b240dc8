Flat clock timing of both levels
================================

cclk enters at the south edge, crosses the die in the top's tree and then runs through each
channel's own tree, so its insertion and skew exist only with both levels linked. The rxclk and
pclk trees are checked in the same run. ``make flat-timing`` links the routed top over four copies
of the routed channel, reads the top's parasitics and the channel's parasitics into each of
``u_channel0`` to ``u_channel3``, applies the top's functional constraints with propagated clocks,
and measures every clock pin. Each corner runs in a session of its own, because a session with
several corners loaded mixes their latencies. A session takes about 10 s.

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

The slack below comes from the top's functional constraints alone and is given for information.
The channels' crossing constraints are not read, so the rxclk-to-cclk crossings inside each
channel are timed as if synchronous.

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
were added (``eco_rounds.rst``). The parasitics are now the flow's extraction scaled as sign-off
scales it. Every target passes, and the cross-level setup miss of flat-1 is gone.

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

Not checked here
----------------

- The parasitics are the flow's own extraction, one set read at both corners. Sign-off extracts
  with maximum RC at the slow corner and minimum RC at the fast one, about 11% either side, which
  is not applied here.
- Only functional mode is timed. The sclk legs of shift mode are not measured flat.
- The typical corner is not run.
- Skew is the spread of late latencies. The spread of early latencies is in the reports
  (0.578 ns for cclk at the slow corner), and skew with the late and early derates combined is not
  judged.
- Slack leaves out the channels' crossing constraints, as above, and is not judged.
