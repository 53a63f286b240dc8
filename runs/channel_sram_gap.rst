Gaps between the channel's SRAMs
================================

The channel's full sign-off run after run ch-views-1 failed its DRC check at the joints between the
two SRAMs of each row, where the floorplan had abutted them::

    fail rule/NBL.c: 12 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (802.86, 445.79) ...
    fail rule/NBL.d: 15 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (802.86, 702.83) ...
    fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (802.86, 394.33) ...

Every marker stands on x = 802.86 um, the east edge of the two-port macro in each of the three rows.
The macros' buried n-layer and wells reach their edges, so two abutted macros leave no p-well between
them.

The floorplan now leaves 3.84 um (eight sites) between the two SRAMs of a row. The die width is still
taken from the SRAMs' own widths and two corridors of 100 um, so the outline stays as frozen
(1319.52 x 1122.66 um) and the corridors give up the gap, 97.92 um each. The floorplan check allows
corridors of 95 to 105 um and passes. The rows lose no cells, because the 5 um halo around each SRAM
already kept the joint free of rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - abutted (ch-views-1)
     - 3.84 um gap (ch-eco-3)
   * - DRC markers at the SRAM joints
     - 30
     - see the sign-off run of ch-eco-3
   * - Corridors
     - 99.84 um
     - 97.92 um
   * - Routed setup before the ECO rounds, slow
     - +0.093 ns (final)
     - -0.121 ns
