Release 1.1: ECO of the top's APB bridge
========================================

Release 1.1 changes the APB bridge of the top (``u_apb``) as a functional ECO on release 1.0's
routed top. The channel and its views are unchanged. The change closes two outcomes that release
1.0's interface documented (a short ``rst_n`` could make the core execute the last access again,
and an access abandoned by the master answered the next one), and pads the top's result and
threshold outputs so that the top meets the shift constraints that it hands off. The findings
that shaped the change are ECO-1 to ECO-5 in *Shaula-EOM design review*.

Release 1.0's RTL, testbench, constraints and flow are unchanged, and ``make`` still rebuilds its
databases. The RTL and bench changes are patches (``eco/rtl.patch``, ``eco/tb.patch``) that make
applies to a copy in ``build/shaula_eom_eco1/src``, and the ECO is a chain of layout stages on
``build/shaula_eom/final.odb`` (``eco/eco.mk``). The layout run is named top-eco1-1; every build of
it so far, in three separate build folders, gave the same final DEF (sha256 a4db401dea13).

RTL change
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Change
   * - ``u_apb.u_regs.alive_stretch[2]``
     - set only once the refilled link synchronizer shows the APB side's link low, so the alive
       level stays low until the APB side has seen the core reset
   * - ``u_apb.u_regs.req_late``
     - held at 0 while the alive level is low, so the core takes no request then
   * - ``u_apb.u_regs.ack_rdata``, ``ack_err``
     - no reset, loaded only when the acknowledge toggles
   * - ``u_apb.u_port.state``, ``pready``, ``pslverr``
     - an access with ``penable`` low after its setup phase is abandoned and its answer drained in
       the unused state code 3, with no ``pready``
   * - ``u_apb.u_port.core_lost``
     - cleared by a drained start write as by a completed one

No register is added or removed and every register keeps its name, so the constraints, the
crossing entries and sign-off's port references of release 1.0 serve unchanged (ECO-5).

Size goals
----------

The goals in ``signoff/shaula_eom_eco1.toml`` were set from the RTL change before the first sign-off
run of the ECO configuration:

* ``cells_added`` at most 130. The 41 changed registers need one gate each in front of the 33
  answer registers and a few for their shared load condition (at most 38), at most 6 gates for each
  of the five port registers (30), and at most 2 for each of ``alive_stretch[2]`` and ``req_late``
  (4), so at most 72 logic cells. The release 1.0 standalone shift constraints leave 40 outputs
  (32 ``res_data``, ``res_valid`` and 7 ``rx2_threshold``) below 0.04 ns at either corner, at one
  hold cell each. The rest covers buffers and tie cells.
* ``cells_removed`` at most 30, the old next-state gates of the changed registers.
* ``cells_moved`` at most 0, since no start cell may move.
* ``nets_rerouted`` at most 400, about three nets for each added cell.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - top-eco1-1
     - Note
   * - Cells added
     - 116
     - 75 logic (33 ``mux2_1``, 5 ``buf_2``, 5 ``tiehi``, 32 other gates), 1 ``buf_16`` for setup,
       40 hold cells (24 ``dlygate4sd2_1``, 16 ``dlygate4sd1_1``)
   * - Cells removed
     - 19
     - 17 old next-state gates, and a buffer and an inverter of the reset tree that fed only
       answer registers
   * - Cells moved, resized
     - 0, 0
     - checked by the logic, setup, outputs and route stages and by sign-off's ``frozen``
   * - Nets rerouted
     - 356
     - sign-off's count, which includes untouched neighbours that the router moved (the route
       stage's own count, from wire summaries, is 328)
   * - Router violations, unrouted nets
     - 0, 0
     -

The netlist patch (``runs/eco1_netlist_patch.rst``) compares the patched synthesis with the routed
netlist by simulation, copies the cones of the changed registers up to nets that match, and is
proven equal to the patched RTL before any layout (``make eco-equiv-patch``, status 0).

Slack before and after, from the flow's extraction as the final stage writes it (``make
eco1-slack``, ns):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Release 1.0
     - top-eco1-1
   * - func setup, slow
     - +0.1012
     - +0.1006
   * - func hold, fast
     - +0.1251
     - +0.1241
   * - func output setup, slow
     - +0.3815
     - +0.1668
   * - shift setup, slow
     - +0.9705
     - +0.7969
   * - shift hold, slow
     - +0.0695
     - +0.0990
   * - shift hold, fast
     - +0.0448
     - +0.0593

The worst func setup stays on a release 1.0 path (``u_fit.sum_q[18]``). The answer registers'
new multiplexers first cost the path from ``u_channel3/cb_err`` 0.36 ns and missed by 0.077 ns;
one ``buf_16`` at that channel pin, which now drives the 750 um wire, brought those paths to
+0.196 ns (``runs/eco1_layout.rst``). The output setup falls because the padded ``rx2_threshold``
outputs carry a delay cell each.

Shift-mode output hold under the hand-off's standalone constraints, at the top's outputs (ns):

.. list-table::
   :header-rows: 1

   * - Constraints
     - Release 1.0, slow
     - Release 1.0, fast
     - top-eco1-1, slow
     - top-eco1-1, fast
   * - Standalone (hand-off)
     - -0.0958
     - -0.0659
     - +0.0447
     - +0.0400
   * - Project
     - +0.0695
     - +0.0448
     - +0.0990
     - +0.0593

Hold cells by cause (``make eco1-hold-report``): the 40 hold cells count under port, and the top
goes from 0.77% to 0.88% of its standard-cell area, the whole design from 0.77% to 0.79%, against
the 2% budget.

Bench
-----

Five directed runs check the bridge (``runs/eco1_bench.rst``). Each checks that no access is
executed twice, that every access completes within the bound that *Shaula-EOM interface* states,
and that each answer belongs to its own access or ends with ``pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Release 1.0 RTL (``make eco-bench-frozen``)
     - Release 1.1
   * - ``corepulse``
     - fails: reads during a core reset pulse return 0 with ``pslverr`` low; after a 3 ns pulse
       ``CODE_REF`` reads 0x55, the replayed write
     - passes on the patched RTL and on the ECO netlist
   * - ``answerreset``
     - fails: a read completes with data 0 and ``pslverr`` low, a refused write reads as accepted
     - passes on both
   * - ``resetedge``
     - fails: a write ends with ``pslverr`` but ``CODE_REF`` reads 0x55
     - passes on both
   * - ``abandon``
     - fails: the next access completes early with the abandoned one's answer and is not executed
     - passes on both
   * - ``midreset``
     - passes, since ``presetn`` alone has release 1.0's outcomes; it fails on a planted fault in
       the handshake (``make eco-bench-fault``)
     - passes on both

The release 1.1 sign-off runs them in the entry ``+test=apbreset +bridge``, because the bench may
have twelve entries and has twelve. The run ``apbreset`` itself changed: its cut-read check
expected release 1.0's outcome, and now expects the next access to be executed with its own
answer. The other eleven runs are unchanged and pass.

Project checks
--------------

``make eco1-checks`` runs the project's own checks on the ECO's top, with release 1.0's channel,
and each passed on the build of commit 328d1e3 (run eco1-checks-1) and again, with the same figures,
in the clean build of commit 6a80868 (run eco1-checks-2, ``clean_build_6a80868.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Scan shift, scan capture
     - all 50 chains shift; capture by enable, 7 patterns, every chain as loaded
   * - Four-state reset check
     - 25 control outputs known after reset in both reset orders, on the patched RTL
   * - Equivalence
     - the ECO's final netlist proven equal to the patched RTL
   * - Flat timing, func
     - setup +0.101 ns slow, hold +0.121 ns fast; cclk insertion 3.854 ns and skew 0.477 ns,
       rxclk insertion 2.336 ns and skew 0.183 ns, pclk insertion 1.293 ns
   * - Flat timing, shift
     - hold +0.084 ns slow and +0.048 ns fast (release 1.0, run flat-9: +0.054 and +0.033), sclk
       spread 0.749 ns
   * - Hold report
     - top 0.88%, total 0.79% (``hold_report.rst``, run hold-eco1-1)
   * - Crossing report
     - 82 bounds applied and met
   * - Scan enable timing, capture timing
     - pass

``make eco1-checks-bad`` shows each of them failing on a bad input: a cut chain and a report one
flop short, a capture gate tied open, the RTL without the ``pready`` and ``pslverr`` reset, release
1.0's netlist against the patched RTL, and an ECO hold cell that drives nothing or pads a register's
data pin.

Sign-off
--------

The ECO's own configuration (``signoff/shaula_eom_eco1.toml``) includes the top's locked limits,
names the patched RTL and bench, and keeps release 1.0's ports, placement, clock tree, pins, pin
order and outline with the 19 removed cells as exceptions. Run eco1-rel-1, in the clean build of
commit 6a80868, with ``--record``::

    PASS  frozen       7 of 7 items passed, 163 s
    PASS  slack        45 of 45 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  rtl          7 of 7 items passed, 515 s
    PASS  drc          3 of 3 items passed, 2445 s
    OPEN  mutants      1 of 2 items passed, 2504 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN shaula_eom_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The mutant draw over all modules catches 25 of 30 against a bar of 26 on the patched RTL. The five
survivors change no output for any input sequence (``eco1_mutants.rst``) and stand in
``signoff/pending``; the control draw passes with 15 of 20. Release 1.1 is therefore not signed
off. The check lines of all three levels are in ``signoff_runs.rst``.

Not checked
-----------

* The stricter antenna deck of the kit was not run on the ECO's GDS. The one new long net, from
  ``u_channel3/cb_err`` to the new buffer, is 18.7 um.
* A ``psel`` held high with ``penable`` low for two cycles (a setup phase that is too long) makes
  release 1.1 execute the access twice, as *Shaula-EOM interface* now states. No run checks it.
* The bench's completion bounds assume that each synchronizer takes the first edge; the interface
  allows 2 pclk cycles more.
