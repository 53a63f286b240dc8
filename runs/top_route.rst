Top from placement to GDS on the routed channel
===============================================

The top is now built on the routed channel's views, and runs from synthesis to its GDS with the
channel's GDS merged in (``make final gds LEVEL=top``, about three minutes). The trials below ran in
a scratch build with the K = 1 RTL of 542252c and the channel's views of run ch-route-1. Run
top-rtl-final is the committed flow on the committed RTL of 776eeb0 and the channel of run
ch-rtl-final.

Outline at 4:1
--------------

With K = 1 the top's cells shrank to 456,948 um2, and a south strip sized at 50% came out at 49 rows
(185.22 um), which made the die 5409.12 x 1326.78 um, 4.08:1. The channels are sized at 62%, so the
south strip now takes the rest of a 4:1 die in whole rows, never less than its 50% size. That gives
55 rows (207.90 um) and a die of 5409.12 x 1353.24 um, 4.00:1, with the strip at 44%.

Power grid
----------

On the narrower die the grid failed twice::

    [ERROR PDN-0179] Unable to repair all channels.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The first came from short pieces of row beside the channels' halos at the die ends, which no strap
pair could reach, and which are now removed (only outside the channel band). The second showed that
the channels' TopMetal2 straps no longer met any TopMetal1 strap of the strips: with the old offset
every TopMetal1 strap in the channel band fell on a channel's edge. The TopMetal1 pattern is now
centred on the die, which puts a strap in each gap and end strip, and check_power_grid passes.

Pins on the via stacks
----------------------

The first detailed route (run top-route-1) ended with 15 violations, 11 of them shorts to VSS on
Metal4 at y = 0, where south-edge pins sat on the via stacks from the bottom row's rail to the
TopMetal1 straps::

    Short  net:pwdata[15] net:VSS  (2643.26, 0.00) - (2643.46, 0.145) on Layer Metal4

Pin placement now keeps out of 4 um either side of every strap on the south edge, and the next route
(run top-route-2) ended with no violation.

Shift mode
----------

On the routed trial, shift mode at the slow corner had 2.5 ns between the earliest and latest trees
that sclk reaches (pclk registers at 1.6 ns, channel rxclk trees up to 4.1 ns), and hold failed by
1.09 ns on the APB bridge crossings, whose D pins the kit's scan flops keep timed with scan_en high.
The shift constraints now bound those crossings at their functional inputs, as in func mode, and the
shift stage pads each sclk leg (into the cclk and pclk test multiplexers and into each channel's
sclk pin) with delay cells until every tree lands within 0.3 ns of the latest, counting each
channel's own tree from its view. After padding the trees stood between 3.66 and 3.92 ns by the
flow's estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2 (trial)
     - top-rtl-final
   * - Die (um)
     - 5409.12 x 1353.24
     - 5409.12 x 1353.24
   * - Placed WNS (ideal clocks)
     - +0.407 ns
     - +0.462 ns
   * - Trial global route
     - 6,672 tracks over the reserve, tightest 124%
     - 4,167 tracks over the reserve, tightest 112%
   * - Global route before detailed routing
     - 5,333 tracks over the reserve
     - 4,378 tracks over the reserve
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0
   * - Setup, slow / fast (flow extraction, func)
     - +0.563 / +0.144 ns
     - +0.645 / +0.179 ns
   * - Hold, slow / fast (func)
     - +0.039 / +0.021 ns
     - +0.182 / +0.040 ns
   * - SRAM lead on cclk (taps stage)
     - 0.74 ns
     - 0.86 ns
   * - Shift trees after leg padding (flow estimate)
     - 3.66 to 3.92 ns
     - 3.23 to 3.39 ns
   * - Hold cells
     - not recorded
     - 233, 3,186 um2 (0.61% of 520,268 um2)
   * - Antenna diodes at the channels' edges
     - 1,181
     - 1,181

Before the last run the hold repair at block pins was the same as elsewhere, and fast-corner hold
missed by 0.017 ns on channel-bus inputs of ``u_channel1`` (run top-rtl-final-1). Asking hold repair
for 0.2 ns more at the clock pins of the channels and SRAMs closed it. The early sign-off run on
that placement failed 'constrained' on sclk and the channels' sclk pins in func mode, and on the
front-end clocks and resets in shift mode; the constraints now hold each still with case analysis,
and the early run on top-rtl-final passes lock, constrained, exceptions and sdc.

Sign-off checks
---------------

A sign-off run of the antenna, electrical, slack, routing and clocks checks on top-rtl-final
(run top-checks-1) failed electrical on slew at 85 pins, on long wires from repair buffers to the
SRAM read registers held at the SRAM pins and to some reset pins in ``u_seq``::

    fail slew/func/slow_1p08V_125C: 85 pins over; worst u_fit.u_qtable_ram.rdata[14]$_DFF_P_/SCE 3.863 ns (at most 2.507)

The route stage now repairs slew and capacitance on the global routes inside an incremental route.
Rebuilt so (run top-rtl-final-2, with the channel of run ch-rtl-final-4), the top passed antenna,
electrical, routing and clocks (hold_slack_ns 0.066), and missed setup by 0.011 ns on two paths
inside the fitter, which the flow's own extraction had at +0.357 ns::

    fail setup/func/slow_1p08V_125C: -0.010964 ns, u_fit.sum_q[10]$_DFFE_PP_/Q to u_fit.prod_q_q[16]$_DFF_P_/D; 2 of 9496 endpoints miss

That miss is open. The channels are timed there by their views, not flat. In that rebuild the global
route before detailed routing left 12,939 tracks over the reserve, and 26 gcell edges short of
tracks (tightest 140% near x = 3040 um), against 4,378 and none in top-rtl-final; the top's netlist
had changed with the channel's views. Detailed routing still ended with no violation, and sign-off's
routing check passed.

The global route overflow lies in the hub between x = 2200 and 3000 um, where the four channel buses
meet the sequencer, the APB block and the fitter, and it is counted against the capacity left after
the router's reserve. The router reported every such gcell edge as having free tracks, and detailed
routing ended with no violation. A lower placement density (0.45 against 0.65) left it at 6,520
tracks, and routability-driven placement changed nothing. The overflow is recorded here as open.

Not run or not met: the top's own scan chains are not stitched, because the RTL has 4 own scan ports
and its 4,289 flops need at least 8 chains of 600. The sign-off run, DRC and LVS of the merged GDS,
and flat timing across the levels were not run. The channels are timed by their views, written from
the flow's nominal extraction.

The hub's overflow
------------------

Global routing before detailed routing left 5,051 tracks over the router's reserve in run
top-eco-3. Detailed routing ended clean, but the setup ECO round rerouted nets there: on the
frozen netlist one round that resized 65 cells took the routed setup from +0.014 to -0.185 ns, and
one that added 632 buffers took it from -0.065 to -1.320 ns, on paths of the fitter's multipliers
that had found detours (run top-split-1). The ECO rounds are now taken back when they lose slack
(``eco_rounds.rst``), and the hub was looked at again.

A count over the congestion report put 95% of the overflow between x = 2250 and 2850 um, over the
whole height of the strip, and 94% of it on horizontal gcell edges. Following each net of those
gcells through buffers to its ends, 58% of the crossings belonged to the fitter: nets between its
registers and logic, and logic-to-logic nets that named no register. The channel buses took about
a quarter. The registers placed there were the six products of the least-squares stage
(``u_fit.prod_*``, from ``sum_q``, ``sum_t``, ``sum_qq``, ``sum_tq`` and ``sum_np``), whose 5,229
cells between the sum and product registers had been placed in about 600 um of the strip.

Placement now pads those cells by one site on each side, found by query as the cells in the fanout
of ``u_fit.sum_*`` and the fanin of ``u_fit.prod_*``. Judged at the trial global route on the
frozen netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trial route overflow
     - Tightest gcell
     - Placed WNS (ns)
   * - top-pad-0
     - none
     - 4,220
     - 111%
     - +0.453
   * - top-pad-1
     - multipliers padded one site each side
     - 1,635
     - 101%
     - +0.396
   * - top-pad-2
     - two sites each side
     - 4,411
     - 114%
     - +0.404
   * - top-pad-r
     - one site, routability-driven placement
     - 1,635
     - 101%
     - +0.396
   * - top-pad-d55
     - one site, density 0.55
     - 1,841
     - 102%
     - +0.383
   * - top-pad-all
     - one site on all of the fitter's logic
     - 1,555
     - 102%
     - +0.363
   * - top-seq-mid
     - one site, sequencer fenced within 250 um of the middle
     - 10,946
     - 178%
     - +0.457

Two sites moved the crowding beside the pins at the south centre. Padding all of the fitter's logic
gained 80 tracks and cost 0.03 ns of placed slack, so it was not kept. Fencing the sequencer's
registers in the middle, where the buses meet, put it on top of the multipliers and made the hub far
worse. Through the whole flow on the frozen netlist, the route stage's global route fell from 5,025
to 2,409 tracks.

On the new netlist (scan capture gates and ``cb_ref_flags``) the route stage's global route left
1,316 (top-int-1), 2,021 (top-int-2), 3,119 (top-int-3), 2,681 (top-int-4) and 7,000 tracks
(top-int-5), with the channels' views, and so the top's netlist, changing between the runs. The
overflow lies in a band over the whole strip, 94% to 97% of it horizontal, which moves with the
sequencer: at x = 2600 to 3000 um in top-int-3, with the median of ``u_seq``'s registers at
x = 3637 um, and at x = 2800 to 3500 um in top-int-5, with that median at 4112 um and ``u_apb``'s at
3873 um. Every bus of a channel west of the sequencer crosses the band, as do the nets between the
divider ``u_div`` in the west and the fitter, the result stage and the SRAMs in the east, in a strip
that holds about 660 horizontal tracks after the reserve. With the sequencer at the middle of the
die only two buses would cross any cut.

Holding the sequencer there did not work. A fence of its registers within 250 um of the middle
(top-seq-mid above) pushed the fitter out of the middle, and fences within 700 um, with and without
``u_apb``, left 54,873 and 63,904 tracks of trial route overflow. A suggested region, which the
placer follows as a guide, for ``u_seq`` alone or with ``u_apb`` within 500 or 1,000 um of the
middle, gave placed slack from -5.09 to +0.36 ns and 40,415 to 58,699 tracks, with gcells up to
477% full where the two blocks crowded under the channels' bus pins. The overflow is therefore open, with that cause and
the figure of the last run. Every gcell edge kept free tracks in all runs, and detailed routing
ended with no violation.
