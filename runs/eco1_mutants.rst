Mutants of the release 1.1 top
==============================

The release 1.1 sign-off configuration draws 30 mutants over all modules of the patched top and
needs 26 of them caught, and 20 more in control logic, of which it needs 14. The draw over all modules
holds the same 30 changes as release 1.0's, at other line numbers in the two patched files, while
the control draw differs. Both runs below are
``signoff run signoff/shaula_eom_eco1.toml --only coverage,mutants``, run into a folder of its own.
Run eco1-mut-1 (folder ``eco1_try_mut``) ran on the working tree before commit 74e12b5, which added the release 1.1 bench, and
run eco1-mut-2 (folder ``eco1_mut_check``) on that commit, with ``eco/tb.patch`` unchanged. Run
eco1-mut-3 (folder ``eco1_mut_3``, ``--only mutants``) ran at commit e2df419 with ``patience`` raised
from 4 to 360 in the working tree and then set back (section "The sign-off command's own proofs").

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
   * - eco1-mut-3
     - 25 of 30 (83.3%)
     - 2
     - 15 of 20

The control draw passes and the draw over all modules misses its bar by one, with the same five
survivors in all three runs::

   FAIL  mutants      1 of 2 items passed, 760 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Release 1.0 caught 26 of the same 30 in run folder shaula_eom, with 6, 13, 14 and 23 left. Its
short-reset check caught mutant 4 through a replay of the last access, which release 1.1 removes.
For the reasons below, no input sequence at the ports makes any of the five survivors change an
output, so no bench run can catch them. For mutants 4, 6, 13 and 14 a model checker proves it on
the patched RTL (section "Proofs"), and 23 rests on a probe. The bench is left as it is, and the
row ``shaula_eom_eco1:mutants:all`` in ``signoff/pending`` stays open.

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

Proofs
------

``tests/mutants/survivors.py`` (``make eco1-survivor-proofs``) builds one small design for each of
mutants 4, 6, 13 and 14 from the patched RTL and proves with a model checker (SymbiYosys, ABC's PDR
engine) that the mutant changes nothing that the rest of the design reads. Every run starts from
the zero state, and every input, the resets included, is free at every step.

- Mutant 4 is a miter of two copies of ``u_apb`` (APB side and core side), the original and the
  mutant, on shared inputs, with every output compared in every step. Both clocks are free under a
  clock model: in steps of half a cclk period, each pclk period holds three or four cclk rising
  edges counted after its previous rising edge. That covers every order of the edges of a 20 ns
  pclk against a 6.4 ns cclk, and any pclk period from 19.2 to 25.6 ns.
- Mutants 6, 13 and 14 keep the mutant's register beside the original one in a copy of the module,
  fed as the mutant feeds it, and assert that the two agree wherever the rest of the design reads
  them: for 6 the seed, the key and their readiness in the search state (the script stops if the
  history is read anywhere else), for 13 the count itself, and for 14 the code at the first word
  of a low bank, the only word at which the DDJ reduction takes it. Everything else is shared, so
  while these hold the mutant design steps exactly as the original, and a proof of them proves
  that the mutant changes no output.
- Mutant 13 is proved in two parts. The first is the sequencer alone, with a count of the sum
  reads since a copy's first read and the same count of sum words at its word output. Invariants
  of its reader (the count in a low bank is half the last address read, 128 more in the high
  bank, 128 between the banks, 255 at the last read of a copy) and the word pipeline (the word
  count equals the read count five cycles earlier) are proved by induction, and with them that no
  sum word leaves while the count stands at 256. The second is the DDJ reduction alone, with its
  word input free under that rule as an assumption, and the mutant count beside the count. The
  sequencer's word output is the reduction's word input in the top, on the same clock and reset,
  so the two parts together cover the top.

Run surv-2 is ``make eco1-survivor-proofs`` at commit 9d2691a, and run surv-bad-2 is ``make
eco1-survivor-proofs-bad`` at the same commit, which runs each proof on a variant that must
differ: the core's acknowledge toggling while it waits for the Q table (the change of mutant 11,
which the bench catches), the mutant history with its first bit inverted, the mutant count stepping
on every seen history instead of every used one, and stage 2 of the mutant code pipeline loading
itself. An earlier run, surv-1 at commit 7d83a91, proved 4, 6 and 14 alike (4 in 2,082 s), and had
no verdict for 13 after more than an hour on the sequencer and the DDJ reduction joined in one
design. The engine's time limits inside a run are in wall time, so mutant 4's proof time varies
with the load on the machine (surv-2 shared it with other runs for half an hour).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run surv-2
     - Time
     - Run surv-bad-2
   * - 4
     - proved
     - 4,071 s
     - differs at step 60
   * - 6
     - proved
     - 2 s
     - differs at step 1
   * - 13
     - proved
     - 1 s and 137 s
     - differs at step 2 (second part)
   * - 14
     - proved
     - 1 s
     - differs at step 19

The last lines of run surv-2::

   PASS  mutant   4  proved, miter: 4071 s
   PASS  mutant   6  proved, history: 2 s
   PASS  mutant  13  proved, reads: 1 s; count: 137 s
   PASS  mutant  14  proved, code: 1 s
   survivors: 4 of 4 survivors proved

The sign-off command's own proofs
---------------------------------

The sign-off command replaces a mutant that its own proof shows to change no output, and counts
one that is still undecided after about a minute as a survivor. Its logs show why the four mutants
that the project's proofs settle stay survivors there. For each survivor it runs ABC's sequential
proof on a miter of the design with and without the mutant, and every such command line sets a
limit of 20 s of CPU time. In run eco1-mut-2 the logs ``proofs/proof4.log``, ``proof6.log``,
``proof13.log`` and ``proof14.log`` are empty, while that of 23 ends with ``SATISFIABLE`` at the cut
SRAM pin. An ABC run stopped by that limit leaves an empty log: the same command on the run's own
model with a limit of 2 s was killed after 2.0 s (exit 137) and wrote nothing. So each of the four
proofs ran for its 20 s of CPU time and stopped there without a verdict.

The overview of the sign-off command says that ``patience`` multiplies every tool's time-out, and
release 1.1's configuration has ``patience = 4``. Run eco1-mut-3 raised it to 360, which would give
each proof 30 minutes if the proof's limit followed it. It does not. The proof commands of the run
read exactly as at patience 4, and the channel's run, which sets no ``patience``, has the same limit:

.. code-block:: text

   eco1_mut_3/mutants/proofs/proof4.log.cmd:
     cd .../eco1_mut_3/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof4.blif;
     strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   eom_channel/mutants/proofs/proof4.log.cmd:
     cd .../eom_channel/mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c ...

The CPU limits of the mutant check's bench runs did not grow either (``ulimit -S -t`` 14 to 42 s in
eco1-mut-3, 14 to 44 s in eco1-mut-2). The run took 697 s and decided as eco1-mut-2 did:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 697 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
         note: survivor 4 (all): .../eom_top_port.v:134: u_apb.u_port.req_write inverted in ...
         note: survivor 6 (all): rtl/eom_ch_pattern.v:279: u_channel2.u_pattern.history is never reset
         note: survivor 13 (all): rtl/eom_top_ddj.v:128: u_ddj.used[8] stuck at 0 in ...
         note: survivor 14 (all): rtl/eom_top_seq.v:466: bit 0 of a constant inverted in ...

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof log in eco1-mut-3
     - Decision
   * - 4
     - empty (CPU limit 20 s)
     - survivor
   * - 6
     - empty (CPU limit 20 s)
     - survivor
   * - 13
     - empty (CPU limit 20 s)
     - survivor
   * - 14
     - empty (CPU limit 20 s)
     - survivor

``patience`` is back at 4. The row ``shaula_eom_eco1:mutants:all`` stays open as it was, naming
eco1-mut-3 beside the project's proofs (surv-2). The row is not a fault of the command: it behaves as
its help states, since a proof still undecided after about a minute leaves a survivor, and the bar
allows for survivors. After the bench runs, the project's proofs and the command's own proof with
its one time setting raised, release 1.1 is released from its ECO database with this miss listed
and is not signed off (README, *Shaula-EOM release notes*).

Finding
-------

The miter of mutant 4 first ran with a clock model that counted the cclk edge coinciding with the
previous pclk edge, so it allowed pclk periods down to 12.8 ns (that harness was not kept). It found
a difference whose cause lies in the original design as much as in the mutant. A ``presetn`` pulse
in the middle of an access resets the APB side at once, while the core sees its link drop up to
three cclk cycles later. In that time the core can execute the access and toggle its acknowledge,
and it clears the toggle when it sees the link low. The APB side's acknowledge synchronizer,
refilled since the reset, can still take the toggle on the second pclk edge after the release, so
``ack_late`` holds an old acknowledge in the cycle in which the first access after the reset is
taken. That access then completes at once with an old answer, and the core executes it later while
the APB side is idle, which is where the mutant's ``req_write`` differs. This needs the core's clear
to reach the synchronizer after the second pclk edge after the release of ``presetn``. At zero delay
that edge comes at least 20 - 3 x 6.4 = 0.8 ns after the clear, so the bench cannot show it, and the
corrected clock model proves the mutant equivalent. The routed crossings take 0.83 ns (APB side's
alive synchronizer to the core's link synchronizer) and 0.81 ns (``ack_toggle`` to the APB side's
acknowledge synchronizer) at the slow corner (``make eco1-crossing-report``, bounds 7 and 9, clock
to output included), so a ``presetn`` pulse narrower than about 0.9 ns can let it happen in silicon.
The design is left as it is. *Shaula-EOM interface* now asks for ``presetn`` low for at least one
pclk cycle, and the design review lists the case as ECO-6.

Not checked
-----------

The proofs are of the RTL at zero delay, from the zero state, and mutant 4's clock model steps in
half cclk periods. The probes ran in Verilator on the RTL at zero delay, and the probe of 23
inverted the write clock of all twelve eye-map SRAMs rather than one. A stop of rxclk0 while it is
high after the rising edge was not probed, since neither design then writes the word. Mutant 23 is a
clock pin of a kit SRAM that changes no output, but the sign-off command sets aside only idle pins,
unused reads and inverted address bits of such a macro, so it stays a survivor.
