Capture timing by enable
========================

A capture pulse reaches only the domain whose ``scan_cap_en`` bit is high. ``make capture-timing``
times that pulse for each of the six enables, flat across both levels with the channels' own
netlists and extracted wires (scaled per corner as sign-off scales them). In each run ``test_mode``
is held high, ``scan_en`` low, the enabled bit high and the other bits low, and a 40 ns clock is
defined at the ``GCLK`` pin of the enabled gate alone. No crossing exception is read. Setup is
judged at the slow corner and hold at the fast corner, with all six enables timed in one session a
corner.

Each clock pin is first mapped to its functional clock (cclk, pclk or rxclk0 to rxclk3, with
``test_mode`` low), which names its domain without relying on the test gates under check. The judge
(``tests/timing/capture_judge.py``) then fails an enable when a clock pin outside its domain is
clocked, when a pin of its domain is left unclocked, or when setup or hold is missed. It also fails
on a line that it cannot read, a missing enable and a clock pin with no functional clock.

The clock is defined at the gate's output because the kit describes ``sg13g2_slgcp_1`` to the timer
by one ``CLK`` to ``GCLK`` arc. A clock at the ``sclk`` port then reaches every domain whose gate
the case analysis does not close, so such a run passes for a gate that is missing or wired to the
wrong multiplexer. Note that the layout tool's case analysis does close the gate when both ``GATE``
and ``SCE`` are held low: run cap-1 (below) shows it.

Runs
----

Run cap-1 timed a build of commit 433d55c in a checkout of its own. Every enable passed. Its first
bad input, the cclk enable's clock at the ``sclk`` port with only bit 0 high, also passed, with the
same 6,056 clock pins clocked: the layout tool evaluated the gate's function under case analysis and
stopped sclk at the five closed gates. The bad input now holds every enable high, as a pattern with
several bits would.

Run cap-2 is ``make capture-timing`` at commit 53831ca on the databases in ``build/eom_channel`` and
``build/shaula_eom`` built from commit 49af22b (``build/verif/capture/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Bit
     - Domain
     - Clock pins
     - Outside the domain
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - 0
     - cclk (top and every control side)
     - 6,066
     - 0
     - +33.751
     - +0.096
   * - 1
     - pclk
     - 99
     - 0
     - +36.448
     - +0.170
   * - 2 to 5
     - rxclk0 to rxclk3, each alone
     - 3,489 each
     - 0
     - +18.770
     - +0.053

The six domains hold 20,121 clock pins, SRAM clock pins included, and each pin is clocked by exactly
one enable. Setup has most of the 40 ns period to spare, and the falling-to-rising capture transfer
of the rxclk domains half of it. Hold is the functional same-domain hold of each tree, since the test
multiplexer and gate sit at the root and move every register of a domain together.

Run cap-3 is the same target at commit 3816d5e on the databases of runs ch-int-6 and top-int-4.
Every enable passes with the same clock pins. Setup is +33.751 ns (cclk), +36.365 ns (pclk) and
+18.721 ns (each rxclk), and hold +0.092 ns (cclk), +0.170 ns (pclk) and +0.092 ns (each rxclk).

Run cap-4 is the same target at commit 0f12019 on the databases of runs ch-int-7 and top-int-5, the
final layout. Every enable passes with the same clock pins and none outside its domain. Setup is
+33.783 ns (cclk), +36.414 ns (pclk) and +18.721 ns (each rxclk), and hold +0.128 ns (cclk),
+0.153 ns (pclk) and +0.121 ns (each rxclk).

Bad input
---------

``make capture-timing-bad`` defines the cclk enable's clock at the ``sclk`` port with every enable
high, so that every domain captures at once, and must fail on clock pins outside cclk with no
problem reported. On the databases of run cap-2 it did::

    FAIL     0      cclk    fast      20121    14055        0 hold     -0.311      229
      enable 0 fast hold -0.311: u_channel1/u_control.free_toggle[0]$_DFFE_PN0P_/Q -> u_channel1/u_link.u_sync_toggles.stage1[0]$_DFF_PN0_/D
      enable 0 fast hold -0.308: u_channel1/u_control.u_sync_reset.stage2$_DFF_PN1_/Q -> u_channel1/u_link.u_sync_echo.stage1$_DFF_PN0_/D

On the databases of runs cap-3 and cap-4 it failed the same way, with 353 and 375 hold misses down
to -0.538 ns and -0.527 ns. The hold misses are the crossings between the cclk and rxclk trees that a capture in every
domain at once would expose, which is the fault that the capture gates remove. The judge was also
seen to fail a report with an unreadable line and a missing report.

Not checked here
----------------

- Primary inputs and outputs carry no delay in these runs, so paths from and to the pins are not
  timed in capture. The tester holds the inputs through the pulse.
- Setup at the fast corner and hold at the slow corner are written to the reports but not judged.
- The gating itself is checked by the gate-level capture run (``scan_capture.rst``), not here.
