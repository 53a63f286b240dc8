Clean-checkout build at commit 54d0550
======================================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit 54d0550 with an empty
``build/`` and four threads per tool, from 15:40 to 18:21 UTC (160 minutes). It built release
1.0's channel and top from synthesis, release 1.1's ECO on that top and release 1.2's two spare
levels, signed off all five levels with ``--record`` and ran the project's checks on every routed
database. The build took 12 minutes; the two channels' sign-off runs then went side by side and
the three tops' one at a time, with the project's checks beside them (peak memory in use on the
machine 21 GB, read once a minute). The sign-off runs are named ch-rel-4 (``eom_channel``),
ch-eco2-2 (``eom_channel_eco2``), top-rel-4 (``shaula_eom``), top-eco2-2 (``shaula_eom_eco2``) and
eco1-rel-2 (``shaula_eom_eco1``); the project's checks flat-11 (release 1.0), eco1-checks-3 and
eco2-checks-2.

The clone stood where the sign-off command finds no specification lock beside it, so these runs
report the lock item as not applicable. Run lock-1 compared the lock of every level from a checkout
of the same commit where it is found (``signoff run ... --only lock``), and the release runs below
compared it again.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Release 1.0 to GDS and views, the ECO, the spare levels
     - built from synthesis in the clone; every final DEF and netlist equals the earlier builds'
       (sha256 of the final DEF: ECO top a4db401dea13 as in ``runs/clean_build_6a80868.rst``,
       spare channel 779caa637607 and spare top cd7f87ac2848, with the spare levels' netlists
       a6b41a3c2872 and efa58ab2f6e3, as in ``runs/eco2.rst``); release 1.0's levels give every
       record figure of their earlier runs
   * - Sign-off, eom_channel (ch-rel-4)
     - SIGNOFF PASS eom_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
       record
   * - Sign-off, eom_channel_eco2 (ch-eco2-2)
     - SIGNOFF PASS eom_channel_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults,
       record; frozen 569 cells added, 0 removed, 0 moved, 164 nets rerouted
   * - Sign-off, shaula_eom (top-rel-4)
     - SIGNOFF PASS shaula_eom: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   * - Sign-off, shaula_eom_eco2 (top-eco2-2)
     - SIGNOFF OPEN shaula_eom_eco2 (not signed off): 29 passed; open: mutants (25 of 30 of all
       against 26, survivors 4, 6, 13, 14 and 23, the row ``shaula_eom_eco2:mutants:all``);
       frozen 748 cells added, 0 removed, 0 moved, 211 nets rerouted
   * - Sign-off, shaula_eom_eco1 (eco1-rel-2)
     - SIGNOFF OPEN shaula_eom_eco1 (not signed off): 29 passed; open: mutants (25 of 30 of all
       against 26, the same survivors, the row ``shaula_eom_eco1:mutants:all``); frozen 116 cells
       added, 19 removed, 0 moved, 356 nets rerouted
   * - Lock (lock-1)
     - PASS at all five levels
   * - Record
     - the five ``--record`` runs rewrote ``runs/signoff.csv`` with no change: every figure equals
       the committed one
   * - Scan shift
     - SCAN PASS eom_channel: 10 chains; SCAN PASS shaula_eom: 50 chains, on release 1.0's, 1.1's
       and 1.2's databases
   * - Scan capture by enable
     - CAPTURE PASS eom_channel: 3 patterns, 10 chains; CAPTURE PASS shaula_eom: 7 patterns, 50
       chains, on every database
   * - Four-state reset check
     - XCHECK PASS: 25 control outputs known after reset, both reset orders
   * - Equivalence
     - EQUIV PASS: eom_channel, shaula_eom, the ECO's final netlist, and both spare levels' final
       netlists
   * - Flat timing
     - FLAT TIMING PASS in both modes on every top; shift hold +0.054/+0.033 ns on release 1.0,
       +0.084/+0.048 ns on release 1.1, +0.080/+0.047 ns on release 1.2 (2,373 unused spares set
       aside)
   * - Hold report
     - HOLD PASS: release 1.0 0.77% per level and in total; release 1.1 top 0.88%, total 0.79%;
       release 1.2 top 0.87%, total 0.79% (447 and 585 unused spares set aside)
   * - Crossing report
     - CROSSINGS PASS: 82 bounds applied and met, on every top
   * - Scan enable timing, capture timing
     - PASS on every top, the spares set aside on release 1.2's
   * - Release 1.1 and 1.2 checks
     - ECO1 CHECKS PASS: 9 runs; ECO2 CHECKS PASS: 14 runs on both spare databases
   * - Release bars
     - run from a checkout of the same commit on this build, so that the lock is compared:
       SIGNOFF PASS eom_channel: 30 passed; SIGNOFF PASS eom_channel_eco2: 31 passed; SIGNOFF PASS
       shaula_eom: 31 passed (each with the lock and the record compared); SIGNOFF FAIL
       shaula_eom_eco2: 31 passed, failed: mutants, since the release bars allow no open item;
       SIGNOFF FAIL shaula_eom_eco1: 31 passed, failed: mutants, as in the clean build of commit
       6a80868
   * - Hand-off views
     - ``make handoff``: HANDOFF PASS, 39 views of release 1.2 with both spare reports (29 groups,
       598 cells, 135.0 um; 37 groups, 785 cells, 134.3 um), the top's standalone shift output
       hold +0.0412 ns slow and +0.0388 ns fast; ``HANDOFF_RELEASE=1.1``: HANDOFF PASS, 37 views,
       +0.0447 and +0.0400 ns; ``HANDOFF_RELEASE=1.0``: HANDOFF PASS, 37 views, with release 1.0's
       listed miss of that hold (-0.0958 and -0.0659 ns)

Every figure of the sign-off runs equals that of the earlier runs of the same levels (ch-rel-3,
top-rel-3, eco1-rel-1, ch-eco2-1, top-eco2-1) to the last digit.

The routed pictures of the spare levels were drawn again in the clone and equal the committed
ones byte for byte. ``make eco2-checks-bad`` ran on this build from the same checkout as the
release runs, and each of its 16 runs failed as it must (ECO2 BAD INPUTS PASS). The machine's
memory in use, read once a minute, peaked at 21 GB, while release runs started by hand beside
``make signoff`` took part of it.

Not run
-------

* ``make release`` was not run as one command: its five runs were started by hand, each into its
  own folder, as the sign-off runs they need ended, from a checkout of the same commit.
* The bad-input runs of release 1.0's and 1.1's checks were not repeated on this build; CI runs
  some of them, and ``make eco1-checks-bad`` ran on the build of commit 328d1e3.

Continuous integration
----------------------

``.ci/run`` ran once in a fresh clone of commit 6709676 (records and documents only after 54d0550)
with ``HOME`` unset and an empty ``build/``, and ended with ``8 passed, 0 failed`` after 63
minutes: the model self-test, the function checks of both levels with their mutant draws, all five
levels to GDS, the layout checks of all five, the early sign-off, the floorplan check, equivalence
and the timing checks with their bad-input runs. As in the clean build, its runs found no lock
beside the clone and report that item as not applicable.
