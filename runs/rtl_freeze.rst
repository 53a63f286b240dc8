RTL freeze
==========

The RTL is frozen at commit 776eeb0 (``Build the channel with K = 1``). One change has come after
it, for a reason from a report: commit 6803364 widens the top's own scan ports from four to ten,
because placement found 4,289 flops of the top's own, which do not fit four chains of 600. After
freeze an RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Figure at freeze
     - Channel (eom_channel)
     - Top (shaula_eom)
   * - Cells after synthesis
     - 26,637 (3,944 registers)
     - 26,388 of its own
   * - Outline
     - 1319.52 x 1122.66 um
     - die 5407.68 x 1353.24 um, 4.00:1
   * - Utilization
     - 62% at the floorplan (standard cells and SRAMs over the core), 64% once placed
     - south strip sized to make the die 4:1
   * - Runs
     - ch-rtl-final (channel_route.rst)
     - top-lead-2 (top_chains_hold.rst)

The channel's outline is computed by its floorplan from the netlist at 62% partition utilization,
with the width set by the SRAM stack and two 100 um corridors, so that four channels, three gaps of
29.76 um, the side strips and the north and south strips make a 4:1 die (channel_outline.rst).
