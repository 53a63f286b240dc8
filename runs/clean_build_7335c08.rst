Clean-checkout build at commit 7335c08
======================================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 7335c08 beside the project's
specification lock, with an empty ``build/`` and four threads per tool, from 18:14 to 19:49 UTC (95
minutes). It built release 1.0's channel and top, release 1.1's ECO, release 1.2's spare levels,
release 1.3's two levels and release 1.4's two levels from synthesis (24 minutes), release 1.4's top
with its new strap stage (``flow/eco4/straps.tcl``), then signed off release 1.4's channel and top
with ``--record``, the channel first, with release 1.4's project checks and bench beside them. The
sign-off runs are named ch-eco4-3 (``eom_channel_eco4``) and top-eco4-3 (``shaula_eom_eco4``), the
project's checks eco4-checks-3 and the bench eco4-bench-3.

Every final DEF equals the working tree's build of the same inputs (sha256 of the final DEF:
``eom_channel`` 5fd9857fc179, ``eom_channel_eco3`` a14e30081f2e, ``shaula_eom_eco3`` 84b107eeb5c5,
``eom_channel_r14`` 1b32f2cf9fa6, ``eom_channel_eco4`` 09301e08d329, ``shaula_eom_eco4``
d0026d5c745f). All but the last are those of the clean build of commit 4e7d9c9; the top's differs
from that build's (474a550e9310) only in its TopMetal2 straps, their TopVia2 vias and the supply
pins on them (``runs/eco4.rst``, section "TopMetal2 strap space").

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Sign-off, eom_channel_eco4 (ch-eco4-3)
     - SIGNOFF PASS eom_channel_eco4: 30 passed; not applicable: rebuilt, levels, faults, record.
       Setup +0.281 ns, hold +0.103 ns, IR 0.215%, 46.7 mW, mutants 29 of 30 of all and 15 of 20 of
       control, frozen 569 cells added, 0 removed, 0 moved, 181 nets rerouted; the lock compared.
       Every figure as in ch-eco4-2
   * - Sign-off, shaula_eom_eco4 (top-eco4-3)
     - SIGNOFF PASS shaula_eom_eco4: 31 passed; not applicable: rebuilt, faults, record. Setup
       +0.135 ns, hold +0.117 ns, IR 0.286%, 226.0 mW, mutants 26 of 30 of all (survivors 5, 12, 13,
       23) and 14 of 20 of control, frozen 2 cells added, 0 removed, 8 resized, 2 moved, 43 nets
       rerouted; drc 4 of 4 items with the own deck ``own/topmetal2_wide_space`` and 862 rules of
       the kit's deck, no marker; the lock and the channel's report (levels) compared
   * - Project checks (eco4-checks-3)
     - ECO4 CHECKS PASS: 15 runs. Scan shift (10 and 50 chains), scan capture by enable (3 and 7
       patterns), the four-state reset check, equivalence of both final netlists, flat timing (sclk
       at the port registers 0.623 ns in shift mode, cclk 3.864 ns and 0.435 ns, setup +0.124 ns,
       shift hold +0.076 ns slow and +0.049 ns fast), the hold report (channel 0.92%, top 0.87%,
       total 0.91%), the crossing report (82 of 82), scan-enable and capture timing, the floorplan
       checks, and the TopMetal2 wide-line space on the top's GDS (no marker)
   * - Bench (eco4-bench-3)
     - 25 passed, 0 failed
   * - Record
     - the two ``--record`` runs wrote release 1.4's rows into ``runs/signoff.csv``; the top's
       setup slack moved from 0.135727 to 0.135398 ns, its hold slack from 0.116993 to 0.117018
       ns and its power from 226.046 to 226.047 mW, with the straps the only change to its layout;
       the channel's rows are unchanged

After ``make signoff``, the clone was brought to commit c900183, which changes no build input but
the hand-off's run name for the top, and ``make handoff`` gave HANDOFF PASS with 39 views in 142 s
(48 standalone constraint comparisons passed; the top's shift output hold under the standalone
constraints +0.0365 ns slow and +0.0409 ns fast). The top's abstract now carries its supply pins at
the moved straps (VDD's northmost at 1344.16 to 1350.16 um).

``make release`` then applied the release bars at both levels on the same build (45 minutes), each
comparing its figures with the record: SIGNOFF PASS eom_channel_eco4, 31 passed; not applicable:
rebuilt, levels, faults; SIGNOFF PASS shaula_eom_eco4, 32 passed; not applicable: rebuilt, faults,
its drc 4 of 4 items with the own TopMetal2 deck.

On the working tree's identical build, ``make eco4-checks-bad`` failed all 17 of its runs as they
must (run eco4-checks-bad-2, 379 s), the new ``wide-space-bad`` among them with its 34 markers on
release 1.3's top.

Not run in the clone: ``make eco4-bench-frozen`` and ``make signoff-all``.

Excerpt of the top's report (run top-eco4-3, ``build/signoff/shaula_eom_eco4.log`` of the clone)::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 225 s
    PASS  slack        45 of 45 items passed, 362 s
    PASS  clocks       13 of 13 items passed, 554 s
    PASS  lvs          12 of 12 items passed, 734 s
    PASS  ir           2 of 2 items passed, 954 s
    PASS  drc          4 of 4 items passed, 2603 s
    PASS  mutants      2 of 2 items passed, 2723 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shaula_eom_eco4: 31 passed; not applicable: rebuilt, faults, record

Its drc items::

    own/topmetal2_wide_space  pass  1 rules ran
    gds/wires                 pass  0 shapes of the database are missing from the GDS
    gds/cells                 pass  0 cells differ between the GDS and the database
    deck                      pass  ran 862 KLayout rules

Excerpt of the channel's report (run ch-eco4-3)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 205 s
    PASS  slack        39 of 39 items passed, 634 s
    PASS  drc          3 of 3 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1118 s
    PASS  lvs          11 of 11 items passed, 1195 s
    PASS  mutants      2 of 2 items passed, 1653 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eom_channel_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
