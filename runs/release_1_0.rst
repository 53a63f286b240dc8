Release 1.0 build
=================

The release was built in a clean clone of the repository, with an empty ``build/``, and every
figure of the README's targets table comes from it. The channel's layout is run ch-rel-1 and the
top's run top-rel-1.

How the build ran
-----------------

``make signoff`` started at commit 697c3fe. It built both levels to GDS and ran the project's checks,
but the sign-off command refused both of its own runs, because the flags asked for the release bars
and a new record in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its own

``make signoff`` therefore keeps ``--record`` alone, and ``make release`` now applies the release
bars in runs of their own, on the same build and against the figures just recorded.

The channel's run with ``--record`` then passed (SIGNOFF PASS). Two faults of the top came to light
before its own run ended, and each was fixed in the flow before the top was built again in the same
clone:

- Flat timing (the first run of ``make flat-timing`` on this build) put sclk at the port registers
  of both levels 1.488 ns apart in shift mode, against 0.8 ns. The shift-hold stage now balances
  every sclk leg, the top's own cclk and pclk legs among them (commit a831711,
  ``shift_balance.rst``).
- The sign-off parasitics check failed twelve nets at every corner: the port buffers of
  ``scan_cap_en[5:0]`` carried the bus brackets in their instance names, and parasitics written
  with those names did not read back::

      FAIL  parasitics   0 of 3 items passed, 530 s
            fail slow_1p08V_125C: 12 of 30666 loaded nets have no or partial parasitics (unrouted or open?): scan_cap_en[0], ...

  The top's placement now names those buffers without brackets (commit a0be213).

The clone was then brought to commit a0be213, whose only changes to the build are those two flow
scripts of the top, so make rebuilt the top from its placement and left the channel as it was. The
top's run with ``--record`` and the release runs of both levels followed on that build, and the
project's checks that read the top were run again on it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run with ``--record``
     - Release run (``--release``)
   * - eom_channel (ch-rel-1)
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed, the record compared
   * - shaula_eom (top-rel-1)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed, the record compared (second run; see ``signoff_runs.rst``)

The check lines and the main items stand in ``signoff_runs.rst``, and the figures in
``signoff.csv``. The clone has no lock folder beside it, so the lock check reads N/A there. The
lock was compared in the working repository at the same commit (PASS).

The margins against the last full runs before the capture gates and ``cb_ref_flags``, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - ch-eco-3, top-eco-3
     - ch-rel-1, top-rel-1
   * - Channel setup, slow corner
     - +0.162 (``rx_threshold[7]``)
     - +0.260 (``rx_threshold[7]``)
   * - Channel hold, fast corner
     - +0.111
     - +0.109 (a synchronizer's second stage)
   * - Top setup, slow corner
     - +0.052 (``rx1_threshold[7]``)
     - +0.183 (``u_seq.word_channel[0]`` to ``u_fit.info_discard[1]``)
   * - Top hold, fast corner
     - +0.130
     - +0.123 (``u_seq.tag_channel[1]`` to ``u_seq.pipe_channel[0][1]``)

The threshold outputs gained from the repair split by corner and the lead of the threshold flops
(``pre_route_repair.rst``). Hold lost 2 ps in the channel and 7 ps at the top: the func hold ECO
round now pads only ends under 0.12 ns, since a margin of 0.14 ns took the channel's hold cells to
1.86% of cell area against the 2% budget (``pre_route_repair.rst``).

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on ch-rel-1 and top-rel-1
     - Run
   * - Scan shift (``make scan-sim``)
     - all 10 chains of the channel and all 50 of the top
     - scan-rel-1
   * - Scan capture per enable (``make scan-capture``)
     - every enable changes its own domain alone (top, seed 1: cclk 2,089 of 6,052 bits changed,
       pclk 10 of 99, rxclk0 1,259 of 3,483, and nothing outside the enabled domain); the netlists
       with one gate's enable tied high fail on that domain alone (channel 16 errors, top 6)
     - capture-2
   * - Four-state reset check (``make xcheck``)
     - 25 control outputs known after reset in both reset orders
     - xcheck-rel-1
   * - Equivalence (``make equiv``)
     - both final netlists proven equal to their RTL
     - equiv-rel-1
   * - Flat timing (``make flat-timing``)
     - every clock target met, functional setup +0.101 ns and hold +0.121 ns, shift setup
       +0.971 ns, sclk spread 0.749 ns; shift hold -0.112 ns at 15 threshold outputs, listed
     - flat-7
   * - Hold report (``make hold-report``)
     - channel 0.77%, top 0.77%, total 0.77% of standard-cell area (1,756 cells, 20,038 um2)
     - hold-rel-1
   * - Crossing report (``make crossing-report``)
     - 82 bounds applied and met, tightest +0.970 ns
     - xing-2
   * - Scan enable timing (``make scan-enable-timing``)
     - every scan enable pin of both edge types, the capture gates, the functional clock gates and
       the resets met at both corners (tightest setup +3.268 ns, hold +8.816 ns)
     - se-6
   * - Capture timing by enable (``make capture-timing``)
     - all six enables, no clock pin outside the enabled domain, hold +0.121 ns at the fast corner
     - cap-5

The shift-mode hold misses of flat-7 lie at the threshold outputs of ``u_channel2`` (worst
-0.112 ns at the slow corner) and ``u_channel1`` (-0.023 ns). Flat timing counts them against the
mean sclk arrival over the registers of both levels. The top pads each channel's sclk leg against
its own mean, which counts the top's registers alone, and its sign-off passes these outputs. They
stand in ``signoff/pending`` under ``flat_shift_hold``.

Not checked
-----------

- The bad-input runs of flat timing, the hold report, the crossing report, scan enable timing and
  capture timing were not repeated on this build. They ran in CI's own build of commit 7d87d10,
  which has the same channel and the top before the two fixes above, and each failed as it must.
- The top's global route before detailed routing left 7,015 tracks over the router's reserve
  (6,546 before the route stage's repair) and the channel's 25 (4 before it). Detailed routing
  ended with no violation at both levels.
