Channel from clock trees to GDS
===============================

The channel's flow now runs from placement through clock trees, early clock taps, repair in both
modes, routing, the final database and its GDS and views (``make final gds views LEVEL=channel``,
about four minutes). The trials below ran on the channel RTL of 542252c with K = 1 set in a scratch
copy. Run ch-rtl-final is the committed flow on the committed RTL of 776eeb0.

Scan ports on the falling edge
------------------------------

The first repaired channel (run ch-cts-1) missed setup by 0.27 ns in func mode on four scan inputs::

    u_capture.fall_samples[96]$_DFF_N_/SCD    4.77    5.05   -0.27 (VIOLATED)

Each rxclk chain starts with the falling-edge capture flops under the north pins, while its scan
input sits on the south edge, 1 mm away. The input delay counted from the rising edge, which left
half a cycle for that wire. A scan input now counts from the edge of the flop at its end of the
chain, found from the flop's clock arrivals, so these paths have a whole cycle (+3.01 ns).

Shift mode
----------

In shift mode the channel's constraints put one clock on both sclk and cclk. Hold repair then
counted the channel-bus outputs from the mean arrival over both trees, about 1.3 ns after the cclk
registers, and delayed the outputs by about 1 ns, which broke func setup on them by 1.05 ns. A crossing
bound also reached an output port, since ``-to`` a clock takes in the ports of that clock::

    scan_out[3] (output)   -1.60    2.46   -4.06 (VIOLATED)   from u_dwell.record_flags[1]

The top brings sclk to the two ports through different trees, so shift mode now has a 40 ns clock on
each port, each bus counts from its own tree, and every crossing bound ends at functional inputs
(D pins and SRAM inputs), not at a clock. The scan path into a synchronizer keeps its hold check.
After this the shift hold repair added no cells (run ch-shift-2), against 299 before.

Clock trees and taps
--------------------

The rxclk tree from the test multiplexer has about 1.8 ns of its own. Standing the multiplexer at the
rxclk pin removed a 1 mm leg from the south edge, which would have come out of the threshold outputs'
margin. Padding the root with delay cells towards 2.2 ns (run ch-rxclk-pad) put the registers at
3.3 to 3.8 ns after extraction, because a delay cell driving the whole root slowed by the load, and
failed setup at the fast corner by 0.04 ns (TNS -1.1 ns) on the sample inputs; it was dropped.

The SRAM clock pins and the eight threshold output flops are held off the tree when it is built and
hung on branches of their own from the tree's root afterwards, in a fresh session. Taps set in the
tree builder's own session came out wrong once saved: the cclk SRAMs read 0.71 ns early there, but
0.4 ns late in every later session, and hold failed by 0.54 ns on the read addresses after
extraction (run ch-rtl-final-1). The tree builder now adds no skew on purpose, so that repair keeps
the trees as built, and a separate stage sets the taps.

Sign-off findings
-----------------

A sign-off run of slack, clocks and electrical checks on the routed trial (run ch-signoff-1) failed::

    fail port_buffers: 223 ports meet logic with no buffer or pad between
    fail recovery/func/slow_1p08V_125C: -0.089208 ns, u_rx_reset.stage2 to u_correlator.write_valid/RESET_B
    fail output_setup/func/slow_1p08V_125C: -0.17934 ns, u_dwell.threshold[7] to rx_threshold[7]

Every port now gets a buffer, repair keeps 0.1 ns of setup in hand for sign-off's extraction, and
the threshold flops are clocked about 0.3 ns ahead of the other rxclk registers, within the 0.5 ns
that the clock check allows port registers in a block with SRAMs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ch-route-1 (trial)
     - ch-rtl-final
   * - Cells, registers after synthesis
     - 26,423, 3,872
     - 26,637, 3,944
   * - Channel (um)
     - 1319.52 x 1118.88
     - 1319.52 x 1122.66
   * - Placed WNS (ideal clocks)
     - +0.035 ns
     - +0.188 ns
   * - rxclk / cclk registers, slow, extracted
     - not measured
     - 1.95 / 1.68 ns
   * - SRAM lead on rxclk / cclk (emap0), extracted
     - not measured
     - 0.89 / 0.96 ns
   * - Threshold flops' lead (taps stage)
     - none
     - 0.27 ns
   * - Global route before detailed routing
     - 14 tracks over the reserve, tightest 105%
     - 4 tracks over the reserve, tightest 99%
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
   * - Setup, slow / fast (flow extraction)
     - +0.466 / +0.050 ns
     - +0.565 / +0.086 ns
   * - Hold, slow / fast
     - +0.024 / +0.006 ns
     - +0.037 / +0.022 ns
   * - Hold cells
     - 350, 4,298 um2
     - 382, 4,951 um2 (0.95% of 523,543 um2)
   * - Wire, vias
     - 1.92 m, 241,102
     - 1.90 m, 244,439

In run ch-rtl-final-2 the SRAM branch was one buffer at the middle of the stack, driven straight
from the multiplexer's output. The multiplexer then drove 247 fF with a 0.79 ns edge, the rxclk
registers stood at about 2.5 ns, and sign-off saw 0.65 ns edges at two SRAM clock pins (limit
0.595 ns) and the threshold outputs 0.14 ns late. The branch now starts with a buffer at the root's
driver and ends in a buffer at each SRAM, which brought the registers to 1.95 ns. A hold miss of
0.061 ns at the eye-map SRAMs' data pins after extraction (run ch-rtl-final-3) was closed by asking
hold repair for 0.2 ns more at the SRAM clock pins.

Every global route after the trees left a few tracks over the router's reserve, north of the west
end of the stack where the west corridor's routes turn into the pointer logic, while no gcell edge
was short of tracks. Detailed routing was started there and ended with no violation. The trial
global route of the frozen placement (``make grt``) also left 4 tracks over the reserve (tightest
gcell 98%), against none for the K = 1 trial of run ch-outline-4to1. Corridors of 104 um (run
ch-corridor-104) still left 3 tracks in the same place, above the west end of the top SRAM row, so
the corridors stay at 100 um and the target of no overflow is missed by those 4 tracks. The trial
route's own slack (-2.98 ns) is not a layout figure: with the clock stand-in the rxclk registers
are 2.2 ns late while the scan outputs' budgets count from the ideal clock.

A sign-off run of the antenna, electrical, slack, routing and clocks checks on run ch-rtl-final
(``--only slack,clocks,electrical,routing,antenna``) passed all five::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: wire_length_um=1.9006e+06 period_ns=6.4 setup_slack_ns=0.21598 hold_slack_ns=0.038863

The route stage then gained a design repair on the global routes, for the top's sake (see the top's
record). On the channel it added 92 buffers, and the same five checks passed again on that layout
(run ch-rtl-final-4): setup_slack_ns=0.2812, hold_slack_ns=0.03474, wire 1.90 m, 381 hold cells of
4,944 um2.

Not run here: the other sign-off checks (DRC and LVS of the GDS among them, and the power grid and
IR drop), and a flat timing run across the levels. The table's figures are the flow's own, with the
platform's nominal extraction rules; sign-off's own extraction gave 0.216 ns of setup and 0.039 ns of
hold slack over both modes and all corners.

Overflow beside the SRAM rows
-----------------------------

Run ch-eco-3 left 290 tracks over the router's reserve before detailed routing. Nearly all of it was
vertical, in the east corridor beside the middle SRAM row (x = 1200 to 1320 um, y = 300 to 500 um)
and in the column of the gaps between the two SRAMs of each row (x = 800 to 840 um). The nets there
run between the correlator and its two SRAMs, which stand at the east end of the two lower rows, and
between the logic above the stack and the control strip below it. With the repair stages split by
corner (``pre_route_repair.rst``) and the new netlist, the route stage's global route left 52 tracks
(run ch-int-2), 17 of the 20 left after its repairs in the gap column. The gap between two SRAMs
and its halos hold a few Metal2 and Metal4 tracks inside one gcell that is otherwise all SRAM, and
the router filled them. The floorplan now closes the gaps to those two layers.

.. list-table::
   :header-rows: 1

   * - Run
     - Route stage, first global route
     - After its repairs
     - Where
   * - ch-eco-3
     - 290
     - not recorded
     - east corridor, gap column
   * - ch-int-2
     - 52
     - 20
     - gap column (17)
   * - ch-int-5, gaps closed
     - 4
     - 25
     - west end of the pointer logic (x = 160 to 280 um, y = 900 um)

A trial route on the same netlist gave 38 tracks with the gaps open and 8 closed. Moving the stack
west by six sites, to widen the east corridor within the floorplan check's 95 to 105 um, was tried
once with constraints that did not match its netlist, and dropped without a judgement. The 25
tracks after the route stage's repairs lie at buffers that its design repair added in the pointer
logic. No gcell edge was short of tracks, and detailed routing ended with no violation.
