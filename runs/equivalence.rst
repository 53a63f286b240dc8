Equivalence of the final netlists
=================================

The last netlist of each level's flow is proven equal to that level's RTL. The proof compares the
routed netlist that the final stage writes (``build/<level>/final.v``) against a flat reference built
from the RTL. The SRAMs, and at the top the four channels, are compared at their pins. You run it with
``make equiv LEVEL=channel`` or ``make equiv LEVEL=top``, and CI runs both after the flow
(``make ci-equiv``). The report, the job and the log stay in ``build/<level>/equiv/``. The tools
folder holds the checker's own settings and the lines it printed in these runs.

The first two proofs below took the final netlists that the flow wrote from the working tree at
commit c3b7a47. The last two took the netlists of runs ch-eco-3 and top-eco-3 (commit 3335111),
which come after the top's scan ports were widened. Every run had four threads. Commit 433d55c adds
scan capture gates to both levels, so both must be proven again once the flow has rebuilt them.

Results
-------

============  =========  ======  =========  ========  =========  ========  ========  =======
Level         Netlist    Result  Wall time  Outputs   Box pins   RTL       Netlist   Peak
                                            compared  compared   register  flops     memory
                                                                 bits
============  =========  ======  =========  ========  =========  ========  ========  =======
eom_channel   c3b7a47    equal   503 s      78        1,386      3,953     3,945     1.3 GB
shaula_eom    c3b7a47    equal   29 s       99        1,080      4,801     4,289     0.6 GB
eom_channel   ch-eco-3   equal   523 s      78        1,386      3,953     3,945     2.4 GB
shaula_eom    top-eco-3  equal   13 s       99        1,080      4,801     4,289     0.6 GB
============  =========  ======  =========  ========  =========  ========  ========  =======

The channel's counts include one latch on each side, that of the counters' clock gate. The netlists
hold fewer register bits than the references, 8 fewer in the channel and 512 at the top. The proof
does not pair registers by name. Every power-up state of the netlist must act as one of the RTL, so
the bits that synthesis removed are covered. Which bits they are, and why they could go, is given
under "Register bits that synthesis removed" below.

The make targets print their steps and end with one line each::

    equivalence of eom_channel: status 0 after 503 s
    EQUIV PASS: eom_channel
    equivalence of shaula_eom: status 0 after 29 s
    EQUIV PASS: shaula_eom

Settings the proof needed
-------------------------

=====================================  ==========================================================
Setting                                Why it is sound
=====================================  ==========================================================
``scan_en`` held at 0                  Scan shift is not a function of the RTL, which ties its
                                       chains off. With ``scan_en`` low every scan flop takes its
                                       functional input and every clock gate its own enable. The
                                       chains are checked by the scan shift simulation.
``scan_out`` taken off both designs    The RTL drives ``scan_out`` with 0 and the flow stitches
                                       the chains to it. It carries no function in either mode.
                                       At the top the channels' ``scan_out`` pins are still
                                       compared as box pins.
Clocks: rxclk, cclk, sclk (channel)    Every clock port is listed, so that no register is
and rxclk0 to rxclk3, cclk, pclk,      compared on a clock that the checker does not know.
sclk (top)                             ``test_mode`` stays free, so the sclk path through the
                                       test clock multiplexers is proven too.
Glitch and crossing rule off           A level with several clocks needs it. Glitches on clocks
                                       and resets and the clock-domain crossings are therefore
                                       not covered here. The crossing check of sign-off covers
                                       them.
x in the RTL may take any value        The reference holds x only where the RTL leaves a value
                                       open: multiplexer defaults that no select reaches, and
                                       the read of ``prior`` in the classifier past its ninth
                                       entry, which the index (1 to 8) never reaches.
Antenna diodes, fill and decap cells   They have no output, so they only load nets. The checker
let off                                lets off 3 diodes in the channel and 1,182 at the top on
                                       the c3b7a47 netlists, and 2 and 1,181 on those of
                                       ch-eco-3 and top-eco-3.
=====================================  ==========================================================

The proof is guided by the inner stages that synthesis writes beside its netlist
(``build/<level>/synth_stages``). The checker believes nothing in them, so stale stages only cost time.

Search without hints
--------------------

The first channel run had no synthesis stages and took the channel's previous final netlist. It gave
no answer within 720 s of search (about 13 minutes in all) and was stopped by hand. Two further trials did not lead to a proof. Pairing
registers one to one by name gave no answer, because 8 register bits of the reference have no
partner in the netlist. A search limited to registers that synthesis moved gave no answer either.
With the stages of the same synthesis run, the proof passed in 503 s.

========================================  =================================
Channel run                               Outcome
========================================  =================================
No hints                                  no answer, stopped after 720 s
Registers paired by name, no x freedom    no answer (8 registers unpaired)
Search of moved registers only            no answer
Synthesis stages as hints                 equal, 503 s
========================================  =================================

Register bits that synthesis removed
------------------------------------

At the top the reference holds 4,801 register bits and the netlist 4,289 flops, so 512 bits are
gone. All 512 are the fitter's ring of class sums, ``u_fit.class_sum``, 16 words of 32 bits. Every
other register of the reference keeps all its bits under its name, and every flop of the netlist
has a register in the reference. The channel lacks 8 bits in the same way. You list the
missing bits of a level from the inputs of its last proof with::

    python3 tests/equiv/register_bits.py --reference build/shaula_eom/equiv/in/reference.v \
      --netlist build/shaula_eom/equiv/in/netlist.v

It prints the first four lines below for top-eco-3. With ``eom_channel`` in both paths it prints
the last five, for ch-eco-3::

    reference: 4801 register bits in 419 registers, 0 clock gates
    netlist:   4289 flip-flops, 0 clock gates
    missing:   512 bits
      u_fit.class_sum[*]                                16 x  32 bits,  512 missing, all bits

    reference: 3952 register bits in 226 registers, 1 clock gates
    netlist:   3944 flip-flops, 1 clock gates
    missing:   8 bits
      u_classify.history                                 1 x  16 bits,    7 missing, [15:9]
      u_pattern.window                                   1 x  64 bits,    1 missing, [63]

The table also gives the registers that synthesis removed and the reference left out as well, since
nothing reads them at all. They count on neither side.

=======  ===================================  ====  =========  ==================================
Level    RTL register                         Bits  In the     Why synthesis removed it
                                                    reference
=======  ===================================  ====  =========  ==================================
top      ``u_fit.class_sum[0]`` to ``[15]``   512   yes        unread at K = 1, shown below
top      ``u_div.g_step[16].u_step.out_den``  39    no         last divider step, nothing reads it
top      ``u_div.g_step[16].u_step.rem_low``  39    no         last divider step, nothing reads it
channel  ``u_classify.history[15:9]``         7     yes        unread, the prior entries read
                                                               stop at ``history[8]``
channel  ``u_pattern.window[63]``             1     yes        unread, the key candidates stop at
                                                               bit 62 and the user bits at 39
channel  ``u_pattern.position_word``          8     no         read only by its own next value
=======  ===================================  ====  =========  ==================================

No register was removed as constant, as equal or complementary to another, or by merging. The
synthesis script keeps such registers by name, and only bits that nothing reads may go. The record
of each register's fate that synthesis writes with its stages (``build/<level>/synth_stages``) marks
exactly these rows as removed for want of a reader, 590 bits at the top and 16 in the channel. The
synthesis log names no removed register. It gives the total of 4,289 registers and a self-check
that proved every step from the design as read to the netlist.

Why the ring of class sums is unread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring is read in one place, the second arm of the phase sum in ``eom_top_fit``:

.. code-block:: verilog

    wire [31:0] phase_sum = (word_class == 4'd0) ? word_data : class_sum[0] + word_data;

The phase sum feeds only ``class_sum[15]`` and ``log_input``, which takes it while ``is_err`` is
high. The top builds the fitter with K = 1 (commit 776eeb0 lowered it from 4). ``ERR_LAST`` is then
16, an error word has an index from 1 to 16, and its class, bits 7 to 4 of the index less one, is
always 0. The phase sum is therefore ``word_data`` wherever it is used, and the ring reaches no
port, no box pin and no other register. In the word-level stages of synthesis the input of
``log_input`` becomes ``is_err ? word_data : ui_total`` and the 16 words drop out.

No function was lost. The proof passed with registers free and compared every output and box pin,
so the netlist without the ring acts as the RTL with it. The implication was also proved on the
fitter alone with Yosys's SAT solver, run from the repository's root::

    yosys -p 'read_verilog rtl/eom_top_fit.v; chparam -set K 1 eom_top_fit;
      hierarchy -top eom_top_fit; proc;
      sat -ignore_unknown_cells -set is_err 1 -prove word_class 0'

It ends with ``SAT proof finished - no model found: SUCCESS!``. With K = 2, and
``-show word_index,word_class`` added, the same command finds an error word of index 24 in class 1,
so the ring carries function at any K above 1 and its 512 flops return if K is raised. This is not
an RTL fault, but it is a weakness of the RTL at K = 1. The ring is simulated and toggles, yet no
test can catch a fault in it, and it costs no area only because synthesis drops it.

The finding rests on the netlists of runs top-eco-3 and ch-eco-3 (commit 3335111) and on the
references that the last ``make equiv`` of each level wrote. The RTL files that both levels'
synthesis read have the same contents at commit 5d95ed6. Commit 433d55c adds a scan capture clock
gate to each test multiplexer and leaves the fitter alone, so the same 512 bits are expected after
the next rebuild, with one more latch on both sides for each gate. That has not been checked, and
the counts must be taken again on the rebuilt netlists.

Failing on a bad netlist
------------------------

``make equiv-bad`` turns the first NAND gate of the netlist copy into a NOR with the same pins and
runs the same proof. At the top this changed ``_20398_``, which feeds the write pointer of the
staging buffer. The run ended without an answer and named that gate as the one change that would
mend every differing point (the SRAM address ``u_stage.u_stage_ram.u_macro.A_ADDR[0]`` and three
register inputs). It built no trace, because the netlist may power up in any state and the checker's
short runs after a reset did not carry the difference to a port. The target therefore accepts either
a difference or a run without an answer that blames the changed gate. A crash or a run that blames
another gate fails it::

    equivalence of shaula_eom: status 2 after 311 s
    equivalence failed the netlist with _20398_ changed and blamed that gate, as it must

An earlier run of the same job, on a less loaded machine, took 159 s to the same diagnosis.

``make equiv-bad LEVEL=channel`` was not run, because each channel run takes about eight minutes.

Not covered
-----------

- Scan shift, covered by ``make scan-sim``.
- Glitches, crossings and timing, covered by sign-off.
- The channel views that the top reads are taken as correct. The top proof compares the channels at
  their pins only, and the channel's own proof covers their contents.
- The fitter's ring of class sums, which reaches no output at K = 1 (see "Register bits that
  synthesis removed"). A fault in it cannot show at any port.
