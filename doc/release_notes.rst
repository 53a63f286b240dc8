Shaula-EOM release notes
========================

Shaula-EOM is the four-channel eye capture and jitter decomposition block of a serial tester's
timing ASIC, in IHP SG13G2. It takes one 128-bit oversampled word per rxclk cycle from each of four
lanes, fits a dual-Dirac model to every bathtub tail for RJ and DJ, reduces the data-dependent
jitter, and streams the results out over a 32-bit valid/ready interface, with APB for control.
The core clock is 156.25 MHz.


Release 1.4
-----------

Release 1.4 mends two defects of release 1.3's channel RTL and a target that release 1.3's layout
missed (*Shaula-EOM design review*, findings FX-5 to FX-7):

* The user-pattern checker takes every position that it keeps modulo the length in force when
  ``CH_USER_LEN`` is shortened, as the algorithm document's rules for the user pattern ask: a
  locked lane replays the new pattern from its position modulo the new length, and a scan whose
  position is at or beyond the new length makes one more step at that position modulo the new
  length and ends unless that step finds the key.
* The pattern memory's address after a change of the pattern configuration comes from registers
  alone, so that it changes only at rxclk's rising edge, also when a reset falls between edges.
* sclk reaches the port registers of both levels within 0.8 ns again in shift mode (0.624 ns at the
  slow corner), because the top's channel sclk legs are set for the new channel.
* The top's TopMetal2 supply straps keep the kit's wide-line space (rule TM2.bR, 5.0 um beside a
  line wider than 5.0 um over a run of more than 50 um): each VSS strap lies 6 um below its VDD
  strap, 5.6 um in the northmost pair, where earlier releases left 4 um.

The RTL stays frozen: the change is ``eco4/rtl.patch``, applied after releases 1.1's and 1.3's
patches to a copy. The channel (``eom_channel_eco4``) is laid out again from the repaired RTL in
release 1.3's outline and pins, and carries release 1.2's spare groups, placed afresh (29 groups,
598 cells, every cell within 135.7 um of one). The top (``shaula_eom_eco4``) is release 1.3's
routed top with the new channel in its four places, its sclk legs set again, a setup round on
its extracted wires and a last stage that moves its TopMetal2 straps apart. The project's bench has three new runs, each failing on release 1.3's RTL
(``runs/eco4.rst``).

``make handoff`` builds release 1.4's views into ``build/handoff``. ``HANDOFF_RELEASE=1.3`` builds
release 1.3's views into ``build/handoff_1.3``.

Both levels of release 1.4 are signed off: one ``make signoff`` from a clean checkout of commit
7335c08 gave SIGNOFF PASS at ``eom_channel_eco4`` (run ch-eco4-3, setup +0.281 ns, hold +0.103 ns)
and ``shaula_eom_eco4`` (run top-eco4-3, setup +0.135 ns, hold +0.117 ns, mutants 26 of 30, the
project's TopMetal2 deck among its DRC items), with the project's checks and bench passing on the
same build. The release bars and ``make handoff`` passed on that build too.

Known limitations of release 1.4, beside those of the earlier releases below:

* The pattern words of a refill, 4 to 5 rxclk cycles after a change of the pattern configuration,
  are checked against the old queue, so configure with no valid words.

Known issue of the earlier releases: the tops of releases 1.0 to 1.3 (``shaula_eom``,
``shaula_eom_eco1``, ``shaula_eom_eco2``, ``shaula_eom_eco3``) set each VSS strap 4 um below its VDD
strap and break the kit's rule TM2.bR at all 34 pairs (``shaula_eom:drc:rule/TM2.bR`` and the same
item at each of the three ECO tops; runs wide-old-1 and wide-bad-1, ``runs/eco4.rst``). The kit's
deck, which the sign-off command runs, does not find these markers, so no sign-off run of those
releases covers the rule. Release 1.4 alone is mended.


Release 1.3
-----------

Release 1.3 mends four defects of release 1.2's RTL, at both levels (*Shaula-EOM design review*,
findings FX-1 to FX-4):

* ``cb_count`` reads 0 from the second cycle after ``cb_clear`` until the clear has finished, also
  in the cycle in which ``cb_busy`` falls (and so ``CH_STATUS`` [3:2]).
* The user-pattern checker refetches its queue of pattern words whenever the user selection or the
  length changes at the sample side, by a reset of the sample side or a ``CH_CONFIG`` or
  ``CH_USER_LEN`` write, so that the search and the replay always read the words of the
  configuration in force.
* The APB side's held request has no reset, so ``presetn`` can no longer turn a request into
  another while the core takes it.
* The pins of the pattern memory and of the Q table change only at their clock's rising edge, also
  when a reset falls between edges, so that a reset never overwrites a stored word.

The RTL stays frozen: the changes are ``eco3/rtl.patch``, applied after release 1.1's patch to a copy.
The channel (``eom_channel_eco3``) is laid out again from the patched RTL, in the outline and with
the pins of release 1.2's channel and with the cclk arrival that the top's tree was balanced to, and
carries release 1.2's spare groups, placed afresh (29 groups, 598 cells, every cell within 133.4 um
of one). The top (``shaula_eom_eco3``) is a functional ECO of release 1.2's routed top, with the new
channel in its four places. The project's bench has five new runs, one or more for each defect, each
failing on release 1.2's RTL (``runs/eco3.rst``).

``make handoff HANDOFF_RELEASE=1.3`` builds release 1.3's views into ``build/handoff_1.3``, with both
spare reports.

Release 1.3 is not signed off. Both levels gave SIGNOFF PASS in runs of their own
(``eom_channel_eco3``, run ch-eco3-1, setup +0.095 ns, hold +0.123 ns; ``shaula_eom_eco3``, run
top-eco3-1, setup +0.133 ns, hold +0.117 ns, mutants 26 of 30), but the project's flat timing
misses the sclk target in shift mode (0.870 ns against 0.8 ns, row ``eco3_flat_sclk_spread`` in
``signoff/pending``), and no ``make signoff`` from a clean checkout was run for it.

Known limitations of release 1.3, beside those of the earlier releases below:

* In shift mode sclk reaches the port registers of both levels within 0.870 ns at the slow corner,
  against the 0.8 ns that the specification plans. Every path meets setup and hold in shift mode.
* The pattern words of a refill, 3 to 4 rxclk cycles after a change of the pattern configuration,
  are checked against the old queue, so configure with no valid words.

Defects of release 1.3, mended in release 1.4:

* A length shortened below a position that the user-pattern checker keeps lets that position run
  on past the new length, so that a locked lane replays words beyond the pattern and a scan goes on
  past the length, and the lane's record differs from the reference model.
* The pattern memory's address can change between edges when the sample-side reset falls in the
  cycle after a change of the pattern configuration.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels, so that the next fix can be made in metal alone.
Release 1.0's channel and release 1.1's top hold none, which is why release 1.1's fix needed new
base layers. The spares are a placement-only change of the routed databases. The channel
(``eom_channel_eco2``) starts from release 1.0's, and the top (``shaula_eom_eco2``) from release
1.1's ECO with the new channel merged in all four places. The change leaves the RTL, the ports,
pins and outline, the place of every existing cell and the cells and sinks of the clock trees as
they were.

* The channel holds 29 spare groups (598 cells) and the top 37 groups (785 cells), laid over the
  placeable regions of each level, the channel's register bands between the SRAM rows and the
  top's north strip at the threshold outputs included. Every standard cell has a group within
  135.0 um in the channel and 134.3 um at the top (runs ch-eco2-1 and top-eco2-1).
* A group holds two NANDs, two NORs, two inverters, an AOI21, an OAI21, a mux, an XOR, a buffer,
  a delay cell, two scan flops, an antenna diode and the tie cells of its inputs, no tie cell
  driving more than 8 pins. The groups at the outputs carry two more delay cells, and the two
  beside the APB bridge two more muxes.
* Every spare input is tied, with clocks low and resets inactive, every output is open, and the
  spare flops join no scan chain, so the count and lengths of the chains are unchanged.
* The project's flat timing, scan-enable timing, hold report and floorplan check set unused spares
  aside and count them in their reports. Spare delay cells are not counted as hold cells.

``make handoff HANDOFF_RELEASE=1.2`` builds release 1.2's views into ``build/handoff_1.2``. They
are the files of release 1.1 from the two new databases, with the spare report of each level beside them
(``reports/eom_channel_spares.txt`` and ``reports/shaula_eom_spares.txt``).
``HANDOFF_RELEASE=1.1`` builds release 1.1's views into ``build/handoff_1.1``. The integration
notes (section "Spare cells") describe the groups and the rules for using a spare in metal.

Release 1.2 is built from commit 54d0550. One ``make signoff`` from a clean checkout of that commit
built all five levels and ran the sign-off command at each: the channel level ``eom_channel_eco2``
is signed off (run ch-eco2-2, as ch-eco2-1 before it). The top level ``shaula_eom_eco2`` passes
every check but release 1.1's mutant draw over all modules, which is the same draw with the same
five survivors (runs top-eco2-1 and top-eco2-2), so release 1.2's top is not signed off. Release
1.0's two levels gave SIGNOFF PASS again in the same run (runs ch-rel-4 and top-rel-4).


Release 1.1
-----------

Release 1.1 changes the top's APB bridge by a functional ECO on release 1.0's routed top. The
channel, its views and every register name are those of release 1.0.

* After any core reset, however short, the core's alive level stays low until the core has seen the
  APB side drop its link, and the core takes no request meanwhile. No access is executed twice, and
  ``rst_n`` needs no minimum width.
* The answer registers have no reset and change only with the acknowledge toggle, so a core reset
  never changes an answer that the APB side is taking.
* An access that the master abandons (``penable`` low after its setup phase) gets no ``pready``. Its
  answer is drained, and the next access waits for it and then completes with its own answer.
* 40 hold cells at the result outputs and at channel 2's threshold outputs make the top meet the
  shift-mode output hold of its standalone constraints at both corners.

*Shaula-EOM interface* (section "Protocol errors and resets") gives release 1.1's outcomes beside
release 1.0's. Release 1.1's views are the files of release 1.0 with the top's from the ECO
database (run top-eco1-1). ``make handoff HANDOFF_RELEASE=1.1`` builds them into
``build/handoff_1.1``, and ``HANDOFF_RELEASE=1.0`` builds release 1.0's.

Release 1.1 is released at commit 6a80868 and is not signed off. One ``make signoff`` from a clean
checkout of that commit gave
SIGNOFF OPEN for its level ``shaula_eom_eco1`` (run eco1-rel-1, 30 checks passed), with the mutant
draw over all modules open at 25 of 30 against a bar of 26, and SIGNOFF PASS again for release 1.0's
two levels (runs ch-rel-3 and top-rel-3). Every project check passed on release 1.1's top
(``runs/eco1.rst``).

Known limitations of release 1.1, beside those of release 1.0 below:

* A setup phase longer than one cycle (``psel`` high with ``penable`` low for two cycles) makes
  the slave take the access twice, so a write with a side effect, such as a user pattern word,
  takes effect twice.
* The ECO's mutant draw over all modules catches 25 of 30 against a bar of 26, because release
  1.1 removes the replay through which release 1.0 caught the 26th. No run reaches the five
  survivors: a model checker proves for four of them that they change no output, and a probe
  shows it for the fifth. The sign-off command's own proofs of the four stop at their CPU limit of
  20 s without a verdict, whatever its ``patience`` (run eco1-mut-3, ``runs/eco1_mutants.rst``).
* ``presetn`` must be low for at least one pclk cycle. A pulse narrower than about 0.9 ns in the
  middle of an access can let the first access after it complete at once with an old answer
  (design review ECO-6).


Release 1.0
-----------

Contents
~~~~~~~~

``make handoff HANDOFF_RELEASE=1.0`` builds release 1.0's views below into ``build/handoff_1.0``
from the final databases of the channel (``eom_channel``, placed four times) and the top
(``shaula_eom``), checks that each is there and sound, and lists every file with its size and
sha256 in ``MANIFEST.txt`` beside them. Release 1.0 itself built them with ``make handoff`` into
``build/handoff``. Sizes
are those of the release build, runs ch-rel-1 and top-rel-1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - ``eom_channel``
     - ``shaula_eom``
   * - GDS (the top with the channels merged)
     - 41.4 MB
     - 85.8 MB
   * - LEF abstract with antenna figures
     - 0.09 MB, supplies on TopMetal1
     - 0.23 MB, supplies on TopMetal2
   * - Liberty, slow, typical and fast, one corner a session
     - 1.5 to 1.6 MB each
     - 5.2 to 5.3 MB each
   * - Verilog netlist, without and with supply pins
     - 5.3 MB, 7.3 MB
     - 5.6 MB, 7.9 MB
   * - SPEF, slow, typical and fast
     - 49.9 MB each
     - 53.5 MB each
   * - SDC, func and shift, standalone, and the views' SDC
     - 14 kB, 14 kB, 1 kB
     - 9 kB, 7 kB, 1 kB
   * - Scan description
     - 10 chains, 3,948 flops
     - 50 chains, 20,083 flops
   * - Final database and DEF
     - 64.1 MB, 38.4 MB
     - 72.1 MB, 41.2 MB

The reports beside them are the hold report by cause, the crossing bounds, the power and IR drop
of each level from its sign-off run, and the comparison of the standalone constraints with the
project's own.

The views name the layout runs ch-rel-1 and top-rel-1 and take the power and IR drop from the
sign-off runs in ``build/signoff/eom_channel`` and ``build/signoff/shaula_eom``, which ``make signoff``
writes. To build them for other runs, set ``LAYOUT_RUN_eom_channel``, ``LAYOUT_RUN_shaula_eom``,
``HANDOFF_SIGNOFF_eom_channel`` and ``HANDOFF_SIGNOFF_shaula_eom`` on the command line.

The hand-off stops when a sign-off report did not read the final DEF that is handed off, and when
the hold or crossing report cannot be run again on the final databases. ``make handoff-bad`` shows
the view check failing on a copy without the channel's fast timing view, and the comparison of
constraints failing on standalone constraints whose clock arrivals are all zero.

The documents are *Shaula-EOM specification* (design, clocking, floorplan and budgets),
*Shaula-EOM interface* (ports, registers, packets and the test procedure), *Shaula-EOM
algorithms* (the bit-exact arithmetic), the integration notes (placement, pins, clocks, resets,
budgets, test and power), the design review, and the records of the runs in ``runs/``.


Status
~~~~~~

Release 1.0 was built from commit a0be213 in a clean checkout (``runs/release_1_0.rst``). Both
levels are signed off.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off with its figures recorded
     - Release bars
     - Run
   * - ``eom_channel``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ch-rel-1
   * - ``shaula_eom``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - top-rel-1

The runs and their check lines are in ``runs/signoff_runs.rst``, and the open items stand in
``signoff/pending``.


Known limitations
~~~~~~~~~~~~~~~~~

* The channels are built with K = 1, so the eye map is not split by the preceding bits and DDJ
  comes from the correlator alone.
* User patterns are multiples of 32 bits, from 32 to 8192.
* RJ can be resolved from 38 to 134 ps at the reset dwell. Below 19 ps every fit is flagged
  invalid.
* The global routes of both levels leave tracks over the router's reserve (25 in a channel, 7,015
  at the top), while detailed routing ends with no violation.
* Release 1.0's flat timing counted the port budgets from the mean over both levels' registers and
  missed shift hold at the threshold outputs of two channels by up to 0.112 ns (run flat-7).
  Counted from the top's own reference register, as its constraints do, the same layout passes
  (+0.054 ns slow, +0.033 ns fast, runs flat-8 and flat-9 after the release).
* The top's power (222.6 mW, typical) and IR drop count each channel at the figures of its own
  run, and the IR drop was analysed with every supply strap held ideally.

The integration notes give each limitation with its figures and run.
