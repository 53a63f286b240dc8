Release 1.2: spare cells
========================

Release 1.2 adds groups of unused spare cells to release 1.0's routed channel (level
``eom_channel_eco2``) and to release 1.1's routed top (level ``shaula_eom_eco2``, with the new
channel merged in its four places), so that a later fix can be made in metal alone. No cell of the
start moves, and every spare input sits on a tie net of its own group. ``make eco2`` builds both
levels (``eco2/eco2.mk``, ``flow/eco2``). The figures below come from a working build whose
commits were not kept in the history; its files landed in commits 7a29860 to 54d0550 (layout
inputs in 7a29860), unchanged but for the order of the sign-off runs in ``make signoff``. The
clean build of commit 54d0550 rebuilt both levels to the same final DEF and netlist and repeated the
sign-off and the project's checks (``runs/clean_build_54d0550.rst``).

Spare plan
----------

A group holds two ``nand2_1``, two ``nor2_1``, two ``inv_1``, an ``a21oi_1``, an ``o21ai_1``, a
``mux2_1``, an ``xor2_1``, a ``buf_16`` (the drive of release 1.1's setup buffer), a
``dlygate4sd3_1`` (the hold repair's usual delay cell), two ``sdfrbpq_1`` scan flops, an
``antennanp`` diode, four ``tielo`` and one ``tiehi``, 20 cells. Groups at the south and north
outputs add a ``dlygate4sd1_1`` and a ``dlygate4sd2_1`` (the delay cells of release 1.1's output
hold fix) and a fifth ``tielo``, and the two groups beside ``u_apb`` add two muxes and a fifth
``tielo``. Data, select, scan enable, scan input, clock and the diode's pin are tied low and the
flops' ``RESET_B`` high, with at most 8 pins on one tie cell.

``flow/eco2/spare_plan.py`` reads the start database's rows, macros, blockages and cells, covers
every standard cell with a group within 148 um, farthest cell first, and then drops each group that
the others can stand in for. Spares take free sites only, clear of Metal1 signal wires and with
their pins clear of clock wires on Metal2, because the first plan, which took any fill site, made the
router move 261 neighbouring nets and 4 clock leaf nets in the channel. Distances run from a cell's
centre to the nearest spare's centre.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Tie nets
     - Worst distance
   * - ``eom_channel_eco2``
     - 29: 14 north, 5 in each register band, 5 south
     - 598 (1.8% of 32,427 cells)
     - 151
     - 135.0 um (``rebuffer7365`` to group ``band2_1``)
   * - ``shaula_eom_eco2``
     - 37: 28 in the south strip (``apb_1``, ``apb_2``, ``seq``, ``fit`` and ``ddj`` among
       them), 9 in the north strip
     - 785
     - 200
     - 134.3 um (``u_fit.sum_t[6]`` to group ``south_13``)

The channel needs no group in its corridors, since the band, north and south groups reach every
cell there. The top's corridors between the channels hold no rows, so no group can stand there. In
the channel's north region few free runs are long enough for a 16.8 um flop, so its groups spread up
to 85 um from their centre, against 10 to 18 um in the register bands. ``make eco2-bad`` shows the
spare report failing on a spare output wired into the logic and on the channel with the ``band1``
groups removed (worst distance 242.6 um).

Trial and goals
---------------

The route stage first routes the tie nets with every other wire free and compares the result with
the start. Where that trial moves a clock wire, the stage routes again with every other net held as
special wiring and splices the tie routes into the DEF. Neither level's trial moved a clock wire, so
the trial's route stands at both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Channel
     - Top
   * - Cells added, removed, moved, resized
     - 598, 0, 0, 0
     - 785, 0, 0, 0
   * - Nets rerouted (tie nets and neighbours)
     - 163 (151 and 12)
     - 210 (200 and 10)
   * - Clock nets changed
     - 0
     - 0
   * - Router violations, unrouted nets, antenna nets
     - 0, 0, 0
     - 0, 0, 0

The goals of each sign-off configuration were written from these figures before its first sign-off
run. ``cells_added`` is the plan's count and ``cells_removed`` and ``cells_moved`` are zero.
``nets_rerouted`` allows the tie nets, the neighbours of the trial, and a quarter of the tie nets
more for neighbours that the router moves otherwise and for the sign-off command's own count (in
release 1.1 it counted 356 nets where the flow counted 328): 151 + 12 + 37 = 200 in the channel and
200 + 10 + 50 = 260 at the top.

Timing before and after
-----------------------

Worst slack in ns under the project's constraints, each mode and corner in a session of its own on
the flow's extraction (``make eco2-channel-slack``, ``make eco2-top-slack``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Channel setup
     - Channel hold
     - Top setup
     - Top hold
   * - func, slow
     - 0.1323 to 0.1163
     - 0.3594 to 0.3588
     - 0.1006 to 0.1006
     - 0.3999 to 0.3953
   * - func, fast
     - 0.2821 to 0.2822
     - 0.1206 to 0.1204
     - 0.2646 to 0.2644
     - 0.1241 to 0.1226
   * - shift, slow
     - 2.5345 to 2.5310
     - 0.2509 to 0.2454
     - 0.7969 to 0.7952
     - 0.0990 to 0.0954
   * - shift, fast
     - 4.9461 to 4.9450
     - 0.0882 to 0.0882
     - 4.2695 to 4.2693
     - 0.0593 to 0.0580

The channel's func setup loses 16 ps on its unchanged worst path, about 22 ps at ``remap9568``,
most likely coupling to a new tie wire beside it. Nothing else moves by more than 6 ps.

Project checks
--------------

``make eco2-checks`` (run eco2-checks-1, on the working build with the scripts that landed in
af3bf86) passed
all 14 checks on both new databases, and ``make eco2-checks-bad`` all 16 of its runs that must
fail. A cell counts as an unused spare only while its name starts with ``spare_``, every input is
on a net driven by tie cells alone and no output has a load. Five checks set such cells aside and
count them. Capture timing is the fifth: without the change it failed on the new databases with
306 flop clock pins without a functional clock.

.. list-table::
   :header-rows: 1

   * - Check
     - Spares set aside
     - Result
   * - Flat timing, both modes
     - 2,373 in four channels and the top (306 flops, 227 delay cells, 153 buffers, 153 diodes,
       1,534 logic cells)
     - PASS: func setup +0.101 ns slow, hold +0.120 ns fast; shift hold +0.080 ns slow,
       +0.047 ns fast; sclk spread at the port registers 0.747 ns
   * - Scan-enable timing
     - 2,373
     - PASS: setup +3.263 ns slow at rising scan-enable pins
   * - Capture timing
     - 2,373
     - PASS
   * - Hold report
     - 447 in the channel, 585 at the top
     - PASS: hold cells 0.77% (channel), 0.87% (top), 0.79% in total, against 2%
   * - Floorplan check
     - 447 in the channel, 585 at the top
     - PASS: 3,948 of 3,948 scan flops chained in the channel, 4,291 of 4,291 at the top
   * - Equivalence, scan shift and capture, four-state check, crossing bounds
     - none needed
     - PASS at both levels; the 82 crossing bounds met

Each of the five spare-aware checks also fails a copy in which a spare-named cell takes part in the
logic: a spare flop's D on a register's output (flat timing and capture timing: register clock
pins without a clock), its clock on a live clock net (scan-enable timing: no path to the SCE pins),
a spare delay cell's input on a register's output (hold report: a cell with no sink) and a spare
flop's Q driving a register (floorplan check: 3,948 of 3,949 chained). The checks' older bad-input
runs fail as before on the new databases, and their reports on release 1.0's and 1.1's databases
are unchanged but for the added line "0 unused spares set aside".

The bad copies for flat, scan-enable and capture timing change the channel's netlist and not its
parasitics, so each also reports loaded nets without parasitics, which the target expects, and the
fault shows in all four channels. The spares' own tie cells drive the spare inputs, so they are not
unused spares and stay in the hold report's standard-cell area (about 0.2% of it). Any tie cell
counts as a tie net's driver, so a spare moved onto a functional tie net would still pass as
unused. At the top the floorplan check applies the chain rules alone and cannot add the channel's
flops to a chain that passes through a channel.

Sign-off
--------

Run ch-eco2-1 is ``signoff run signoff/eom_channel_eco2.toml -j 4 --record`` on the working build
(the layout inputs of 7a29860). A first start was cut short by a restart of the shell
before its mutant check ended, and was run again whole::

    PASS  frozen       7 of 7 items passed, 120 s
            note: clock_tree: frozen.except allows 58 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1459 s
    SIGNOFF PASS eom_channel_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0, ch-rel-3
     - Release 1.2, ch-eco2-1
   * - Setup, hold (worst of both modes)
     - +0.260 ns, +0.109 ns
     - +0.260 ns, +0.109 ns
   * - IR drop VDD, VSS
     - 0.156%, 0.143%
     - 0.156%, 0.143%
   * - Typical power on the workload
     - 45.81 mW
     - 45.81 mW
   * - Mutants (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Frozen: cells added, removed, moved; nets rerouted
     - none
     - 569, 0, 0; 164 (goals 598, 0, 0; 200)
   * - DRC, LVS, electrical
     - clean
     - clean; the most loaded tie cell drives 8 pins

The frozen check counts 569 added cells where the plan has 598, because it leaves out the 29
diodes as it leaves out fill. Its 164 rerouted nets are the flow's 163 and one more.

Run top-eco2-1 is ``signoff run signoff/shaula_eom_eco2.toml -j 4 --record`` on the same build,
started once ch-eco2-1 had ended. A first start beside the channel's run stopped its DRC, LVS,
power and IR checks with ``macro.report: there is no file build/signoff/eom_channel_eco2/report.json``,
since those checks read the channel's verdict, and was stopped::

    PASS  frozen       7 of 7 items passed, 155 s
            note: clock_tree: frozen.except allows 74 changes
    PASS  lvs          12 of 12 items passed, 492 s
            note: black boxes, not checked inside: eom_channel (passed in build/signoff/eom_channel_eco2/report.json)
    OPEN  mutants      1 of 2 items passed, 2163 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN shaula_eom_eco2 (not signed off): 30 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1, eco1-rel-1
     - Release 1.2, top-eco2-1
   * - Setup, hold (worst of both modes)
     - +0.171 ns, +0.122 ns
     - +0.162 ns, +0.120 ns
   * - IR drop VDD, VSS
     - 0.042%, 0.284%
     - 0.042%, 0.285%
   * - Typical power on the workload
     - 222.6 mW
     - 222.6 mW
   * - Mutants (all, control)
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20, the same survivors (4, 6, 13, 14, 23)
   * - Frozen: cells added, removed, moved; nets rerouted
     - against release 1.0
     - 748, 0, 0; 211 (goals 785, 0, 0; 260)

The open item is release 1.1's: the top's RTL and bench are release 1.1's, the draw is the same and
so are its survivors (``runs/eco1_mutants.rst``), and ``signoff/pending`` lists it as
``shaula_eom_eco2:mutants:all``. The frozen check leaves out the 37 diodes, as in the channel.

Rebuild
-------

A fresh clone of the working build's last commit, given hard-linked copies of the release 1.0 and 1.1 databases of
this build and an empty folder for the new levels, rebuilt both with ``make eco2``. The final DEF and
netlist of each level equal this build's (sha256 779caa637607 and a6b41a3c2872 for the channel,
cd7f87ac2848 and efa58ab2f6e3 for the top). The GDS files have the same size and differ in 2,304
bytes from byte 18 on, where the merge writes its dates; they were not compared further.

Clean build and release bars
----------------------------

One ``make signoff`` from a clean checkout of commit 54d0550 rebuilt all five levels, the new
levels to the same final DEF and netlist, and repeated these results to the last digit: SIGNOFF
PASS for ``eom_channel_eco2`` (run ch-eco2-2) and SIGNOFF OPEN for ``shaula_eom_eco2`` on the
mutant row alone (run top-eco2-2), with ``make eco2-checks`` passing (run eco2-checks-2) and ``make
eco2-checks-bad`` failing each of its 16 runs as it must (``runs/clean_build_54d0550.rst``). The
release bars (``--release``) on the same build give SIGNOFF PASS for ``eom_channel_eco2`` (31
passed, the lock, frozen and record compared) and SIGNOFF FAIL for ``shaula_eom_eco2`` on the
mutant row alone, since the release bars allow no open item.

Not run
-------

The held-wire route stage ran on the channel while the plan was tried, but neither final build uses
it.

Hand-off
--------

``make handoff`` on the working build (the hand-off files of d05c3dd) gave ``HANDOFF PASS: 39 views``, release 1.1's 37
with the spare report of each level (``reports/eom_channel_spares.txt``,
``reports/shaula_eom_spares.txt``), and ``STANDALONE SDC PASS``. The top's shift-mode output hold
under its standalone constraints reads +0.0412 ns slow and +0.0388 ns fast (release 1.1: +0.0447
and +0.0400 ns). ``make handoff`` on the clean build of commit 54d0550 gave the same: HANDOFF PASS,
39 views, the spare reports with 29 groups, 598 cells and 135.0 um for the channel and 37 groups,
785 cells and 134.3 um for the top, and +0.0412 and +0.0388 ns.
``make handoff-bad`` passed: it fails a copy without the channel's fast view, a spare report written
from a DEF with one spare output wired into the logic, and standalone constraints without clock
arrivals, each alone. ``make handoff HANDOFF_RELEASE=1.1`` rebuilt release 1.1's 37 views into
``build/handoff_1.1`` (HANDOFF PASS, +0.0447 and +0.0400 ns as before).
