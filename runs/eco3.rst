Release 1.3: four RTL repairs
=============================

Release 1.3 mends four defects of release 1.2's RTL (*Shaula-EOM design review*, findings FX-1 to
FX-4): ``cb_count`` showed a full bank for one cycle as a ring clear ended, the user-pattern search
started on a stale queue of pattern words after a change of the pattern configuration, ``presetn``
could make the core execute a request that no one made, and a reset near a clock edge could change
the pins of the pattern memory or of the Q table between edges. The RTL stays frozen: the repairs
are ``eco3/rtl.patch``, which make applies after release 1.1's ``eco/rtl.patch`` to a copy in
``build/eco3/src``, with ``eco3/constraints.patch`` for the reason given for the held request's
crossing. ``make eco3`` builds both levels (``eco3/eco3.mk``).

* The channel (``eom_channel_eco3``) is laid out again from the patched RTL by its own flow, in
  the outline and with the pins of release 1.2's channel (``build/eom_channel_r13``), and release
  1.2's spare stages then place the spare groups on it.
* The top (``shaula_eom_eco3``) is a functional ECO on release 1.2's routed top, with the new
  channel in its four places. No cell moves.

RTL change
----------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Defect
     - Registers
     - Logic
   * - FX-1
     - none
     - ``cb_count`` held at 0 also in the cycle that takes a clear's acknowledge
   * - FX-2
     - new: ``queue_user``, ``queue_words`` (the pattern configuration the queue was fetched
       under), ``position_word`` (kept in synthesis now, the replay position's word), ``refetch``
     - a change of the user selection or of ``user_words`` restarts the queue from the word at its
       head, taken one cycle later from the position registers
   * - FX-3
     - ``u_apb.u_port.req_write``, ``req_addr``, ``req_wdata`` lose their reset
     - none
   * - FX-4
     - ``write_pending``, ``restart_late``, ``refetch`` and the Q table's and fitter's enables take
       a synchronous reset; ``fetch_addr``, ``fetch_count``, ``head_count``, ``restart_addr`` and the
       Q table's write, address and data none
     - none

The reason given for the crossing of the held request in both modes' constraints and in the
sign-off configuration now includes the case of ``presetn``: the request stays still from its toggle
until its acknowledge, or until the core has seen the link drop.

Bench
-----

The project's bench gains five runs (``eco3/tb.patch``, cases written by ``model/make_cases.py``).
``make eco3-bench-frozen`` runs them on release 1.2's RTL, where each fails on its own checks, and
``make eco3-bench`` runs all 22 runs on release 1.3's RTL, where all pass.

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - Run
     - Defect
     - What it checks
     - On release 1.2's RTL
   * - ``ringclear``
     - FX-1
     - ``cb_count`` at the pins of all four channels in every cycle of five kinds of clear, and
       ``CH_STATUS`` read in each cycle of a clear
     - ``clear-count`` missed 300 times, ``clear-status`` 5
   * - ``userlength``
     - FX-2
     - the issue's input B: ``CH_USER_LEN`` changed and a stored word rewritten with the gate low,
       three sweeps against the reference model
     - ``stream`` missed 22 times
   * - ``userreset``
     - FX-2
     - the issue's input A: ``rx<i>_rst_n`` pulses of 0.5 to 6.5 ns before each of eight sweeps,
       against the reference model
     - ``stream`` 56, ``sram-pins`` 32
   * - ``heldrequest``
     - FX-3
     - ``presetn`` falling 10 to 40 ns into a ``CODE_STEP`` and a ``CH_DWELL`` write, with the
       request bits skewed by 0.8 and 5.0 ns
     - ``held-request`` 84, ``sweep`` 8, ``executed`` 4
   * - ``sramreset``
     - FX-4
     - ``rx_rst_n`` or ``rst_n`` falling 0.3 to 7.2 ns after a write enable rises; every pin
       change of both memories against the clock, and every other stored word
     - ``sram-pins`` 79

The sign-off command's bench stays release 1.1's twelve runs, because it takes twelve runs at most
and a bench that does not reach inside the design. The new runs reach inside it (the held request,
the memories' pins), so they run in the project's bench alone. Each check that cannot fail on
release 1.2 was seen to fail on a planted fault of release 1.3's RTL (``clear-busy``,
``status-hit``, ``setup``, ``sram-words``).

Layout
------

The channel's repair was first made as an ECO of release 1.2's routed channel, with the netlist
patch of release 1.1 extended for it: registers that only the new synthesis has (``queue_user``,
``queue_words``, ``position_word``, which synthesis had dropped as unread), a register that the
routed netlist holds as its complement (``restart_late``, reset to 1, is a flop with a clear that
stores its inverse), load buffers for weak drivers, targets kept off the SRAMs, and the legalizer
free to move neighbours. Every trial missed setup in the setup stage, at the slow corner on the
trial route:

.. list-table::
   :header-rows: 1
   :widths: 48 16 36

   * - Trial
     - Worst setup
     - Cause
   * - first RTL, queue advance held in the refetch cycle
     - (1,318 cells)
     - every bit of the window's next state changed, so the patch rebuilt the queue's multiplexers
   * - advance kept, new registers clocked like a register of a similar name
     - -3.1 to -0.78 ns
     - new cells legalized up to 180 um from their targets, split across the pattern memory
   * - clocks from the nearest leaf, targets off the SRAMs, load buffers
     - -0.17 ns
     - the restart address's new gate after the match arithmetic, whose last old gates the ECO
       cannot size
   * - head refetched one cycle later from the position registers (``refetch``)
     - -1.15 ns
     - long wires of the new position logic in the crowded rows around ``u_pattern``
   * - the same, neighbours moved aside (192 cells)
     - -0.60 ns
     - ``refetch`` far from the restart logic that feeds it

The channel is therefore laid out again from the patched RTL (the last RTL above, which the bench
and the directed trials of the repair gave the same results as the others) by its own flow, with two
settings that keep it in release 1.2's frame: the outline and every signal pin from release 1.2's
final DEF (``CHANNEL_FRAME_DEF``), and the cclk registers delayed to the mean arrival of 2.209 ns that
the top's tree was balanced to (``CHANNEL_FRAME_CCLK``). Without the second, the new tree's cclk
registers stood at 1.714 ns, and flat timing read a cclk skew of 1.060 ns across the hierarchy, over
the 0.8 ns target. With it they stand at 2.339 ns (taps stage) and the skew is 0.442 ns.
Release 1.2's spare stages then placed 29 groups (598 cells) on the new layout, every cell within
133.4 um of one, routing 151 tie nets and moving 15 neighbouring nets and no clock wire. The
channel's abstract is release 1.2's: the LEF differs only in antenna areas.

The top's netlist patch changes 76 endpoints (the clears of the held request and of the Q table's
registers, the Q table's and fitter's enables) with 20 cells and removes 7 reset buffers that fed
only registers which have no reset now. The output stage adds no hold cell and the hold rounds none.
With the new channel's views the channel-bus read paths into ``u_seq`` missed setup by 0.402 ns on
the extracted wires, because the new channel's ``cb_rd_data`` leaves 0.64 ns later than release
1.2's at the slow corner, and the threshold outputs by 0.007 ns. The top's own setup round on the
extracted wires mended both (+0.129 ns on the flow's extraction): it sized up and moved four
buffers, and took seven of release 1.1's output hold delay cells at the threshold outputs
down to buffers. A trial that kept those cells as they were left the threshold outputs 0.022 ns
short at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level (flow's extraction)
     - Setup slow
     - Hold fast
     - Cells added
   * - ``eom_channel_r13`` (new layout)
     - +0.066 ns
     - +0.121 ns
     - 26,844 from synthesis
   * - ``eom_channel_eco3`` (spares)
     - +0.066 ns
     - +0.121 ns
     - 598 spares
   * - ``shaula_eom_eco3``
     - +0.129 ns
     - +0.120 ns
     - 20, 7 removed, 4 moved


Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - ch-eco3-1
     - SIGNOFF PASS eom_channel_eco3: 30 passed; not applicable: rebuilt, levels, faults, record.
       Setup +0.095 ns, hold +0.123 ns, IR 0.147%, 45.6 mW, mutants 29 of 30 of all and 17 of 20 of
       control, frozen 569 cells added (the spare groups, by the sign-off command's count), 0
       removed, 0 moved, 167 nets rerouted
   * - top-eco3-1
     - SIGNOFF PASS shaula_eom_eco3: 31 passed; not applicable: rebuilt, faults, record. Setup
       +0.133 ns, hold +0.117 ns, IR 0.281%, 221.9 mW, mutants 26 of 30 of all (survivors 5, 12, 13,
       23) and 14 of 20 of control, frozen 20 cells added, 7 removed, 4 moved, 98 nets rerouted

Both runs compared the lock. Their figures are in ``runs/signoff.csv`` (``--record``). A first run
of the top with release 1.1's output hold cells kept failed ``slack`` (output setup -0.022 ns at
``rx2_threshold[4]``) and ``frozen``, and one started before the channel's run had written its
report could not run ``lvs`` and ``drc``; neither is a record.

Project checks
--------------

``make eco3-checks`` (run eco3-checks-1) on ``build/eom_channel_eco3`` and ``build/shaula_eom_eco3``:
scan shift (10 and 50 chains, the channel's from its new layout: 437 or 438 and 233, 232 flops),
scan capture by enable, the four-state reset check, equivalence of both final netlists with the
patched RTL, the hold report (channel 0.60%, top 0.86%, total 0.65%), the crossing report (82 of 82),
scan-enable and capture timing, and the floorplan checks all pass. Flat timing fails one target
(below). ``make eco3-bench`` passes 22 of 22 runs and ``make eco3-bench-frozen`` shows each new run
failing on release 1.2's RTL. ``make eco3-checks-bad`` fails 17 of its 18 runs as they must.
``make handoff`` built release 1.3's views (HANDOFF PASS: 39 views, the standalone constraints
pass, the top's shift output hold +0.176 ns slow and +0.051 ns fast). The routed pictures with the
spare groups marked are ``doc/images/eom_channel_eco3_routed.png`` and
``doc/images/shaula_eom_eco3_routed.png`` (``make eco3-images``).

Release 1.0's channel and top, release 1.1's ECO and release 1.2's spare levels rebuilt with this
session's scripts to the same final DEF as before (sha256 5fd9857fc179, 0959e7a89429, a4db401dea13,
cd7f87ac2848).

Not done, and weaknesses
------------------------

* Flat timing misses one target in shift mode: sclk reaches the port registers of both levels
  within 0.870 ns at the slow corner, against 0.8 ns (0.749 ns in release 1.0). The new channel's
  rxclk registers stand 0.19 ns later than release 1.2's, and its channels' sclk legs at the top
  were balanced to those. Every path meets setup and hold in both modes at both corners in the same
  run. Because the good layout already misses that target, ``make eco3-checks-bad`` cannot show its
  wired-spare case failing on that fault alone in shift mode (``flat-timing-spare-bad``), and that
  run is listed as a miss; the other 17 runs failed as they must.
* The repair of FX-2 matches the reference model when the length grows or the selection changes. A
  length shortened below the replay position while locked still differs from the model (9 of 10
  directed trials), because the checker wraps its positions only at equality and the model takes
  them modulo the new length. This is release 1.2's behaviour and is not one of the four defects.
* The pattern words of a refill, 3 to 4 rxclk cycles after a change of the pattern configuration,
  are still checked against the old queue. The interface asks for configuration with no valid
  words.
* A pattern or Q table write cut by a reset is now completed at the first clock edge of the reset
  or not at all (*Shaula-EOM interface*, section "Requests at the channel").
* The registers that drive the memories' pins take their reset as data, so a reset falling close
  to a clock edge can leave one of them metastable for that edge. They settle within the cycle.
* The new bench runs reach inside the design (the held request, the memories' pins and their
  arrays), so they cannot run on a netlist and are not in the sign-off command's bench. A check
  that watches only one skew pattern of the held request (FX-3) cannot show other skews.
* Seven of release 1.1's output hold cells at threshold outputs became buffers. The hand-off's
  standalone shift constraints still hold at the outputs (+0.176 ns slow, +0.051 ns fast, ``make
  handoff``; release 1.2: +0.041 ns, +0.039 ns), because the new channel's threshold outputs leave later.
* The netlist-patch extensions for new and complemented registers, the load buffers and the moved
  neighbours were used in the channel's trials only; the top's patch uses the load buffers alone.

