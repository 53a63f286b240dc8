Clean-checkout build at commit 4e7d9c9
======================================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 4e7d9c9 beside the project's
specification lock, with an empty ``build/`` and four threads per tool, from 16:50 to 18:33 (103 minutes) UTC.
It built release 1.0's channel and top, release 1.1's ECO, release 1.2's spare levels, release 1.3's
two levels and release 1.4's two levels from synthesis (26 minutes), then signed off release 1.4's
channel and top with ``--record``, the channel first, with release 1.4's project checks and bench
beside them. The sign-off runs are named ch-eco4-2 (``eom_channel_eco4``) and top-eco4-2
(``shaula_eom_eco4``), the project's checks eco4-checks-2 and the bench eco4-bench-2.

Every final DEF equals the working tree's build of the same inputs (sha256 of the final DEF:
``eom_channel`` 5fd9857fc179, ``eom_channel_eco3`` a14e30081f2e, ``shaula_eom_eco3`` 84b107eeb5c5,
``eom_channel_r14`` 1b32f2cf9fa6, ``eom_channel_eco4`` 09301e08d329, ``shaula_eom_eco4``
474a550e9310).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Sign-off, eom_channel_eco4 (ch-eco4-2)
     - SIGNOFF PASS eom_channel_eco4: 30 passed; not applicable: rebuilt, levels, faults, record.
       Setup +0.281 ns, hold +0.103 ns, IR 0.215%, 46.7 mW, mutants 29 of 30 of all and 15 of 20 of
       control, frozen 569 cells added, 0 removed, 0 moved, 181 nets rerouted; the lock compared
   * - Sign-off, shaula_eom_eco4 (top-eco4-2)
     - SIGNOFF PASS shaula_eom_eco4: 31 passed; not applicable: rebuilt, faults, record. Setup +0.136 ns, hold +0.117 ns, IR 0.286%, 226.0 mW, mutants 26 of 30 of all (survivors 5, 12, 13, 23) and 14 of 20 of control, frozen 2 cells added, 0 removed, 2 moved, 41 nets rerouted; the lock and the channel's report (levels) compared
   * - Project checks (eco4-checks-2)
     - ECO4 CHECKS PASS: 14 runs. Scan shift (10 and 50 chains), scan capture by enable (3 and 7
       patterns), the four-state reset check, equivalence of both final netlists, flat timing (sclk
       at the port registers 0.624 ns in shift mode, cclk 3.864 ns and 0.435 ns, setup +0.124 ns,
       shift hold +0.076 ns slow and +0.049 ns fast), the hold report (channel 0.92%, top 0.87%,
       total 0.91%), the crossing report (82 of 82), scan-enable and capture timing, and the
       floorplan checks
   * - Bench (eco4-bench-2)
     - 25 passed, 0 failed
   * - Record
     - the two ``--record`` runs wrote release 1.4's rows into ``runs/signoff.csv``, which are
       committed with this record

After ``make signoff``, ``make handoff`` in the clone gave HANDOFF PASS with 39 views (49 standalone
constraint comparisons passed; the top's shift output hold under the standalone constraints +0.037 ns
slow and +0.041 ns fast). ``make release`` then applied the release bars at both levels on the same build, each comparing
its figures with the record: SIGNOFF PASS eom_channel_eco4, 31 passed; not applicable: rebuilt,
levels, faults; SIGNOFF PASS shaula_eom_eco4, 32 passed; not applicable: rebuilt, faults.

Not run in the clone: the bad-input runs of the checks (``make eco4-checks-bad`` failed all 16 of
its runs as they must on the working tree's identical build, run eco4-checks-bad-1), ``make
eco4-bench-frozen`` (run on the working tree), and ``make signoff-all``.

Excerpt of the top's report (run top-eco4-2, ``build/signoff/shaula_eom_eco4.log`` of the clone)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 236 s
    PASS  slack        45 of 45 items passed, 362 s
    PASS  clocks       13 of 13 items passed, 575 s
    PASS  lvs          12 of 12 items passed, 644 s
    PASS  ir           2 of 2 items passed, 855 s
    PASS  drc          3 of 3 items passed, 2644 s
    PASS  mutants      2 of 2 items passed, 2739 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS shaula_eom_eco4: 31 passed; not applicable: rebuilt, faults, record

Excerpt of the channel's report (run ch-eco4-2)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 180 s
    PASS  slack        39 of 39 items passed, 275 s
    PASS  lvs          11 of 11 items passed, 476 s
    PASS  clocks       16 of 16 items passed, 603 s
    PASS  ir           2 of 2 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1355 s
    PASS  mutants      2 of 2 items passed, 1917 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS eom_channel_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
