Channel outline for a 4:1 die
=============================

The top came out at 5689.44 x 1512.00 um, an aspect of 3.76, with the channel at 1389.60 um wide
(135 um corridors) and K = 4. The die must be 4:1. Its width is four channel widths, three 30.24 um
gaps and two 20.16 um end strips, and its height is one channel height, the south strip (about
204 um) and the north strip (about 23 um). For 4:1 the channel must therefore be about 192 um wider
than it is tall, with its area fixed by 62% partition utilization.

These runs took the channel RTL of commit 542252c with K set to 1 in a scratch copy of the channel's
top file, the class count that the design is moving to. Synthesis gave 26,423 cells, 3,872 of them
flops, and 466,364 um2 of cells with scan flops beside 437,265 um2 of SRAM. At 62% that needs a core
of 1.457 mm2, which gives a channel of about 1,313 x 1,121 um for a 4:1 die. The SRAM stack is
1,119.47 um wide, so the corridors beside it shrink from 135 um to about 97 um.

The 135 um corridors were set at K = 4, when about 590 nets crossed the middle of the stack. The same
floorplan at K = 1 (run ch-k1-135) routed with no overflow but gave a die of 4.45:1. Corridors of
97.9 um (run ch-corridor-98) left 6 tracks of overflow, all within 40 um north of the stack's west
end, where the west corridor's routes turn east into the pointer logic::

    Metal2   92327   35306   38.24%   0 / 1 / 2
    Metal3  158686   60657   38.22%   1 / 0 / 4
    Total   815456  247884   30.40%   1 / 1 / 6

A lower global placement density (0.60 against 0.65, run ch-density-60) gave the identical placement
and overflow, so the density setting does not reach that corner. Corridors of 100 um (run
ch-outline-4to1) cleared it, and the floorplan now uses them. The floorplan check holds the corridors
to 95 to 105 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Corridors
     - Channel (um)
     - Placed WNS (ns)
     - Overflow
     - Tightest gcell
     - Die at the top
   * - ch-k1-135
     - 135 um
     - 1389.60 x 1062.18
     - -0.012
     - 0
     - 107%
     - 5689.44 x 1277.64, 4.45:1
   * - ch-corridor-98
     - 97.9 um
     - 1315.68 x 1118.88
     - +0.073
     - 6
     - 100%
     - 5393.76 x 1345.68, 4.01:1
   * - ch-density-60
     - 97.9 um, density 0.60
     - 1315.68 x 1118.88
     - +0.073
     - 6
     - 100%
     - as ch-corridor-98
   * - ch-outline-4to1
     - 100 um
     - 1319.52 x 1118.88
     - +0.032
     - 0
     - 99%
     - 5409.12 x 1345.68, 4.02:1

The die figures are worked out from the channel's outline and the top's floorplan rules, with the
top's cells at the 500,549 um2 of its K = 4 netlist (south strip of 54 rows). The top was not placed
on this outline in these runs. The placed channel utilization is 64% in each run, against 62% at
the floorplan, because placement adds buffers.
