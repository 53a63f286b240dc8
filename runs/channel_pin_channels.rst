Channel pin channels
====================

With 135 um corridors (run ch-corridor-135) the trial route still overflowed by 1,040 tracks, almost
all horizontal (Metal3 698, Metal5 332), at the west and east mouths of the two lower pin channels.
Every route to a lower row's pins, and every route of a cell placed in a pin channel, leaves the
channel through its two mouths, whose horizontal tracks are set by the channel's depth. The placer
had put about 5,400 cells and 2,200 buffers into the stack's band, most of them in the pin channels.

A partial placement blockage (40% density) over the pin channels was tried first (run
ch-channel-hard). The placer took it as a full blockage, pushed the read registers of the SRAMs out of
the channels into the south strip, and the run failed: -8.792 ns placed and 54,891 tracks of
overflow. It was removed.

Deeper pin channels of 120 um (run ch-channel-120, with the next channel RTL at 37,664 cells) cut
the overflow to 473. The floorplan then keeps each lower pin channel for its SRAMs' own registers
(run ch-register-band): a soft blockage covers the channel except a 30 um band along the pins, where
the read registers, address drivers and tie cells are placed. Repair may still put buffers anywhere.
That took the overflow to 15 tracks. Routability-driven global placement (run ch-routability) moved
it to 21 tracks but lowered the tightest gcell from 102% to 96%, and was kept.

Three other changes were tried on the same floorplan and undone, each because it made the route
worse:

- the middle row with its single-port SRAM to the west, to share the single-port nets between the
  corridors (run ch-row-alternate, 113 tracks, south corners crowded),
- a south strip of 80 um in place of 60 um (run ch-strip-80, 40 tracks against 9 with the same RTL
  in run ch-head-d0971b7),
- the sample pins spread evenly along the north edge in place of where pin placement puts them (run
  ch-spread-pins, 58 tracks against 9).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Overflow (tracks)
     - Tightest gcell
   * - ch-corridor-135
     - 100 um pin channels
     - +0.048
     - 1,040
     - 106%
   * - ch-channel-hard
     - partial blockage over the pin channels
     - -8.792
     - 54,891
     - 682%
   * - ch-channel-120
     - 120 um pin channels
     - +0.033
     - 473
     - 106%
   * - ch-register-band
     - pin channels kept for a 30 um register band
     - +0.109
     - 15
     - 102%
   * - ch-routability
     - routability-driven global placement
     - +0.062
     - 21
     - 96%

Runs ch-plan-90 to ch-routability share the channel RTL of the working tree at the time (first
c1d97cf, from ch-channel-120 on the state later committed as d0971b7). Their global-route timing
is not quoted, because the trial route then ran without the clock stand-in that placement uses.
