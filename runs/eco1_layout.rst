Release 1.1 ECO: layout stages
==============================

The release 1.1 ECO changes the top's routed release 1.0 database in place. The netlist patch
lists the cells and nets to add and remove and the pins to connect, and the layout stages apply
that list, place and legalize the new cells alone, route the nets that changed and write the final
database, DEF, netlist, parasitics and the GDS with the channels merged. You build them with
``make eco1`` (the layout rules are in ``eco/eco.mk``), and the slack before and after the ECO with
``make eco1-slack``. No cell of release 1.0 may move: the logic stage and the route stage each
compare every cell with the start and stop if one has moved or changed master.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - logic
     - ``flow/eco/apply.tcl``
     - ``logic.odb``, and the start layout that the later stages compare with
   * - setup
     - ``flow/eco/setup_repair.tcl``
     - ``setup.odb``, and ``setup_repair/setup_repair.rpt``
   * - outputs
     - ``flow/eco/output_hold.tcl``
     - ``outputs.odb``, a copy of ``setup.odb`` while that stage is left out
   * - route
     - ``flow/eco/route.tcl``
     - ``route.odb``
   * - final
     - ``flow/common/final.tcl``, as release 1.0 runs it
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and one scaled copy for each corner
   * - GDS
     - ``flow/common/gds.py``
     - ``final.gds``

Every file is in ``build/shaula_eom_eco1``. To try the stages on an edit list of your own, give
make ``ECO_LAYOUT_DIR`` and ``ECO_EDITS``; ``make eco1-bad`` shows the route stage failing on a
start record in which one cell of ``u_apb`` stood one site further west::

    moved {u_apb.u_port.ack_late$_DFF_PN0_}
    the route stage failed the moved cell, as it must

The logic stage removes all fill before it legalizes, with every other cell locked, and the route
stage fills the rows again. It then routes the nets whose pins changed, and those on new cells,
globally and in detail with the settings of release 1.0's route stage, repairs antennas if any
are found, and fails on a router violation, an unrouted net or a moved cell.

Placement of the new cells
--------------------------

Run eco1-layout-1 put each new cell at the centre of the existing cells that the netlist patch
names it near. The new logic of ``pslverr`` then zigzagged across ``u_apb``, whose cells stand over
1.8 mm of the south strip, and its smallest gates drove nets of 0.57 to 1.14 mm::

    2.156   13.322 v eco1_29/Y (sg13g2_nand2_1)
    3.178   16.499 ^ eco1_27/Y (sg13g2_nor3_1)
    2.008   18.507 ^ eco1_25/Y (sg13g2_nor2b_1)
    ...
  -2.821   slack (VIOLATED)   paddr[15] to u_apb.u_port.pslverr, pclk

The logic stage now starts each cell there and pulls it to the weighted mean of the other pins on
its nets until no cell moves by more than a micron (10 sweeps). Each net counts 1/(pins - 1), and
clock nets and nets of more than 24 pins count not at all. In run eco1-layout-2 the same edits
missed setup by 0.077 ns, and the new cells stood at most 16.3 um from the points that they were
pulled to.

Setup repair
------------

The netlist patch puts a ``sg13g2_mux2_1`` in front of each ``u_apb.u_regs.ack_rdata`` and
``ack_err`` register (DR-20). On the paths from the channels' ``cb_err``, ``cb_ack`` and
``cb_rdata`` pins, which had 0.279 ns to spare in release 1.0, the mux adds 0.31 ns, and run
eco1-layout-2 missed setup at the slow corner by 0.077 ns (``ack_rdata[1]``). Much of that path's
time goes into long wires. The pin ``u_channel3/cb_err`` stands at the channel's east edge and drove
750 um of wire to ``rebuffer3878`` (0.19 pF, 3.45 ns from the clock pin), and that
``sg13g2_buf_1`` drove another 400 um (0.11 pF, 0.86 ns).

The setup stage runs between the logic and outputs stages and only adds buffers or sizes the ECO's
own cells. It times its input in both modes at both corners, each in a session of its own, after a
trial route of the nets changed since the start with the route stage's settings and an extraction
of every net, as the outputs stage does. It then loads the input with that extraction, estimates
new nets from the placement, and runs ``repair_timing -setup`` with buffering and sizing alone.
Every cell of release 1.0 is dont_touch and locked, and every net is dont_touch except those on
late paths that cross a changed net, so release 1.0's own late paths (``u_fit.sum_q[18]`` at
+0.10 ns) get nothing. The new cells and nets are renamed ``eco1_setup_*``, so that the
``eco1_*`` entry of the sign-off ``except`` list covers them. They are legalized with every other
cell locked, and the stage stops if a cell of release 1.0 moved, changed master or went. It takes
the wires off the nets on new cells, times the result as it timed the input, and writes
``setup.odb`` only if every path through a changed net keeps 0.08 ns at the slow corner in func
mode, setup and hold are met in both modes at both corners, and the pins over slew or capacitance
limits and the trial route's violations are no more than on the input. The repair aims for
0.12 ns at the tool's default price of area for speed (``set_opt_config -area_per_period 1.2``).
A failed try is taken back and repeated at a price of 20, then at 30 with a margin of 0.18 ns.

On both edit lists the first try put one ``sg13g2_buf_16`` (``eco1_setup_1``) at the pin of
``u_channel3/cb_err``, where it drives the 750 um wire. From ``setup_repair.rpt`` of run
eco1-setup-2::

    case              setup      after  eco paths      after       hold      after
    func_slow       -0.0409     0.1031  -0.040937   0.205081     0.3995     0.3997
    func_fast        0.2646     0.2646       none       none     0.1240     0.1239
    shift_slow       0.7976     0.7858       none       none     0.1411     0.1411
    shift_fast       4.2701     4.2559       none       none     0.0438     0.0438

Run eco1-setup-1 ran the stage by hand on ``logic.odb`` of eco1-layout-2's edits (sha256
3f6bf4d33b9d). Run eco1-setup-2 is ``make eco1`` and ``make eco1-slack`` through all stages on the
working tree over commit 0fea2b1, with the netlist patch's later edits (``edits.json`` sha256
6475d116ee8d, 75 cells added and 19 removed) and ``final.def`` sha256 a4db401dea13. Slack in ns,
stage figures on the trial route, final figures from ``make eco1-slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-setup-1 before / after
     - eco1-setup-2 before / after
     - eco1-setup-2 final
   * - Func setup, slow, paths through changed nets
     - -0.0789 / +0.1959
     - -0.0409 / +0.2051
     - +0.1959 (``ack_rdata[3]``)
   * - Func setup, slow, whole level
     - -0.0789 / +0.0818
     - -0.0409 / +0.1031
     - +0.1006 (``u_fit.sum_q[18]``, release 1.0 +0.1012)
   * - Func hold, fast
     - +0.1239 / +0.1239
     - +0.1240 / +0.1239
     - +0.1241
   * - Shift setup, slow
     - +0.8002 / +0.8037
     - +0.7976 / +0.7858
     - +0.7969
   * - Shift hold, fast
     - +0.0441 / +0.0439
     - +0.0438 / +0.0438
     - +0.0593, after the outputs stage
   * - Cells added by the stage
     - 1 ``sg13g2_buf_16``
     - 1 ``sg13g2_buf_16``
     - 116 in all (75 logic, 40 hold, 1 setup), none moved or resized
   * - Stage time (s, wall, 4 threads)
     - 36
     - 31
     - 98 for ``make eco1`` from the logic stage on

The stage's ten timing sessions take most of its time. In eco1-setup-2 the route stage reported no
router violation, unrouted net or antenna net, and 328 nets rerouted. A scratch sign-off run on
that layout (``--only slack,electrical,frozen,placement``) passed slack in all 45 items (setup
+0.171 ns, hold +0.122 ns), electrical and placement. Its frozen check failed on six cells that
the later edits remove and the ``except`` list does not yet name (``_39966_`` to ``_39970_`` and
one more), and it reports that the ``eco1_*`` entry matches no change.

To see the stage fail, it was run on eco1-setup-2's ``logic.odb`` under a copy of the functional
constraints with 2.0 ns of setup uncertainty at the clock pins of the ``ack_rdata`` and ``ack_err``
registers (run eco1-setup-bad)::

    FAIL setup -1.8409 ns on paths through changed nets in func mode at the slow corner, under 0.08 ns
    FAIL setup -1.8409 ns in func_slow
    SETUP REPAIR FAIL

It exited 1 and wrote no ``setup.odb``. Open points of the stage:

- With 0.6 ns of that uncertainty (a miss of 0.44 ns) the repair added no cell at any of the three
  prices, and the stage failed, although one ``sg13g2_buf_16`` gains about 0.25 ns there. On an
  earlier edit list (sha256 0289fa634df1) a single try at a price of 20 closed a 0.45 ns miss of
  the same kind with 18 buffers. A larger miss may therefore need buffers placed by hand.
- The stage counts pins over slew and capacitance limits, not fanout. Sign-off's electrical check
  covers fanout, and passed on eco1-setup-2.
- The new buffer's input net from ``u_channel3/cb_err`` is 18.7 um long and has no diode of its
  own. The diode that stood beside ``rebuffer3878`` now sits on the buffer's output. The route
  stage's ``check_antennas`` found nothing, and the stricter antenna deck was not run.
- The figures rest on the stage's own trial route and the flow's extraction. Sign-off's own
  timing read setup +0.171 ns on the final layout, and the flow's +0.1006 ns.

Results
-------

Runs eco1-trial-1 (two buffers added on ``u_apb.u_port.busy_late1``) and eco1-trial-2 (one gate of
``u_apb`` replaced by another and a buffer) used edit lists written by hand. Runs eco1-layout-1 and
eco1-layout-2 used the netlist patch's edits (``edits.json`` sha256 3f6bf4d33b9d, 71 cells added, 13
removed, 312 pins connected and 72 disconnected) without the output hold stage. Every run was made
on the working tree over commit 37b1bda, with ``eco/eco.mk`` given to make beside the Makefile.
Slack is the flow's own after extraction, each mode and corner in a session of its own, from
``make eco1-slack``. Release 1.0 reads +0.101 ns (slow setup) and +0.125 ns (fast hold) in func
mode there, and +0.971 ns and +0.045 ns in shift mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1-trial-1
     - eco1-trial-2
     - eco1-layout-1
     - eco1-layout-2
   * - Cells added / removed / moved
     - 2 / 0 / 0
     - 2 / 1 / 0
     - 72 / 13 / 0
     - 71 / 13 / 0
   * - Nets touched / rerouted
     - 3 / 3
     - 5 / 5
     - 180 / 258
     - 180 / 236
   * - Fill cells changed
     - 13
     - 4
     - 339
     - 300
   * - Router violations, unrouted nets, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Func setup, slow (ns)
     - +0.101
     - +0.101
     - -2.821
     - -0.077
   * - Func hold, fast (ns)
     - +0.125
     - +0.125
     - +0.124
     - +0.124
   * - Shift setup, slow (ns)
     - +0.971
     - +0.971
     - +0.850
     - +0.808
   * - Shift hold, fast (ns)
     - +0.045
     - +0.045
     - +0.045
     - +0.044
   * - Detailed route (s, wall)
     - 1.2
     - 1.3
     - 2.2
     - 2.0 to 2.2

A net counts as rerouted when its wire's length, extent or number of segments differ from the
start; the router moved some 56 untouched neighbours to make way. In eco1-layout-1 the router put in
one antenna diode of its own on a long new net, which counts among
the cells added. On 4 threads ``make eco1`` took 15 s for run eco1-layout-2,
and the router's first pass left 148 violations, which the second cleared.

A scratch sign-off run on eco1-layout-2 (``--only frozen,placement,routing,antenna,grid``, with a
``[frozen]`` table whose start was release 1.0's DEF) passed placement, grid, antenna and routing
(no router violation, open or short) and counted 71 cells added, 13 removed, 0 resized, 0 moved and
260 nets rerouted. Its frozen placement item failed on the 13 removed cells alone, which the ECO's
``except`` list must name; the changed fill cells were not counted.

Open items
----------

- Setup at the slow corner missed by 0.077 ns in run eco1-layout-2. The netlist patch puts a
  ``sg13g2_mux2_1`` in front of each ``u_apb.u_regs.ack_rdata`` register (DR-20), which adds
  0.31 ns to the path from ``u_channel3/cb_err`` that had 0.279 ns to spare in release 1.0.
  Resizing only the new cells does not help (the larger mux loads the path further). Release 1.0's
  setup round reached +0.127 ns on it in a scratch run, but resized 10 cells of the start and
  moved 8 of them, which the frozen placement forbids. The setup stage closes it with one buffer
  (run eco1-setup-2, section *Setup repair*), and that run went through all stages.
- The route stage's own antenna repair has not run, since the router cured every violation so far
  (one, in eco1-layout-1).
- The route stage's own count of unrouted nets sees only nets without any wire; opens inside a wire
  are left to sign-off's routing check.
- The ECO writes no timing views, since release 1.0's top writes none in its own flow (the hand-off
  writes them).
