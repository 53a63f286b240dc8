Top south strip sized at 50%
============================

With the north strip fenced (run top-strip-60), the top placed with +0.057 ns, but the trial global
route still overflowed 18,870 times and read -0.256 ns. The congestion report put 96% of the overflow
between x = 1600 and 3000 um, over the whole height of the strip, and 3,775 of its 4,266 crowded gcell
edges were horizontal::

    Metal3  173817  122941  70.73%  10 /  0 / 14105
    Metal5  295817  163364  55.22%   4 /  0 /  4128
    [INFO GRT-9011] Tightest area (2520.0, 158.4) (2548.8, 187.2) um: 170% of what detailed routing can fill; 2.1% of the die is above 100%.

That is the hub, where the four channel buses meet ``u_seq``, the APB bridge and the fitter. The top's
wires there run east and west on Metal3 and Metal5, and the number of those tracks is set by the
height of the strip, 162.54 um at the 60% utilization that the floorplan used. The top's cells with
scan flops take 500,549 um2, a quarter more than the 0.40 mm2 of the plan.

The floorplan now sizes the south strip for 50% utilization, which gives 51 rows (192.78 um), a die of
5689.44 x 1512.00 um and an aspect ratio of 3.76.

.. list-table::
   :header-rows: 1

   * - Run
     - South strip
     - Placed WNS (ns)
     - Global route WNS (ns)
     - Overflow
     - Tightest gcell
     - Die (um)
   * - top-strip-60
     - 43 rows, 60%
     - +0.057
     - -0.256
     - 18,870
     - 170%
     - 5689.44 x 1481.76
   * - top-strip-50
     - 51 rows, 50%
     - +0.066
     - +0.068
     - 4,324
     - 117%
     - 5689.44 x 1512.00

In top-strip-50 the worst placed paths are the front-end threshold outputs (+0.066 ns), and cclk has
+0.223 ns. Not run: clock tree, hold repair, the top's scan stitching and detailed routing.
