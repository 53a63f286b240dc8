Shaula-EOM 1.0 release notes
============================

This is a draft. The release commit and the figures of the release run will be entered when that
run has passed. Until then the layout figures are those of runs ch-int-7 and top-int-5.

Shaula-EOM 1.0 is the four-channel eye capture and jitter decomposition block of a serial tester's
timing ASIC, in IHP SG13G2. It takes one 128-bit oversampled word per rxclk cycle from each of four
lanes, fits a dual-Dirac model to every bathtub tail for RJ and DJ, reduces the data-dependent
jitter, and streams the results out over a 32-bit valid/ready interface, with APB for control.
The core clock is 156.25 MHz.


Contents
--------

``make handoff`` builds the views below into ``build/handoff`` from the final databases of the
channel (``eom_channel``, placed four times) and the top (``shaula_eom``), checks that each is there
and sound, and lists every file with its size and sha256 in ``build/handoff/MANIFEST.txt``. Sizes
are those of runs ch-int-7 and top-int-5.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - ``eom_channel``
     - ``shaula_eom``
   * - GDS (the top with the channels merged)
     - 41.4 MB
     - 85.8 MB
   * - LEF abstract with antenna figures
     - 0.09 MB, supplies on TopMetal1
     - 0.23 MB, supplies on TopMetal2
   * - Liberty, slow, typical and fast, one corner a session
     - 1.5 to 1.6 MB each
     - 5.2 to 5.3 MB each
   * - Verilog netlist, without and with supply pins
     - 5.3 MB, 7.3 MB
     - 5.6 MB, 7.9 MB
   * - SPEF, slow, typical and fast
     - 49.9 MB each
     - 53.5 MB each
   * - SDC, func and shift, standalone, and the views' SDC
     - 14 kB, 14 kB, 1 kB
     - 9 kB, 7 kB, 1 kB
   * - Scan description
     - 10 chains, 3,948 flops
     - 50 chains, 20,083 flops
   * - Final database and DEF
     - 64.1 MB, 38.4 MB
     - 72.1 MB, 41.2 MB

The reports beside them are the hold report by cause, the crossing bounds, the power and IR drop
of each level from its sign-off run, and the comparison of the standalone constraints with the
project's own.

To build the views of a release, name the layout runs and the sign-off runs whose power and ir
checks judged those layouts, for example::

    make handoff LAYOUT_RUN_eom_channel=ch-eco-3 LAYOUT_RUN_shaula_eom=top-eco-3 \
        HANDOFF_SIGNOFF_eom_channel=build/signoff/eom_channel HANDOFF_SIGNOFF_shaula_eom=build/signoff/shaula_eom

The hand-off stops when a sign-off report did not read the final DEF that is handed off, and when
the hold or crossing report cannot be run again on the final databases. ``make handoff-bad`` shows
the view check failing on a copy without the channel's fast timing view, and the comparison of
constraints failing on standalone constraints whose clock arrivals are all zero.

The documents are *Shaula-EOM specification* (design, clocking, floorplan and budgets),
*Shaula-EOM interface* (ports, registers, packets and the test procedure), *Shaula-EOM
algorithms* (the bit-exact arithmetic), the integration notes (placement, pins, clocks, resets,
budgets, test and power), the design review, and the records of the runs in ``runs/``.


Status
------

The last full sign-off runs were made on the layouts of runs ch-eco-3 and top-eco-3, before the
scan capture enables and ``cb_ref_flags``. The release run on the final layouts will replace them.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Run
   * - ``eom_channel``
     - SIGNOFF PASS
     - ch-eco-3
   * - ``shaula_eom``
     - SIGNOFF OPEN, every check but the mutant bar (25 of 30 caught against 26), which run
       bench_mutants_2 has since met with 26 of 30
     - top-eco-3

On the final layouts, the channel's power and ir checks pass (45.81 mW, drop 0.156% on VDD and
0.143% on VSS), and the same checks stop on the top (see below). The runs and their check lines are
in ``runs/signoff_runs.rst``, and every open item stands in ``signoff/pending``.


Known limitations
-----------------

* The channels are built with K = 1, so the eye map is not split by the preceding bits and DDJ
  comes from the correlator alone.
* User patterns are multiples of 32 bits, from 32 to 8192.
* RJ can be resolved from 38 to 134 ps at the reset dwell. Below 19 ps every fit is flagged
  invalid.
* The global routes of both levels leave tracks over the router's reserve (25 in a channel, 7,000
  at the top), while detailed routing ends with no violation.
* Timed flat in shift mode, hold at the threshold outputs of two channels misses the mean sclk
  arrival over both levels' registers by up to 0.112 ns (run flat-7).
* Sign-off's power and ir checks cannot read the top's layout of run top-int-5, whose
  ``scan_cap_en`` port buffers carry the bus brackets in their names (the flow no longer gives
  them since commit a0be213). Its power (225.7 mW, typical) and drop are those
  of run top-eco-3, and are estimates, since each channel counts with the power of its own run.
  The IR drop was analysed with every supply strap held ideally.

The integration notes give each limitation with its figures and run.
