Shaula-EOM integration notes
============================

Shaula-EOM (``shaula_eom``) is a hard block of 5407.68 x 1353.24 um that measures the eye of four
serial lanes. It sits between the capture front end, which lies along its north edge and sends each
lane's oversampled words, and the channel controller, which lies along its south edge and reads the
results over APB and a 32-bit result stream. This note tells you how to place, connect, time, test
and power it. What the ports and registers do is specified in *Shaula-EOM interface*, and the design
in *Shaula-EOM specification*.

The figures below come from the runs named beside them (records in ``runs/``). Release 1.1 changes
the top alone. Its layout, run top-eco1-1, is a functional ECO of the APB bridge on the top's
release 1.0 database, with hold cells at the result and threshold outputs. It moves no cell of that
database and keeps its clock trees, pins and outline, and the channel is that of release 1.0.
Layout, power and IR figures are therefore those of the release 1.0 build (the channel's run
ch-rel-1 and the top's run top-rel-1), and flat clock figures are from run flat-7. The port
arrivals, the standalone slack and the scan chains come from ``make handoff`` on the databases of
ch-rel-1 and top-eco1-1.

Release 1.2 adds spare cells to both levels (section "Spare cells") in free sites of the routed
databases of release 1.0's channel and release 1.1's top. It moves no cell and keeps the clock
trees, pins and outline. Its views come from runs ch-eco2-1 (channel) and top-eco2-1 (top), built
again with the same figures from runs ch-eco2-2 and top-eco2-2 of the clean build of commit 54d0550,
and a figure below that names no release 1.2 run is that of the earlier release.

Release 1.3 mends four RTL defects at both levels. Its channel is laid out again from the patched
RTL in release 1.2's outline and pins, with release 1.2's spare groups placed afresh, and its top is
an ECO of release 1.2's top (runs ch-eco3-1 and top-eco3-1).

Release 1.4 mends the user-pattern checker of the channel. Its channel is laid out again from the
repaired RTL in release 1.3's outline and pins, with release 1.2's spare groups placed afresh, and
its top is release 1.3's with the channels' sclk legs set again for the new channel (runs ch-eco4-1
and top-eco4-1). Its views are those that ``make handoff`` builds by default, and its scan chains
are given below.


Views
-----

``make handoff`` builds every view of release 1.4 from the final databases of both levels into
``build/handoff/LEVEL`` and fails when any view is missing or malformed. ``build/handoff/MANIFEST.txt``
gives the size and sha256 of each file. ``make handoff HANDOFF_RELEASE=1.3`` builds the views of
release 1.3 into ``build/handoff_1.3``, ``HANDOFF_RELEASE=1.2`` those of release 1.2 into
``build/handoff_1.2``, ``HANDOFF_RELEASE=1.1`` those of release 1.1 into ``build/handoff_1.1`` and
``HANDOFF_RELEASE=1.0`` those of release 1.0 into ``build/handoff_1.0``. Release 1.4's views come
from runs ch-eco4-1 and top-eco4-1 (``build/eom_channel_eco4``, ``build/shaula_eom_eco4``), with
power and IR drop from their sign-off runs, hold report and crossing bounds from
``build/verif_eco4`` and a spare report from each level's final DEF, and release 1.3's in the same
way from runs ch-eco3-1, top-eco3-1 and ``build/verif_eco3``. The other releases' views come from
the sources below.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Views
     - Release 1.2 (``make handoff``)
     - Release 1.1 (``HANDOFF_RELEASE=1.1``)
     - Release 1.0 (``HANDOFF_RELEASE=1.0``)
   * - ``eom_channel``
     - run ch-eco2-1, the spares on run ch-rel-1 (``build/eom_channel_eco2``)
     - run ch-rel-1 (``build/eom_channel``)
     - run ch-rel-1 (``build/eom_channel``)
   * - ``shaula_eom``
     - run top-eco2-1, the spares on run top-eco1-1 (``build/shaula_eom_eco2``)
     - run top-eco1-1, the ECO on run top-rel-1 (``build/shaula_eom_eco1``)
     - run top-rel-1 (``build/shaula_eom``)
   * - power and IR drop
     - sign-off runs in ``build/signoff/eom_channel_eco2`` and ``build/signoff/shaula_eom_eco2``
     - sign-off runs in ``build/signoff/eom_channel`` and ``build/signoff/shaula_eom_eco1``
     - sign-off runs in ``build/signoff/eom_channel`` and ``build/signoff/shaula_eom``
   * - hold report and crossing bounds
     - the spare levels' own checks, in ``build/verif_eco2``
     - the ECO's own checks, in ``build/verif_eco1``
     - the project's checks, in ``build/verif``
   * - spare reports
     - each level's final DEF
     - none
     - none

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File (per level, ``eom_channel`` and ``shaula_eom``)
     - Contents
   * - ``LEVEL.gds``
     - layout, the top with the four channels merged in
   * - ``LEVEL.lef``
     - abstract with pins, obstructions on every layer over the whole outline, supply pins, and
       antenna figures on every signal pin
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing view of one corner each, with the functional clocks and sclk, and the arcs of the
       scan ports, ``test_mode`` and ``scan_en``
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - netlist without and with supply pins
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted wires, scaled as sign-off scales them (capacitance 1.12 at the slow corner and 0.88
       at the fast one, through the ``*C_UNIT`` line)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, standalone, with the clock arrivals as numbers
   * - ``LEVEL_views.sdc``
     - constraints that the timing views were written from
   * - ``LEVEL_scan.txt``
     - scan chains and test set-up for test generation
   * - ``LEVEL.odb``, ``LEVEL.def``
     - final database and layout
   * - ``reports/``
     - hold report by cause, crossing bounds, power and IR drop of each level, and the comparison
       of the standalone constraints with the project's own
   * - ``reports/LEVEL_spares.txt``
     - spare groups of the level (release 1.2 only, section "Spare cells")

The standalone constraints read a Tcl variable ``corner`` (``slow``, ``typ`` or ``fast``, slow when
unset) to pick the clock arrivals of that corner. Each port check takes the early or late arrival
that makes it harder, widened to the register nearest the mean, so they are never looser than the
project's own constraints, which count from that register. On the layouts of releases 1.1 and 1.2
the input paths agree with those within 0.04 ns, and the output paths read up to 0.21 ns tighter.

Release 1.1 meets the top's shift-mode output hold under the standalone constraints at both
corners. Its ECO puts 40 delay cells (``eco1_hold_*``) at the result outputs and at the threshold
outputs of channel 2, and the worst output then holds +0.045 ns (slow) and +0.040 ns (fast) under
the standalone constraints, against +0.099 ns and +0.059 ns under the project's own
(``reports/standalone_sdc.txt`` of ``make handoff`` on runs ch-rel-1 and top-eco1-1, release 1.1).
Release 1.2 holds +0.041 ns (slow) and +0.039 ns (fast) there, against +0.095 ns and +0.058 ns
under the project's own (``make handoff`` on runs ch-eco2-1 and top-eco2-1, and the same on runs
ch-eco2-2 and top-eco2-2). Release 1.4, whose channel sclk legs are set so that the threshold
outputs keep 0.06 ns of shift hold at the fast corner under the project's constraints, holds
+0.037 ns (slow) and +0.041 ns (fast) there, against +0.091 ns and +0.060 ns under the project's own
(``make handoff`` on runs ch-eco4-2 and top-eco4-2).
Release 1.0 (run top-rel-1) reads -0.096 ns (slow) and -0.066 ns (fast) there, against +0.070 ns
and +0.045 ns under the project's own, so if you integrate release 1.0, budget its scan outputs
from the project's figures or allow for that difference.


Outline and placement
---------------------

Place the block in R0 with its north edge facing the front end. Its four channels stand in a row,
channel *i* serving lane *i*, and the top's own logic and its two SRAMs fill a strip along the south
edge.

.. list-table::
   :header-rows: 1

   * - Part
     - Origin (um)
     - Size (um)
   * - ``u_channel0`` to ``u_channel3``
     - (20.16, 207.90), then every 1349.28 to the east
     - 1319.52 x 1122.66
   * - gaps between channels
     -
     - 29.76 wide
   * - north strip, port buffers of the front end
     - (0, 1330.56)
     - 5407.68 x 22.68
   * - south strip, the top's logic, APB and result stream
     - (0, 0)
     - 5407.68 x 207.90

The block routes signals on Metal1 to TopMetal1 and its supplies on TopMetal2. Its abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline, so your router reaches the
block only at its pins, and your grid only at its TopMetal2 straps.


Pins
----

Every signal pin is a 0.2 x 0.72 um rectangle on Metal4 at the north or south edge. The front-end
pins of lane *i* lie directly above channel *i*. The clock and core pins stand at the south center,
the APB pins beside them, and the result stream at the east end of the south edge, between the
top's two SRAMs. The table is written from the hand-off abstract by ``flow/handoff/pin_map.py``
(``make integration-pins``) and is not edited by hand.

.. Pin map, written by flow/handoff/pin_map.py from the top's abstract. Do not edit it by hand.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 14 34

   * - Pins
     - Direction
     - Edge
     - Layer
     - x (um)
   * - ``rx0_samples[127:0]``
     - input
     - north
     - Metal4
     - 353.18 to 644.26
   * - ``rx0_dwell``
     - input
     - north
     - Metal4
     - 469.34 to 469.54
   * - ``rx0_rst_n``
     - input
     - north
     - Metal4
     - 471.26 to 471.46
   * - ``rxclk0``
     - input
     - north
     - Metal4
     - 474.62 to 474.82
   * - ``rx0_threshold[7:0]``
     - output
     - north
     - Metal4
     - 881.18 to 921.70
   * - ``rx1_samples[127:0]``
     - input
     - north
     - Metal4
     - 1702.46 to 1993.54
   * - ``rx1_dwell``
     - input
     - north
     - Metal4
     - 1818.62 to 1818.82
   * - ``rx1_rst_n``
     - input
     - north
     - Metal4
     - 1820.54 to 1820.74
   * - ``rxclk1``
     - input
     - north
     - Metal4
     - 1824.38 to 1824.58
   * - ``rx1_threshold[7:0]``
     - output
     - north
     - Metal4
     - 2230.46 to 2270.98
   * - ``rx2_samples[127:0]``
     - input
     - north
     - Metal4
     - 3051.74 to 3342.82
   * - ``rx2_dwell``
     - input
     - north
     - Metal4
     - 3167.90 to 3168.10
   * - ``rx2_rst_n``
     - input
     - north
     - Metal4
     - 3169.82 to 3170.02
   * - ``rxclk2``
     - input
     - north
     - Metal4
     - 3173.18 to 3173.38
   * - ``rx2_threshold[7:0]``
     - output
     - north
     - Metal4
     - 3579.74 to 3620.26
   * - ``rx3_samples[127:0]``
     - input
     - north
     - Metal4
     - 4401.02 to 4692.10
   * - ``rx3_dwell``
     - input
     - north
     - Metal4
     - 4517.18 to 4517.38
   * - ``rx3_rst_n``
     - input
     - north
     - Metal4
     - 4519.10 to 4519.30
   * - ``rxclk3``
     - input
     - north
     - Metal4
     - 4522.94 to 4523.14
   * - ``rx3_threshold[7:0]``
     - output
     - north
     - Metal4
     - 4929.02 to 4969.54
   * - ``scan_in[49:0]``
     - input
     - south
     - Metal4
     - 128.06 to 5148.10
   * - ``scan_out[49:0]``
     - output
     - south
     - Metal4
     - 459.26 to 4619.14
   * - ``scan_cap_en[5:0]``
     - input
     - south
     - Metal4
     - 470.78 to 4519.30
   * - ``scan_en``
     - input
     - south
     - Metal4
     - 2516.54 to 2516.74
   * - ``sclk``
     - input
     - south
     - Metal4
     - 2528.06 to 2528.26
   * - ``rst_n``
     - input
     - south
     - Metal4
     - 2530.94 to 2531.14
   * - ``test_mode``
     - input
     - south
     - Metal4
     - 2569.34 to 2569.54
   * - ``pwrite``
     - input
     - south
     - Metal4
     - 2592.38 to 2592.58
   * - ``pwdata[31:0]``
     - input
     - south
     - Metal4
     - 2593.34 to 2633.86
   * - ``pclk``
     - input
     - south
     - Metal4
     - 2599.10 to 2599.30
   * - ``paddr[15:0]``
     - input
     - south
     - Metal4
     - 2608.70 to 2698.18
   * - ``pslverr``
     - output
     - south
     - Metal4
     - 2634.62 to 2634.82
   * - ``psel``
     - input
     - south
     - Metal4
     - 2635.58 to 2635.78
   * - ``presetn``
     - input
     - south
     - Metal4
     - 2636.54 to 2636.74
   * - ``pready``
     - output
     - south
     - Metal4
     - 2637.50 to 2637.70
   * - ``prdata[31:0]``
     - output
     - south
     - Metal4
     - 2638.46 to 2683.78
   * - ``penable``
     - input
     - south
     - Metal4
     - 2684.54 to 2684.74
   * - ``cclk``
     - input
     - south
     - Metal4
     - 2703.74 to 2703.94
   * - ``res_ready``
     - input
     - south
     - Metal4
     - 5077.82 to 5078.02
   * - ``res_valid``
     - output
     - south
     - Metal4
     - 5078.78 to 5078.98
   * - ``res_data[31:0]``
     - output
     - south
     - Metal4
     - 5079.74 to 5140.42
   * - ``VDD``
     - power
     - straps
     - TopMetal2
     - 0.00 to 5407.68
   * - ``VSS``
     - ground
     - straps
     - TopMetal2
     - 0.00 to 5407.68

.. End of the pin map.

Every input expects a driver no weaker than ``sg13g2_buf_4`` and every output drives 20 fF, as the
budgets below assume. Each port has a buffer of its own inside the block.

Each signal pin carries ``ANTENNAGATEAREA`` (inputs), ``ANTENNADIFFAREA`` (outputs) and
``ANTENNAPARTIALMETALAREA`` on its layer, worked out from the final layout, so your antenna check
sees the gates behind each pin. The block's own diodes at the channels' edges stay in place (run
ant-lef-2, ``runs/channel_antenna_lef.rst``).


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 26 32

   * - Clock
     - Source
     - Period
     - Relation
     - Insertion in the block, slow corner
   * - ``rxclk0`` to ``rxclk3``
     - front end, with each lane's samples
     - 6.4 ns
     - asynchronous to every other clock
     - 2.336 ns at most, skew 0.183 ns in a channel (flat-7)
   * - ``cclk``
     - channel controller side, south center
     - 6.4 ns
     - main clock of the top and of every channel's control side
     - 3.852 ns at most, skew 0.475 ns over both levels (flat-7)
   * - ``pclk``
     - APB, south
     - 20 ns
     - asynchronous to every other clock
     - 1.292 ns at most (flat-7)
   * - ``sclk``
     - tester, south
     - 40 ns
     - scan only, drives every root in test mode
     - port registers of both levels within 5.613 to 6.362 ns in shift mode, a spread of
       0.749 ns (flat-7)

Every crossing between these clocks is synchronized inside the block, so you need no timing
relation between them. The south-edge budgets count from the mean clock arrival at the block's
registers, which at the slow corner is 3.368 ns for cclk and 1.219 ns for pclk at the top's
registers (``make handoff`` on top-eco1-1). At the fast corner they are 1.371 ns and 0.470 ns.
Release 1.0 (top-rel-1) gives the same means within 0.001 ns. The
standalone constraints hold the early and late arrivals around these means for every corner,
widened to the register nearest each mean, so that no check in them is looser than in the
project's own constraints.


Resets
------

Each clock domain has its own active-low reset. It is asserted asynchronously and released inside
the block by a synchronizer on two edges of its own clock, so you can release it at any time while
its clock runs.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Reset
     - Domain
     - What it clears
   * - ``rst_n``
     - cclk
     - the top's cclk logic, every channel's control side and configuration, and every channel's
       sample side. In test mode it is the reset of every domain.
   * - ``presetn``
     - pclk
     - the APB side
   * - ``rx<i>_rst_n``
     - rxclk<i>
     - the sample side of channel *i*

To start the block, release the resets with every clock running, and wait until ``STATUS`` shows the
channels ready before you configure them. For 5 pclk cycles after ``presetn`` rises at the pin the
APB side takes no access, and an access started then completes afterwards.

You can reset one domain alone at any time. The partner end of every crossing clears its handshake
state with it, so no transfer is left half done:

* ``rx<i>_rst_n`` alone clears the sample side of channel *i* and returns ``rx<i>_threshold`` to
  8'h80. The channel keeps its configuration and sends it again once the sample side is back. A
  pending request to that channel ends with an error, and a running sweep drops the channel and
  goes on with the others.
* ``rst_n`` alone clears all cclk logic, including every channel's configuration, and holds every
  sample side in reset. APB accesses to the core end with ``pslverr`` until it is released. A
  running sweep ends without an end-of-sweep word and reads as aborted.
* ``presetn`` alone clears the APB side. An access in flight is discarded, and a write that the core
  had already executed stays done. A running sweep ends with an end-of-sweep word marked aborted.

The resets are bounded inside the block by one period of their own clock (6.4 ns for ``rst_n`` and
``rx<i>_rst_n``, 20 ns for ``presetn``) from the pin, with no hold check.


Timing budgets
--------------

The budgets hold at every corner with the driver and load given above.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Mode
     - Budget at the pin
   * - ``rx<i>_samples``, ``rx<i>_dwell``
     - func
     - change 1.2 to 3.2 ns after the ``rxclk<i>`` edge at the pin
   * - ``rx<i>_threshold``
     - func
     - 2.9 ns output delay against the ``rxclk<i>`` edge at the pin
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - func
     - 8.0 ns input delay from the mean pclk arrival
   * - ``prdata``, ``pready``, ``pslverr``
     - func
     - 8.0 ns output delay from the mean pclk arrival
   * - ``res_ready``
     - func
     - 2.6 ns input delay from the mean cclk arrival
   * - ``res_valid``, ``res_data``
     - func
     - 2.6 ns output delay from the mean cclk arrival
   * - ``scan_in``, held functional inputs
     - shift
     - 2.0 to 8.0 ns input delay from the mean sclk arrival
   * - ``scan_out``, strobed functional outputs
     - shift
     - 0 to 8.0 ns output delay from the mean sclk arrival
   * - ``scan_in``, ``scan_out``
     - func
     - one cclk period, no hold check, since nothing samples them
   * - ``test_mode``, ``scan_en``, ``scan_cap_en``
     - both
     - static in each mode. In capture they change 30 ns into the 40 ns test cycle.

The front-end window is timed against the rxclk pin because rxclk arrives with the data. The
samples are captured on the falling edge of rxclk, which with the insertion above falls near the
middle of the 4.4 ns window. The threshold output leaves within 3.3 ns of the rxclk edge at the pin
in every corner.


Registers
---------

The APB map, the channel registers reached through it, the result packets and the outcome of
requests that meet on one address are given in *Shaula-EOM interface* (sections "Top registers",
"Channel registers" and "Requests that meet").


Test
----

Scan is full, with 50 chains between ``scan_in[49:0]`` and ``scan_out[49:0]``. Every domain shifts on
sclk and only one domain captures in a pattern. ``build/handoff/shaula_eom/shaula_eom_scan.txt``
lists every chain with its order, edges and clock domain, traced from the final netlist.

To apply a pattern you:

1. Hold ``test_mode`` high for the whole test and ``rst_n`` high. The functional clocks,
   ``presetn`` and the front-end resets reach no flop in test mode.
2. Shift with ``scan_en`` high.
3. At 30 ns into the cycle of the last shift edge, set exactly one bit of ``scan_cap_en`` and drive
   ``scan_en`` low.
4. Let the next sclk rise capture. It reaches only the enabled domain.
5. At 30 ns into the capture cycle, drive ``scan_en`` high again, and clear the enable then or
   later.
6. Shift out, which may overlap the next shift in.

A capture with no enable changes nothing, and one with several enables gives undefined values
(*Shaula-EOM interface*, section "Scan capture").

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Chains
     - Domain
     - Capture enable
     - Length (flops)
   * - 10\ *i* to 10\ *i* + 7
     - rxclk\ *i*, channel *i*
     - ``scan_cap_en[2+i]``
     - 435 or 436 (437 or 438 in release 1.3, 440 in release 1.4), falling-edge flops at the heads
       of the first four
   * - 10\ *i* + 8, 10\ *i* + 9
     - cclk, channel *i*
     - ``scan_cap_en[0]``
     - 233, 232
   * - 40
     - pclk
     - ``scan_cap_en[1]``
     - 99
   * - 41 to 49
     - cclk, top
     - ``scan_cap_en[0]``
     - 465 or 466

The chains hold 20,083 flops in all, and the longest takes 466 shift cycles (runs top-rel-1 and
top-eco1-1). In release 1.3 each channel holds 18 more flops, all in its chains, so the chains hold 20,155
flops in all, and the longest still takes 466 shift cycles (run ch-eco3-1). In release 1.4 each
channel holds 3,985 flops, 19 more than in release 1.3, so the chains hold 20,231 flops in all, and
the longest still takes 466 shift cycles (run ch-eco4-1).


Power
-----

The block has one supply pair, VDD at 1.2 V and VSS. Its supply pins are 34 VDD and 34 VSS straps on
TopMetal2, 6 um wide, running the whole width of the block east to west. They stand in pairs about
40 um apart, a VSS strap 6 um below each VDD strap (5.6 um in the northmost pair), so that every
pair keeps the 5.0 um that the kit's rule TM2.bR asks beside TopMetal2 lines wider than 5.0 um.
The south edges of the VSS straps lie at 12.56 um, 51.56 um and every 40 um above to 1291.56 um, and
at 1332.56 um; those of the VDD straps at 24.56 um, 63.56 um and every 40 um above to 1303.56 um, and
at 1344.16 um (the final DEF of run top-eco4-3). The straps join each channel's TopMetal1 supply pins and the top's TopMetal1 grid.
Release 1.3's and earlier tops set each VSS strap 4 um below its VDD strap.

Your grid must hold every strap at the supply. The IR drop below was analysed with each strap
held ideally over its whole length, so connect each one along its length, or at both ends
with enough metal that the drop along 5.4 mm of 6 um TopMetal2 stays small against the figures
below.

.. list-table::
   :header-rows: 1

   * - Figure, typical corner
     - Channel
     - Top
   * - Power in the sustained workload
     - 45.81 mW (ch-rel-1)
     - 222.6 mW with four channels (top-rel-1)
   * - Static IR drop, VDD
     - 0.156% (ch-rel-1)
     - 0.042% (top-rel-1)
   * - Static IR drop, VSS
     - 0.143% (ch-rel-1)
     - 0.284% (top-rel-1)

The figures come from sign-off's power and ir checks of the release 1.0 runs. The top's power counts
each channel at the power of its own run, and the top's drop counts the channels' currents from
that run, so the top's figures rest on the channel's abstract.
The specification allows 3% of static drop per rail, shared as 1.5% for the top and 1.5% for each
channel.


Spare cells
-----------

From release 1.2 both levels carry groups of unused standard cells, so that a late fix can be made
in metal alone. Every standard cell of a level has a group within 150 um. Each level's spare report
lists its groups and is generated from the level's final DEF by ``flow/eco2/spare_report.py``.
``make handoff`` writes them as ``reports/eom_channel_spares.txt`` and
``reports/shaula_eom_spares.txt`` and fails when either counts a fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel (ch-eco2-1)
     - Top (top-eco2-1)
   * - Groups
     - 29
     - 37
   * - Spare cells
     - 598
     - 785
   * - Standard cells served
     - 32,427
     - 30,909
   * - Worst distance from a standard cell to its nearest spare
     - 135.0 um
     - 134.3 um
   * - Tie nets, most pins on one
     - 151, 8
     - 200, 8

The channel's groups lie in its north region (``north_1`` to ``north_14``), its south strip
(``south_1`` to ``south_5``) and the two register bands between the SRAM rows (``band1_*`` and
``band2_*``). The top's lie in the south strip (``south_1`` to ``south_23``), in the north strip at
the threshold outputs (``north_1`` to ``north_9``) and beside the APB bridge (``apb_1``, ``apb_2``),
the sequencer (``seq``), the fit (``fit``) and the DDJ correlator (``ddj``). A group's location in
the report is the centre of its cells in the level's own coordinates. For a channel's group at
the top, add the channel's origin (section "Outline and placement"), since every channel is placed
in N.

Each spare is named ``spare_GROUP_ROLE_N`` (``spare_band1_1_flop_2``), and within a channel at the
top it is found under the channel's instance (``u_channel2/spare_band1_1_flop_2``). A group holds
the cells below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 40

   * - Role
     - Cell
     - Count
     - Pins as delivered
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inputs low
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - input low
   * - ``a21oi``, ``o21ai``, ``xor2``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``
     - 1 each
     - inputs low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1, 3 in ``apb_1`` and ``apb_2``
     - data and select low
   * - ``buffer``
     - ``sg13g2_buf_16``
     - 1
     - input low
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - input low
   * - ``outdelay``
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
     - 1 each, in the groups at the north and south outputs only
     - input low
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 2
     - clock, data, scan input and scan enable low, reset high (inactive), in no scan chain
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - pin on a tie-low net
   * - ``tielo``, ``tiehi``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 or 5, and 1
     - drive the tie nets ``spare_GROUP_low_N`` and ``spare_GROUP_high_1``

Every output is left open. The groups at the outputs are ``south_1``
to ``south_5`` and ``north_9`` in the channel, and ``south_2``, ``south_3``, ``south_9``,
``south_11``, ``south_15``, ``south_20``, ``south_22``, ``north_2``, ``north_4``, ``north_7``,
``north_9``, ``fit`` and ``ddj`` at the top.

The project's timing, hold and floorplan checks set a spare aside while its name starts with
``spare_``, every input is on a tie net and no output has a load. Once you connect a spare it is
judged like any other cell.

To use a spare in a metal-only change, keep to these rules:

1. Cut each input that you use free of its tie net, and leave the others tied. A tie cell must
   still drive 8 pins or fewer.
2. Connect a used flop's clock to a leaf net of its own domain that has fewer than 8 sinks. A leaf
   with 8 already fails the electrical check with a ninth. List the new sink under the ``except``
   of the change's ``[frozen]`` table, since the ``clock_tree`` item counts it as added.
3. Stitch a used flop in metal into a scan chain of its own domain, such as a pclk chain for a
   pclk flop, even where a chain of another domain runs closer. The scan checks take the chain's
   new length from the database.
4. Fix an antenna violation on a new wire with the group's diode, whose pin you cut free of its
   tie-low net, or by moving the wire to a higher layer. A metal-only change cannot add a cell, so
   the router's own diode insertion is not available.
5. Time the level again in both modes at both sign-off corners.


Known limitations
-----------------

* The channels are built with K = 1 error class. Error counts are not split by the preceding
  bits, so the eye map does not show data-dependent jitter, and DDJ comes from the correlator
  alone. K = 4, as planned, would have cost 38,540 cells a channel against 26,423 (run ch-k-size).
* A user pattern is a multiple of 32 bits, from 32 to 8192.
* A tail is fitted only when it holds two usable points. At the reset dwell the resolvable RJ is
  38 to 134 ps at zero DJ, and below 19 ps every fit is flagged invalid (*Shaula-EOM
  specification*, section "Resolvable RJ").
* The global routes leave tracks over the router's reserve before detailed routing, 25 in a
  channel (ch-rel-1) and 7,015 at the top (top-rel-1), in a band that follows the sequencer.
  Detailed routing of both ends with no violation.
* The sign-off command counts a port budget that has a reference register from that register's
  early clock arrival at hold and its late arrival at setup (0.28 ns either side of the mean for
  sclk at the top's slow corner). Flat timing across both levels, with the port budgets counted
  from the top's own reference register, stands in and passes both modes at both corners: shift
  hold at the threshold outputs +0.054 ns slow and +0.033 ns fast (runs flat-8 and flat-9).
* The IR drop was analysed with ideal supplies on every strap, and the top's power and drop rest
  on the channel's own run, as above.
