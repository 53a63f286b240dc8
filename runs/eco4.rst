Release 1.4: the user-pattern checker under a shortened length, and the sclk legs
=================================================================================

Release 1.4 mends two defects of release 1.3's channel RTL and one miss of its layout (*Shaula-EOM
design review*, findings FX-5 to FX-7). The user-pattern checker wrapped its word positions only
where they equalled the last word, so after ``CH_USER_LEN`` was shortened below a position the
replay read words beyond the pattern and a scan ran past the length. The refetch address that
release 1.3 added was formed from flops that the sample-side reset clears, so the pattern memory's
address could change between edges as that reset fell. And release 1.3's top kept release 1.2's
channel sclk legs for a channel whose rxclk registers stand 0.19 ns later, which put sclk at the
port registers of both levels 0.870 ns apart in shift mode, against 0.8 ns.

The RTL stays frozen: the repair is ``eco4/rtl.patch``, applied after ``eco/rtl.patch`` and
``eco3/rtl.patch`` to a copy in ``build/eco4/src``. ``make eco4`` builds both levels
(``eco4/eco4.mk``):

* The channel (``eom_channel_eco4``) is laid out again from the repaired RTL by its own flow
  (``build/eom_channel_r14``), in release 1.3's outline, with its pins and with the cclk arrival
  that the top's tree was balanced to, and release 1.2's spare stages then place the spare groups
  on it, as in release 1.3.
* The top (``shaula_eom_eco4``) is release 1.3's routed top with the new channel in its four
  places. A new stage sets each channel's sclk leg for the new channel, and the top's hold rounds
  and setup round then run on the extracted wires. The top's RTL is release 1.3's.

RTL change
----------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Finding
     - Registers
     - Logic
   * - FX-5
     - new: ``offset_reduced`` (8), ``reduce_low``, ``reduce_offset``, ``reduce_offset_low``;
       ``refetch_addr`` (8) becomes a register
     - when the pattern configuration changes, the head word and then the scan offset's word are
       reduced modulo the new length, four bits a cycle; a position, scan word or offset word above
       the last word reads its reduced copy until a valid word moves it; a scan ends after its
       compare when its word is at or above the last word, in the checker and in ``queue_restart``
   * - FX-6
     - ``refetch_addr`` has no reset
     - the refetch one cycle later restarts the queue from ``refetch_addr``, so the memory's address
       no longer follows ``position_word``, ``scan_word``, ``state``, ``align_count`` or
       ``scanning`` through logic; every other pin of the pattern memory and of the Q table already
       came from registers with a synchronous reset or none
   * - FX-7
     - none
     - layout only (below)

The registers are left unreduced, as the reference model keeps ``POS``, ``Q`` and ``O``, so that a
length cut and restored with no valid word between keeps the old position in both. Synthesis gives
27,656 cells and 3,985 registers, against 26,850 and 3,966 for release 1.3; the remainder circuit
into ``refetch_addr`` is the worst path before repair (-0.694 ns at synthesis).

Bench
-----

The project's bench gains three runs (``eco4/tb.patch``; cases ``userlock`` and ``userscan``
written by ``model/make_cases.py``, which regenerates the fourteen earlier cases unchanged). The SRAM
pin watcher of release 1.3's ``sramreset`` now watches the data pins as well. ``make
eco4-bench-frozen`` runs the new runs on release 1.3's RTL, where each fails on its own checks, and
``make eco4-bench`` runs all 25 runs on release 1.4's RTL, where all pass.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - Run
     - Finding
     - What it checks
     - On release 1.3's RTL
   * - ``userlock``
     - FX-5
     - locked lanes whose 1,024-bit pattern is one 128-bit sequence eight times over;
       ``CH_USER_LEN`` drops to 127 with the gate low while the replay position is 128 or more
       (eight positions from 130 to 980), and two sweeps are compared with the reference model
     - ``stream`` missed 16 times (every reference-dwell packet)
   * - ``userscan``
     - FX-5
     - a scan stopped at ``Q`` = 160 to 608 with no match, then the 128-bit stream and
       ``CH_USER_LEN`` 127, eight rounds against the reference model
     - ``stream`` 13
   * - ``refetchreset``
     - FX-6
     - a configuration change, then ``rx_rst_n`` (21 attempts) or ``rst_n`` (3) falling 0.3 to
       6.0 ns after the edge at which the memory's enable rises, in a locked replay and in a scan
     - ``sram-pins`` 24

Each run takes 2 to 5 s in Verilator (run eco4-bench-1), and the three new runs also pass in the
simulator Poppy and with seeds 2, 3 and 7.

Layout
------

The new channel layout gives, on the flow's extraction, +0.125 ns of setup at the slow corner and
+0.106 ns of hold at the fast one (release 1.3's layout: +0.066 ns and +0.121 ns). Its rxclk
registers stand at a mean of 2.081 ns and its cclk registers at 2.315 ns after the frame's delay
(taps stage). Release 1.2's spare stages placed 29 groups (598 cells), every standard cell within
135.7 um of one.

Each new layout gives its rxclk tree a latency of its own (release 1.0 and 1.2: 2.109 ns, release
1.3: 2.296 ns, release 1.4: 2.081 ns), while the top's channel sclk legs were padded once, for
release 1.0's channel, until each channel's threshold outputs met shift hold. The legs stage
(``flow/eco4/legs.tcl``) therefore sets each leg again on the routed top, at the fast corner on the
extracted wires: a leg whose threshold outputs miss 0.06 ns of shift hold gets a delay cell, and a
delay cell of a leg with hold to spare becomes a buffer, which fits its site, taking first the
swap that leaves the least hold above 0.06 ns. The leg's last cell drives the long wire to the
channel's sclk pin, whose tree latency follows the transition there, so one such swap moves the
outputs by 0.04 ns with ``sg13g2_buf_1`` and by 0.15 ns with ``sg13g2_buf_2``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Channel
     - Threshold hold before
     - After the route
     - Leg change
   * - ``u_channel0``
     - +0.064 ns
     - +0.064 ns
     - none
   * - ``u_channel1``
     - +0.041 ns
     - +0.086 ns
     - one delay cell added, one made a buffer
   * - ``u_channel2``
     - +0.028 ns
     - +0.064 ns
     - one delay cell added, one made a buffer
   * - ``u_channel3``
     - +0.061 ns
     - +0.061 ns
     - none

A trial of the same stage on release 1.3's top, whose threshold outputs held +0.106 to +0.141 ns,
made two delay cells of ``u_channel0``'s and ``u_channel3``'s legs buffers and one of each other
leg's, and left +0.058 to +0.076 ns.

With the new channel's views the channel-bus read paths into ``u_seq`` missed setup by 0.219 ns on
the extracted wires (``u_channel3`` to ``u_seq.word_data[20]``), and the top's own setup round
mended them: it resized six cells, moved two by a few sites, and took one hold delay cell
(``hold9478``) down to a buffer. The top ends at +0.147 ns of setup at the slow corner and +0.120 ns
of hold at the fast one (flow's extraction), with 2 cells added, 8 resized, 2 moved and 41 nets
rerouted against release 1.3's top (sign-off's count).

Flat timing of both levels (release 1.3: run eco3-checks-1; release 1.4: run eco4-checks-1):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 1.3
     - Release 1.4
   * - sclk at the port registers, shift, slow
     - within 0.8 ns
     - 0.870 ns
     - 0.624 ns
   * - cclk insertion and skew
     - 5.1 ns, 0.8 ns
     - 3.864 ns, 0.442 ns
     - 3.864 ns, 0.435 ns
   * - rxclk insertion and skew, worst channel
     - 2.7 ns, 0.5 ns
     - 2.510 ns, 0.161 ns
     - 2.319 ns, 0.150 ns
   * - Setup, func, slow
     - met
     - +0.116 ns
     - +0.124 ns
   * - Hold, shift, slow and fast
     - met
     - +0.216 ns, +0.095 ns
     - +0.076 ns, +0.049 ns

The spread now runs from the top's port registers at 5.670 ns to the channels' at 6.267 ns (slow
corner, late latency).

TopMetal2 strap space
---------------------

.. image:: ../doc/images/shaula_eom_eco4_straps.png
   :width: 600
   :alt: The top's north-east corner: TopMetal2 strap pairs 5.6 um and 6.0 um apart over the TopMetal1 grid

The top's TopMetal2 supply straps are 6 um wide and run the whole die width. Up to release 1.3 each
VSS strap lay 4 um below its VDD strap, against the 5.0 um that the kit's rule TM2.bR asks beside a
line wider than 5.0 um over a run of more than 50 um, at all 34 pairs. The kit's deck as installed
(tables topmetal1, topvia2 and topmetal2, recommended rules on) reports no marker on release 1.0's
top (run kit-tm2-1): it measures the rule as a separation between the layer and its own wide part,
and each wide line, standing beside its own copy, hides the line next to it. The project's own deck
``tests/drc/topmetal2_wide_space.drc`` measures the space between any two TopMetal2 lines over runs
of more than 50 um and keeps the pairs that touch a wide line.

The stage ``flow/eco4/straps.tcl`` runs on the routed top after the setup round and before the final
stage. It moves each VDD strap 1 um north and each VSS strap 1 um south, with the TopVia2 vias and
the supply pin shapes on them, after checking that every moved via still lands on its net's
TopMetal1 (the top's straps or a channel's supply pins). Two pairs cannot open that way, because
some TopMetal1 straps end at a TopMetal2 strap: the east VSS strap of TopMetal1 ends at the lowest
VSS strap, so that pair's VDD strap moves 2 um; the north strip's VSS straps of TopMetal1 end at the
northmost VSS strap and its short VDD straps end 1.53 um above the VDD strap, so that pair's VDD
strap moves 1.6 um, the most in steps of 0.1 um at which its vias' TopMetal1 stays on those straps. 68 straps and 5,288 vias move; the narrowest pair is 5.6 um apart. The final DEF differs
from release 1.4's signed-off DEF of commit 4e7d9c9 only in the supply nets' TopMetal2 and TopVia2
lines and in the TopMetal2 boxes of the VDD and VSS pins; the DEF written from the stage's input
still hashes to 474a550e9310, that release's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - kit-tm2-1
     - The kit's ``run_drc.py`` on release 1.0's top GDS with the tables above, recommended rules on
       (TM2.bR executed): no marker, 80 s
   * - wide-old-1
     - The project's deck on the GDS of release 1.0's, 1.1's and 1.2's tops: 34 TM2.bR markers each,
       one at each pair, 9 s a GDS
   * - wide-bad-1
     - ``make eco4-wide-space-bad`` on release 1.3's top: 34 markers, as the check asks
   * - wide-1
     - ``make eco4-wide-space`` on release 1.4's top after the stage: 0 markers
   * - frozen-straps-1
     - The sign-off command's frozen check alone on the new top: 7 of 7 items passed

The top's sign-off runs the same deck as an own deck (item ``own/topmetal2_wide_space``). The
channel draws no TopMetal2 and is unchanged.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Result
   * - ch-eco4-1
     - On the working tree before commit 4e7d9c9, with the same build inputs and layout: 30 checks
       passed, ``record`` failed because ``runs/signoff.csv`` had no row for the new level yet
       (SIGNOFF FAIL). Setup +0.281 ns, hold +0.103 ns, IR 0.215%, 46.7 mW, mutants 29 of 30 of all
       and 15 of 20 of control, frozen 569 cells added (the spare groups), 0 removed, 0 moved, 181
       nets rerouted
   * - top-eco4-1
     - The same working tree: 30 checks passed, ``record`` failed for the same reason and
       ``levels`` because the channel's report of run ch-eco4-1 says FAIL (SIGNOFF FAIL). Setup
       +0.136 ns, hold +0.117 ns, IR 0.286%, 226.0 mW, mutants 26 of 30 of all (survivors 5, 12, 13,
       23, as in release 1.3) and 14 of 20 of control, frozen 2 cells added, 0 removed, 2 moved, 41
       nets rerouted
   * - ch-eco4-2
     - The clean build of commit 4e7d9c9 (``runs/clean_build_4e7d9c9.rst``), with ``--record``:
       SIGNOFF PASS eom_channel_eco4, 30 passed; not applicable: rebuilt, levels, faults, record.
       Every figure as in ch-eco4-1
   * - top-eco4-2
     - The same build: SIGNOFF PASS shaula_eom_eco4, 31 passed; not applicable: rebuilt, faults,
       record. Every figure as in top-eco4-1

   * - ch-eco4-3
     - The clean build of commit 7335c08 (``runs/clean_build_7335c08.rst``), the channel unchanged,
       with ``--record``: SIGNOFF PASS eom_channel_eco4, 30 passed. Every figure as in ch-eco4-1
   * - top-eco4-3
     - The same build, the top with its TopMetal2 straps apart: SIGNOFF PASS shaula_eom_eco4, 31
       passed; not applicable: rebuilt, faults, record. Setup +0.135 ns, hold +0.117 ns, IR 0.286%,
       226.0 mW, mutants 26 of 30 of all (the same four survivors) and 14 of 20 of control, frozen 2
       cells added, 0 removed, 2 moved, 43 nets rerouted; drc items ``own/topmetal2_wide_space``
       and the kit's deck passed

The clean runs compared the lock and wrote their figures into ``runs/signoff.csv``. Release 1.4's
project checks and bench passed on each clean build (runs eco4-checks-2 and eco4-bench-2 at commit
4e7d9c9, eco4-checks-3 and eco4-bench-3 at commit 7335c08). Runs ch-eco4-2 and top-eco4-2 signed
off the top before its straps moved apart; top-eco4-3 signs off the top as it now stands.

Project checks
--------------

``make eco4-checks`` (run eco4-checks-1, on the working tree before commit 4e7d9c9, with the same
build inputs) passed all 14 runs on ``build/eom_channel_eco4`` and ``build/shaula_eom_eco4``: scan
shift (10 and 50 chains), scan capture by enable (3 and 7 patterns), the four-state reset check,
equivalence of both final netlists with the repaired RTL (channel 471 s, top 12 s), flat timing
(above), the hold report (channel 0.92%, top 0.87%, total 0.91%, against 2%), the crossing report
(82 of 82), scan-enable and capture timing, and the floorplan checks. ``make eco4-checks-bad`` failed all 16 of its runs as they must, the wired spare
flop of flat timing among them (run eco4-checks-bad-1). With the strap stage the checks count 15
runs and their bad twins 17: run eco4-checks-3 on the clean build of commit 7335c08 passed all 15
(flat timing as above but sclk at the port registers 0.623 ns), and run eco4-checks-bad-2 on the
working tree's identical build failed all 17 as they must.

``make handoff`` on the clean build of commit 4e7d9c9 built release 1.4's 39 views (HANDOFF PASS),
and again on the clean build of commit 7335c08, with the top's supply pins at the moved straps.
The top's shift output hold under the hand-off's standalone constraints is +0.037 ns slow and
+0.041 ns fast (release 1.3: +0.176 ns and +0.051 ns), smaller because the trimmed legs leave the
threshold outputs less hold, and still met.

Not done, and weaknesses
------------------------

* The refill after a change of the pattern configuration now takes one cycle more: the refetch
  comes at the second edge after the change and the scan offset is reduced by the fourth, so the
  pattern words of a refill, 4 to 5 rxclk cycles after the change, are still checked against the
  old queue. The interface asks for configuration with no valid words.
* The checker advances ``position_word`` in PRBS mode, where the model's ``POS`` stays put, so a
  switch from PRBS to a user pattern while the lane is checking or locked can still differ from the
  reference model. It is not one of the defects mended here and is not tested. After release 1.4
  the interface (*Shaula-EOM interface*, section "Requests at the channel") leaves what the checker
  compares undefined after a ``CH_CONFIG`` write that changes the pattern kind, until the checker
  next enters its search state, and asks for a pattern word to be written before the next dwell;
  the release notes no longer list the switch as a limitation. No run of the project's bench
  compares records with the reference model after a change of the pattern kind (``refetchreset``
  changes it only to watch the pattern memory's pins).
* Not tested: a length change during the align phase, a longer length with a position out of
  range, a change at the longest length (8,192 bits), a length and selection change together, and
  two configuration changes fewer than four cycles apart, which the link's handshake does not
  produce.
* ``userlock`` shows the fault of release 1.3 in the reference dwell's packets only, because the
  lane locks again before the eye dwell; the eye record of 12,000 UIs matches on release 1.3 too.
  ``userscan`` sees a later lock through the reference dwell's complete flag and its history counts,
  which are coarse, so a lock one or two words late could go unseen.
* ``refetchreset`` rewinds every locked attempt to the same window and does not exercise a refetch
  during the align phase. The pin watcher does not cover the constant pins of the memories, the
  correlator's and eye map's memories, or a change at the same instant as the edge.
* Two mutants of the channel's sign-off draw survive that release 1.3's run did not have
  (ch-eco4-1). Survivor 105 (the load condition of ``refetch_addr`` inverted) is killed by the
  project's bench runs ``userlock`` and ``userlength`` (stream 16 and 14 misses), which the sign-off
  command's bench of twelve runs cannot hold. Survivor 96 (``state == SEARCH`` stuck at 1 in the
  load of ``key``) survives all 25 runs, and a model-checker proof of the pattern checker alone
  (k-induction at depth 1, the mutant beside the original, every input free, asynchronous resets
  taken as synchronous) shows that it changes none of the checker's outputs, since ``key`` is read
  only while a scan runs and every scan loads it first. That proof is not in the repository, and it
  does not cover two copies powering up in different states or a scan dump in test mode.
* The setup round of the top took one hold delay cell (``hold9478``) down to a buffer; every hold
  check still passes.
