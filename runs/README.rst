Runs
====

Each row is one run of a level's flow. WNS, TNS and hold are the placed figures at the slow corner
in func mode. Overflow is the trial global route's total, and cell area counts standard cells only.
A run that decided something has a record beside this file.

The top's runs so far share these conditions, so their figures are estimates:

- The top's netlist comes from synthesis of the top RTL at commit ec2127a with eom_channel as a black
  box, run by hand, because the make target for the top does not yet leave the channel out.
- The channels are timed by their first placed views (LEF and slow Liberty, written from the channel
  at commit c1d97cf with its clock tree stand-in).
- Clocks are ideal. The SRAM clock pins get -0.8 ns of latency, standing in for the early taps.
- Scan flops are swapped in, but the top's own chains are not stitched. Hold is not repaired.

Run top-place is the committed flow of the commit that adds its row, with the TopMetal tracks at the
pitch of the technology LEF that the flow reads. It made ``doc/images/shaula_eom_placed.png``.

The channel's runs place it with ideal clocks, the rxclk registers at the planned 2.2 ns of tree
delay and the SRAM clock pins 0.8 ns earlier, so their figures are estimates too. Their chains are
stitched, and hold is not repaired. Overflow there counts the tracks above the global router's
reserve for detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - top-north-open
     - shaula_eom
     - global route
     - -1.209
     - -34.58
     - +0.478
     - 83,468
     - not run
     - not recorded
     - top_north_fence.rst
   * - top-strip-60
     - shaula_eom
     - global route
     - +0.057
     - 0.000
     - +0.490
     - 18,870
     - not run
     - 545,383
     - top_south_strip.rst
   * - top-sram-centre
     - shaula_eom
     - global route
     - +0.067
     - 0.000
     - +0.483
     - 22,988
     - not run
     - 540,105
     - top_sram_place.rst
   * - top-strip-50
     - shaula_eom
     - global route
     - +0.066
     - 0.000
     - +0.489
     - 4,324
     - not run
     - 538,311
     - top_south_strip.rst
   * - top-place
     - shaula_eom
     - global route
     - +0.066
     - 0.000
     - +0.490
     - 4,436
     - not run
     - 538,429
     - 
   * - ch-synth-first
     - eom_channel
     - synthesis
     - -
     - -
     - -
     - -
     - not run
     - 628,700 (before scan)
     - channel_synthesis.rst
   * - ch-plan-90
     - eom_channel
     - global route
     - -0.152
     - -0.152
     - +0.247
     - 10,554
     - not run
     - not recorded
     - channel_corridors.rst
   * - ch-corridor-soft
     - eom_channel
     - global route
     - -0.032
     - -0.089
     - +0.276
     - 10,636
     - not run
     - not recorded
     - channel_corridors.rst
   * - ch-channel-hard
     - eom_channel
     - global route
     - -8.792
     - -1006.513
     - +0.243
     - 54,891
     - not run
     - not recorded
     - channel_pin_channels.rst
   * - ch-corridor-135
     - eom_channel
     - global route
     - +0.048
     - 0.000
     - +0.249
     - 1,040
     - not run
     - not recorded
     - channel_corridors.rst
   * - ch-channel-120
     - eom_channel
     - global route
     - +0.033
     - 0.000
     - +0.292
     - 473
     - not run
     - not recorded
     - channel_pin_channels.rst
   * - ch-register-band
     - eom_channel
     - global route
     - +0.109
     - 0.000
     - +0.150
     - 15
     - not run
     - not recorded
     - channel_pin_channels.rst
   * - ch-routability
     - eom_channel
     - global route
     - +0.062
     - 0.000
     - +0.222
     - 21
     - not run
     - not recorded
     - channel_pin_channels.rst
   * - ch-row-alternate
     - eom_channel
     - global route
     - +0.129
     - 0.000
     - +0.315
     - 113
     - not run
     - not recorded
     - channel_pin_channels.rst
   * - ch-strip-80
     - eom_channel
     - global route
     - +0.184
     - 0.000
     - +0.125
     - 40
     - not run
     - not recorded
     - channel_pin_channels.rst
   * - ch-head-d0971b7
     - eom_channel
     - global route
     - +0.062
     - 0.000
     - +0.222
     - 9
     - not run
     - not recorded
     - channel_pin_channels.rst
   * - ch-spread-pins
     - eom_channel
     - global route
     - +0.095
     - 0.000
     - +0.211
     - 58
     - not run
     - not recorded
     - channel_pin_channels.rst
   * - ch-place
     - eom_channel
     - global route
     - +0.017
     - 0.000
     - +0.195
     - 11
     - not run
     - 704,742
     - channel_place.rst
