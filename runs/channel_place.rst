Channel placed at commit af0d911
================================

Run ch-place is the channel flow from synthesis through the trial global route, views and picture,
on the RTL of commit af0d911 (``make grt views image check LEVEL=channel``). Its picture is
``doc/images/eom_channel_placed.png``, drawn by ``make image`` from the placed DEF.

Synthesis gave 37,708 cells, 5,687 of them registers. The floorplan sized a die of
1389.60 x 1296.54 um for 62% utilization; placement ended at 64%, with 704,742 um2 of standard cells
beside 437,265 um2 of SRAM. Every flop is a scan flop, stitched by location into nine rxclk chains of
580 or 581 flops, with the 129 falling-edge capture flops at their heads, and one cclk chain of 463.

The timing is that of a placement with ideal clocks. The rxclk registers stand at the planned 2.2 ns
of tree delay, every SRAM clock pin 0.8 ns earlier, and the cclk registers at zero, since the
channel-bus budgets count from their mean arrival. The figures are therefore estimates until the
clock trees are built.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, func)
     - Placed
     - Trial global route
   * - Worst setup slack
     - +0.017 ns
     - +0.059 ns
   * - Total negative slack
     - 0.000 ns
     - 0.000 ns
   * - Worst hold slack (ideal clocks)
     - +0.195 ns
     - not reported
   * - Overflow
     -
     - 11 tracks over the router's reserve on 11 gcell edges, none short of tracks
   * - Tightest gcell
     -
     - 102%, no area of the die above 100%

The worst placed paths::

    +0.017  u_pattern.head_count[1]  ->  u_pattern_ram.u_macro/A_MEN   (32 cells)
    +0.229  u_dwell.threshold[6]     ->  rx_threshold[6]
    +0.226  u_pointer.histogram[*]   ->  u_pointer.error_stage[*]       (28 cells)

The first path meets only because the pattern SRAM's clock is tapped 0.8 ns early; it has been
handed to the RTL owners. The threshold outputs leave from flops in the dwell sequencer, which sits
in the middle of the channel, and reach the north pins with 0.23 ns to spare.

The overflow left is 11 tracks above the share of each layer that the global router holds back for
detailed routing (Metal2 65%, Metal3 50%, Metal4 and Metal5 15%); no gcell edge is short of real
tracks. The floorplan check (``make check``) passes, and ``make check_bad`` shows it failing on the
same DEF with one SRAM turned to face south.

Not run or not met here: clock tree synthesis, hold repair, detailed routing and its DRC count. In
shift mode the placed channel meets setup with 5.853 ns to spare and misses hold by 0.605 ns on ideal
clocks; shift hold is left to the clock tree stage, where the trees' real latencies decide it.

The flow then moved to the flow platform's technology and cell LEF (commit c322493), because the
DEF written with the kit's own via rules could not be read by sign-off. The same RTL placed again
with identical figures. The early sign-off run on that placed DEF passed lock, constrained and
exceptions in both modes, and failed sdc only because the configuration gives no port budget for the
scan ports in func mode::

    FAIL  sdc  22 of 24 items passed
          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 7 more: no [[timing.port]] gives input_ns

The exceptions check also notes that in shift mode the crossing bounds lie inside the one clock sclk,
so they need the project's proof or assertion; none is written yet.

The channel RTL of a4542aa has 5,888 registers. Its rxclk tree then needs 10 chains of at most 600
flops and cclk one more, while the channel has 10 scan ports, so stitching stops and that RTL is not
placed here.
