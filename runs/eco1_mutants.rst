Mutants of the release 1.1 top
==============================

The release 1.1 sign-off configuration draws 30 mutants over all modules of the patched top and
needs 26 of them caught, and 20 more in control logic, of which it needs 14. The draw over all modules
holds the same 30 changes as release 1.0's, at other line numbers in the two patched files, while
the control draw differs. Both runs below are
``signoff run signoff/shaula_eom_eco1.toml --only coverage,mutants``, run into a folder of its own.
Run eco1-mut-1 (folder ``eco1_try_mut``) ran on the working tree before commit 74e12b5, which added the release 1.1 bench, and
run eco1-mut-2 (folder ``eco1_mut_check``) on that commit, with ``eco/tb.patch`` unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Caught (all)
     - Proved equivalent (all)
     - Caught (control)
   * - eco1-mut-1
     - 25 of 30 (83.3%)
     - 2
     - 15 of 20
   * - eco1-mut-2
     - 25 of 30 (83.3%)
     - 2
     - 15 of 20

The control draw passes and the draw over all modules misses its bar by one, with the same five
survivors in both runs::

   FAIL  mutants      1 of 2 items passed, 760 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Release 1.0 caught 26 of the same 30 in run folder shaula_eom, with 6, 13, 14 and 23 left. Its
short-reset check caught mutant 4 through a replay of the last access, which release 1.1 removes.
For the reasons below, no input sequence at the ports makes any of the five survivors change an
output, so no bench run can catch them. The bench is left as it is, and the row
``shaula_eom_eco1:mutants:all`` in ``signoff/pending`` stays open.

Survivors
---------

The proof logs of mutants 4, 6, 13 and 14 in ``eco1_try_mut/mutants/proofs`` are empty, so the
command ran the bench on them without a verdict. The log of 23 ends with ``SATISFIABLE`` at the cut
SRAM pin, which no output sees.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Mutant
     - Change
     - Why no output changes
   * - 4
     - ``u_apb.u_port.req_write`` toggles in IDLE while no transfer is taken
     - The core reads ``req_write`` only in the cycle in which it takes a new request, and the APB
       side uses it only in WAIT and DRAIN, where it holds the direction of its own access. The
       core takes no request while ``core_alive`` is low, and the APB side clears its request
       toggle before ``core_alive`` can rise again, so a request is never taken while the APB side
       is idle.
   * - 6
     - ``u_channel2.u_pattern.history`` not reset
     - The history is read only through the seed and the key of the pattern search. These wait
       until ``search_count``, which is reset, has counted as many new bits as they take (7 to 31
       for a PRBS, 32 for a user pattern), so every bit taken was shifted in after the reset.
   * - 13
     - ``u_ddj.used[8]`` stuck at 0 at the adder input
     - ``used`` counts histories over the 256 sum words of one correlator copy and reaches 256
       only at the last of them. The sequencer reads a high bank only right after the low bank of
       the same copy, and the first word of the next copy clears ``used`` before the next add.
   * - 14
     - ``u_seq.pipe_code`` stage 2 loads stage 0, so ``word_code`` leads by one cycle
     - ``word_code`` is used only with the first word of a copy's low bank. The next read is word
       1 of the same bank, because the reader leaves ``R_READ`` only at the bank's last word and
       ``tag_code`` changes only with a read, so the code is the same.
   * - 23
     - ``A_CLK`` of ``u_channel0.u_emap_ram2`` inverted
     - Each word is written on the falling rxclk edge with the address and data that the next
       rising edge would write, so the same words land half a cycle early. Memory differs only
       when rxclk stops or the sample side is reset between the two edges, and channel 0 then
       loses ready before the bank is read and is dropped with its unread records (*Shaula-EOM
       specification*, section "Losing a channel during a sweep").

Probes
------

Two probes in simulation back the reasoning for 4 and 23. They reach inside the design, so they
are not bench runs.

For 23, a copy of the RTL with the write clock of every eye-map SRAM inverted ran the workload
case beside the patched RTL. rxclk0 was stopped low right after the edge at which channel 0's dwell
flips its n-th full toggle (n = 1 to 6, every bank of the ring), and resumed after 30 to 500 ns.
A variant pulsed ``rx0_rst_n`` for 50 ns after the falling edge instead. The last word of the bank
differed in 4 of the 6 positions, for example word 17 of bank 2 after the third toggle:

.. code-block:: text

   patched  82273000: PROBE bank_write 100 addr 17 words 00000000 00000000 00000000
   mutant   82273000: PROBE bank_write 100 addr 17 words 00000000 00000000 00002000

The result stream and the run's messages were identical in all 50 pairs. A stop of up to 90 ns
keeps channel 0 ready, and the pending word is written at the first rising edge after it, long
before the reader reaches that word. From 95 ns on, and after every reset pulse, channel 0 is
dropped in both (end-of-sweep word ``f0000f11`` when the stop falls in the last dwell).

For 4, a copy of the APB port with the mutant took 192 ``rst_n`` pulses and 192 ``presetn``
pulses of 0.5, 2, 5, 10, 20, 35, 50 and 70 ns, at 24 positions each, after a read of
``CODE_START`` that carries ``pwdata`` 0x33 and between reads and writes of ``CODE_STOP``. Both
copies gave the same log, and every read after a pulse found ``CODE_START`` at 0x00 and
``CODE_STEP`` at 0x01.

Not checked
-----------

The reasons for 6, 13 and 14 rest on reading the RTL alone. The probes ran in Verilator on the RTL
at zero delay, and the probe of 23 inverted the write clock of all twelve eye-map SRAMs rather than
one. A stop of rxclk0 while it is high after the rising edge was not probed, since neither design
then writes the word. Mutant 23 is a clock pin of a kit SRAM that changes no output, but the sign-off
command sets aside only idle pins, unused reads and inverted address bits of such a macro, so it
stays a survivor.
