Shaula-EOM interface
====================

This document gives what you see at the ports of ``shaula_eom`` and
``eom_channel``, the registers of both levels, and the result stream. Where
two requests can meet on one address or resource, it gives the outcome or
states that the order is free. The arithmetic behind every result field is
defined in *Shaula-EOM algorithms*, and the clocking and resets in
*Shaula-EOM specification*.

Every port is active high unless its name ends in ``_n``. Input and output
delays on the south edge count from the mean clock arrival at the port
registers. Those on the north edge count from the rxclk edge at the pin.


Top ports
---------

Front end
~~~~~~~~~

One set per channel, ``i`` = 0 to 3, on the north edge above channel *i*.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Timing and meaning
   * - ``rxclk<i>``
     - in
     - 1
     - rxclk<i>
     - 6.4 ns, asynchronous to every other clock
   * - ``rx<i>_rst_n``
     - in
     - 1
     - async
     - sample-side reset of channel *i*, ignored in test mode
   * - ``rx<i>_samples[127:0]``
     - in
     - 128
     - rxclk<i>
     - changes 1.2 to 3.2 ns after the rising edge, captured on the falling
       edge. Bit 0 is the earliest sample.
   * - ``rx<i>_dwell``
     - in
     - 1
     - rxclk<i>
     - dwell gate of the word it arrives with, same timing as the samples
   * - ``rx<i>_threshold[7:0]``
     - out
     - 8
     - rxclk<i>
     - slicer threshold code, 2.9 ns output delay, reset value 8'h80

APB
~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Timing and meaning
   * - ``pclk``
     - in
     - 1
     - pclk
     - 20 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB-side reset, low for at least one pclk cycle
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - 8 ns input delay
   * - ``paddr[15:0]``
     - in
     - 16
     - pclk
     - byte address, 8 ns input delay
   * - ``pwdata[31:0]``
     - in
     - 32
     - pclk
     - 8 ns input delay
   * - ``prdata[31:0]``
     - out
     - 32
     - pclk
     - 8 ns output delay, valid with ``pready`` on a read
   * - ``pready``
     - out
     - 1
     - pclk
     - 8 ns output delay
   * - ``pslverr``
     - out
     - 1
     - pclk
     - 8 ns output delay, valid with ``pready``

Result stream and core
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Timing and meaning
   * - ``cclk``
     - in
     - 1
     - cclk
     - 6.4 ns, south center
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, and the reset of every domain in test mode
   * - ``res_valid``
     - out
     - 1
     - cclk
     - 2.6 ns output delay
   * - ``res_ready``
     - in
     - 1
     - cclk
     - 2.6 ns input delay
   * - ``res_data[31:0]``
     - out
     - 32
     - cclk
     - 2.6 ns output delay, valid with ``res_valid``

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Timing and meaning
   * - ``sclk``
     - in
     - 1
     - sclk
     - 40 ns, shift clock of every root in test mode
   * - ``test_mode``
     - in
     - 1
     - static
     - selects sclk at every root and ``rst_n`` as every reset
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable, holds every reset inactive while high
   * - ``scan_cap_en[5:0]``
     - in
     - 6
     - static
     - capture enable per domain: bit 0 cclk, bit 1 pclk, bits 2 to 5
       rxclk0 to rxclk3
   * - ``scan_in[49:0]``
     - in
     - 50
     - sclk
     - 2.0 to 8.0 ns input delay in shift mode
   * - ``scan_out[49:0]``
     - out
     - 50
     - sclk
     - 0 to 8.0 ns output delay in shift mode

Scan bits ``10i`` to ``10i + 9`` are the chains of channel *i*, and bits 40 to
49 are the top's own chains. In functional mode the scan ports carry only a
bound of one cclk period with no hold check, because nothing samples them there.
In shift mode the functional inputs are held steady by the tester, with the
same input delays as ``scan_in``, and the functional outputs are strobed like
``scan_out``.

Scan capture
~~~~~~~~~~~~

Each domain's sclk passes a clock gate before its test multiplexer. The gate
runs while ``scan_en`` or the domain's bit of ``scan_cap_en`` is high, so every
domain shifts and only the enabled domains see a capture pulse. Bit 0 covers
the top's cclk registers and the control side of every channel, which runs on
the top's cclk tree. The top drives bit 2 + *i* onto the ``scan_cap_en`` input
of channel *i*.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Bit
     - Domain
     - Clock gate
     - Test multiplexer
   * - 0
     - cclk (top and every channel's control side)
     - ``u_cclk_scan_gate``
     - ``u_cclk_mux``
   * - 1
     - pclk
     - ``u_pclk_scan_gate``
     - ``u_pclk_mux``
   * - 2 + *i*
     - rxclk\ *i*
     - ``u_channel<i>.u_rxclk_scan_gate``
     - ``u_channel<i>.u_rxclk_mux``

Times are given from the sclk rise at the pin, which starts each 40 ns test
cycle, and sclk falls at 20 ns. ``scan_en`` and ``scan_cap_en`` change only at
30 ns into a cycle, 10 ns after the sclk fall. A pattern is applied as
follows:

1. Set ``test_mode`` high and keep it high for the whole test.
2. Shift the pattern in with ``scan_en`` high. ``scan_cap_en`` has no effect
   on the clocks while ``scan_en`` is high.
3. At 30 ns into the cycle of the last shift edge, set exactly one bit of
   ``scan_cap_en`` and drive ``scan_en`` low. Both may also change together at
   an earlier 30 ns point, because ``scan_en`` keeps every gate open.
4. The next sclk rise is the capture pulse. It reaches only the enabled
   domain.
5. At 30 ns into the capture cycle, drive ``scan_en`` high again. Clear the
   ``scan_cap_en`` bit at this point or at any later 30 ns point.
6. Shift the result out with ``scan_en`` high, which can overlap the shift-in
   of the next pattern.

The outcome of a capture depends on the enables:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``scan_cap_en`` at the capture pulse
     - Outcome
   * - exactly one bit high
     - The enabled domain's registers capture. Every register of the other
       domains holds its shifted-in value.
   * - all bits low
     - No domain captures. Every register holds, and the chains shift out the
       pattern that was shifted in.
   * - several bits high
     - Each enabled domain captures. Paths between the enabled domains are not
       timed in capture, so the captured values are undefined and must not be
       compared.

With ``scan_en`` low in test mode, a domain is clocked by sclk only while its
bit of ``scan_cap_en`` is high. Functional operation on sclk, such as an APB
access in test mode, therefore needs the bits of every domain that takes part
(bits 0 and 1 for a top register, and bit 2 + *i* for anything that reaches
channel *i*'s sample side). The functional crossings are synchronized, so such
transfers work as in functional mode. The resets do not depend on the enables,
because ``rst_n`` acts asynchronously in test mode.


Channel ports
-------------

The channel's front-end ports lie on its north edge and everything else on its
south edge. Every port other than a clock, a reset or a test control is
registered inside the channel: inputs on entry, and outputs leave from a flop.
Every port has a buffer of its own next to its pin. Nothing on the channel bus crosses a clock domain.

The channel's budgets are derived from the top's. On the north edge the top's
port buffers and wires take 0.1 ns of the input window and 0.2 ns of the
output delay. On the channel bus the top's logic takes 4.0 ns of each 6.4 ns
cycle, which leaves the channel 6.4 - 4.0 - 0.2 = 2.2 ns from its input pins
to the first flop and from its last flop to its output pins.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Timing and meaning
   * - ``rxclk``
     - in
     - 1
     - rxclk
     - north
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - north
   * - ``rx_samples[127:0]``
     - in
     - 128
     - rxclk
     - north, 1.1 to 3.3 ns input delay
   * - ``rx_dwell``
     - in
     - 1
     - rxclk
     - north, 1.1 to 3.3 ns input delay
   * - ``rx_threshold[7:0]``
     - out
     - 8
     - rxclk
     - north, 2.9 to 3.1 ns output delay
   * - ``cclk``
     - in
     - 1
     - cclk
     - south, carries sclk in test mode
   * - ``rst_n``
     - in
     - 1
     - async
     - south
   * - ``sclk``
     - in
     - 1
     - sclk
     - south, test input of the rxclk multiplexer
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - south
   * - ``scan_cap_en``
     - in
     - 1
     - static
     - south, capture enable of the rxclk domain, from the top's
       ``scan_cap_en[2 + i]`` (see `Scan capture`_)
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10
     - sclk
     - south. In shift mode 1.0 to 8.0 ns input and 0 to 8.0 ns output
       delay. In functional mode 0.4 to 2.0 ns and 0 to 2.0 ns on the clock
       of the flop at the port's end of the chain.
   * - ``cb_*``
     - in, out
     -
     - cclk
     - south, see `Channel bus`_

Channel bus
-----------

The channel bus joins the top to each channel on cclk. All inputs have 0.4 to
4.0 ns of input delay and all outputs 0 to 4.0 ns of output delay at the
channel.

Register access
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cb_req``
     - in
     - 1
     - one-cycle request
   * - ``cb_write``
     - in
     - 1
     - 1 for a write, 0 for a read, valid with ``cb_req``
   * - ``cb_addr[7:0]``
     - in
     - 8
     - register index, valid with ``cb_req``
   * - ``cb_wdata[31:0]``
     - in
     - 32
     - write data, valid with ``cb_req``
   * - ``cb_ack``
     - out
     - 1
     - one-cycle completion, exactly once for every ``cb_req``
   * - ``cb_err``
     - out
     - 1
     - access refused, valid with ``cb_ack``
   * - ``cb_rdata[31:0]``
     - out
     - 32
     - read data, valid with ``cb_ack``

The top has at most one request outstanding per channel and raises
``cb_req`` again only after the ``cb_ack`` of the previous one.

Sweep commands
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cb_start``
     - in
     - 1
     - one-cycle pulse that starts one dwell
   * - ``cb_code[7:0]``
     - in
     - 8
     - threshold code of the dwell, valid with ``cb_start``
   * - ``cb_ref``
     - in
     - 1
     - 1 for a reference dwell, valid with ``cb_start``
   * - ``cb_clear``
     - in
     - 1
     - one-cycle pulse that empties the bank ring on both sides
   * - ``cb_ready``
     - out
     - 1
     - level, the sample side is out of reset and its rxclk runs. It stays
       high through a ring clear.
   * - ``cb_busy``
     - out
     - 1
     - level, a dwell or a ring clear is in progress, from ``cb_start`` until
       the dwell's last bank is counted in ``cb_count``, or from ``cb_clear``
       until the clear has finished
   * - ``cb_count[1:0]``
     - out
     - 2
     - level, the number of full banks not yet freed, 0 to 3
   * - ``cb_free``
     - in
     - 1
     - one-cycle pulse that gives the head bank back to the writer
   * - ``cb_rd``
     - in
     - 1
     - reads one word of the head bank
   * - ``cb_rd_addr[7:0]``
     - in
     - 8
     - word address, valid with ``cb_rd``
   * - ``cb_rd_data[31:0]``
     - out
     - 32
     - data of the ``cb_rd`` four cycles earlier at the channel's pins
   * - ``cb_ref_flags[1:0]``
     - out
     - 2
     - level, flags of the last reference dwell: [1] it ran to its last
       counting word with every counting word enabled (never with a gate
       time-out), [0] it ended by a gate time-out

The sample side latches the reference dwell's flags when the dwell ends,
before the copy, and holds them until the next reference dwell ends.
``cb_ref_flags`` takes them in every cycle in which ``cb_count`` counts a newly
full bank, so the new flags are at the pins from the cycle in which the first
bank of the copy is counted until the first bank of the next reference dwell's
copy is counted. A bank that becomes full while a clear holds ``cb_count`` at
0 also passes the flags. Eye dwells leave them unchanged. A reference dwell
cancelled by ``cb_clear`` before it ends leaves them unchanged too, and one
cancelled during its copy has already changed them. ``cb_ref_flags`` is 0
after ``rst_n``. A reset of the sample side (``rx_rst_n``, or the control
side's reset of a sample side that timed out) clears it to 0 in the same cycle
in which it takes ``cb_ready`` low. When rxclk stops, ``cb_ref_flags`` clears
one cycle after ``cb_ready`` falls, once the control side has seen rxclk stop.

Banks fill in ring order and are read in the same order, so neither side
names a bank. An eye dwell fills one bank and a reference dwell two.

Bus timing
~~~~~~~~~~

Cycle *n* is the cclk cycle in which an input is at the channel's pins. The
top relies on the bounds in the last column, and the channel as built meets
them with the timing in the middle one.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Input
     - Response
     - Bound the top relies on
   * - ``cb_req``, register read or configuration write
     - ``cb_ack`` with ``cb_err`` and ``cb_rdata`` in cycle *n* + 2
     - exactly one ``cb_ack``
   * - ``cb_req``, ``CH_PAT_DATA`` write taken
     - ``cb_ack`` once the sample side has written the word, and ``cb_err``
       if the link is lost first, at most 64 cycles after the request is
       launched
     - exactly one ``cb_ack``
   * - ``cb_start`` while ready
     - ``cb_busy`` high from cycle *n* + 2
     - within 8 cycles
   * - ``cb_clear``
     - ``cb_busy`` high and ``cb_count`` 0 from cycle *n* + 2 until the clear
       has finished (about 12 cycles)
     - within 8 cycles
   * - ``cb_free``
     - ``cb_count`` one lower from cycle *n* + 3
     - within 8 cycles
   * - ``cb_rd``, ``cb_rd_addr``
     - ``cb_rd_data`` in cycle *n* + 4
     - exactly 4 cycles

After a reset and after a ring clear, a dwell command is held with
``cb_busy`` high until the sample side has cleared its correlator (256 rxclk
cycles) and flushed its counters.


Channel registers
-----------------

Channel registers are reached over the channel bus by their index
(``cb_addr``), and over APB at 0x1000 + 0x100\ *i* + 4\ *r* for channel *i*.
The algorithm fields are defined in *Shaula-EOM algorithms* (section
"Register fields").

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 12 46

   * - Index
     - Name
     - Access
     - Bits
     - Reset
     - Field
   * - 0x00
     - ``CH_CONFIG``
     - RW
     - [2:0]
     - 0
     - pattern: 0 PRBS7, 1 PRBS9, 2 PRBS11, 3 PRBS15, 4 PRBS23, 5 PRBS31,
       6 user, 7 taken as 6
   * -
     -
     - RW
     - [6:4]
     - 7
     - proportional gain ``GP``
   * -
     -
     - RW
     - [10:8]
     - 6
     - integral gain ``GI``
   * - 0x01
     - ``CH_DWELL``
     - RW
     - [27:0]
     - 0x100000
     - ``DWELL``, counting words of a dwell, 1 or more
   * - 0x02
     - ``CH_SETTLE``
     - RW
     - [15:0]
     - 256
     - ``SETTLE``, valid words skipped at the start of each dwell
   * - 0x03
     - ``CH_USER_LEN``
     - RW
     - [12:0]
     - 31
     - user pattern length minus one. The length is a multiple of 32 from 32
       to 8192, so bits [4:0] are not stored and read as ones.
   * - 0x04
     - ``CH_PAT_ADDR``
     - RW
     - [7:0]
     - 0
     - pattern memory word address, incremented after every pattern write
   * - 0x05
     - ``CH_PAT_DATA``
     - WO
     - [31:0]
     -
     - pattern word, written at ``CH_PAT_ADDR``. Pattern bit *k* is bit
       *k* mod 32 of word *k* / 32.
   * - 0x06
     - ``CH_STATUS``
     - RO
     - [0]
     - 0
     - ready (``cb_ready``)
   * -
     -
     - RO
     - [1]
     - 0
     - busy (``cb_busy``)
   * -
     -
     - RO
     - [3:2]
     - 0
     - full banks not yet freed (``cb_count``)
   * -
     -
     - RO
     - [4]
     - 0
     - pointer lock, synchronized
   * -
     -
     - RO
     - [5]
     - 0
     - pattern lock, synchronized
   * -
     -
     - RO
     - [11:8]
     - 0
     - header bits [31:28] of the last eye record. A reference dwell leaves
       them unchanged.

Unused bits read 0, so ``CH_CONFIG`` reads 0x0000_0670 after reset. A read of
``CH_PAT_DATA``, a write to ``CH_STATUS``, and any access to an index outside
the table end with ``cb_err``.

A configuration write reaches the sample side by a handshake a few cycles
later and acts from the next valid word after it arrives. Write the
configuration while the front end sends no valid words, because the reference
model applies it from the first valid word.

Requests at the channel
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Request
     - Outcome
   * - Write to ``CH_CONFIG``, ``CH_DWELL``, ``CH_SETTLE``, ``CH_USER_LEN``
       or ``CH_PAT_ADDR`` while a dwell or a ring clear is in progress
       (``cb_busy`` high)
     - ``cb_err``, nothing changes.
   * - ``CH_PAT_DATA`` write while ready is low or a dwell is in progress
     - ``cb_err`` at once, nothing changes.
   * - ``CH_PAT_DATA`` write that the sample side does not acknowledge within
       64 cclk cycles, or whose rxclk stops
     - ``cb_err``. The control side resets the sample side and holds it in
       reset until rxclk runs again. Ready is low for that time. The word is
       written at the first rxclk edge of that reset or not at all, and no
       other word of the pattern memory changes.
   * - ``CH_PAT_DATA`` write that ends with ``cb_err``
     - ``CH_PAT_ADDR`` is unchanged, so write the word again.
   * - ``CH_PAT_DATA`` write outside a sweep, under a PRBS or the user
       pattern
     - The word is written, and the checker returns to its search state, so
       replay never runs on a pattern that is partly old and partly new.
   * - ``CH_CONFIG`` write that changes the pattern kind, from a PRBS to
       the user pattern or back
     - Taken while ``cb_busy`` is low. What the checker compares is not
       defined until it next enters its search state, so write a pattern word
       before the next dwell (a word written again with its own value
       serves).
   * - ``cb_start`` while ready is low
     - Ignored. The sequencer has already dropped the channel.
   * - ``cb_clear`` during a dwell
     - The dwell is cancelled, and the ring is emptied on both sides.
       ``cb_busy`` stays high and ``cb_ready`` stays high until the clear
       has finished.
   * - ``cb_free`` with no full bank
     - Ignored.
   * - A dwell that ends while no bank is free
     - The record waits, with ``cb_busy`` high, until ``cb_free`` gives a
       bank back.
   * - Configuration write or register read while ready is low and no dwell
       is in progress
     - Taken by the control side. The configuration reaches the sample side
       once it is ready again, before any other request. The top never sends
       such an access, because it refuses every access to a channel that is
       not ready.

Bank contents
~~~~~~~~~~~~~

``cb_rd_data`` returns words of the head bank. An eye dwell's bank holds a
record of 16K + K + 1 words, 18 at K = 1 as built, from word 0:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Contents
   * - 0
     - header
   * - 1 + 16\ *q* + *i*
     - error count of class *q* at relative phase *i*
   * - 1 + 16K + *q*
     - compared UIs of class *q*

.. list-table:: Record header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31]
     - the dwell ran to its last counting word and every counting word was enabled (never with a gate time-out)
   * - [30]
     - at least one counting word was enabled
   * - [29]
     - gate time-out
   * - [28]
     - a counter saturated
   * - [23:16]
     - threshold code of the dwell
   * - [3:0]
     - K

A reference dwell fills two banks with the correlator copy and no header.
Word 2\ *a* holds the edge count and word 2\ *a* + 1 the position sum of
history *a* in the first bank and of history 128 + *a* in the second, for
*a* = 0 to 127. The classes, counts and sums are defined in *Shaula-EOM
algorithms* (sections "Dwell and error counting" and "Jitter correlator").


APB transfers
-------------

The APB slave starts an access when ``psel`` is high and completes it with
``pready``. It takes ``penable`` as already high if it is. An access that is
answered on the APB side (the ID register and every access refused there)
completes with no wait state. An access to the core is passed to cclk by a
toggle handshake and completes after a round trip of about 3 pclk and 5 cclk
cycles plus the work: 1 cclk cycle for a top register, 3 for the Q table, and
the channel's answer for a channel register. A refused access completes with
``pslverr`` high, changes nothing, and reads 0. At most one access is passed
to the core at a time.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Completes within, from its setup phase
   * - ID register, or refused on the APB side
     - 2 pclk cycles (no wait state)
   * - Top register
     - 7 pclk cycles
   * - Q table
     - 8 pclk cycles
   * - Channel register
     - 8 pclk cycles, and 28 for a user pattern word
   * - Any access that starts while an abandoned one is drained
     - its own time plus the rest of the abandoned one's

These bounds hold when each synchronizer takes the first clock edge after its
input changes, as in simulation. Allow 2 pclk cycles more in silicon.

While ``presetn`` is low no access completes (``pready`` is low), and for 5
pclk cycles after ``presetn`` rises at the pin none is taken. An access that
started in that time completes afterwards as usual. Hold ``presetn`` low for at
least one pclk cycle. A pulse narrower than about 1 ns can leave the APB side holding the
core's last acknowledge, so that the first access after it completes at once
with an old answer and is executed later.

Protocol errors and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome of each protocol error and reset in release 1.1.
No minimum width of ``rst_n`` applies. After any reset of the core its alive
level stays low until the core has seen, through a synchronizer refilled since
the reset, that the APB side has dropped its link, and the core takes no
request while that level is low. Both ends of the APB bridge therefore see
every core reset, however short. An access counts as abandoned when
``penable`` is low in any cycle after its setup phase before it completes,
whether ``psel`` falls or a new setup phase follows at once.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - Outcome
   * - ``penable`` high while ``psel`` is low
     - Ignored. No access starts, and ``pready`` stays low.
   * - An access abandoned by the master
     - The access gets no ``pready``. If it was passed to the core, it is
       executed once and its answer is discarded when it arrives. No other
       access is passed to the core until then, so a transfer that starts
       meanwhile waits with ``pready`` low, is then executed, and completes
       with its own answer. A drained write that starts a sweep clears the
       aborted bit of ``STATUS`` as a completed one does.
   * - ``psel`` high with ``penable`` low for more than one cycle (a setup
       phase that is too long)
     - The access is taken in the first cycle and counts as abandoned in the
       second. The same transfer is then taken again, so it is executed twice.
       A write to a register with a side effect, such as a user pattern word,
       takes effect twice.
   * - ``presetn`` low during an access
     - The access never completes. An access that the core had already
       executed stays done and is not executed again. One that the core takes
       while ``presetn`` falls is executed as it was made.
   * - ``rst_n`` low during an access, for any time
     - Every core register returns to its reset value, and no access that
       was passed to the core before the reset is executed after it. A
       ``QTABLE`` write that the core has begun is completed at the first
       cclk edge after ``rst_n`` falls or not at all. An
       access that waits for the core, or that starts before the APB side
       has seen the reset, ends with ``pslverr`` high and reads 0. Core
       accesses are then refused with ``pslverr`` until the core is back,
       within 10 pclk cycles after ``rst_n`` is released.
   * - ``rst_n`` falling while the APB side takes an answer
     - The access completes with the answer that the core gave before the
       reset, or with ``pslverr``. A core reset never changes an answer in
       flight, because the answer registers have no reset and change only
       with the acknowledge toggle.
   * - ``rst_n`` and ``presetn`` low together during an access
     - The access never completes, and no access is executed twice.
   * - In test mode with ``scan_en`` low, the ``scan_cap_en`` bit of a
       channel whose sample side runs on sclk falls
     - The channel's ready level falls and stays low until ``rst_n``, also
       when the bit rises again. The control side resets a stopped sample
       side only in functional mode, because in test mode every domain takes
       its reset from ``rst_n``.

Release 1.0 differs in two outcomes, and assumes that ``rst_n`` is held low
for at least 3 pclk cycles (60 ns), because its core alive level is an
open-loop stretch of 8 cclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event, release 1.0
     - Outcome, release 1.0
   * - ``psel`` and ``penable`` fall before ``pready`` (an access cut by the
       master)
     - The access is still executed, once. Its ``pready`` rises when the
       answer arrives and stays high until ``penable`` is next high. The next
       access therefore completes in its first access cycle with the
       ``prdata`` and ``pslverr`` of the cut access, and it is not executed.
       Accesses after that one are served as usual.
   * - ``rst_n`` pulse shorter than 3 pclk cycles
     - The core can leave reset before the APB side has seen the reset. It
       then executes the last access that the APB side passed to it before
       the pulse a second time, with the same direction, address and data.
       A repeated read changes nothing. A repeated write takes effect again,
       so its register holds the written value instead of its reset value.


Top registers
-------------

Addresses are byte addresses on ``paddr``. An address with ``paddr[1:0]``
other than 0, an address outside the map, a write to a read-only register and
a read of the broadcast range all end with ``pslverr`` and read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 12 8 42

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Field
   * - 0x0000
     - ``ID``
     - RO
     - [31:0]
     - 32'h5345_4F4D
     - identifier, answered on the APB side even while the core is in reset
   * - 0x0004
     - ``CTRL``
     - W
     - [0]
     - 0
     - start a sweep, reads 0
   * -
     -
     - W
     - [1]
     - 0
     - abort the running sweep, reads 0
   * -
     -
     - RW
     - [7:4]
     - 4'hF
     - channel enable mask, bit 4 + *i* for channel *i*
   * - 0x0008
     - ``STATUS``
     - RO
     - [0]
     - 0
     - busy, a sweep is running
   * -
     -
     - RO
     - [1]
     - 0
     - done, the last sweep ran to its last dwell. From a start until its
       end-of-sweep word is queued, done reads 0.
   * -
     -
     - RO
     - [2]
     - 0, or 1 after a ``rst_n`` during a sweep while ``presetn`` is high
     - aborted, the last sweep was aborted or the core was reset during it.
       From a start it reads 0 until an abort is taken, and 1 after it.
   * -
     -
     - RO
     - [7:4]
     - 0
     - channels dropped during the last sweep, the same mask as in its
       end-of-sweep word
   * -
     -
     - RO
     - [11:8]
     - live
     - ready level of each channel (``cb_ready``)
   * -
     -
     - RO
     - [15:12]
     - 0
     - active channels of the last sweep (enabled and ready at its start)
   * - 0x000C
     - ``CODE_START``
     - RW
     - [7:0]
     - 8'h00
     - first eye dwell code
   * - 0x0010
     - ``CODE_STOP``
     - RW
     - [7:0]
     - 8'hFF
     - last code allowed
   * - 0x0014
     - ``CODE_STEP``
     - RW
     - [7:0]
     - 8'h01
     - code step, a write of 0 is refused
   * - 0x0018
     - ``CODE_REF``
     - RW
     - [7:0]
     - 8'h80
     - reference dwell code
   * - 0x001C
     - ``FIT_WORDS``
     - RO
     - [31:0]
     - 0
     - eye-map words taken by the fitter in the last sweep, cleared at a
       start
   * - 0x0020
     - ``FIT_CYCLES``
     - RO
     - [31:0]
     - 0
     - cclk cycles from the first to the last word of each eye record,
       inclusive, summed over the last sweep and cleared at a start
   * - 0x0400 + 4\ *D*
     - ``QTABLE``
     - RW
     - [15:0]
     - none
     - Q table entry *D* (0 to 255), bits [31:16] read 0
   * - 0x1000 + 0x100\ *i* + 4\ *r*
     - channel *i*
     - per register
     - [31:0]
     - per register
     - channel register *r* (0 to 63) of channel *i*, see `Channel
       registers`_
   * - 0x1400 + 4\ *r*
     - broadcast
     - W
     - [31:0]
     -
     - writes channel register *r* of every channel that is ready

Unused bits read 0. The Q table is an SRAM and is not reset, so you must load
all 256 entries before the first sweep. The eye dwell codes are
``CODE_START + n * CODE_STEP`` for every *n* that keeps the code at or below
``CODE_STOP`` and below 256. When ``CODE_START`` is above ``CODE_STOP`` a sweep
has its reference dwell and no eye dwell.

The fitter never stalls inside a record, so ``FIT_CYCLES`` equals
``FIT_WORDS`` and the fitter's throughput is one word per cclk cycle.


Requests that meet
------------------

A sweep is running (``STATUS.busy``) from the cclk cycle in which its start
write is executed until its end-of-sweep word is in the staging buffer. Every
APB access is decided against that state in the cclk cycle in which the core
executes it, and no request is queued.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - ``CTRL`` write with [1] = 1 and [0] = 0 while a sweep runs
     - The sweep is aborted and the write completes without error. The mask
       is not changed.
   * - Any other ``CTRL`` write while a sweep runs, including a start
     - ``pslverr``, nothing changes, and the running sweep goes on.
   * - ``CTRL`` write while idle
     - The mask takes [7:4]. [0] = 1 starts a sweep with the new mask. [1] is
       ignored.
   * - ``CODE_*`` write while a sweep runs
     - ``pslverr``, nothing changes.
   * - Q table read or write while a sweep runs
     - ``pslverr``, nothing changes. The fitter owns the table for the whole
       sweep, so a lookup never meets an APB access.
   * - Q table access while idle
     - Taken. The fitter does not read the table outside a sweep.
   * - Channel register write, single or broadcast, while a sweep runs
     - ``pslverr``, with no access on the channel bus.
   * - Channel register read while a sweep runs
     - Forwarded and answered by the channel.
   * - Access to a channel that is not ready
     - ``pslverr`` at once.
   * - Broadcast write while idle
     - Written to every ready channel. ``pslverr`` when no channel is ready or
       when a ready channel refuses it, in which case the other channels have
       taken the write.
   * - Access to the core while the core is in reset, or before the APB side
       has seen it come back
     - ``pslverr`` at once. The ID register is still answered.
   * - Access near the end of a sweep
     - The order is free. An access executed before the end-of-sweep word is
       in the staging buffer is refused, and one executed after it is taken.
       Neither outcome changes the sweep's results.

Abort
~~~~~

An abort (the ``CTRL`` abort bit, or ``presetn`` during a sweep) starts no new
dwell and no new record. A record being read is read to its end and its packet
is sent. The sequencer then clears the ring of every channel still running
and sends the end-of-sweep word with aborted = 1 and done = 0. A channel that
loses ready while the rings are cleared is not marked as dropped, because no
further result of the sweep follows.

A ``rst_n`` during a sweep clears the sequencer and the staging buffer. No
end-of-sweep word is sent for that sweep, and ``STATUS.aborted`` reads 1
until the next start is accepted.


Result stream
-------------

The result stream carries 32-bit words on ``res_data`` under a valid/ready
handshake. A word moves on every rising cclk edge at which ``res_valid`` and
``res_ready`` are both high. ``res_valid`` stays high until its word moves,
and ``res_data`` holds its value until then. ``res_valid`` and ``res_data``
leave from flops and never depend on ``res_ready`` in the same cycle. ``res_valid`` is low
during and after ``rst_n``, and ``res_data`` is not reset.

Back-pressure
~~~~~~~~~~~~~

You can hold ``res_ready`` low for any time. The staging buffer holds 256
words in ``u_stage_ram`` and 4 in its output queue. A record is read only when
the buffer has room for its whole packet, so a full buffer stalls the reader
at the next record boundary, and through the bank ring the next dwell. No
result is lost, and the stream after the stall is exactly the stream without
it.

Order
~~~~~

A sweep sends, in this order:

1. one DDJ packet for every active channel, channels 0 to 3
2. for every eye dwell, one fit packet for every active channel, channels 0
   to 3
3. one end-of-sweep word.

A channel dropped during the sweep has packets for every record that was
completely read before it was dropped, and none after. Its DDJ packet is sent
only when both banks of its correlator copy were read.

Fit packet
~~~~~~~~~~

Five words for each eye record. The fields are defined in *Shaula-EOM
algorithms* (section "Tail fitter").

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 0
     - [31:28]
     - 4'h1
   * -
     - [27:26]
     - channel
   * -
     - [23:16]
     - threshold code of the dwell
   * -
     - [15]
     - the dwell ran to its last counting word with every counting word
       enabled (never with a gate time-out)
   * -
     - [14]
     - at least one counting word was enabled
   * -
     - [13]
     - gate time-out
   * -
     - [12]
     - a counter saturated
   * -
     - [11:8]
     - points of the left tail
   * -
     - [7:4]
     - points of the right tail
   * -
     - [2]
     - RJ and DJ valid
   * -
     - [1]
     - right tail valid
   * -
     - [0]
     - left tail valid
   * - 1
     - [31:16], [15:0]
     - left tail slope ``SL`` and position ``AL``
   * - 2
     - [31:16], [15:0]
     - right tail slope ``SR`` and position ``AR``
   * - 3
     - [31:16], [15:0]
     - ``RJ`` and ``DJ``
   * - 4
     - [31:0]
     - compared UIs of the record, ``U``

Slopes, positions, RJ and DJ are signed 16-bit values in units of
2\ :sup:`-8` phase (0.195 ps). An invalid tail's slope and position, and RJ
and DJ when either tail is invalid, read 0. The point counts are given as
counted. Bits not listed are 0.

DDJ packet
~~~~~~~~~~

Two words for each active channel's reference dwell. The fields are defined in
*Shaula-EOM algorithms* (section "DDJ reduction").

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - 0
     - [31:28]
     - 4'h2
   * -
     - [27:26]
     - channel
   * -
     - [25]
     - DDJ valid
   * -
     - [23:16]
     - reference code
   * -
     - [15]
     - the reference dwell ran to its last counting word with every counting
       word enabled (never with a gate time-out)
   * -
     - [13]
     - the reference dwell ended by a gate time-out
   * -
     - [8:0]
     - histories seen
   * - 1
     - [28:16]
     - ``DDJ`` in units of 2\ :sup:`-8` phase
   * -
     - [8:0]
     - histories used

Bits not listed are 0. Bits [15] and [13] describe the reference dwell whose
correlator copy the packet reduces, with the same rules as bits [31] and [29]
of an eye record's header. The channel latches them when that dwell ends,
before the copy, and the top takes them from ``cb_ref_flags`` as it reads the
first word of the copy, so every packet carries the flags of its own dwell and
no flag stays set from an earlier sweep. A gate time-out ends the reference
dwell early, and the DDJ is then reduced from the shorter dwell. [25] can
still be set in that case, so check [15] and [13] before you use the DDJ.

End-of-sweep word
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - [31:28]
     - 4'hF
   * - [11:8]
     - active channels at the start of the sweep
   * - [7:4]
     - channels dropped during the sweep
   * - [1]
     - aborted
   * - [0]
     - done, the sweep ran to its last dwell
