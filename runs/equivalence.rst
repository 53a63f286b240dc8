Equivalence of the final netlists
=================================

The last netlist of each level's flow is proven equal to that level's RTL. The proof compares the
routed netlist that the final stage writes (``build/<level>/final.v``) against a flat reference built
from the RTL. The SRAMs, and at the top the four channels, are compared at their pins. You run it with
``make equiv LEVEL=channel`` or ``make equiv LEVEL=top``, and CI runs both after the flow
(``make ci-equiv``). The report, the job and the log stay in ``build/<level>/equiv/``. The tools
folder holds the checker's own settings and the lines it printed in these runs.

Both proofs below took the final netlists that the flow wrote from the working tree at commit
c3b7a47, with four threads. The top proof came before commit 6803364, which widens the top's scan
ports, so the top must be proven again once the flow has rebuilt it.

Results
-------

=================  =========  ==========  ===========  ============  ========  ==========  ========
Level              Result     Wall time   Outputs      Box pins      RTL       Netlist     Peak
                                          compared     compared      register  flops       memory
                                                                     bits
=================  =========  ==========  ===========  ============  ========  ==========  ========
eom_channel        equal      503 s       78           1,386         3,953     3,945       1.3 GB
shaula_eom         equal      29 s        99           1,080         4,801     4,289       0.6 GB
=================  =========  ==========  ===========  ============  ========  ==========  ========

The netlists hold fewer register bits than the references, 8 fewer in the channel and 512 at the
top. The proof does not pair registers by name. Every power-up state of the netlist must act as one
of the RTL, so the bits that synthesis removed are covered. Which 512 bits the top lost was not
looked into.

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
let off                                lets off 3 diodes in the channel and 1,182 at the top.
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
