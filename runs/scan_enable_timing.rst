Scan enable timing
==================

In test mode ``scan_en`` and ``scan_cap_en`` change once per 40 ns test cycle, 30 ns after the sclk
rise at the pin and 10 ns after its fall. Both sign-off modes hold them by case analysis, so neither
times them. ``make scan-enable-timing`` does: it links the routed top over four copies of the routed
channel with each level's extracted wires (scaled per corner as sign-off scales them), defines sclk
at its port with ``test_mode`` held high, and gives ``scan_en`` and ``scan_cap_en[5:0]`` an input
delay of 10 ns against the sclk fall. Each corner runs in a session of its own. The judge
(``tests/timing/scan_enable_judge.py``) fails on any negative slack, on a required pin that no path
from the two inputs reaches in setup or in hold, and on a line that it cannot read.

The delay is counted from the fall because the timer then picks the right edges for both kinds of
flop. A rising-edge flop is held to the last shift rise before the change and set up for the capture
rise after it. A falling-edge flop at the head of an rxclk chain is held to the last shift fall,
10 ns before the change, and set up for the fall of the capture pulse. Counted from the rise, the
falling-edge flops would be set up for the fall 10 ns before the change and fail by 10 ns.

Pins that are checked
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Group
     - Pins
     - What they are
   * - scan_enable_rise
     - 19,567
     - ``SCE`` of every rising-edge scan flop, at both levels
   * - scan_enable_fall
     - 516
     - ``SCE`` of the falling-edge capture flops (129 per channel), told apart by the sclk rise
       arriving after the fall at their clock pins
   * - capture_gate
     - 12
     - ``GATE`` and ``SCE`` of ``u_cclk_scan_gate``, ``u_pclk_scan_gate`` and each channel's
       ``u_rxclk_scan_gate``
   * - functional_gate
     - 4
     - ``SCE`` of each channel's ``u_counters.u_gate``, whose ``GATE`` comes from logic
   * - reset
     - 4,252
     - ``RESET_B`` of the flops whose reset ``scan_en`` releases in test mode (recovery and removal)

The first four groups must each be reached by a setup and a hold path. Every other pin that the two
inputs reach is judged too.

Runs
----

Run se-1 timed a build of commit 433d55c in a checkout of its own, the first with the capture gates.
Every required pin passed, but recovery at 24 reset pins of the sample side failed at the slow
corner. In test mode a reset is ``rst_n | scan_en``, so with ``rst_n`` low through a capture the
rise of ``scan_en`` 30 ns into the capture cycle releases the reset, and the release must reach the
flops before the first shift edge 10 ns later::

    10.000   30.000 ^ input external delay
     0.341   30.347 ^ port_scan_en4992/X (sg13g2_buf_4)
     0.578   30.924 ^ rebuffer677/X (sg13g2_buf_4)
     ...
     0.260   39.521 ^ u_channel2/_23305_/X (sg13g2_or2_1)
     0.234   39.754 ^ u_channel2/_23306_/X (sg13g2_mux2_2)
     ...
     0.001   44.687 ^ u_channel2/u_dwell.dwell_left[11]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)
    -0.257   44.435   library recovery time
    -0.251   slack (VIOLATED)

The release took 14.7 ns from the pin, half of it in a string of repair buffers between ``scan_en``
and the channel and the rest in the reset's own buffer tree. The path is real only for a pattern
that holds ``rst_n`` low through capture, which the interface allows. Run se-2, on a build of commit
e736289, met it by 3.0 ns with a different placement, so the miss was a matter of placement and no
design change followed. The reset pins are now a group of their own.

Run se-3 is ``make scan-enable-timing`` at commit 53831ca on the databases in ``build/eom_channel``
and ``build/shaula_eom`` built from commit 49af22b. Every pin passes at both corners
(``build/verif/scan_enable/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - scan_enable_rise
     - +0.091
     - +26.432
     - +6.282
     - +28.611
   * - scan_enable_fall
     - +22.255
     - +9.777
     - +26.925
     - +9.827
   * - capture_gate
     - +3.352
     - +28.354
     - +7.471
     - +29.371
   * - functional_gate
     - +2.030
     - +32.623
     - +6.939
     - +30.893
   * - reset
     - +2.115
     - +29.192
     - +6.853
     - +29.637

The falling-edge flops keep ``scan_en`` 9.8 ns past their last shift edge, and every capture gate
sees its enables settle at least 3.35 ns before the capture rise reaches it (``u_channel2``). The
tightest pins are the scan enables of ``u_channel2/u_emap_ram0.rdata[*]``, at +0.091 ns. ``scan_en``
reaches them 12.9 ns after the pin, through a string of single-drive repair buffers and inverters
(up to 1.39 ns of slew on 0.27 pF) rather than a buffer tree::

    10.000   30.000 ^ input external delay
     0.344   30.351 ^ port_scan_en5050/X (sg13g2_buf_4)
     0.734   31.084 ^ rebuffer6027/X (sg13g2_buf_1)
     0.937   32.546 ^ rebuffer5742/X (sg13g2_buf_1)
     ...
     1.259   38.607 v u_channel2/rebuffer1499/Y (sg13g2_inv_1)
     1.200   41.279 v u_channel2/rebuffer1509/Y (sg13g2_inv_1)
     0.001   42.901 ^ u_channel2/u_emap_ram0.rdata[25]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
    -0.420   42.992   library setup time
     0.091   slack (MET)

Run se-4 is the same target at commit 3816d5e on the databases of runs ch-int-6 and top-int-4. Every
pin passes again, and the scan enable tree has more room:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - scan_enable_rise
     - +2.821
     - +26.637
     - +7.342
     - +28.618
   * - scan_enable_fall
     - +25.025
     - +9.639
     - +27.906
     - +9.729
   * - capture_gate
     - +6.749
     - +27.253
     - +8.517
     - +29.011
   * - functional_gate
     - +4.526
     - +32.327
     - +7.736
     - +30.763
   * - reset
     - +4.797
     - +28.408
     - +7.829
     - +29.306

The tightest scan enables are again the SRAM read data registers, now of ``u_channel0`` (+2.821 ns).
The margin moved by 2.7 ns between two placements of the same RTL, because ``scan_en`` has no buffer
tree of its own and its delay is whatever repair leaves on the net.

Run se-5 is the same target at commit 0f12019 on the databases of runs ch-int-7 and top-int-5, the
final layout. Every pin passes at both corners:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - scan_enable_rise
     - +2.443
     - +25.975
     - +7.102
     - +28.405
   * - scan_enable_fall
     - +24.754
     - +9.306
     - +27.739
     - +9.554
   * - capture_gate
     - +6.221
     - +26.835
     - +8.308
     - +28.827
   * - functional_gate
     - +4.068
     - +32.028
     - +7.526
     - +30.631
   * - reset
     - +4.403
     - +28.010
     - +7.620
     - +29.200

The tightest scan enable is ``u_channel1/u_emap_ram1.rdata[19]`` (+2.443 ns) and the tightest capture
gate ``u_channel1/u_rxclk_scan_gate`` (+6.221 ns), both at the slow corner.

Bad input
---------

``make scan-enable-timing-bad`` moves the change to 5 ns after the sclk rise (15 ns before the fall)
at the fast corner. The falling-edge flops then lose ``scan_en`` before their last shift edge, which
is the failure that the stated change point prevents, and the check must fail there with no problem
reported. On the databases of runs se-3 to se-5 it failed hold at all 516 falling-edge flops (worst
-15.4 ns in se-5) and passed every other group. The judge was also seen to fail a report with an unreadable line, a
report cut short of its closing count, and a missing report.

Not checked here
----------------

- The change is placed exactly at 30 ns at the pin. Tester skew and the slope of the inputs beyond
  the ``sg13g2_buf_4`` driver are not modelled.
- The reset pins are timed for a pattern that holds ``rst_n`` low through capture. Whether the
  pattern set uses one is not checked here.
- The typical corner is not run.
- ``scan_en`` reaches the flops through repair buffers rather than a tree of its own, so its margin
  follows each placement (+0.091 ns in run se-3, +2.821 ns in se-4, +2.443 ns in se-5) and is not
  held by design.
