Repair before routing, one corner at a time
============================================

Sign-off times each mode at each corner in a session of its own. Until now the repair and
shift_hold stages loaded the slow and fast corners together, and two things then differed from
sign-off. The port budgets take the mean clock arrival at the port registers when the constraints
are read, and a session with two corners takes it from one corner for both. A clock's latency up to
a divider or a generated clock is also mixed between the corners. Repair therefore padded hold that
sign-off did not see, and the ECO rounds after routing had to mend misses that routing had not made.

What changed
------------

Each repair stage before routing now loads one corner:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Stage
     - Mode
     - Corner
     - Work
   * - ``repair``
     - func
     - slow
     - design repair and setup repair
   * - ``repair_hold``
     - func
     - fast
     - hold repair (a new stage), margin 0.1 ns
   * - ``shift_hold``
     - shift
     - fast
     - at the top the sclk legs first, then hold repair of the ends that miss, margin 0.05 ns
   * - ``route``
     - func
     - slow
     - design, setup and hold repair on the global routes, then detailed routing

Three further faults showed on the way, each in a trial on the frozen netlist (build folders under
``build/flow_trial``):

- The placement estimate read each channel's sclk leg at the top 0.5 ns slower at the fast corner
  than its routes, which run on the upper layers (1.145 ns against 0.653 ns to ``u_channel0/sclk``,
  0.688 ns on global routes). Shift hold at the threshold outputs then met at placement and missed
  by 0.277 ns after routing, and the shift ECO round put 352 hold cells on the APB outputs once it
  had padded the legs. The shift_hold stage now times the global routes.
- Legs balanced at the slow corner left the pclk registers 0.36 ns ahead of the mean at the fast
  one, because the legs are delay cells, which gain more there than the wire-heavy cclk tree, and 30
  APB outputs missed shift hold. The legs are now balanced at the fast corner, where hold is judged,
  and each channel's leg is then padded until its threshold outputs meet shift hold, as the shift
  ECO round did before.
- Without ``-hold_missed_only`` the shift repair also padded every end that met its margin narrowly:
  234 hold cells against 15 for the same ends.

A session with one corner loaded also makes the layout tool buffer nets into and over the channels
against crosstalk, which no sign-off limit asks for. On the top's global routes that took 11,484
buffers (113,000 um2), so the tool's options now turn those cures off (``tools/README.rst``).

Hold cells by cause
-------------------

The report of ``tests/timing/hold_report.py`` on the final databases. Before is the report at commit
3335111 on runs ch-eco-3 and top-eco-3 (``hold_report.rst``). After is run ch-int-7 with top-int-5,
layouts of the RTL with the scan capture gates and ``cb_ref_flags`` (2 clock gates more in the
channel, 6 at the top, and 2 output bits from each channel), built with the multiplier padding of
``top_route.rst``, the closed SRAM gaps of ``channel_route.rst`` and the functional hold ECO round
at 0.12 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Cause
     - eom_channel before
     - eom_channel after
     - shaula_eom before
     - shaula_eom after
   * - port
     - 5, 36.3 um2
     - 18, 130.6 um2
     - 58, 843.7 um2
     - 42, 593.3 um2
   * - crossing
     - 0
     - 0
     - 0
     - 0
   * - SRAM pin
     - 293, 4,124.1 um2
     - 246, 3,131.7 um2
     - 61, 874.5 um2
     - 67, 874.5 um2
   * - scan
     - 64, 575.2 um2
     - 86, 645.9 um2
     - 43, 560.6 um2
     - 59, 780.2 um2
   * - same domain
     - 11, 79.8 um2
     - 16, 116.1 um2
     - 113, 1,558.6 um2
     - 82, 992.5 um2
   * - all
     - 373, 4,815.4 um2 (0.91%)
     - 366, 4,024.3 um2 (0.77%)
     - 275, 3,837.5 um2 (0.74%)
     - 250, 3,240.5 um2 (0.63%)

Over the whole design (the top and four channels) the hold cells fell from 1,767 cells and
23,099.1 um2 (0.88%) to 1,714 cells and 19,337.9 um2 (0.75%). Of the channel's cells 55 (399.3 um2)
come from the functional hold ECO round at 0.12 ns, and at the top 23 are sclk leg cells.

The count moves from one placement to the next more than with the flow. Two earlier builds of the
same RTL gave 949 cells and 11,532.3 um2 (0.45%, runs ch-int-4 and top-int-2) and 1,440 cells and
17,020.9 um2 (0.66%, runs ch-int-6 and top-int-4, with the hold ECO round at 0.03 ns). On the frozen
netlist the fast-corner repair alone put 289 hold cells in the channel where the two-corner repair
had put 290.

At the top the threshold outputs lost their 24 hold cells. The two-corner shift repair had padded
them against the placement estimate of the sclk legs, and the 16 on ``rx1_threshold`` had cost that
output its functional setup (+0.052 ns at sign-off in top-eco-3). The top's threshold outputs now
keep about +0.38 ns.

A margin of 0.14 ns in the functional hold ECO round, with the repair also padding ends that met it
narrowly, padded 802 ends after routing in the channel (6,133 um2, 1.86% of its cells) and 557 at
the top. The round now pads only the ends under its margin of 0.12 ns.

The report still lists the stages ``taps``, ``repair``, ``shift_hold``, ``route`` and ``final``, so
a cell made by ``repair_hold`` is shown as made in ``shift_hold``. The causes and areas do not
depend on that.

Routed hold before the ECO rounds
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - func, fast, routed
     - shift, fast, routed
     - cells added by the hold ECO rounds
   * - ch-eco-3 (before)
     - +0.087 ns
     - +0.080 ns
     - not recorded
   * - top-eco-3 (before)
     - +0.136 ns
     - -0.139 ns
     - 5 sclk leg cells
   * - ch-int-7
     - +0.092 ns, mended to +0.121 ns
     - +0.088 ns
     - 55
   * - top-int-5
     - +0.128 ns
     - +0.065 ns
     - none

Not checked: hold repair at the slow corner runs only on the global routes of the route stage. On
the frozen netlist the fast-corner repair left +0.341 ns of slow-corner hold on the channel, and
the flow's slow-corner hold after routing stayed above +0.30 ns at both levels.

Sign-off
--------

``signoff run ... --only slack,electrical,routing,placement,grid,constrained,sdc`` passed all seven
checks at both levels (``build/signoff/flow_ch`` and ``build/signoff/flow_top``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, worst end
     - Hold, worst end
   * - eom_channel, ch-int-7
     - +0.260 ns, ``rx_threshold[7]``
     - +0.109 ns, ``u_control.u_sync_toggles.stage2[0]`` D, fast corner
   * - shaula_eom, top-int-5
     - +0.129 ns, ``u_seq.word_data[15]`` D
     - +0.123 ns, ``u_ddj.mean_min[4]`` SCD, fast corner
   * - last signed-off levels, ch-eco-3 and top-eco-3
     - +0.162 ns (channel), +0.052 ns (top, ``rx1_threshold[7]``)
     - +0.111 ns (channel), +0.130 ns (top)

The channel's worst hold end is the link between the two stages of a synchronizer, which the flow
reads at +0.12 ns and sign-off at +0.109 ns. At the top ``rx1_threshold[7]`` now has +0.382 ns.
Not run here: the other sign-off checks, among them clocks, antenna, DRC, LVS, power and IR drop.
