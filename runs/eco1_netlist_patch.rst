Release 1.1 ECO: netlist patch
==============================

The release 1.1 change of ``u_apb`` reaches the routed release 1.0 top as a netlist patch. No tool
computes a functional patch, so ``flow/eco/netlist_patch.py`` finds one. It compares the routed
netlist (``build/shaula_eom/final.v``) with a synthesis of the patched RTL, finds the registers,
macro pins and outputs whose function changed, and copies only as much of the new logic as those
endpoints need into the routed netlist. The old logic that nothing reads any more is swept. The
result is an edit list that the layout stages apply to ``final.odb``, a report, and the patched
netlist itself for the equivalence check.

Running it
----------

The rules are in ``eco/eco.mk``. Every file goes to ``build/shaula_eom_eco1``, and a stage reruns
only when the hash of its inputs changes.

==========================  ====================================================================
Target                      What it does
==========================  ====================================================================
``make eco-rtl``            copies ``rtl/`` and applies ``eco/rtl.patch`` (``src/rtl``, ``rtl.f``)
``make eco-synth``          synthesizes the patched top with release 1.0's script, constraints
                            and channel views (``synth.v``, ``synth_stages``), in seconds
``make eco-patch``          writes ``edits.json``, ``edits.txt`` and ``patched.v`` (100 s)
``make eco-patch-bad``      shows the patch's own check failing when ``core_lost`` is left unpatched
``make eco-equiv-patch``    proves ``patched.v`` equal to the patched RTL, as ``make equiv`` does
                            for release 1.0, in ``build/shaula_eom_eco1/equiv``
==========================  ====================================================================

How the patch is found
----------------------

Registers are paired by instance name without the suffix that synthesis appends after ``$``
(``u_apb.u_regs.ack_rdata[3]$_DFFE_PN0P_`` is ``u_apb.u_regs.ack_rdata[3]``). The output net is
not used, because 94 registers in each netlist drive a net of another name. The leaves are the
register outputs, the input ports, the outputs of the SRAMs, channels and clock gates, and tie
cells. The endpoints are each register's next state and clear, the inputs of the macros and clock
gates, and the output ports. The scan outputs are left out, because layout stitches the chains.

Both netlists are simulated with the same random values on each leaf, 65,536 patterns at a time as
Python integers, with ``scan_en`` held at 0. ``test_mode`` stays free, as in the equivalence job,
so the patch also holds in capture mode. Random patterns rarely reach wide address decodes, so the
pattern set is grown in two rounds. Every net value and every combination of a gate's inputs seen in
fewer than 32 patterns gets runs of new patterns in which the leaves of its cone keep the values of
a pattern that reached it. A combination never seen is built from patterns that give each input its
value, or found by trying every value of the cone where it has at most 18 free leaves. An endpoint
whose value differs in either of two such pattern sets is changed.

For each changed endpoint the new logic is copied from the endpoint backwards, and each copy stops at
the first net that the routed netlist already has. A net counts as present when its structure is the
same (buffers passed through, inverter pairs cancelled, like inputs sorted), or when its values are
the same in both pattern sets and each value occurs at least 32 times. Of several such nets the one
with room under the fanout limit and nearest to the endpoint in ``final.def`` is taken. Before
copying, the script tries to build the new next state as one gate of the old one, the register's
own output and one more signal. That turns the 33 answer registers into one multiplexer each behind
a shared load enable. A constant input is given a new tie cell. Loads that the patch adds beyond the
Liberty's fanout limit (8) move behind buffers. Old gates left without a load are removed, down
through their inputs. Clock-tree cells, registers, macros, fill and antenna cells are never removed.

The patched netlist is then simulated again on a third, fresh pattern set, and every endpoint
must equal the patched synthesis.

Results
-------

Run eco1-np-1 is ``make eco-patch eco-equiv-patch`` on the working tree at commit 37b1bda with the
files of this change, on release 1.0's ``final.v`` of that build.

=====================================  =======================================================
Endpoints                              Change
=====================================  =======================================================
``u_apb.u_port.state[1:0]``            next state (drain state)
``u_apb.u_port.pready``, ``pslverr``   next state
``u_apb.u_port.core_lost``             next state (cleared in the drain state too)
``u_apb.u_regs.alive_stretch[2]``      next state (waits for ``link`` low)
``u_apb.u_regs.req_late``              next state (held while ``core_alive`` is low)
``u_apb.u_regs.ack_rdata[31:0]``,      reset removed, load enable changed
``ack_err``
=====================================  =======================================================

These are 73 endpoints (7 next states, 33 next states with a new enable and 33 clears), exactly
the registers that the change names. No other endpoint differs, although the two syntheses chose
other gates throughout (2,092 and 1,977 ``sg13g2_nand2_1``, for example).

=====================  =========
Figure                 eco1-np-1
=====================  =========
cells_added            75
cells_removed          19
cells_moved            0
nets added             75
nets removed           19
existing nets touched  103
nets_rerouted          178
=====================  =========

The added cells are 33 ``sg13g2_mux2_1`` for the answer registers, 5 ``sg13g2_buf_2`` that spread
their shared enable, 5 ``sg13g2_tiehi`` for the 33 reset pins that are now held inactive, and 32
gates of the port's state machine, ``core_lost``, the answer enable, ``alive_stretch[2]`` and
``req_late``. The removed cells are 17 old gates of those registers and a buffer and an inverter
of the core reset tree that fed only answer registers. The patch moves no cell. ``cells_moved`` and
``nets_rerouted`` are finally counted by the layout stages.

Equivalence of ``patched.v`` with the patched RTL::

    equivalence of shaula_eom: status 0 after 11 s
    EQUIV PASS: patched netlist of shaula_eom

The checker compared 99 outputs and 1,084 pins of the six macros, with 4,805 register bits in the
reference and 4,293 in the netlist.

An earlier version of the script, without the patterns for rare values, missed ``core_lost``. The
change there needs a start write (a decode of 14 address bits) in the drain state, which 65,536
random patterns never reached. The checker then ended without an answer (status 2) and named
``core_lost``'s next state as the suspect. ``make eco-patch-bad`` keeps that case as the script's
failing test::

    the check failed the patch without reg:u_apb.u_port.core_lost/next_state, as it must

Edit list
---------

``edits.json`` holds six lists, applied in this order by the layout stage: ``disconnect``
(``[instance, pin]``), ``remove_cells``, ``remove_nets``, ``add_nets``, ``add_cells``
(``{name, master, near}``, where ``near`` names the existing instances that the cell connects to)
and ``connect`` (``[instance, pin, net]``). A removed cell's pins are not listed under
``disconnect``. New cells and nets are named ``eco1_`` with one counter for both, since Verilog
gives them one name space. ``edits.txt`` lists the changed endpoints with their reason, the cells
added and removed by master, each cut point, the pins taken off nets, and every net touched.

Limits
------

- The script is not a proof. Matches by value rest on the pattern sets, and 26,278 rare values and
  input combinations were never seen. Most are impossible; the rest lie in cones of more than 18
  leaves, mainly arithmetic. Only the equivalence check signs the patch off.
- New and removed registers are not supported: the script stops. A new register would need a scan
  flop and a place in a chain.
- Resubstitution tries one gate with the old next state, the register's output and one signal.
  Changing the shared select nets of the old answer logic instead could save most of the 33
  multiplexers and 5 buffers, but needs several rectification points at once.
- Where an old data net passes a hold buffer, the multiplexer follows that buffer, so the hold delay
  now lies before the multiplexer. Timing is for the layout stages to check.
- The fanout limit counts antenna diodes as loads. Constant nets of release 1.0 within 20 um could
  take constant loads, but none lay that close, so all 33 reset pins got new tie cells.
