Case analysis of the capture enables
====================================

``scan_cap_en[5:0]`` at the top and ``scan_cap_en`` at the channel are static test controls, so both
modes hold them by case analysis and leave no enable pin of a capture gate as an unconstrained
endpoint. In functional mode they are held low, since ``test_mode`` deselects the test legs that
their gates drive. In shift mode ``scan_en`` opens every gate whatever the enables, and any constant
would describe the silicon. The value chosen there is 1, for the reason below, and the channel's
views SDC holds its enable at 1 too.

Runs
----

Run sdc-cap-1 was ``signoff run ... --only constrained,sdc,crossings,exceptions`` on a build of commit
433d55c in a checkout of its own, with the enables held at 0 in shift mode and a static crossing
entry for ``scan_cap_en`` into ``u_channel*.scan_cap_en`` at the top. Two checks failed::

    eom_channel  FAIL  constrained  18 of 19 items passed
      fail output_delay/shift: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], ...
    shaula_eom   FAIL  crossings    9 of 10 items passed
      fail static/scan_cap_en: u_channel*.scan_cap_en: matches no crossing that an earlier entry has not taken
    shaula_eom   FAIL  exceptions   1 of 3 items passed
      fail paths: 14 of 48 exceptions match no path in any mode: set_max_delay at constraints/shaula_eom_shift.sdc:66, ...

The channel's scan outputs find their budget from the clock of the flop at the end of each chain, and
the rxclk chains had no clock in shift mode. The sign-off timer's case analysis of ``sg13g2_slgcp_1``
reads ``GATE`` alone and leaves out ``SCE``, so a gate whose enable is held low stops sclk even with
``scan_en`` held high. The layout tool reads both pins. Counting the clocked register pins of the
routed channel with sclk defined at its port and ``test_mode`` high:

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - ``scan_cap_en``
     - Layout tool
     - Sign-off timer
   * - 0
     - 0
     - 0
     - 0
   * - 0
     - 1
     - 3,487
     - 3,487
   * - 1
     - 0
     - 3,487
     - 0
   * - 1
     - 1
     - 3,487
     - 3,487
   * - free
     - 0
     - 3,487
     - 0

At the top the same reading stopped sclk at all six gates in shift mode, so the APB bridge's
exceptions of that mode found no path. The same run also reported one exception of the top's shift
mode without a reason (the bound on ``rst_n``, whose comment stands right above it), which no later
run repeated. The enables are therefore held at 1 in shift mode at both levels, and at 1 in the channel's views,
which the layout tool writes but which another timer may read.

The crossing check searches each mode with its case analysis, and with the enables held in both
modes no crossing starts at them, so the static entry matched nothing and failed. It was dropped.
The crossing check has no ``scan_cap_en`` path to list as long as both modes hold the enables.

Run sdc-cap-2 repeated the checks on a build of commit e736289 with the enables held at 1 in shift
mode and no entry, and run sdc-cap-3 on the databases in ``build/eom_channel`` and
``build/shaula_eom`` built from commit 49af22b:

.. list-table::
   :header-rows: 1

   * - Check
     - sdc-cap-1
     - sdc-cap-2
     - sdc-cap-3
   * - eom_channel constrained
     - 18 of 19
     - 19 of 19
     - 19 of 19
   * - eom_channel sdc, exceptions, crossings
     - 24 of 24, 3 of 3, 8 of 8
     - 24 of 24, 3 of 3, 9 of 9
     - 24 of 24, 3 of 3, 9 of 9
   * - shaula_eom constrained, sdc, exceptions
     - 19 of 19, 28 of 28, 1 of 3
     - 19 of 19, 28 of 28, 3 of 3
     - 19 of 19, 28 of 28, 3 of 3
   * - shaula_eom crossings
     - 9 of 10
     - 9 of 9
     - 9 of 9

Runs sdc-cap-4 and sdc-cap-5, on the databases of runs ch-int-6 with top-int-4 and of the final
layout ch-int-7 with top-int-5, gave the same counts as sdc-cap-3. Every check passes at both levels
in runs sdc-cap-2 to sdc-cap-5. With the enables held at 1 the
channel times 17,422 endpoints over both modes, against 10,153 in run sdc-cap-1, where its rxclk
chains had no clock in shift mode.

Not checked here
----------------

- The sign-off timer's reading of the gate is taken from the counts above, made with the timer
  itself on the routed channel. The kit's view was not changed, and no other cell was examined.
