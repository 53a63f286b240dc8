Mutants of the top
==================

The sign-off command draws 30 mutants over all modules of ``shaula_eom`` and needs 26 of them
caught. The mutants run mut-top-bench and the last full run, top-eco-3, both caught 25, with the
same five survivors. Each attempt below was measured with ``signoff run
signoff/shaula_eom.toml --only bench,mutants -j 4`` on a clean checkout of the commit named, into
the run folder named.

.. list-table::
   :header-rows: 1

   * - Run folder
     - Commit
     - Change to the bench
     - Caught (all)
     - Caught (control)
   * - shaula_eom (full run top-eco-3)
     - 7c144e5
     - none
     - 25 of 30 (83.3%)
     - 16 of 20
   * - bench_mutants_1
     - 8cb3eb9
     - rst_n pulses of 2 ns after a read (corereset), APB protocol errors (apbreset)
     - 25 of 30 (83.3%)
     - 16 of 20
   * - bench_mutants_2
     - 4a7248f
     - ready mask against ``scan_cap_en`` on sclk in test mode (thresholds)
     - 26 of 30 (86.7%)
     - 16 of 20

The bar is met in bench_mutants_2. The row ``shaula_eom:mutants:all`` in ``signoff/pending`` no
longer has anything under it, and the command now fails the mutants check until it is removed::

   PASS  bench        21 of 21 items passed, 60 s
   FAIL  mutants      2 of 3 items passed, 928 s
         fail pending/all: nothing fails under the pending row shaula_eom:mutants:all: remove the row

Survivors
---------

The command first tries to prove each mutant equal to the design with the SRAMs and other instances
cut out, and runs the bench on those it cannot prove. A proof log that ends without a verdict is
an undecided proof.

.. list-table::
   :header-rows: 1
   :widths: 14 24 22 40

   * - Mutant
     - Change
     - Proof
     - Input that reaches it
   * - 4
     - ``u_apb.u_port.req_write`` toggles while the APB side is idle
     - undecided
     - A ``rst_n`` pulse that ends before the APB side has seen it. The core then takes the last
       request again while the APB side is idle, and reads ``req_write`` outside a held request.
       Caught from bench_mutants_1 on.
   * - 26
     - enable of ``u_channel1.u_rxclk_scan_gate`` stuck at 0
     - differs in frame 0
     - Test mode with ``scan_en`` low and ``scan_cap_en[3]`` high, where channel 1's sample side
       must run on sclk. New in the draw since the scan capture gates, where it replaced a caught
       mutant of ``u_channel0.u_counters.u_gate``. Caught in bench_mutants_2.
   * - 6
     - ``u_channel2.u_pattern.history`` not reset
     - undecided (frame 13 at the CPU limit)
     - None. The history is read only through the seed and the key of the pattern search, which
       wait for at least as many new bits since reset as they take (7 to 31 for a PRBS, 32 for a
       user pattern), so no bit held at reset is ever used.
   * - 13
     - ``u_ddj.used[8]`` stuck at 0 at the adder input
     - undecided (frame 20 at the CPU limit)
     - None. ``used`` counts histories over the 256 sum words of one copy and reaches 256 only at
       the last of them. The first word of the next copy clears it before the next add.
   * - 14
     - ``u_seq.pipe_code`` stage 2 loads stage 0
     - undecided (frame 23 at the CPU limit)
     - None. ``word_code`` is used only with the first word of a copy, and the mutant gives it the
       code of the next read, which is word 1 of the same bank with the same code, since a bank is
       read on consecutive cycles and the code changes only after channel 3's last bank.
   * - 23
     - ``A_CLK`` of ``u_channel0.u_emap_ram2`` inverted
     - differs in frame 0, at the cut SRAM pin alone
     - None in zero-delay simulation. Each word is written on the falling edge with the address
       and data that the next rising edge would write, so the same words land half an rxclk
       early. A bank is read only after its full toggle has crossed. A reset or a stopped rxclk
       between the two edges writes one word more, which is rewritten before any read.

For 6, 13 and 14 the proof logs in ``bench_mutants_2/mutants/proofs`` stop during the search with
no verdict, for example ``13 : 0 37 58 53 49 81 65 126 88 90 100 48 60 536`` for mutant 6. For
23 the log ends with ``Output 0 of miter "spread" was asserted in frame 0``, and the first proof
with ``The network has no latches. Running CEC.`` and ``SATISFIABLE``. The mutant changes the
clock pin of a macro that the proof cuts out, so every value of rxclk0 tells it apart there, but
no output of the design. In top-eco-3 every proof log of the five survivors was empty but that of
23.

Attempt 1: short core resets and APB protocol errors
----------------------------------------------------

The survivor of the APB port (4) needs the core to read ``req_write`` while no request is held. A
probe found one way: a 2 ns ``rst_n`` pulse after an access. The core side leaves reset before the
APB side has seen ``core_alive`` fall, its request flag starts at 0, and the request toggle that
the APB side still holds looks new. The core executes the last access a second time. With the
mutant the repeat can become a write. In the probe, 9 of 32 pulses gave a repeat, and with a copy
of the mutant 4 of 32 turned a read of ``CODE_START`` carrying ``pwdata`` 0x33 into a write of
0x33.

*Shaula-EOM interface* (section "Protocol errors and resets") now gives the outcome: hold ``rst_n``
low for at least 3 pclk cycles, and a shorter pulse may repeat the last access with the same
direction, address and data. The corereset run pulses ``rst_n`` for 2 ns at 32 points of the pclk
and cclk cycles, each after a read of ``CODE_START`` that carries ``pwdata``, with the request
toggle left at either level, and requires ``CODE_START`` and ``CODE_STEP`` at their reset values
after each pulse. The apbreset run also checks ``penable`` without ``psel`` and an access cut by
the master, which reach no survivor but are specified in the same section.

Mutant 4 was caught in corereset::

   APB read at 000c gave 00000033, expected 00000000 under mask 000000ff

The figure stayed at 25 of 30, because the draw had changed with the scan capture gates: mutant 26
is now the enable of channel 1's capture gate, which no run reached, since the bench ran no channel
on sclk.

Attempt 2: capture gate enables in test mode
--------------------------------------------

In test mode with ``scan_en`` low, a sample side runs on sclk only while its bit of
``scan_cap_en`` is high, and its ready level shows whether it runs. The thresholds run now sets the
rx bits to 0000, 0101 and then 1111, waits up to 800 sclk cycles at each step (a sample side that
starts clears its correlator for 256 of its cycles first), and requires the ready mask in
``STATUS`` to equal the bits. Copies of the RTL with channel 1's enable tied low and channel 2's
tied high fail it:

.. code-block:: text

   ready mask d on sclk with scan_cap_en 111111 after 803 cycles, expected f (pslverr 0)
   ready mask 4 on sclk with scan_cap_en 000011 after 803 cycles, expected 0 (pslverr 0)

Mutant 26 was caught in thresholds with the first of these lines, for 26 of 30.

A first form of the check turned channel 0 off and on again, and channel 0 then stayed not ready.
The control side resets a stopped sample side through ``eom_reset_sync``, which takes its reset
from ``rst_n`` in test mode, so the reset never comes. The interface now says so, and the check
never stops a channel once it runs.

Not checked
-----------

The bench runs in Verilator and in the simulator. The short-reset check was run on RTL only here.
The gate-level runs of the sign-off command (gatesim) and coverage were not run, because these
measurements ran only ``--only bench,mutants``. The four remaining survivors of the all-modules
draw and the four of the control draw (99, 100, 104, 105) have no new test.
