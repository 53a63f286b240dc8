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
3335111 on runs ch-eco-3 and top-eco-3 (``hold_report.rst``). After is run ch-int-6 with top-int-4,
layouts of the RTL with the scan capture gates and ``cb_ref_flags`` (2 clock gates more in the
channel, 6 at the top, and 2 output bits from each channel), built with the multiplier padding of
``top_route.rst`` and the closed SRAM gaps of ``channel_route.rst``.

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
     - 0
     - 58, 843.7 um2
     - 48, 656.8 um2
   * - crossing
     - 0
     - 0
     - 0
     - 0
   * - SRAM pin
     - 293, 4,124.1 um2
     - 246, 3,131.7 um2
     - 61, 874.5 um2
     - 55, 820.1 um2
   * - scan
     - 64, 575.2 um2
     - 50, 384.7 um2
     - 43, 560.6 um2
     - 28, 353.8 um2
   * - same domain
     - 11, 79.8 um2
     - 15, 108.9 um2
     - 113, 1,558.6 um2
     - 65, 689.5 um2
   * - all
     - 373, 4,815.4 um2 (0.91%)
     - 311, 3,625.2 um2 (0.70%)
     - 275, 3,837.5 um2 (0.74%)
     - 196, 2,520.2 um2 (0.49%)

Over the whole design (the top and four channels) the hold cells fell from 1,767 cells and
23,099.1 um2 (0.88%) to 1,440 cells and 17,020.9 um2 (0.66%). The count moves from one placement to
the next: an earlier build of the same netlist and flow (runs ch-int-4 and top-int-2) gave 210 cells
in the channel and 109 at the top, 949 and 11,532.3 um2 (0.45%) in all.

At the top the threshold outputs lost their 24 hold cells. The two-corner shift repair had padded
them against the placement estimate of the sclk legs, and the 16 on ``rx1_threshold`` had cost that
output its functional setup (+0.052 ns at sign-off in top-eco-3). The top's threshold outputs now
keep +0.38 ns in the flow. On the frozen netlist the fast-corner repair alone put 289 hold cells in
the channel where the two-corner repair had put 290, so the channel's change comes as much from the
new placement as from the flow.

A margin of 0.14 ns in the functional hold ECO round, tried to keep the sign-off hold slack of the
last signed-off channel (+0.111 ns), padded 802 ends after routing in the channel (6,133 um2, 1.86%
of its cells) and 557 cells at the top, and was taken back to 0.03 ns.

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
   * - ch-int-6
     - +0.092 ns
     - +0.090 ns
     - none
   * - top-int-4
     - +0.092 ns
     - +0.092 ns
     - none

Not checked: hold repair at the slow corner runs only on the global routes of the route stage. On
the frozen netlist the fast-corner repair left +0.341 ns of slow-corner hold on the channel, and
the flow's slow-corner hold after routing stayed above +0.30 ns at both levels.
