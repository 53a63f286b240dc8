Channel corridors beside the SRAM stack
=======================================

The channel's SRAMs stand in three rows south of the logic, each row facing north into its own pin
channel. Metal5 is the only routing layer over an SRAM, and it runs east to west, so every route
between the north logic and the south control strip, or into a lower pin channel, passes the stack in
one of the two corridors beside it. The global route trial checks that the corridors are wide enough.

The first trial (run ch-plan-90) used the plan's geometry: corridors of 90 um, pin channels of
100 um, and the outline sized for 62% partition utilization at 1300.32 um wide (1443.96 um high for
the measured netlist). It placed with -0.152 ns, but global routing overflowed::

    Metal2   126799   54162   42.71%   0 / 15 / 5515
    Metal3   220056  104892   47.67%   9 /  0 / 2557
    Total   1155059  379518   32.86%  12 / 19 / 10554
    [INFO GRT-9011] Tightest area (72.0, 345.6) (100.8, 374.4) um: 140% of what detailed routing can fill; 3.7% of the die is above 100%.

The congestion report put nearly all of it in the two corridors and at the mouths of the pin
channels. A count over the placed netlist shows why: 584 to 594 nets cross a horizontal line through
the middle of the stack, and each must use a corridor. With the global router's reserve (Metal2 0.65,
Metal3 0.5, Metal4 and Metal5 0.15), a corridor gives about 2.5 vertical tracks per um, so the two
90 um corridors hold about 450 of them.

Keeping the corridors free of cells (run ch-corridor-soft) changed nothing (10,636 tracks of
overflow), which confirmed that the routes passing through, not the cells in the corridors, fill
them. The corridors now stay free through a soft placement blockage, and the floorplan makes each
corridor 135 um wide, which gives about 675 tracks. The die is 1389.6 um wide. The height still
follows from 62% utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Corridors
     - Die (um)
     - Placed WNS (ns)
     - Overflow (tracks)
     - Tightest gcell
   * - ch-plan-90
     - 90 um, open
     - 1300.32 x 1443.96
     - -0.152
     - 10,554
     - 140%
   * - ch-corridor-soft
     - 90 um, kept free
     - 1300.32 x 1443.96
     - -0.032
     - 10,636
     - 139%
   * - ch-corridor-135
     - 135 um, kept free
     - 1389.60 x 1345.68
     - +0.048
     - 1,040
     - 106%

The remaining overflow of ch-corridor-135 lay at the mouths of the pin channels, on Metal3 and
Metal5; channel_pin_channels.rst follows it. The wider channel makes the top's die wider by about
360 um, which the top reads from the channel's abstract.
