Shaula-EOM specification
========================

Shaula-EOM measures the eye of four serial lanes at once. Each lane delivers
one 128-bit oversampled word per rxclk cycle from the capture front end, which
is 8 UIs of a 1.25 Gb/s stream at 16 phases per UI. A channel partition tracks
the eye center, locks to the data pattern, counts errors at every phase split
by the preceding bits, and correlates edge position with the bit history. The
top steps the slicer threshold of every lane, fits a dual-Dirac model to each
bathtub tail, reduces the data-dependent jitter (DDJ), and sends the results
out on a 32-bit valid/ready stream.

The block is built in IHP SG13G2 and timed at the slow corner (1.08 V, 125 C)
with 5% OCV, with hold also checked at the fast corner. It holds about 135,000
cells and 26 SRAMs.

The bit-exact arithmetic of every unit (pointer loop, pattern lock, class
split, record layout, tail fit, DDJ) is given in *Shaula-EOM algorithms*. The
ports, registers and result packets are listed in *Shaula-EOM interface*. This
document describes the structure, the clocking and resets, and the physical
plan.


Operation
---------

A measurement is a sweep of the slicer threshold on every enabled lane. To
run one you:

1. Release the resets with every clock running, and wait until ``STATUS``
   shows the channels ready.
2. Load all 256 entries of the Q table over APB. The table is defined in
   *Shaula-EOM algorithms* (section "Q table").
3. Write each channel's configuration: pattern, loop gains, settle and dwell
   lengths, and for a user pattern its length and the pattern memory. You can
   write the same value to every ready channel at once through the broadcast
   range.
4. Let every front end send valid words at the reset code, so that each
   channel's pointer and pattern lock acquire.
5. Set the reference, start, stop and step codes, and write ``CTRL`` with the
   channel enable mask and the start bit.
6. Take the result stream. It carries a DDJ packet for every active channel,
   then a fit packet for every active channel at every eye dwell, and ends
   with an end-of-sweep word. ``STATUS`` shows the sweep busy until that word
   is queued, and then done.

During a sweep the Q table, the code registers and the channel configuration
are locked, and writes to them are refused. You can abort a sweep through
``CTRL``. A lane that loses its clock or its reset during a sweep is dropped,
and the others finish.


Levels and names
----------------

The design has two levels. The channel, ``eom_channel``, is hardened once and
placed four times in the top, ``shaula_eom``, as ``u_channel0`` to
``u_channel3`` from west to east, all in R0. Channel *i* serves lane *i*, and
its front-end ports ``rx<i>_*`` lie on the north edge directly above it.

The channel has one sizing parameter, ``K``, the number of error classes. It can
be set from 1 to 5 and is built at 1, the value that brings the channel nearest
its planned 27,000 cells (26,423 cells at K = 1 against 38,540 at the planned 4,
run ch-k-size). At K = 1 the error counts are not split by the preceding bits,
so data-dependent jitter is measured by the correlator alone. ``K`` is a
default parameter of ``eom_channel`` and is never overridden at instantiation,
so the four placements are one hardened view.

Each level has its own sign-off configuration, ``eom_channel`` and
``shaula_eom``, which includes the locked limits of that level. There are two
modes, ``func`` and ``shift``.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Top port
     - Channel port
     - Period
     - Relation
   * - rxclk0 to rxclk3
     - ``rxclk0`` to ``rxclk3``, north
     - ``rxclk``
     - 6.4 ns (156.25 MHz)
     - from the front end with each lane's samples, asynchronous to every
       other clock
   * - cclk
     - ``cclk``, south
     - ``cclk``
     - 6.4 ns (156.25 MHz)
     - main clock of the top and of every channel's control side
   * - pclk
     - ``pclk``, south
     - none
     - 20 ns (50 MHz)
     - APB only, asynchronous
   * - sclk
     - ``sclk``, south
     - ``sclk``
     - 40 ns (25 MHz)
     - scan shift only, drives every root

In ``func`` mode ``test_mode`` and ``scan_en`` are low and each domain runs on
its own clock. In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) sclk
drives every clock root. The cclk and pclk test multiplexers sit in the top
next to their pins, so the ``cclk`` port of each channel carries sclk in shift
mode through the top's tree. The rxclk multiplexer sits inside the channel at
the root of its rxclk tree and takes ``sclk`` from the channel's south edge.
The sclk leg into each multiplexer passes a clock gate enabled by ``scan_en``
or the domain's bit of ``scan_cap_en``, so with ``scan_en`` low a domain sees
sclk only while its capture enable is high (see `Scan`_).

Test multiplexers, clock gates, synchronizers and SRAMs are instantiated only
through their wrappers (``eom_clock_mux``, ``eom_clock_gate``, ``eom_sync``,
``eom_reset_sync`` and the three RAM wrappers).

Every channel port other than clocks, resets and test controls is registered
inside the channel. The channel bus is a plain cclk interface, and no crossing
lies on the partition boundary. Every port of both levels has a buffer of its
own between the pin and the logic behind it, as the sign-off port check asks.


Resets
------

Each clock domain has its own active-low reset. It is asserted asynchronously
and released by an ``eom_reset_sync`` on two edges of its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Logic it clears
   * - ``rst_n``
     - cclk
     - the top's cclk logic, every channel's control side including its
       configuration, and every channel's sample side
   * - ``presetn``
     - pclk
     - the APB side of ``u_apb``
   * - ``rx<i>_rst_n`` (``rx_rst_n`` at the channel)
     - rxclk<i>
     - the sample side of channel *i*

The sample side of a channel is therefore in reset while either ``rx_rst_n``
or ``rst_n`` is low. SRAM contents are never cleared by a reset, so a user
pattern written before a reset is still in the pattern memory after it. The
pins of the pattern memory and of the Q table change only at their clock's
rising edge, also when a reset falls between edges. A write in progress is
therefore completed at the first edge after the reset falls or not at all, and
no other word changes.

Pairing of crossing ends
~~~~~~~~~~~~~~~~~~~~~~~~

The two ends of a toggle handshake lose step if one end is reset while the
other runs. Every crossing therefore has its two ends reset together. There are
two pairs: the sample and control sides of each channel, and the APB and core
sides of ``u_apb``.

The end that is not itself in reset learns of its partner's reset through a
synchronizer. The partner's reset level is synchronized into the receiving
domain and used there as a synchronous clear of the ring and handshake state
only. The core side of ``u_apb`` makes sure that pclk sees every core reset,
however short: after a reset its alive level stays low until the core has
seen, through its link synchronizer refilled since the reset, that the APB
side has dropped the link, and then for 5 cclk cycles more. The core takes no
request while its alive level is low. (Release 1.0 stretched the alive level
open-loop to 8 cclk cycles, which a ``rst_n`` pulse shorter than 3 pclk cycles
could slip past.) The APB side's own reset needs no such loop, because its
link stays low for at least two pclk cycles, which cover more than six cclk
cycles. Configuration is kept. Incoming toggles pass one flop
more than the reset level (three instead of two), so the clear always takes
effect before a toggle that falls with the partner's reset can be taken as an
event. No flop in a running domain is cleared asynchronously by another
domain's reset, to avoid metastability in logic that is not in reset.

What a reset of one domain alone does:

``rx<i>_rst_n`` alone
   The sample side of channel *i* is cleared, including its pointer, locks,
   counters, correlator state, dwell command and ring toggles, and
   ``rx<i>_threshold`` returns to 8'h80. The control side of that channel
   clears its ring and handshake state and lowers its ready level, and keeps
   its configuration, which it sends to the sample side again before any
   other request once the sample side is back. Until then the sample side
   works with the reset values. A pending request to that channel ends with
   an error. If
   a sweep runs, the channel is dropped from it (see `Losing a channel during
   a sweep`_) and the other channels go on.

``rst_n`` alone
   All cclk logic is cleared, including every channel's configuration, and
   every sample side is held in reset with it. The APB side clears its
   handshake state and refuses every core access until the core is out of
   reset. No access that was passed to the core before the reset is executed
   after it. A running sweep ends without an end-of-sweep word, and the status
   register reports it as aborted.

``presetn`` alone
   The APB side is cleared. The core side of ``u_apb`` clears its handshake
   state, so an access in flight is discarded and never completed twice. A
   write that the core had already executed stays done. The held request has
   no reset and stays still until the core has seen the link drop, so the core
   executes a request as it was made or not at all. A running sweep is aborted
   and ends with an end-of-sweep word marked aborted.

A reset asserted in mid-traffic never leaves a half-done transfer behind,
because the partner end is cleared in step. An access in the first cycle
after a reset ends is handled as in any other cycle.

No transfer in reset
~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

* While ``presetn`` is low, no APB access completes.
* While the core is in reset, an APB access to a core register or to a channel
  ends at once with ``pslverr``.
* While a channel's sample side is in reset or its ready level is low, a
  request to that channel ends at once with an error, and the sequencer starts
  no dwell on it.
* While ``rst_n`` is low, ``res_valid`` is low and ``res_ready`` is ignored.

The exact port behaviour for each case is in *Shaula-EOM interface*.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

In test mode every domain takes its reset from ``rst_n`` on the south edge,
never from a front-end pin, because the front end drives ``rx<i>_rst_n`` and
the tester does not. The reset synchronizers are bypassed, so the tester
controls reset directly. While ``scan_en`` is high every reset is held
inactive, so a front end that holds ``rx<i>_rst_n`` low cannot clear a channel
during shift.


Front-end protocol
------------------

Each word from the front end carries its own dwell gate, ``rx<i>_dwell``,
sampled with it. A word is *valid* when its dwell gate is high. The front end
lowers the gate while its slicer settles after every change of
``rx<i>_threshold`` and raises it when the slicer has settled.

Every piece of sample-side state advances only on valid words and holds on
words whose gate is low. This covers the pointer loop, bit recovery, pattern
lock, correlator, error counters and the dwell's own length count. Only the
time-outs count every word. The sample side's results are then a function of
the stream of valid words alone, whatever the crossing latencies, and the
reference model reproduces them bit for bit.

The sample side never relies on the gate falling at a change of code. After
every dwell command it skips its settle interval of valid words, whether or
not the code changed. Before the first sweep you should give each lane a run
of valid words at the reset code (8'h80), so that the pointer and the pattern
lock can acquire.


Channel
-------

Sample side
~~~~~~~~~~~

The sample side runs on rxclk. Its pipeline, from the pins, is as follows.

1. Capture. The 128 samples and the dwell gate are captured on the falling
   edge of rxclk right behind the north pins and moved to the rising edge (see
   `Capture window`_).
2. Edge detection. Transitions between adjacent samples of the current and
   previous words give a histogram of edge phase that does not depend on the
   pointer.
3. Pointer update. The phase pointer (integer phase and fraction) is a
   second-order loop. Its own feedback closes in one cycle, and a word at the
   pins reaches the pointer register on the fourth rising edge after its
   launch, within the four cycles allowed, because the edge histogram and
   the phase error for all 16 pointer values take a stage each ahead of the
   loop. A down-spread of 5,000 ppm moves
   the center by 128 x 0.005 = 0.64 phase per cycle, which the loop must
   follow. Rising and falling edges weigh equally in the phase detector,
   because a threshold away from the crossing level moves them by equal
   amounts in opposite directions.
4. Recovery. Bits are taken at the pointer from a two-word window. When the
   pointer wraps, a cycle yields 7 or 9 bits instead of 8, so every later stage
   carries a bit count.
5. Pattern lock. The checker self-seeds PRBS7, 9, 11, 15, 23 or 31 from the
   received bits, or replays a user pattern from ``u_pattern_ram``,
   advancing by the cycle's bit count. A user pattern is a multiple of 32
   bits long, from 32 to 8,192, and a shorter pattern is loaded repeated. A
   constant seed is rejected, and both the pointer lock and the pattern lock
   need at least 64 edges in every window of 64 valid words. A threshold outside the signal
   swing gives constant samples and no edges, so both locks fall and the
   lane never shows a clean eye where there is no signal.
6. Error counting. Each sample is compared with the expected bit of its UI.
   Errors are summed per phase (16) and per class (K), where the class depends
   on the preceding bits, and accumulated into 32-bit saturating counters
   together with the compared-UI count of each class.
7. Dump. At the end of a dwell the counters are written into a free eye-map
   bank, one word per cycle, behind a header, and then cleared. A record holds
   16K + K + 1 words, 18 at K = 1 and at most 86 at K = 5, so one bank of 256
   words holds one threshold step for any K.
8. Jitter correlator. Edge positions are accumulated by the 8 preceding bits
   in ``u_corr_ram0`` (edge count) and ``u_corr_ram1`` (signed position sum).
   A read-modify-write takes three cycles with reads and writes on alternate
   cycles, so at most one edge is taken every two cycles, with a bypass for a
   repeated address. The UI whose edge is taken is chosen by an LFSR, because
   a fixed rotation aliases with patterns whose length is a power of two.

Dwell
~~~~~

A dwell starts on a command from the sequencer with its threshold code. The
sample side drives ``rx_threshold`` with the code, skips SETTLE valid words,
counts DWELL valid words, and then dumps its record. SETTLE and DWELL are the
channel's settle and dwell length registers (16 and 28 bits).

The dwell length advances on every valid word whether or not the locks hold.
Lock only enables the counters. An error or compared-UI count is taken on a
valid word only while both the pointer and the pattern are locked, and the
record's header says whether lock held. A dwell without lock therefore still
ends on time, with a record marked as unlocked.

The dwell length register is 28 bits so that no compared-UI count can
saturate. A dwell of 2\ :sup:`28` - 1 valid words of at most 9 UIs each
compares at most 2.42e9 UIs, below 2\ :sup:`32` = 4.29e9, even at K = 1 where
every UI falls in one class. At 6.4 ns per word such a dwell lasts 1.7 s.

If the dwell gate stays low for 65,536 consecutive words (419 us) at any point
between the command and the dump, the dwell ends at once and its record is
dumped with the gate time-out flag set. A front end that stops raising its
gate therefore never hangs a sweep.

A reference dwell (at the reference code) runs in the same way, and at its
end the correlator is copied into two free banks instead of an eye record.
The correlator accumulates only in the reference dwell, because a stepped
threshold moves rising and falling edges apart and would show as DDJ.

The copy banks carry no header, so the reference dwell's flags (complete and
gate time-out, defined as for an eye record) are latched when the dwell ends,
before the copy, and held on the sample side until the next reference dwell
ends. They cross to the control side under the record flags' rule, held from
the full toggle on and taken when the synchronized toggle arrives. The control
side drives them on ``cb_ref_flags``, and the top's DDJ reduction puts them
into word 0 of the DDJ packet, so a reference dwell that timed out or ran
without lock can be told apart in the stream.

Eye-map bank ring
~~~~~~~~~~~~~~~~~

The eye-map banks ``u_emap_ram0`` to ``u_emap_ram2`` are two-port macros,
written on rxclk (port A) and read on cclk (port B). They form a ring, so the
sample side can fill one bank while the top reads another. Banks fill in ring
order 0, 1, 2, 0 and are read in the same order, so neither side names a bank.
A bank passes from writer to reader by a full toggle and back by a free
toggle, each through a synchronizer, and a bank is read only after its full
toggle has arrived.

An eye dwell fills one bank. A reference dwell fills two with the correlator
copy, the histories 0 to 127 in the first and 128 to 255 in the second, with
count and sum interleaved. These banks use all 256 words and carry no header,
and the sequencer knows them by their order.

Control side
~~~~~~~~~~~~

The control side runs on cclk. It decodes the channel bus from the top, holds
the channel's configuration, passes commands and pattern-memory writes to the
sample side by request and acknowledge handshakes, and returns status. Each
handshake keeps its data stable from request to acknowledge.

The control side keeps a ready level for its sample side. Ready is high when
the synchronized sample-side reset is released and the rxclk activity
detector sees rxclk running. The activity detector lies outside every reset
that it causes. A ring clear keeps ready high and holds the busy level
instead, so that a clear never drops the channel from a sweep.

After a reset and after a ring clear the sample side clears the correlator
memories (256 rxclk cycles) and flushes its counters by shifting zeros through
them. The control side holds any dwell command, with busy high, until both
have finished, so a dwell never starts on stale counts.

A request that needs the sample side ends at once with an error when ready is
low, and ends with an error when the sample side does not answer within 64
cclk cycles (410 ns). A time-out or a loss of activity cannot be undone at one
end alone, because the sample side may act on the old request when rxclk
resumes, and a late acknowledge could be taken for the next request. On a
time-out or a loss of activity the control side therefore resets the sample
side and clears its own ring and handshake state, and holds both until rxclk
runs again. Ready stays low for that time, so the channel is dropped from any
running sweep (see `Losing a channel during a sweep`_) and no old record is
read as a new one. Configuration and
pattern memory are kept.

Configuration registers can be written only while the channel has no dwell in
progress. The register map and the outcome of each refused access are in
*Shaula-EOM interface*.


Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``u_apb``
     - pclk and cclk
     - APB slave (``u_port``, pclk) and the core side with the registers
       (``u_regs``, cclk). An access to the core becomes a request to cclk
       and waits for its acknowledge.
   * - ``u_seq``
     - cclk
     - dwell sequencer
   * - ``u_fit``
     - cclk
     - dual-Dirac tail fitter
   * - ``u_ddj``
     - cclk
     - DDJ reduction of the correlator copies
   * - ``u_div``
     - cclk
     - pipelined divider shared by ``u_fit`` and ``u_ddj``, which never
       divide at the same time
   * - ``u_stage``
     - cclk
     - staging buffer behind the result stream

Sweep
~~~~~

A sweep is started by a write to the control register. The channels that are
enabled and ready at that moment are the sweep's active channels. The
sequencer first clears the bank ring of every active channel and waits until
each has finished, for at most 255 cycles. It then runs one reference dwell at
the reference code on every active channel, followed by eye dwells at the
start code, start plus step, and so on up to the last code that does not pass
the stop code.

The dwells of all active channels run together. The next command goes out
once every running channel has finished the previous dwell and all of its
banks have been read. Records go to the fitter in order, dwell by dwell and
channel 0 to 3 within a dwell, and reference banks go to ``u_ddj``. A record is
read only when the staging buffer has room for its whole packet, and it is
never stalled once started. After the last dwell the sequencer sends an
end-of-sweep word with the done and aborted flags and the masks of active and
dropped channels.

A sweep is aborted only by the abort bit of the control register, by
``presetn`` or by ``rst_n``. An abort starts no new dwell or record, lets a
record being read finish, and clears the rings of the running channels.

Losing a channel during a sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel whose ready level falls after the ring clear at the start of a sweep
and before the last dwell's records have all been read is dropped for the rest
of that sweep, even if it becomes ready again before the sweep ends. A channel
that has not finished its ring clear within 255 cclk cycles of the start is dropped
in the same way. Its records that were not completely read are
discarded, it receives no further commands, and its bit in the dropped mask
is set until the next sweep starts. It has results for every record that was
completely read before it was dropped, and none after. The other channels go
on.

This one rule covers a sample-side reset, a stopped rxclk and a request
time-out, and it gives a short reset in mid-dwell a single outcome. The
channel never rejoins at a later step with a step missing, and the sequencer
never waits for a bank that will not be filled.

A fall of ready after the last records have been read, while the sequencer
drains towards the end-of-sweep word, or while an abort clears the rings, is
not marked. Every result of that channel is then already out, and the
dropped mask in ``STATUS`` stays equal to the one in the end-of-sweep word.
The ready bits of ``STATUS`` still show the loss.

Fitter
~~~~~~

The fitter reads one eye-map word per cclk cycle. It forms each error ratio in
the log domain, from the leading-one position and mantissa of each count, so
that no division is needed per word. The difference indexes Q in
``u_qtable_ram``, a table of 256 entries loaded over APB, and the least-squares
sums of each tail are accumulated. A pipelined divider that takes one division
per cycle solves each record's fits while the next record is read. A tail with
fewer than two points, or a zero denominator, gives a result flagged invalid.

A single sequential divider would not keep up. At K = 1 four records take
4 x 18 = 72 read cycles, while their 8 tails need at least 128 cycles of
radix-2 division, so reads would stall at about 0.56 word per cycle. The
pipelined divider keeps the fitter at one word per cycle.

DDJ reduction and staging
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_ddj`` reads the correlator copy of each active channel and takes the
spread of mean edge position over the bit histories. ``u_stage`` holds a
256-word buffer, ``u_stage_ram``, behind the result stream. A full buffer
stalls the fitter, and through it the sweep, so no result is lost when the
stream is held off.

Resolvable RJ
~~~~~~~~~~~~~

At 16 phases per UI a phase is 50 ps, and a tail can be fitted only when at
least two phases fall between the highest usable error ratio (2\ :sup:`-8`)
and the count floor of one error in the record's compared UIs. A Gaussian tail
spans RJ times the Q span of that range, so the lower end of the range falls
as the dwell grows. At the reset dwell of 2\ :sup:`20` valid words a tail is
certain to hold two points from an RJ of 38 ps, and may hold them from 19 ps.
The upper end is set by each tail, which must keep two usable points within
its own half of the UI, and is 134 ps at zero DJ, less DJ / 4.8. The
resolvable range at the reset dwell is therefore 38 to 134 ps at zero DJ.
Below 19 ps, for example at the 5 ps RJ of a clean lane, no tail has two
points and the fit is flagged invalid, never reported as a valid RJ and DJ. The range for other dwells is derived in
*Shaula-EOM algorithms* (section "Resolvable RJ range").


Memories
--------

There are 26 SRAMs, six in each channel and two at the top.

.. list-table::
   :header-rows: 1

   * - Instance
     - Level
     - Macro
     - Size (um)
     - Clock
   * - ``u_pattern_ram``, ``u_corr_ram0``, ``u_corr_ram1``
     - channel
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.6 x 118.8
     - rxclk
   * - ``u_emap_ram0`` to ``u_emap_ram2``
     - channel
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.8 x 137.0
     - rxclk (A, write), cclk (B, read)
   * - ``u_qtable_ram``
     - top
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.8 x 118.8
     - cclk
   * - ``u_stage_ram``
     - top
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.6 x 118.8
     - cclk

The BIST inputs are tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1.

At the slow corner these macros take 5.0 to 5.3 ns from clock to read data and
need 0.8 to 1.0 ns of hold on address and write data. Read data therefore goes
straight into a register placed at the macro, with no logic in front of it,
and every SRAM clock pin is fed from an early tap of its tree (see `SRAM clock
taps`_).


Scan
----

Scan is full. Flops are swapped for scan flops after the floorplan, and chains
are stitched by location after global placement. A chain holds at most 600
flops and never leaves its clock tree, so each channel has rxclk chains and
cclk chains, and the top has cclk and pclk chains. Falling-edge flops stand at
the head of their chain. Clock gates are ``sg13g2_slgcp_1`` with the test
enable on ``scan_en``.

A channel has C = 10 scan ports. At K = 1 its rxclk flops fill eight chains
and its cclk flops two, each well within 600 flops. The length of every chain
in the final netlist is given in *Shaula-EOM integration notes* (section
"Test"). The top's own 4,289 flops need at least eight chains of 600, so the
top has 10 chains of its own and its scan ports are S = 4C + 10 = 50 wide.
Channel *i* uses scan bits ``10i`` to ``10i + 9`` and the top's own chains use
bits 40 to 49.

In shift mode sclk reaches the roots of the cclk, pclk and four rxclk trees,
whose latencies differ by several nanoseconds. The sclk leg into each test
multiplexer is padded so that every tree's shift latency falls within 0.8 ns
(2% of the 40 ns sclk period) of the others, as the sign-off clock check asks
of the registers at the scan ports. If that cannot be met, those registers are
listed as offset, with that reason.

After shift, ``scan_en`` falls and one sclk pulse captures. Every domain
shifts, but only one domain captures in a pattern, so no capture path runs
between trees whose latencies differ by nanoseconds. The sclk leg of each test
multiplexer passes a clock gate (``eom_clock_gate``, ``sg13g2_slgcp_1``) with
``sclk`` on its clock, the domain's bit of ``scan_cap_en`` on its gate input
and ``scan_en`` on its test enable, so the gated sclk runs while
``scan_en | scan_cap_en[d]``.

.. list-table::
   :header-rows: 1

   * - ``scan_cap_en`` bit
     - Domain
     - Gate
     - Multiplexer
   * - 0
     - cclk, the top and every channel's control side
     - ``u_cclk_scan_gate``
     - ``u_cclk_mux``
   * - 1
     - pclk
     - ``u_pclk_scan_gate``
     - ``u_pclk_mux``
   * - 2 to 5
     - rxclk0 to rxclk3
     - ``u_channel<i>.u_rxclk_scan_gate``
     - ``u_channel<i>.u_rxclk_mux``

The channel's control side runs on the top's cclk tree, so bit 0 covers it and
the channel has a single ``scan_cap_en`` input, for its rxclk root, driven by
the top's bit 2 + *i*. The enables are static test controls. ``func`` holds
them at 0 and ``shift`` holds them at 1, because ``scan_en`` opens every gate
in shift anyway. Held at 0 in shift they would stop sclk at every gate in the
sign-off timer, which reads the gate's enable alone. Since both modes hold the
enables by case analysis, no path from them crosses a clock domain, and the
top's crossing list has no entry for them (sign-off refuses an entry that
matches no crossing).

``scan_en`` and ``scan_cap_en`` change at one point of the 40 ns test cycle,
30 ns after the sclk rise at the pin and 10 ns after its fall. The last shift
edge has then reached every flop, including the falling-edge heads of the
rxclk chains, which see the sclk fall about 4 ns late, and every gate's latch,
which is open while sclk is low, has settled before the capture edge. The
procedure and the outcome of a capture with no enable or with several enables
are given in *Shaula-EOM interface* (section "Scan capture").


Floorplan
---------

Outline
~~~~~~~

The die is long and narrow, at 4:1. A strip of about 20 um along the north
edge holds the top's port buffers. Below it the four channels stand in a row
with 30.24 um gaps between them and 20.16 um strips at the east and west ends,
and the top's own logic fills a strip along the south edge. For a channel of
width *W* and height *H* the die is therefore

* 4 *W* + 3 x 30.24 + 2 x 20.16 = 4 *W* + 131.04 um wide, and
* *H* + *S* + about 22 um high, where *S* is the south strip.

The south strip must hold the top's cells at no more than 50% utilization
and its two SRAMs with their margins, about 0.46 / 0.50 + 0.083 = 1.0 mm2,
so it is at least about 185 um high for a die near 5,400 um wide. It is then
made as high as a 4:1 die allows, and the room left over goes to the
east-west wires of the hub, where the channel buses meet. With a strip near
205 um a die of 4:1 needs 4 *W* + 131 = 4 (*H* + 228), that is
*W* = *H* + 195 um.

Partition utilization is standard-cell and macro area over the partition's
core area, and a channel is sized for 62%. The channel's area follows from its
netlist, and its width from the SRAM stack and the two corridors beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells, with scan flops
     - 469,365 um2
   * - SRAMs
     - 437,265 um2
   * - Core at 62%
     - 1.462 mm2
   * - SRAM stack
     - 1,119.47 um wide
   * - Corridors
     - 100 um on each side
   * - Channel
     - 1,319.52 x 1,122.66 um
   * - South strip
     - 55 rows, 207.90 um
   * - Die
     - 5,409.12 x 1,353.24 um, 4.00:1

The channel's width and height must satisfy *W* x *H* = 1.46 mm2 plus its
margins and *W* = *H* + 195 um together, which gives *W* = 1,315 um and
*H* = 1,120 um. The stack then leaves 98 um on each side, and the floorplan
rounds the corridors up to 100 um. The channel's height follows from 62% of
its netlist, and the south strip takes the rest of the 4:1 height in whole
rows, at 44% utilization.

These figures come from the channel netlist at K = 1 (26,637 cells, run
ch-rtl-final) and the top's netlist with 457,811 um2 of cells (run
top-rtl-final). The corridors were checked by a trial global route of the
channel (run ch-outline-4to1), which had no overflow.

Channel
~~~~~~~

Metal5 is the only channel routing layer above an SRAM and runs east to west.
An SRAM row therefore blocks north-south routing, and a pin channel between
rows can be entered only from its ends.

The SRAMs form a stack in the south of the channel, centered, in three rows of
one two-port macro to the west and one single-port macro to the east. Every
row is flipped so that its pins face north into a pin channel of its own. A
row brings about 160 signal nets to its pins, and the pin channel is entered
on Metal3 and Metal5, each with a 0.42 um pitch. A 60 um channel shared by two
rows would offer about 2 x 60 / 0.42 = 286 tracks for over 320 nets. Each pin
channel is 120 um deep, and only a 30 um band along the pins takes cells (the
read registers, address drivers and tie cells), so that other logic does not
crowd the channel's mouths. With 137.0 um rows the stack stands about
60 + 3 x 137.0 + 2 x 120 = 711 um tall, above a 60 um strip for the cclk-side
logic next to the channel bus pins.

The two SRAMs of a row stand 3.84 um apart, because the kit's rules ask 3.2 um
of p-well between their buried n-layers (run ch-eco-3). The stack leaves a
corridor on each side for north-south routing, kept free of cells. The outline
was fixed with corridors of 100 um, and the gaps leave 97.92 um. Metal2 and Metal4 run north-south at a 0.48 um pitch, so a
corridor offers about 2 x 100 / 0.48 = 415 tracks, or about 330 after the
router's reserve. At K = 4 about 590 nets crossed the middle of the stack and
needed corridors of 135 um. The K = 1 channel has fewer, and its trial global
route has no overflow with 100 um corridors (run ch-outline-4to1).

The capture, pointer, recovery and pattern logic lies under the north pins,
and the counters and correlator fill the space between them and the stack.
The rxclk test multiplexer stands at the rxclk pin, so that the front-end
budgets, which count from that pin, see no long wire ahead of the tree.

Top
~~~

At the top, ``u_stage_ram`` and ``u_qtable_ram`` face north from the south
edge at its east end, 80 um apart, with the result stream pins between them.
Every channel bus runs east or west along the south strip from the center,
and an SRAM leaves only Metal5 above it for those wires, so the SRAMs stand
where only part of one channel's bus passes. The APB block lies near its pins
at the south center, where the cclk tree enters. The north strip holds a
buffer for every front-end port, directly above its channel. It is kept free
during global placement and fenced for those buffers afterwards, because the
placer otherwise spreads the south strip's cells into it (run top-north-open,
-1.209 ns).

The channels stand 30.24 um (63 sites) apart, which is 0.24 um more than the
30 um allowed between partitions. This is open, and a gap of 62 sites
(29.76 um) would meet it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Top
     - Channel
   * - north
     - ``rxclk<i>``, ``rx<i>_rst_n``, ``rx<i>_samples``, ``rx<i>_dwell``,
       ``rx<i>_threshold`` above channel *i*, west to east
     - ``rxclk``, ``rx_rst_n``, ``rx_samples``, ``rx_dwell``,
       ``rx_threshold``
   * - south
     - ``cclk``, ``rst_n`` at the center, APB, result stream, ``sclk``,
       ``test_mode``, ``scan_en``, ``scan_cap_en``, scan ports
     - ``cclk``, ``rst_n``, ``sclk``, ``test_mode``, ``scan_en``,
       ``scan_cap_en``, scan ports, channel bus


Power
-----

A channel routes signals on Metal1 to Metal5 and has its grid on Metal5 and
TopMetal1, with Metal5 stripes crossing each SRAM's Metal4 supply pins. Its
supply pins are on TopMetal1. The top routes signals up to TopMetal1, and its
TopMetal2 straps carry power and join each channel's TopMetal1 pins.

A cell in a channel sees the drop of the top's grid down to the channel's pins
plus the drop of the channel's own grid, so the 3% static drop allowed per
rail is shared out: 1.5% to the top and 1.5% to each channel, which is 18 mV at
the nominal 1.2 V. The switching activity for the power analysis comes from
the testbench's sustained workload run.


Timing budget
-------------

Stage budget
~~~~~~~~~~~~

A rising-to-rising path at 6.4 ns loses 0.2 ns to setup uncertainty. A scan
flop at the slow corner takes about 0.45 ns from clock to output and about
0.3 ns of setup through its multiplexer, which leaves about 5.45 ns. The 5%
OCV derate on the path and on the unshared legs of the clock tree takes about
0.35 ns of that, so about 5.1 ns remains for logic and wire. The pointer loop and the correlator bypass are sized to this
budget.

Capture window
~~~~~~~~~~~~~~

The samples and the dwell gate change 1.2 to 3.2 ns after the rxclk edge at
the pins, so a word is stable from 3.2 ns after its edge to 6.4 + 1.2 = 7.6 ns,
a window of 4.4 ns centered at 5.4 ns. A falling-edge flop clocks at 3.2 ns
plus the tree's insertion delay. At the planned insertion of 2.2 ns that is
5.4 ns, the center of the window, and any insertion from about 0.5 ns to 4 ns
keeps it inside with room for setup and hold. The tree as built has about
1.8 ns (see below), which puts the capture at 5.0 ns, 1.8 ns after the window
opens and 2.6 ns before it closes.

A rising-edge capture at 2.2 ns insertion would sit 1.0 ns past the end of the
previous word's window and would need about 1.5 ns of hold delay on each of
the 512 sample inputs. At about 0.3 ns per delay cell (16.3 um2) at the fast
corner that is some 82 um2 per input, 10,500 um2 per channel, more than the
channel's whole hold budget.

The falling-to-rising transfer behind the capture has half a period, 3.2 ns.
Less 0.2 ns of uncertainty, the flops' 0.75 ns and the OCV derate, about
2.2 ns remains, so each capture flop is placed next to the rising-edge flop
that it feeds.

Front-end output and rxclk insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The threshold code leaves from a rising-edge flop and has a 2.9 ns output
delay against the rxclk pin. It must reach its pin within
6.4 - 2.9 - 0.2 = 3.3 ns of the edge at the rxclk pin. The flop's clock to
output, the port buffer and the wire to the pin take about 0.9 ns, which caps
the rxclk insertion at about 2.4 ns. The rxclk tree was planned at 2.2 ns,
below both that cap and the 2.7 ns target, with at most 0.5 ns of skew per
partition. The test multiplexer stands at the rxclk pin, and the tree from it
has about 1.8 ns of its own. Padding its root towards 2.2 ns slowed the delay
cells under the root's load and failed setup at the fast corner (run
ch-rxclk-pad), so the tree is left at its own delay.

The eight threshold flops are clocked from a branch of their own, about 0.03 ns
ahead of the other rxclk registers. Their outputs must meet two budgets. In func
mode they must leave within 3.3 ns of the rxclk edge at the pin, and in shift
mode they must not change before the mean sclk arrival at the rxclk tree's
registers. A buffer that mends shift hold costs about four times its fast-corner
delay in functional setup at the slow corner, so the branch sets the balance
instead: a lead of 0.3 ns left the outputs 0.06 ns short of shift hold, while
0.1 ns behind the registers left +0.080 ns of shift hold and +0.131 ns of
functional setup (run ch-eco-3). Once the shift-mode hold repair of the top
was timed at the fast corner alone, the lead could return: at 0.03 ns ahead
the outputs set the channel's worst setup at +0.260 ns and meet shift hold
(run ch-int-7). The channel's constraints ask 0.2 ns more of
these outputs than the top's buffers need (3.3 ns of output delay), because
the top's derate scales the channel's arc again. At the top, each channel's
sclk leg is padded until its threshold outputs meet the top's shift budget.

South edge and cclk
~~~~~~~~~~~~~~~~~~~

The budgets on the south edge count from the mean clock arrival at the port
registers, so clock latency does not enter them. The result stream's 2.6 ns
and the APB's 8 ns of input and output delay therefore leave room for a cclk
insertion up to the 5.1 ns target and a pclk insertion up to 2.7 ns. cclk crosses the die in the top's tree,
which allows for each channel's own latency, and its insertion and skew
(within 0.8 ns) are measured flat across both levels.

SRAM clock taps
~~~~~~~~~~~~~~~

Every SRAM clock pin is fed from an early tap of its tree, about 0.8 ns ahead
of the registers around it at the slow corner. With the launching register's
clock to output of at least 0.2 ns, this covers the macros' 0.8 to 1.0 ns of
hold on address and write data without hold buffers.

The same offset gives the read path its slack. Read data arrives 5.0 to
5.3 - 0.8 = 4.5 ns after the register's clock, against about 5.6 ns allowed
after uncertainty, setup and OCV, which leaves about 1.1 ns instead of 0.3 ns.
Paths into the SRAMs pay for it: they are captured 0.8 ns early, but they come
from registers with little logic and keep several nanoseconds of slack. Skew
targets are measured over register clock pins, and the SRAM offsets are
reported beside them.

The trees are built with no skew on purpose, so that later repair keeps them,
and the taps are hung from each tree's root in a stage of their own. In the
routed channel the SRAMs lead their registers by 0.805 ns on rxclk and
0.817 ns on cclk (run ch-rtl-final).

Crossings
~~~~~~~~~

Every crossing is constrained by itself, never per clock pair. Every Gray or
multi-bit crossing has its own ``set_max_delay -ignore_clock_latency`` of one
destination period together with ``set_false_path -hold``, and the timing
report shows each bound applied and met. Each bound ends at the functional
inputs of its first stage (D pins and SRAM inputs), never at a clock, so that
the scan paths through the same flops keep their own checks. In shift mode
the channel's ``cclk`` and ``sclk`` ports carry clocks of their own, because
the top brings sclk to them through different trees. A clock-group exception would act as
a false path on the pair and silently outrank these bounds, as *A CDC Sign-Off
Plan for Your Block* shows in its cross-question "The Max Delay That Did
Nothing". Pair-wide releases are the first mistake listed in *Constraint
Reviews* (section "Typical mistakes").


Hold budget
-----------

Hold buffers may take at most 2% of standard-cell area per level and in total:
about 10,000 um2 in a channel (2% of 0.50 mm2), 8,000 um2 at the top, and
48,000 um2 in all. A channel's share is about 610 delay cells of 16.3 um2.
The routed channel has 373 hold cells with 4,815 um2, 0.91% of its 526,916 um2
of standard cells, the top 275 with 3,838 um2 (0.74%), and the whole design
0.88% (hold report at run ch-eco-3 and top-eco-3, ``runs/hold_report.rst``).

The design keeps the large groups of paths out of hold fixing. The falling-edge
capture removes the 512 sample inputs, crossings carry no hold check, and
chains ordered along their tree's leaves keep the shift paths short. The early
SRAM taps cover the macros' own hold, but the repair still pads the SRAM inputs
for the extra 0.2 ns of hold uncertainty that the flow gives SRAM clock pins,
and these cells are most of the channel's share (0.78 of its 0.91%). The hold report gives cells and area by
cause: port, crossing, SRAM pin, scan and same domain.
