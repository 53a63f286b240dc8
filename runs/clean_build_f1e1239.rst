Clean-checkout build at commit f1e1239
======================================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit f1e1239 with an empty
``build/`` and the thread count fixed by the make include (four), followed by ``make LEVEL=top
routed-image``, ``make LEVEL=channel routed-image``, ``make handoff`` and ``make release`` on the
same build. Every step exited 0. The sign-off runs are named ch-rel-2 (eom_channel) and top-rel-2
(shaula_eom), the flat timing run flat-9.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Both levels to GDS and views
     - built from synthesis in the clone
   * - Sign-off, eom_channel, ``--record`` (ch-rel-2)
     - SIGNOFF PASS eom_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   * - Sign-off, shaula_eom, ``--record`` (top-rel-2)
     - SIGNOFF PASS shaula_eom: 30 passed; not applicable: frozen, rebuilt, faults, record
   * - Scan shift
     - SCAN PASS eom_channel: 10 chains; SCAN PASS shaula_eom: 50 chains
   * - Scan capture by enable
     - CAPTURE PASS eom_channel: 3 patterns, 10 chains; CAPTURE PASS shaula_eom: 7 patterns, 50 chains
   * - Four-state reset check
     - XCHECK PASS: 25 control outputs known after reset, reset orders all and core
   * - Equivalence
     - EQUIV PASS: eom_channel; EQUIV PASS: shaula_eom
   * - Flat timing (flat-9)
     - FLAT TIMING PASS in func and in shift mode
   * - Hold report
     - HOLD PASS: channel 366 cells 0.77%, top 292 cells 0.77%, total 1,756 cells 0.77% (budget 2%)
   * - Crossing report
     - CROSSINGS PASS: 82 bounds applied and met
   * - Scan enable timing
     - SCAN ENABLE TIMING PASS
   * - Capture timing by enable
     - CAPTURE TIMING PASS, worst hold +0.121 ns fast (rxclk domains), setup +18.721 ns slow
   * - Hand-off views
     - HANDOFF PASS: 37 views
   * - Release bars (``make release``)
     - SIGNOFF PASS eom_channel: 30 passed; SIGNOFF PASS shaula_eom: 31 passed (record compared)

The lock check passed at both levels in this run (the clone had the locked limits beside it).

The clean build gives the same figures as the release build: ``make signoff``'s record runs
rewrote ``runs/signoff.csv`` with no change, the routed pictures came out unchanged, and the main
sign-off items are the same to the last digit as those of ch-rel-1 and top-rel-1
(``signoff_runs.rst``): channel setup +0.260 ns at rx_threshold[7], hold +0.109 ns, mutants 29 of
30; top setup +0.183 ns, output setup +0.382 ns at rx3_threshold[7], hold +0.123 ns, shift output
hold +0.207 ns, mutants 26 of 30, IR drop 0.042% / 0.284%, power 222.6 mW.

Flat timing, run flat-9
-----------------------

The figures are those of flat-8 (``flat_timing.rst``), since the layouts are the same::

    func   setup +0.101 ns slow, +0.266 ns fast; hold +0.359 ns slow, +0.121 ns fast
    func   cclk insertion 3.852 ns, skew 0.475 ns; rxclk insertion 2.336 ns, skew 0.183 ns;
           pclk insertion 1.292 ns
    shift  sclk at the port registers of both levels, spread 0.749 ns slow, 0.214 ns fast
    shift  setup +0.971 ns slow, +4.370 ns fast; hold +0.054 ns slow, +0.033 ns fast
    references: cclk u_seq.word_data[20], pclk u_apb.u_port.state[0], sclk u_apb.u_regs.alive_stretch[0]

Not run on this build
---------------------

The bad-input runs of the project's checks (``flat-timing-bad``, ``hold-report-bad``,
``crossing-report-bad``, ``scan-enable-timing-bad``, ``capture-timing-bad``, ``scan-capture-bad``,
``handoff-bad``) were not repeated on this build; each was seen to fail on earlier builds
(their records in ``runs/``), and ``make ci`` runs the timing ones.
