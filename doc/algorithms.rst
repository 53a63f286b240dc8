Shaula-EOM algorithms
=====================

Every number in the result stream is a fixed-point function of the valid words that each channel
receives and of the register settings. This document defines those functions to the bit. The
reference model in ``model/`` implements them, and the testbench compares the design against the
model word for word, so a rule stated here binds the RTL, the model and the testbench alike.

The channel's sample side runs on rxclk. It tracks the eye center with a phase pointer, recovers
bits at the pointer, locks to the data pattern, counts errors at all 16 phases of every UI, and
correlates edge positions with the bit history. The top fits a dual-Dirac model to each bathtub
tail, reduces the correlator copy to a DDJ figure, and streams both out.

Samples and valid words
-----------------------

A word is the 128-bit value of ``rx_samples`` in one rxclk cycle. Sample ``j`` is
``rx_samples[j]``, and sample 0 is the earliest in time. A word covers 8 UIs of 16 phases, so one
phase is 50 ps at 1.25 Gb/s. Sample ``j`` sits in UI ``j >> 4`` at phase ``j & 15`` of that word.

A word is valid when ``rx_dwell`` is high with it. Valid words are the only steps of every piece of
sample-side state: the pointer loop, bit recovery, the edge window, the pattern checker, the error
counters, the correlator and the dwell counters all advance on a valid word and hold on any other
word. Only the gate time-out counts every word. In what follows, "the previous word" always means
the previous valid word, and a word index ``n`` counts valid words since the sample side left reset.

Each valid word ``n`` is processed with the state left by word ``n - 1``. All decisions in a word
use that state, and all updates take effect for word ``n + 1``. Where a rule below uses a value
computed in the same word, it says so.

Reset state
~~~~~~~~~~~

After reset the previous word is all zeros, the pointer phase, its frequency and both wrap flags
are zero, the edge window is empty at position 0, edge and pointer lock are low, and the pattern
checker is in its search state with empty histories.

Register fields
---------------

The algorithms use the channel register fields below. Gains are shifts, so the loop needs no
multiplier.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``CH_CONFIG``
     - [2:0]
     - 0
     - Pattern: 0 PRBS7, 1 PRBS9, 2 PRBS11, 3 PRBS15, 4 PRBS23, 5 PRBS31, 6 user. 7 is taken as 6.
   * - ``CH_CONFIG``
     - [6:4]
     - 7
     - Proportional gain ``GP``, 0 to 7
   * - ``CH_CONFIG``
     - [10:8]
     - 6
     - Integral gain ``GI``, 0 to 7
   * - ``CH_DWELL``
     - [27:0]
     - 0x100000
     - ``DWELL``, counting words of a dwell, 1 or more
   * - ``CH_SETTLE``
     - [15:0]
     - 256
     - ``SETTLE``, valid words skipped at the start of each dwell
   * - ``CH_USER_LEN``
     - [12:0]
     - 31
     - User pattern length ``L`` minus one. ``L`` is a multiple of 32 from 32 to 8192, so bits
       [4:0] are not stored and read as ones.

The reset value of ``CH_CONFIG`` is therefore 32'h0000_0670.

Edge detection and phase detector
---------------------------------

Edge detection and recovery both work on a 256-sample window ``w``, with the previous word in
``w[0..127]`` and the current word in ``w[128..255]``. The transition at window sample ``j`` is
``t[j] = w[j] ^ w[j-1]``, taken for ``j`` = 64 to 191, which covers the second half of the previous
word and the first half of the current one. Every transition is therefore used exactly once, and the
detector sees the same samples as bit recovery. Rising and falling transitions are treated alike.
The phase of a transition is ``j & 15``, and the edge histogram is

``h[p]`` = number of transitions ``t[j]`` with ``j & 15 = p`` (0 to 8 each),

with ``N`` the sum of ``h`` (0 to 128). The histogram does not depend on the pointer.

With the pointer's integer phase ``c`` (0 to 15), an edge at phase ``p`` is expected at
``c + 8``. Its phase error is ``wrap(p - c - 8)``, where ``wrap(x) = ((x + 8) mod 16) - 8`` lies in
-8 to 7. The phase detector output is the sum over the histogram, saturated to 8 bits:

``E = clamp(sum over p of h[p] * wrap(p - c - 8), -128, 127)``

The inner edge count ``I`` counts the edges within four phases of the expected position, for the
pointer lock:

``I = sum over d = -4 to 3 of h[(c + 8 + d) mod 16]``

``E`` depends on ``c`` only through a rotation of ``h``, so you can compute ``E`` and ``I`` for all
16 values of ``c`` in the stage before the pointer (16 values of 8 bits each) and select one with
``c`` in the pointer stage. That keeps the adder tree out of the loop.

Pointer loop
------------

The pointer is a 20-bit unsigned phase ``PHI`` in units of 2^-16 phase, so ``c = PHI[19:16]`` and
``PHI[15:0]`` is the fraction. It wraps modulo one UI (2^20). The loop frequency ``F`` is a signed
19-bit value in units of 2^-16 phase per valid word, held within ±(2^18 - 1). For each valid word:

.. code-block:: text

   P     = E * 2^(4 + GP)                 signed, |P| <= 2^18
   D     = P + F                          signed, |D| <= 2^19 - 1
   S     = PHI + D                        integer, -2^19 < S < 2^20 + 2^19
   PHI'  = S mod 2^20
   FWD'  = (S >= 2^20)                    forward wrap
   BWD'  = (S < 0)                        backward wrap
   F'    = clamp(F + E * 2^GI, -(2^18 - 1), 2^18 - 1)

``D`` uses the frequency before this word's update, so the two adders work in parallel and the
feedback from ``PHI`` to ``PHI'`` is one 16:1 selection of ``E``, a static shift and a three-input
20-bit add. Because ``|D|`` stays below half a UI, one word can wrap at most once and the sign of
``D`` tells the direction. A positive ``E`` (late edges) moves the pointer later.

With ``N`` edges per word the loop has a proportional gain of ``N * 2^(GP - 12)`` and an integral
gain of ``N * 2^(GI - 16)`` per word. At the reset gains and the four edges per word of a PRBS these
are 1/8 and 1/256, which give a damping factor of 1. The integrator holds 0.64 phase per word,
which is 5,000 ppm, with a quarter of its range to spare. The proportional path alone corrects up
to about one phase per word, so the loop also acquires a 5,000 ppm offset without slipping a UI.

Pipeline
~~~~~~~~

A word at the pins reaches the pointer register on the fourth rising edge after its launch, within
the four cycles allowed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge after launch
     - Register loaded
   * - falling, 0.5
     - capture flops behind the pins (samples and ``rx_dwell``)
   * - rising, 1
     - word register, with its valid bit
   * - rising, 2
     - edge histogram ``h``, the word and its valid bit
   * - rising, 3
     - ``E`` and ``I`` for all 16 pointers, ``N``, the word and its valid bit
   * - rising, 4
     - ``PHI``, ``F``, ``FWD``, ``BWD``

Recovery, checking and counting run in later stages on delayed copies of the word, of ``c`` and of
the wrap flags. They are outside the loop and can be pipelined freely.

Edge window and pointer lock
----------------------------

An edge window spans 64 valid words, aligned to the word index (word ``n`` ends a window when
``n mod 64 = 63``). It sums ``N`` into ``NW`` (14 bits), ``I`` into ``IW`` (14 bits) and the
pattern mismatches of words in the locked state into ``XW`` (10 bits). At the word that ends a
window, using sums that include that word:

* edge lock ``EDGE = (NW >= 64)``
* pointer lock ``PLOCK = EDGE and (4 * IW >= 3 * NW)``

The sums then clear. Both flags change only at window ends. A window of 512 UIs is far longer than
the longest run of a PRBS (31 bits), so a live signal always has edges in it. When the threshold is
outside the signal swing every sample is constant, ``N`` is zero, and both locks fall at the next
window end. Random edges put half their count within four phases of any pointer, so a pointer that
slips cannot hold ``PLOCK``.

Bit recovery
------------

Recovery reads the same window ``w``. It uses ``c`` and the wrap flags from the update of the previous word
(the same ``c`` as the phase detector of this word). The candidate UIs of the word are ``u`` = -1
to 7, with the bit of UI ``u`` at

``x(u) = 64 + c + 16 * u``

UI 0 is left out after a forward wrap, because that UI was recovered at ``u = 7`` of the previous
word. UI -1 is taken only after a backward wrap, because the pointer then stepped back past a UI
that no word has recovered. A word therefore gives 7, 8 or 9 bits, in the order ``u`` = -1, 0, 1,
..., 7, and the count travels with them through every later stage. The received bit of UI ``u`` is
``w[x(u)]``.

The 16 samples of UI ``u`` are ``w[x(u) - 8 + i]`` for the relative phase ``i`` = 0 to 15. The
recovered bit is at ``i = 8``. With the loop locked the UI's own edges fall between ``i = -1`` and
0 and between 15 and 16, so the eye center is at ``i = 7.5``. All samples used lie in ``w[40..198]``,
so one 144-bit slice of ``w`` starting at ``40 + c`` serves every UI of the word.

Pattern lock
------------

The checker is in one of three states: ``SEARCH``, ``CHECK`` and ``LOCKED``. In ``CHECK`` and
``LOCKED`` a generator supplies the expected bit of every recovered UI, and the word's mismatches
are the recovered bits that differ from it. In ``SEARCH`` the expected bits are defined as the
received bits, which keeps the bit histories below filled. ``PLOCKED`` (pattern lock) is the state
``LOCKED``. The received history ``R`` holds the last 32 received bits.

The rules, per valid word, in this order:

1. ``SEARCH`` seeds the generator at the end of a word, as described for each pattern kind below,
   and enters ``CHECK`` with the run count at zero.
2. In ``CHECK``, a word with any mismatch returns to ``SEARCH``. Otherwise the run count adds the
   word's bit count, and once it is 64 or more while ``EDGE`` (before this word's window update)
   is high, the state becomes ``LOCKED``.
3. At a window end, after the window update, a low ``EDGE`` returns any state to ``SEARCH`` and
   restarts the search, and ``XW > 32`` returns ``LOCKED`` to ``SEARCH``. These take precedence
   over 1 and 2.

Entering ``SEARCH`` clears the search counters. A write to the pattern memory also returns the
checker to ``SEARCH``.

PRBS
~~~~

The sequences are generated without inversion by ``b[k] = b[k-m] ^ b[k-n]``:

.. list-table::
   :header-rows: 1

   * - Pattern
     - Polynomial
     - ``n``
     - ``m``
   * - PRBS7
     - x^7 + x^6 + 1
     - 7
     - 6
   * - PRBS9
     - x^9 + x^5 + 1
     - 9
     - 5
   * - PRBS11
     - x^11 + x^9 + 1
     - 11
     - 9
   * - PRBS15
     - x^15 + x^14 + 1
     - 15
     - 14
   * - PRBS23
     - x^23 + x^18 + 1
     - 23
     - 18
   * - PRBS31
     - x^31 + x^28 + 1
     - 31
     - 28

In ``SEARCH`` a count of received bits since entering the state saturates at 63. At the end of a
word on which that count is ``n`` or more and the last ``n`` received bits are not all equal, the
generator is loaded with those ``n`` bits. It then runs freely and advances by the word's bit count,
7 to 9 steps a word. A constant seed is rejected because an all-zero register predicts zeros
forever, so a lane without signal would match every bit.

User pattern
~~~~~~~~~~~~

Pattern bit ``k`` (``k`` = 0 to ``L - 1``) is bit ``k & 31`` of pattern memory word ``k >> 5``, so
the first bit sent is bit 0 of word 0. The sequence repeats with period ``L``. Because ``L`` is a
multiple of 32, replay and scan always wrap at a word boundary and need no funnel shifter. A shorter
or odd-length pattern is loaded repeated up to a multiple of 32 bits, which works for any length
whose repeat fits 8192 bits (every length up to 256, for example). The generator is a
position ``POS`` in 0 to ``L - 1``: the word's expected bits are pattern bits ``POS``, ``POS + 1``,
... modulo ``L``, and ``POS`` then advances by the bit count modulo ``L``.

``SEARCH`` first collects a key. A count of received bits since entering the state saturates at 32.
At the end of a word on which it is 32 and the last 32 received bits are not all equal, those bits
become the key ``k[0..31]`` (``k[0]`` oldest), and a scan starts with ``Q = 0`` and an offset count
``O = 0``. On each following valid word, in order:

1. ``O = (O + bit count) mod L``. The word's received bits are not compared.
2. For ``i`` = 0 to 31, candidate ``i`` matches when pattern bit ``(Q + i + t) mod L`` equals
   ``k[t]`` for every ``t`` = 0 to 31.
3. If a candidate matches, the lowest such ``i`` is taken, ``POS = (Q + i + 32 + O) mod L``, and
   the align phase starts.
4. Otherwise ``Q = Q + 32``, and when ``Q >= L`` the search starts again and collects a new key
   from 32 newly received bits.

The align phase stays in ``SEARCH`` for 8 more valid words. These words are not compared, and each
advances ``POS`` by its bit count modulo ``L``. At the end of the 8th the state becomes ``CHECK``.
The align phase gives the pattern memory time to fetch the words at ``POS``, which generally lie
outside the scan window, since a valid word can follow the match in the next cycle and the memory
returns data two cycles after its address. 8 words move ``POS`` by at most 72 bits.

A scan needs at most ``L / 32`` words, 256 for the longest pattern. It reads two whole memory
words at position ``Q`` on each word. Note that the user pattern must have at least 64 transitions in every 512 bits, or
``EDGE`` cannot hold.

Dwell and error counting
------------------------

A dwell starts with its command from the control side. The channel drives ``rx_threshold`` with the
dwell's code, skips the next ``SETTLE`` valid words, and then counts on the next ``DWELL`` valid
words, the counting words. The dwell length advances on every valid word whatever the locks. A
counting word is counted (enabled) when ``PLOCK`` and ``PLOCKED`` are both high. After the last
counting word the record is written to the next free bank and the counters clear. A reference
dwell writes no record and copies the correlator instead.

If ``rx_dwell`` stays low for 65,536 consecutive words from the command on, the dwell ends at once
with the gate time-out flag. It writes its record, or its correlator copy, with the counts it has.

Expected bits and classes
~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``e[k]`` be the expected bit of UI ``k``, numbering recovered UIs in order across words. The
class of UI ``k`` depends on the run length ``r`` of its preceding expected bits, which is the
number of consecutive bits ``e[k-1], e[k-2], ...`` equal to ``e[k-1]``, at most ``K``:

``class(k) = min(r, K) - 1``

So with ``K = 4`` the classes would be runs of 1, 2, 3 and 4 or more. ``K = 1``, as built, gives one class. The
class needs the last ``K`` expected bits, which a 5-bit history across words provides for any
``K`` up to 5.

Counters
~~~~~~~~

On an enabled word, UI ``u`` of class ``q`` adds one to the compared-UI counter ``UI[q]``, and adds
one to ``ERR[q][i]`` for every relative phase ``i`` whose sample ``w[x(u) - 8 + i]`` differs from
the UI's expected bit. A word adds at most 9 to a counter. Every counter is 32 bits and saturates
at 2^32 - 1, but none can reach that: a dwell has fewer than 2^28 counting words of at most 9 UIs,
and an error counter never exceeds the UI counter of its class.

Eye-map record
--------------

An eye dwell writes one record of ``16 * K + K + 1`` words (18 at ``K = 1`` as built, 86 at ``K = 5``) from word 0 of a bank.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Word
     - Contents
   * - 0
     - header
   * - ``1 + 16 * q + i``
     - ``ERR[q][i]``, class ``q``, relative phase ``i``
   * - ``1 + 16 * K + q``
     - ``UI[q]``

.. list-table:: Record header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31]
     - the dwell ran to its last counting word and every counting word was enabled (never set with a gate time-out)
   * - [30]
     - at least one counting word was enabled
   * - [29]
     - gate time-out
   * - [28]
     - a counter saturated
   * - [23:16]
     - threshold code of the dwell
   * - [3:0]
     - ``K``

All other header bits are zero.

Jitter correlator
-----------------

The correlator works only on the enabled words of a reference dwell. It takes at most one edge every
two valid words, at a slot. Slots are chosen by a 16-bit LFSR with the polynomial
x^16 + x^14 + x^13 + x^11 + 1, which steps as ``s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}``.
At the dwell command the LFSR is loaded with 16'hACE1 and the gap count with 0. On each enabled
word of the dwell:

* If the gap count is zero, the word is a slot. The LFSR steps four times, the UI ``u = s[2:0]``
  is chosen, and the gap count is loaded with ``1 + s[3]``.
* Otherwise the gap count decrements.

Slots are therefore two or three enabled words apart. A fixed UI per slot would alias with any
pattern whose length is a power of two, and a fixed gap of two words would sample only half of the
16 UI positions of a word pair.

At a slot the chosen UI ``k`` gives an edge when it was recovered in this word (UI 0 is missing
after a forward wrap) and ``e[k] != e[k-1]``. Its history is ``H`` with ``H[t] = e[k-1-t]`` for
``t`` = 0 to 7, so ``H[0]`` is the bit just before the edge. Its position is

``V = (number of samples w[x(u) - 15 .. x(u)] equal to e[k-1]) - 7``

in phases, -7 to 9, which is zero when the edge falls between relative phases -1 and 0. The edge
then adds one to ``COUNT[H]`` in ``u_corr_ram0`` (32 bits, saturating at 2^32 - 1) and ``V`` to
``SUM[H]`` in ``u_corr_ram1`` (32-bit two's complement, saturating at -2^31 and 2^31 - 1). Neither
can saturate in a legal dwell.

The correlator memories are zero at the start of every reference dwell. After reset the sample
side clears them before it reports ready. A ring clear also clears them, with ready staying high,
and the control side holds a reference dwell command back (``cb_busy`` high) until that clear has
finished. The copy clears each word after reading it.

Correlator copy
~~~~~~~~~~~~~~~

At the end of the reference dwell the correlator is copied into the next two free banks, 256 words
each and without a header. The copy interleaves the two memories, so that each bank holds count
and sum of the same histories and the top can reduce one bank and free it before it reads the next:

.. list-table::
   :header-rows: 1

   * - Bank
     - Word ``2 * a``
     - Word ``2 * a + 1``
   * - first
     - ``COUNT[a]``
     - ``SUM[a]``
   * - second
     - ``COUNT[128 + a]``
     - ``SUM[128 + a]``

for ``a`` = 0 to 127.

Tail fitter
-----------

The fitter reduces each eye record to a fit packet. It first sums the classes:

``EI[i] = sum over q of ERR[q][i]`` and ``U = sum over q of UI[q]``

Since ``EI[i] <= U < 2^32`` both fit in 32 bits.

Log-domain error ratio
~~~~~~~~~~~~~~~~~~~~~~

For ``x >= 1``, let ``z`` be the position of the leading one of ``x`` (0 to 31) and ``m`` the three
bits below it, zero-filled when ``z < 3``. The 8-bit logarithm is

``LG(x) = 8 * z + m``, with ``m = ((x << 3) >> z) & 7``

For each phase with ``EI[i] >= 1`` the index is ``D[i] = LG(U) - LG(EI[i])``, which lies in 0 to
255 because ``LG`` is monotonic. ``D`` is eight times the negative base-2 logarithm of the error
ratio, so no division is needed per word. ``D`` addresses ``u_qtable_ram``, which returns
``QV[i]``.

Q table
~~~~~~~

Entry ``D`` of the Q table (16 bits, unsigned, units of 2^-10) holds the Gaussian tail quantile for
the error ratio ``2^(-D/8)`` at a transition density of one half:

``QT[D] = round(1024 * sqrt(2) * erfcinv(2^(2 - D/8)))``, and 0 where ``2^(2 - D/8) >= 1``

The reference model generates the table, and the testbench loads it over APB at ``0x0400 + 4 * D``.

Points
~~~~~~

Relative phases 0 to 7 form the left tail and 8 to 15 the right tail. Phase ``i`` is usable when
``EI[i] >= 1`` and ``D[i] >= 64``, which is an error ratio of at most 2^-8 (3.9e-3). Points closer
to the crossing are left out because deterministic jitter dominates there. Each usable point has
the position ``T = i`` and ``Q = QV[i]``.

Least-squares fit
~~~~~~~~~~~~~~~~~

Each tail is fitted with ``T = A + B * Q / 1024``. Over its usable points the fitter accumulates:

.. list-table::
   :header-rows: 1

   * - Sum
     - Definition
     - Bits
   * - ``NP``
     - number of points
     - 4
   * - ``ST``
     - sum of ``T``
     - 7
   * - ``SQ``
     - sum of ``Q``
     - 19
   * - ``SQQ``
     - sum of ``Q * Q``
     - 35
   * - ``STQ``
     - sum of ``T * Q``
     - 23

It then forms, in exact integer arithmetic:

.. code-block:: text

   DEN = NP * SQQ - SQ * SQ               unsigned, 38 bits
   NB  = NP * STQ - ST * SQ               signed, 28 bits
   NA  = ST * SQQ - SQ * STQ              signed, 43 bits
   B   = rdiv(NB * 2^18, DEN)             slope, phases per unit Q, 2^-8 phase
   A   = rdiv(NA * 2^8, DEN)              position at Q = 0, 2^-8 phase

where ``rdiv(x, y) = sign(x) * floor((2 * |x| + y) / (2 * y))`` rounds to nearest with halves away
from zero, and the quotient saturates to -32768 to 32767. A tail is valid when ``NP >= 2`` and
``DEN != 0``. An invalid tail reports zero for ``A`` and ``B``, and its ``NP`` as counted. The four
divisions of a record are independent, so one divider pipelined for one division per cycle (17
quotient bits) solves a record while the next is read.

RJ and DJ
~~~~~~~~~

For the left tail ``B`` is the RJ sigma and ``A`` the position of the later Dirac of the left edge.
For the right tail the sigma is ``-B`` and ``A`` is the earlier Dirac of the right edge. The
crossings lie one UI (16 phases, 4096 units) apart, so in units of 2^-8 phase (0.195 ps):

.. code-block:: text

   SL = B of the left tail,  AL = A of the left tail
   SR = clamp(-B of the right tail, -32768, 32767),  AR = A of the right tail
   RJ = (SL + SR) >> 1                    arithmetic shift
   DJ = clamp(4096 - AR + AL, -32768, 32767)

RJ and DJ are valid when both tails are valid, and zero otherwise.

Fit packet
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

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
     - threshold code from the record header
   * -
     - [15:12]
     - record header bits [31:28]
   * -
     - [11:8]
     - ``NP`` of the left tail
   * -
     - [7:4]
     - ``NP`` of the right tail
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
     - ``SL``, ``AL``
   * - 2
     - [31:16], [15:0]
     - ``SR``, ``AR``
   * - 3
     - [31:16], [15:0]
     - ``RJ``, ``DJ``
   * - 4
     - [31:0]
     - ``U``

Signed fields are two's complement. Bits not listed are zero. The testbench computes the samples
per cycle as ``16 * U / DWELL``.

DDJ reduction
-------------

``u_ddj`` reads the two correlator banks of each channel in order. For every history ``h`` it takes
``COUNT[h]`` and ``SUM[h]``. A history is seen when its count is 1 or more and used when it is 2 or
more. Every edge position lies in -7 to 9, so ``SUM[h] + 7 * COUNT[h]`` is not negative, and the
mean position in units of 2^-8 phase is

``M[h] = floor(256 * (SUM[h] + 7 * COUNT[h]) / COUNT[h]) - 1792``

which is an unsigned division with a 13-bit quotient (13 steps of a restoring divider). The DDJ is
the spread of the means, ``DDJ = max M - min M`` over the used histories, 0 to 4096. It is valid
when at least two histories are used, and zero otherwise.

.. list-table:: DDJ packet
   :header-rows: 1
   :widths: 12 18 70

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
     - [8:0]
     - histories seen
   * - 1
     - [28:16]
     - ``DDJ``
   * -
     - [8:0]
     - histories used

Result stream
-------------

A sweep clears the ring of every active channel, runs the reference dwell at ``CODE_REF``, and then
runs eye dwells at ``CODE_START``, ``CODE_START + CODE_STEP``, and so on, for every code up to and
including the last one not above ``CODE_STOP``. The code count stops before an 8-bit overflow, and
when ``CODE_START > CODE_STOP`` there is no eye dwell. The stream carries, in order:

1. one DDJ packet per active channel, channels 0 to 3;
2. for each eye dwell, one fit packet per active channel, channels 0 to 3;
3. the end-of-sweep word.

A channel that is dropped during the sweep has packets for every record that was completely read
before it was dropped, and none after. The DDJ packets always precede the first fit packet.

.. list-table:: End-of-sweep word
   :header-rows: 1
   :widths: 15 85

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
     - done (the sweep ran to its last dwell)

Resolvable RJ range
-------------------

A tail gives a valid fit only with two usable points, and those are 1 phase (50 ps) apart. The
usable points of a tail lie between the error ratio 2^-8, where ``Q_low = QT[64] / 1024 = 2.418``,
and the count floor of one error in ``U`` UIs, where ``Q_high = QT[LG(U)] / 1024``. A Gaussian tail
of sigma ``RJ`` (in phases) spans ``RJ * (Q_high - Q_low)`` phases between these limits, so

* two points are certain when ``RJ >= 2 / (Q_high - Q_low)``, and
* two points are possible when ``RJ > 1 / (Q_high - Q_low)``.

The left tail must also keep two usable points at phases 7 and below. With the crossing at phase
-0.5 that holds while ``2.418 * RJ + DJ / 2 <= 6.5``, which at zero DJ is ``RJ <= 2.69`` phases
(134 ps). The right tail mirrors it. At 8 UIs per counting word the lower limits are:

.. list-table::
   :header-rows: 1

   * - ``DWELL``
     - ``Q_high``
     - Two points certain from
     - Possible from
   * - 1,024
     - 3.487
     - 94 ps
     - 47 ps
   * - 65,536
     - 4.476
     - 49 ps
     - 24 ps
   * - 1,048,576
     - 5.035
     - 38 ps
     - 19 ps
   * - 16,777,216
     - 5.543
     - 32 ps
     - 16 ps

So at the reset dwell of 2^20 words the resolvable RJ range is 38 ps to 134 ps at zero DJ, and
DJ narrows it from above by ``DJ / 4.8``. Below 19 ps both tails hold at most one point and the
fit is flagged invalid, as for a 5 ps RJ.

Design decisions
----------------

The architecture leaves the following rules open, and they are settled here:

* The phase detector is linear in the edge position and saturates to 8 bits, so the pointer step
  stays below half a UI and a wrap is always unambiguous.
* The lock windows are fixed at 64 valid words with the thresholds given above, and are not
  registers.
* The class of a UI is the run length of its preceding expected bits, which works for any ``K``.
* Expected bits, not received bits, give classes and histories, so a bit error does not move a UI
  to another class.
* The fit uses the sum over classes, and the Q table assumes a transition density of one half.
* The correlator copy interleaves counts and sums, so that each bank can be reduced and freed on
  its own.
* DDJ uses histories with two or more edges.

Requests from the RTL
---------------------

Three changes were asked for by the channel RTL and are adopted above:

* User pattern lengths are multiples of 32 (from 32 to 8192), which saves a funnel shifter and a
  multiply-wrapped scan window of about 4,000 cells. Patterns whose repeat does not fit 8192 bits
  (an odd length above 256, for example) cannot be replayed.
* An align phase of 8 valid words follows a user-pattern match, because the single-port pattern
  memory cannot return the words at the new position in time for the next valid word.
* The correlator clear on a ring clear leaves ready high, so that the clear does not drop the
  channel from the sweep.
