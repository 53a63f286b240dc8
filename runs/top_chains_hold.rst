Top's own chains, channel gaps and hold at the channels' pins
=============================================================

Three changes went into the top after run top-rtl-final, and runs top-lead-1 and top-lead-2 rebuilt
the top from the channel of the same commit (``make LEVEL=channel gds views``, then
``make LEVEL=top gds``).

The gaps between the channels were 63 sites (30.24 um), over the 30 um that the specification
allows between partitions. They are now 62 sites (29.76 um), and the die is 5407.68 x 1353.24 um,
still 4.00:1. The first pin placement on that die stopped on a keep-out that began below x = 0 at
the first TopMetal1 strap::

    [ERROR ODB-0027] -exclude: -0.15999999999985448-7.8400000000001455 is an invalid region.

The keep-outs now start at the die edge at the earliest.

The top's RTL now has ten scan ports of its own (ports 40 to 49), and placement stitches the top's
flops on them: one pclk chain of 99 flops and nine cclk chains of 465 or 466, all within 600.

After that, hold at the fast corner missed on the channel-bus inputs of the channels, which the
hold repair pads with 0.2 ns more uncertainty at the channels' clock pins than elsewhere::

    Startpoint: u_seq.cb_start[2]$_DFF_PN0_    Endpoint: u_channel2    -0.040 slack (VIOLATED)

At 0.3 ns the miss fell to a few picoseconds on two inputs of ``u_channel3``::

    Startpoint: u_apb.u_regs.cb_wdata[6]$_DFFE_PN0P_    Endpoint: u_channel3    -0.006 slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction)
     - top-lead-1 (0.2 ns at the channels)
     - top-lead-2 (0.3 ns)
   * - Setup, slow / fast
     - +0.495 / +0.106 ns
     - +0.495 / +0.106 ns
   * - Hold, slow / fast
     - -0.005 / -0.040 ns
     - +0.074 / -0.006 ns
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0

The remaining few picoseconds at the fast corner are open. They call for an ECO on the routed
database, which was not written in this round.
