Release 1.1 bench runs of the APB bridge
========================================

Release 1.1 changes the APB bridge (``u_apb``) in three ways. The core's alive level is a closed
loop, so every ``rst_n`` is seen by both ends whatever its length. The answer registers keep their
value through a core reset. An access that the master abandons is drained, so that its answer never
completes another access. Five bench runs check the outcomes at the ports that *Shaula-EOM
interface* (sections "APB transfers" and "Protocol errors and resets") gives for release 1.1. Four
of them fail on the release 1.0 RTL. The fifth covers ``presetn``, whose outcomes release 1.0
already has, and fails on a planted fault instead.

The runs are added to the bench by ``eco/tb.patch``. You run them with the targets of
``eco/bench.mk``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make eco-bench``
     - applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy in ``build/eco1/src`` and runs all 17
       runs (the 12 of release 1.0 and the 5 new ones) in Verilator through the copied ``tb/run.sh``
   * - ``make eco-bench-frozen``
     - the patched bench on the release 1.0 RTL, new runs only. It passes when the four runs of changed
       outcomes fail on their own checks and ``midreset`` passes, and prints the checks missed
   * - ``make eco-bench-fault``
     - ``midreset`` on the patched RTL with ``eco/bench_fault.patch``, a deliberate fault in which
       the core keeps ``req_seen`` when the link drops. It passes when the run fails.
   * - ``make eco-bench-gates NETLIST=...``
     - the new runs on a routed top netlist in the simulator's four-state mode, with the kit's cell
       models and the channels from their RTL
   * - ``make eco-bench-gates-frozen``
     - the same on the release 1.0 routed top, with the expectations of ``eco-bench-frozen``

How the runs work
-----------------

Every run starts with a power-on reset and the lanes muted, and uses the ``corereset`` case for its
lanes only. Each access starts its setup phase 1 ns after a pclk edge and is counted in pclk cycles
from the start of the setup phase to the edge that takes ``pready``, setup included, so an access
with no wait state takes 2. Registers are given known values before each attempt (for example
``CODE_REF`` = 0x44 and ``CODE_STOP`` = 0x22), and the value after a core reset is the reset value
(0x80 and 0xFF). A pattern write (``CH_PAT_DATA``) moves ``CH_PAT_ADDR`` by one each time it is
executed, which makes double execution of a write visible.

A run does not stop at the first miss. Each miss prints a ``MISS`` line with the name of its check,
and the run ends with a count per check and ``BENCH FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Fails when
   * - ``replay``
     - a register does not hold its reset value once the core is back after ``rst_n``, so an access
       from before the reset was executed after it
   * - ``answer``
     - a completed read carries a value that the register did not hold (a read during a reset may
       carry its value before the reset, or end with ``pslverr`` and 0), or a write that ended
       without ``pslverr`` did not take effect
   * - ``refused-write``
     - a write that should be refused ended without ``pslverr``, or one that ended with ``pslverr``
       changed its register
   * - ``once``
     - ``CH_PAT_ADDR`` (or ``CODE_STEP``) shows a write executed twice, or an abandoned write not
       executed at all
   * - ``early``
     - a core access ends without ``pslverr`` in fewer than 6 cycles, sooner than a round trip
       through the core, so it took an answer that is not its own
   * - ``bound``
     - an access takes longer than the bound of its kind (table below), or gets no ``pready`` in 60
       cycles
   * - ``core-back``
     - no core access is served within 10 pclk cycles of the ``rst_n`` release
   * - ``quiet``
     - an access completes while ``presetn`` is low, or one whose setup phase starts in the first
       cycle after the release completes in fewer than 4 cycles

.. list-table::
   :header-rows: 1
   :widths: 14 60 13 13

   * - Run
     - Stimulus
     - Attempts
     - Seconds
   * - corepulse
     - ``rst_n`` low for 3 ns, 20 ns and 40 ns, from 1 to 133 ns after the setup phase of a
       ``CODE_REF`` write of 0x55 and of a ``CODE_STOP`` read, in 6 ns steps, with the request
       toggle at either level. Then two 3 ns pulses 12 to 93 ns apart during a write, followed at
       once by writes and reads.
     - 158
     - 1.45
   * - answerreset
     - ``rst_n`` low for 3 ns, falling in 2 ns steps from 44 ns before to 6 ns after the pclk edge at
       which the APB side takes the core's answer, for a ``CODE_STOP`` read, a refused ``CODE_STEP``
       write of 0 and a ``CODE_REF`` write. The edge is measured on an access of the same kind
       started in the same of the 8 phases in which pclk and cclk repeat.
     - 78
     - 0.42
   * - resetedge
     - an access in the first pclk cycle after ``rst_n``, ``presetn`` or both end, released at 2, 7,
       12 or 17 ns into the cycle before, after pulses of 3 ns, 20 ns, 40 ns and 16 cclk cycles:
       a write (``CODE_REF``, or a pattern write after ``presetn`` alone) with the request toggle at
       either level, a ``CODE_STOP`` read and an ID read
     - 84
     - 0.36
   * - midreset
     - ``presetn`` alone, and ``presetn`` with ``rst_n``, low for 3 ns or 40 ns at points over a
       pattern write, a ``CODE_REF`` write and a ``CODE_STOP`` read. The master holds the access
       until the reset ends and then gives it up.
     - 64
     - 0.45
   * - abandon
     - The completion time of every access kind in all 8 phases. A pattern write, a ``CODE_STEP``
       write, a ``CODE_STOP`` read and a ``CH_DWELL`` read given up after 0 to 7, 10 or 14 access
       cycles, with ``psel`` falling for one cycle or with the next setup phase at once, each
       followed by a write and a read of other registers. A top-register access given up after its
       answer has come completes as usual. Last, a drained start write after a core reset under a
       sweep, which must clear the aborted flag.
     - 80
     - 0.49

Seconds are Verilator's on this machine (``make eco-bench``). The five runs add 3.2 s to the 18.3 s
of the twelve. ``+test=bridge`` runs all five groups in one simulation, and ``+bridge`` appends them
to any other run (``+test=apbreset +bridge`` took 3.7 s).

Release 1.0
-----------

``make eco-bench-frozen`` and ``make eco-bench-gates-frozen`` give the same misses on the release
1.0 RTL and on its routed netlist (``build/shaula_eom/final.v``):

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Run
     - Misses
     - First line of each check
   * - corepulse
     - answer 19, replay 8
     - ``MISS answer: CODE_STOP read with rst_n low for 3.0 ns from 73.0 ns after its setup phase
       starts ended with 00000000, pslverr 0, expected 00000022 or pslverr``

       ``MISS replay: CODE_REF write of 55 with rst_n low for 3.0 ns from 1.0 ns after its setup
       phase starts: 0018 reads 00000055 with pslverr 0, expected 00000080``
   * - answerreset
     - answer 19, refused-write 19, replay 1
     - ``MISS answer: CODE_STOP read in phase 1 with rst_n falling -38.0 ns from the edge that takes
       the answer ended with 00000000, pslverr 0``

       ``MISS refused-write: refused CODE_STEP write in phase 5 with rst_n falling -36.0 ns from the
       edge that takes the answer ended with pslverr 0``
   * - resetedge
     - refused-write 2
     - ``MISS refused-write: write after a read in the first cycle after rst_n low for 3.0 ns,
       released 7.0 ns after an edge ended with pslverr, but CODE_REF reads 55``
   * - abandon
     - answer 50, early 42, once 30
     - ``MISS early: pattern write given up after 4 access cycles with psel falling, next write
       completed after 5 pclk cycles with pslverr low, sooner than the core can answer``

       ``MISS once: CH_DWELL read given up after 0 access cycles with psel falling: 1010 reads
       00000012 with pslverr 0, expected 00000013``
   * - midreset
     - none
     - passes, as expected
   * - midreset with the planted fault
     - answer 18, early 55, once 1
     - ``MISS once: pattern write of channel 0 with presetn low for 40.0 ns from 5.0 ns after its
       setup phase starts: CH_PAT_ADDR moved from 00 to 06 (pslverr 0)``

In release 1.0 a core reset clears the answer registers, so a read whose answer is being taken
completes with 0 and ``pslverr`` low, and a refused write reads as accepted. After a 3 ns pulse the
core refills its synchronizers with the APB side's stale link and request and executes the last
write again, or a write that the APB side then ends with ``pslverr``. In the simulation this happens
only with the 3 ns pulses, since the APB side sees the 20 ns and 40 ns pulses first. An abandoned access leaves its answer pending, so the next access completes with
it and is never executed.

Release 1.1
-----------

All 17 runs pass on the patched RTL in Verilator (``make eco-bench``). ``apbreset`` had to change with the outcome: its cut read
was followed by a write that had to complete in its first access cycle with the read's answer, and
now that write must wait at least 5 access cycles, end without ``pslverr`` and take effect. On the
release 1.0 RTL the patched ``apbreset`` fails with ``write after a cut read completed after 1
access cycles with pslverr 0, expected at least 5 and 0``.

Completion times, in pclk cycles from the start of the setup phase with setup included, worst over
all five runs:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Access
     - Worst
     - Bound
     - Accesses
   * - ID, or refused on the APB side
     - 2
     - 2
     - 16
   * - top register, read, write or refused by the core
     - 7
     - 7
     - over 1,000
   * - Q table
     - 8
     - 8
     - 16
   * - channel register
     - 8
     - 8
     - 104
   * - pattern write
     - 11
     - 28
     - 18
   * - first access after ``presetn``: ID, top register, pattern write
     - 6, 11, 15
     - 6, 11, 32
     - 14, 28, 14
   * - first access after ``rst_n`` alone (refused, or taken before the APB side sees the reset)
     - 3
     - 7
     - 21
   * - top register after an abandoned top register
     - 12
     - 14
     - 25
   * - top register after an abandoned pattern write
     - 15
     - 35
     - 16
   * - pattern write after an abandoned channel read
     - 17
     - 36
     - 14

The first core access served after ``rst_n`` started its setup phase at most 7 pclk cycles after
the release (bound 10). The polls that find it are 2 cycles apart, so this is an upper bound.

The bounds follow from the round trip with each synchronizer taking the first edge. The request
passes two cclk flops and ``req_late``, and the core acts at the next cclk edge, where a top
register's acknowledge toggles. The Q table and a channel register take 3 cclk cycles more. The
acknowledge passes two pclk flops and ``ack_late``, and ``pready`` is registered. With the first
cclk edge up to 6.4 ns after the setup edge, a top register's acknowledge comes at most 25.6 ns after
that edge and the Q table's 44.8 ns, which gives 7 and 8 cycles. A pattern write adds up to 64 cclk cycles
at the channel (28). After ``presetn`` the reset synchronizer and the hold-off add 4 cycles, and an
access after an abandoned one may wait for the abandoned one's answer, so its bound is the sum of
both kinds. The least time for a core answer is 6 cycles. In silicon each synchronizer can take one
more edge of its destination clock, so a bound for the specification is 2 cycles more than these.

Gate level
----------

``make eco-bench-gates NETLIST=build/shaula_eom_eco1/final.v`` passes all five runs on the ECO's
routed netlist, and so do the patched synthesis (``synth.v``) and the patched netlist before layout
(``patched.v``) in the same folder. An earlier ECO netlist from the layout stages failed one
check of ``abandon``, and so did its ``patched.v``, while ``synth.v`` passed:

.. code-block:: text

   MISS answer: start write given up after 1 access cycle after a core reset under a sweep: STATUS
   reads 00000005 with pslverr 0, expected busy and not aborted

The start write was given up after one access cycle, so its answer came in the drain state, and the
aborted flag stayed set. The netlists written since then no longer show it.

Not checked
-----------

- ``midreset`` cannot fail on release 1.0, because release 1.1 does not change the ``presetn``
  outcomes. It is seen failing on the planted fault instead. The double pulses of ``corepulse`` pass
  on release 1.0 too.
- A setup phase of two cycles (``psel`` high and ``penable`` low for two cycles on the same
  transfer) is now taken as an abandoned access and a new one. A probe outside the bench showed a
  pattern write executed twice in release 1.1 (``CH_PAT_ADDR`` moved by 2) and once in release 1.0.
  APB allows no such setup phase, but *Shaula-EOM interface* should say so; no run checks it.
- The simulation gives every synchronizer its first edge and no metastability, so the synchronizer
  margins (the third flop that lets the link fall before a cleared toggle is taken) are covered
  only by the bounds derived above.
- The twelve runs of release 1.0 have not been run on the ECO netlist by these targets.
- Sign-off allows twelve bench runs. The new groups reach sign-off only as ``+test=apbreset
  +bridge``, so a miss there names ``apbreset``.
