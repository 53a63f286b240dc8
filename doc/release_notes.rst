Shaula-EOM 1.0 release notes
============================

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
are those of the release build, runs ch-rel-1 and top-rel-1.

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

The views name the layout runs ch-rel-1 and top-rel-1 and take the power and IR drop from the
sign-off runs in ``build/signoff/eom_channel`` and ``build/signoff/shaula_eom``, which ``make signoff``
writes. To build them for other runs, set ``LAYOUT_RUN_eom_channel``, ``LAYOUT_RUN_shaula_eom``,
``HANDOFF_SIGNOFF_eom_channel`` and ``HANDOFF_SIGNOFF_shaula_eom`` on the command line.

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

Release 1.0 was built from commit a0be213 in a clean checkout (``runs/release_1_0.rst``). Both
levels are signed off.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off with its figures recorded
     - Release bars
     - Run
   * - ``eom_channel``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ch-rel-1
   * - ``shaula_eom``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - top-rel-1

The runs and their check lines are in ``runs/signoff_runs.rst``, and the open items stand in
``signoff/pending``.


Known limitations
-----------------

* The channels are built with K = 1, so the eye map is not split by the preceding bits and DDJ
  comes from the correlator alone.
* User patterns are multiples of 32 bits, from 32 to 8192.
* RJ can be resolved from 38 to 134 ps at the reset dwell. Below 19 ps every fit is flagged
  invalid.
* The global routes of both levels leave tracks over the router's reserve (25 in a channel, 7,015
  at the top), while detailed routing ends with no violation.
* Release 1.0's flat timing counted the port budgets from the mean over both levels' registers and
  missed shift hold at the threshold outputs of two channels by up to 0.112 ns (run flat-7).
  Counted from the top's own reference register, as its constraints do, the same layout passes
  (+0.054 ns slow, +0.033 ns fast, runs flat-8 and flat-9 after the release).
* The top's power (222.6 mW, typical) and IR drop count each channel at the figures of its own
  run, and the IR drop was analysed with every supply strap held ideally.

The integration notes give each limitation with its figures and run.
